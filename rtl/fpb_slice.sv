module fpb_slice
  import fpb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  input  logic [1:0]                   slice_id,

  input  logic                         cfg_enable,
  input  logic                         cfg_start,
  input  logic [11:0]                  cfg_disp_width,
  input  logic [11:0]                  cfg_disp_height,
  input  logic [11:0]                  cfg_src_width,
  input  logic [11:0]                  cfg_src_height,
  input  logic [11:0]                  cfg_gaze_x,
  input  logic [11:0]                  cfg_gaze_y,
  input  logic [11:0]                  cfg_radius0,
  input  logic [11:0]                  cfg_radius1,
  input  logic [15:0]                  cfg_scale0,
  input  logic [15:0]                  cfg_scale1,

  output logic                         req_valid,
  input  logic                         req_ready,
  output logic [1:0]                   req_level,
  output logic [10:0]                  req_row,
  output logic [7:0]                   req_group,
  output logic [3:0]                   req_len,

  input  logic                         fill_valid,
  input  logic [3:0]                   fill_tag,
  input  logic [255:0]                 fill_data,
  input  logic                         fill_last,
  input  logic                         fill_err,

  output logic                         pix_valid,
  input  logic                         pix_ready,
  output logic [31:0]                  pix_data,
  output logic                         pix_sof,
  output logic                         pix_eol,

  output logic                         sts_idle,
  output logic                         sts_read_err,
  output logic                         sts_clamp
);

  logic         gated_clk;
  logic         slice_enable;

  logic         fill_valid_q;
  logic [3:0]   fill_tag_q;
  logic [255:0] fill_data_q;
  logic         fill_last_q;
  logic         fill_err_q;

  logic         s2_valid;
  logic         s2_ready;
  logic [29:0]  s2_data;
  logic         s2_last;
  logic         s1_valid;
  logic         s1_ready;
  logic [29:0]  s1_data;
  logic         s1_last;
  logic         s0_valid;
  logic         s0_ready;
  logic [29:0]  s0_data;

  logic         src_busy;
  logic         src_reads_pending;
  logic         src_read_err;
  logic         src_clamp;
  logic         mix_busy;

  logic         start_q;
  logic [1:0]   slice_id_q;
  logic [11:0]  disp_width_q;
  logic [11:0]  disp_height_q;
  logic [11:0]  src_width_q;
  logic [11:0]  src_height_q;
  logic [11:0]  gaze_x_q;
  logic [11:0]  gaze_y_q;
  logic [11:0]  radius0_q;
  logic [11:0]  radius1_q;
  logic [15:0]  scale0_q;
  logic [15:0]  scale1_q;

  // configuration input register
  // The settings are static from cfg_start to the end of the frame, so the start is delayed by the same cycle and the
  // slice's logic sees only registered settings.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end
    else begin
      start_q <= cfg_start;
    end
    slice_id_q <= slice_id;
    disp_width_q <= cfg_disp_width;
    disp_height_q <= cfg_disp_height;
    src_width_q <= cfg_src_width;
    src_height_q <= cfg_src_height;
    gaze_x_q <= cfg_gaze_x;
    gaze_y_q <= cfg_gaze_y;
    radius0_q <= cfg_radius0;
    radius1_q <= cfg_radius1;
    scale0_q <= cfg_scale0;
    scale1_q <= cfg_scale1;
  end

  // fill input register, on the free-running clock because fill has no ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end
    else begin
      fill_valid_q <= fill_valid;
    end
    fill_tag_q <= fill_tag;
    fill_data_q <= fill_data;
    fill_last_q <= fill_last;
    fill_err_q <= fill_err;
  end

  // slice clock gate
  // The gate is forced open in reset so that every register of the slice sees the reset edges.
  assign slice_enable = cfg_enable | cfg_start | start_q | mix_busy | src_busy | src_reads_pending | ~rst_n;

  clock_gate u_cg_slice (
    .clk         (clk),
    .enable      (slice_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
      sts_read_err <= 1'b0;
      sts_clamp <= 1'b0;
    end
    else begin
      sts_idle <= ~(cfg_start | start_q | mix_busy | src_busy | src_reads_pending);
      if (cfg_start) begin
        sts_read_err <= 1'b0;
        sts_clamp <= 1'b0;
      end
      else begin
        sts_read_err <= sts_read_err | src_read_err;
        sts_clamp <= sts_clamp | src_clamp;
      end
    end
  end

  // scan is stitched in the layout
  assign scan_out = '0;

  slice_src u_src (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slice_id       (slice_id_q),
    .start          (start_q),
    .cfg_disp_width (disp_width_q),
    .cfg_disp_height(disp_height_q),
    .cfg_src_width  (src_width_q),
    .cfg_src_height (src_height_q),
    .cfg_gaze_x     (gaze_x_q),
    .cfg_gaze_y     (gaze_y_q),
    .cfg_radius0    (radius0_q),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_level      (req_level),
    .req_row        (req_row),
    .req_group      (req_group),
    .req_len        (req_len),
    .fill_valid     (fill_valid_q),
    .fill_tag       (fill_tag_q),
    .fill_data      (fill_data_q),
    .fill_last      (fill_last_q),
    .fill_err       (fill_err_q),
    .s2_valid       (s2_valid),
    .s2_ready       (s2_ready),
    .s2_data        (s2_data),
    .s2_last        (s2_last),
    .s1_valid       (s1_valid),
    .s1_ready       (s1_ready),
    .s1_data        (s1_data),
    .s1_last        (s1_last),
    .s0_valid       (s0_valid),
    .s0_ready       (s0_ready),
    .s0_data        (s0_data),
    .s0_last        (),
    .busy           (src_busy),
    .reads_pending  (src_reads_pending),
    .read_err       (src_read_err),
    .clamp          (src_clamp)
  );

  collapse u_collapse (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .start          (start_q),
    .half           (slice_id_q[0]),
    .cfg_disp_width (disp_width_q),
    .cfg_disp_height(disp_height_q),
    .cfg_gaze_x     (gaze_x_q),
    .cfg_gaze_y     (gaze_y_q),
    .cfg_radius0    (radius0_q),
    .cfg_radius1    (radius1_q),
    .cfg_scale0     (scale0_q),
    .cfg_scale1     (scale1_q),
    .s2_valid       (s2_valid),
    .s2_ready       (s2_ready),
    .s2_data        (s2_data),
    .s2_last        (s2_last),
    .s1_valid       (s1_valid),
    .s1_ready       (s1_ready),
    .s1_data        (s1_data),
    .s1_last        (s1_last),
    .s0_valid       (s0_valid),
    .s0_ready       (s0_ready),
    .s0_data        (s0_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .busy           (mix_busy)
  );

endmodule
