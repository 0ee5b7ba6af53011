module frame_ctl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rend_enable,
  input  logic [11:0] disp_width,
  input  logic [11:0] disp_height,
  input  logic [11:0] src_width,
  input  logic [11:0] src_height,
  input  logic [11:0] gaze_x,
  input  logic [11:0] gaze_y,
  input  logic [11:0] radius0,
  input  logic [11:0] radius1,
  input  logic [15:0] scale0,
  input  logic [15:0] scale1,
  input  logic [27:0] rd_base_next,
  input  logic [1:0]  rd_sel,

  input  logic [1:0]  slice_idle,
  input  logic        line_sent,

  output logic        cfg_enable,
  output logic        cfg_start,
  output logic [11:0] cfg_disp_width,
  output logic [11:0] cfg_disp_height,
  output logic [11:0] cfg_src_width,
  output logic [11:0] cfg_src_height,
  output logic [11:0] cfg_gaze_x,
  output logic [11:0] cfg_gaze_y,
  output logic [11:0] cfg_radius0,
  output logic [11:0] cfg_radius1,
  output logic [15:0] cfg_scale0,
  output logic [15:0] cfg_scale1,
  output logic [27:0] rd_base,
  output logic [1:0]  rd_active,

  output logic        rend_active,
  output logic        mesh_ready,
  output logic [7:0]  frames
);

  logic [1:0]  idle;
  logic        eye_idle;
  logic        start;
  logic        finish;
  logic [11:0] lines;
  logic        lines_done;

  // slice status registered at the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= '0;
    end
    else begin
      idle <= slice_idle;
    end
  end

  assign eye_idle = &idle;
  assign start = rend_enable && !rend_active && eye_idle;
  assign lines_done = lines == cfg_disp_height;
  assign finish = rend_active && lines_done && eye_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rend_active <= 1'b0;
      cfg_start <= 1'b0;
      cfg_enable <= 1'b0;
      mesh_ready <= 1'b0;
      lines <= '0;
      frames <= '0;
    end
    else begin
      cfg_start <= start;
      cfg_enable <= rend_enable;
      mesh_ready <= !rend_enable && !rend_active && eye_idle;
      if (start) begin
        rend_active <= 1'b1;
      end
      else if (finish) begin
        rend_active <= 1'b0;
      end
      if (start) begin
        lines <= '0;
      end
      else if (line_sent) begin
        lines <= lines + 12'd1;
      end
      if (finish) begin
        frames <= frames + 8'd1;
      end
    end
  end

  // settings of the frame, held until the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_disp_width <= '0;
      cfg_disp_height <= '0;
      cfg_src_width <= '0;
      cfg_src_height <= '0;
      cfg_gaze_x <= '0;
      cfg_gaze_y <= '0;
      cfg_radius0 <= '0;
      cfg_radius1 <= '0;
      cfg_scale0 <= '0;
      cfg_scale1 <= '0;
      rd_base <= '0;
      rd_active <= '0;
    end
    else if (start) begin
      cfg_disp_width <= disp_width;
      cfg_disp_height <= disp_height;
      cfg_src_width <= src_width;
      cfg_src_height <= src_height;
      cfg_gaze_x <= gaze_x;
      cfg_gaze_y <= gaze_y;
      cfg_radius0 <= radius0;
      cfg_radius1 <= radius1;
      cfg_scale0 <= scale0;
      cfg_scale1 <= scale1;
      rd_base <= rd_base_next;
      rd_active <= rd_sel;
    end
  end

endmodule
