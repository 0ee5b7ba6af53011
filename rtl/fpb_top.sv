module fpb_top
  import fpb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  input  logic [31:0]                cam0_tdata,
  input  logic                       cam0_tvalid,
  output logic                       cam0_tready,
  input  logic                       cam0_tlast,
  input  logic                       cam0_tuser,
  input  logic [31:0]                cam1_tdata,
  input  logic                       cam1_tvalid,
  output logic                       cam1_tready,
  input  logic                       cam1_tlast,
  input  logic                       cam1_tuser,

  output logic [63:0]                disp0_tdata,
  output logic                       disp0_tvalid,
  input  logic                       disp0_tready,
  output logic                       disp0_tlast,
  output logic                       disp0_tuser,
  output logic [63:0]                disp1_tdata,
  output logic                       disp1_tvalid,
  input  logic                       disp1_tready,
  output logic                       disp1_tlast,
  output logic                       disp1_tuser,

  output logic [3:0]                 m_axi_awid,
  output logic [39:0]                m_axi_awaddr,
  output logic [7:0]                 m_axi_awlen,
  output logic [2:0]                 m_axi_awsize,
  output logic [1:0]                 m_axi_awburst,
  output logic                       m_axi_awlock,
  output logic [3:0]                 m_axi_awcache,
  output logic [2:0]                 m_axi_awprot,
  output logic [3:0]                 m_axi_awqos,
  output logic                       m_axi_awvalid,
  input  logic                       m_axi_awready,
  output logic [255:0]               m_axi_wdata,
  output logic [31:0]                m_axi_wstrb,
  output logic                       m_axi_wlast,
  output logic                       m_axi_wvalid,
  input  logic                       m_axi_wready,
  input  logic [3:0]                 m_axi_bid,
  input  logic [1:0]                 m_axi_bresp,
  input  logic                       m_axi_bvalid,
  output logic                       m_axi_bready,
  output logic [3:0]                 m_axi_arid,
  output logic [39:0]                m_axi_araddr,
  output logic [7:0]                 m_axi_arlen,
  output logic [2:0]                 m_axi_arsize,
  output logic [1:0]                 m_axi_arburst,
  output logic                       m_axi_arlock,
  output logic [3:0]                 m_axi_arcache,
  output logic [2:0]                 m_axi_arprot,
  output logic [3:0]                 m_axi_arqos,
  output logic                       m_axi_arvalid,
  input  logic                       m_axi_arready,
  input  logic [3:0]                 m_axi_rid,
  input  logic [255:0]               m_axi_rdata,
  input  logic [1:0]                 m_axi_rresp,
  input  logic                       m_axi_rlast,
  input  logic                       m_axi_rvalid,
  output logic                       m_axi_rready,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  input  logic [3:0]                 apb_pstrb,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  logic              main_rst_n;
  logic              apb_rst_n;
  logic [3:0]        slice_rst_n;

  logic [3:0]        apb_ctrl;
  logic [11:0]       apb_cam_width;
  logic [11:0]       apb_cam_height;
  logic [11:0]       apb_disp_width;
  logic [11:0]       apb_disp_height;
  logic [11:0]       apb_gaze0_x;
  logic [11:0]       apb_gaze0_y;
  logic [11:0]       apb_gaze1_x;
  logic [11:0]       apb_gaze1_y;
  logic [11:0]       apb_radius0;
  logic [11:0]       apb_radius1;
  logic [15:0]       apb_scale0;
  logic [15:0]       apb_scale1;
  logic [5:0][27:0]  apb_buf_base;
  logic [7:0]        apb_buf_sel;
  logic              config_start;
  logic              config_idle;
  logic              main_reset_seen;
  logic [1:0]        apb_mesh_ready;
  logic [1:0]        apb_rend_active;
  logic [1:0]        apb_cam_active;
  logic [7:0]        apb_buf_active;
  logic [31:0]       apb_frames;
  logic [6:0]        apb_error_set;
  logic              commit_start;
  logic [136:0]      commit_send;
  logic              commit_idle;
  logic              commit_done;
  logic              commit_valid;
  logic [136:0]      commit_data;
  logic              commit_ok;

  logic [3:0]        ctrl;
  logic [11:0]       cam_width;
  logic [11:0]       cam_height;
  logic [11:0]       disp_width;
  logic [11:0]       disp_height;
  logic [11:0]       gaze0_x;
  logic [11:0]       gaze0_y;
  logic [11:0]       gaze1_x;
  logic [11:0]       gaze1_y;
  logic [11:0]       radius0;
  logic [11:0]       radius1;
  logic [15:0]       scale0;
  logic [15:0]       scale1;
  logic [7:0]        buf_sel;
  logic [27:0]       wr_base0;
  logic [27:0]       rd_base0;
  logic [27:0]       wr_base1;
  logic [27:0]       rd_base1;

  logic [1:0]        wr_active_sel0;
  logic [1:0]        wr_active_sel1;
  logic [1:0]        cam_active;
  logic [1:0]        cam_frame_done;
  logic [1:0]        cam_proto_err;
  logic              write_err;
  logic [15:0]       cam_frames;
  logic [6:0]        error_events;

  logic [1:0]        eye_enable;
  logic [1:0]        eye_start;
  logic [1:0][11:0]  eye_disp_width;
  logic [1:0][11:0]  eye_disp_height;
  logic [1:0][11:0]  eye_src_width;
  logic [1:0][11:0]  eye_src_height;
  logic [1:0][11:0]  eye_gaze_x;
  logic [1:0][11:0]  eye_gaze_y;
  logic [1:0][11:0]  eye_radius0;
  logic [1:0][11:0]  eye_radius1;
  logic [1:0][15:0]  eye_scale0;
  logic [1:0][15:0]  eye_scale1;
  logic [1:0][27:0]  eye_rd_base;
  logic [1:0][1:0]   eye_rd_active;
  logic [1:0]        eye_rend_active;
  logic [1:0]        eye_mesh_ready;
  logic [1:0][7:0]   eye_frames;
  logic [1:0]        eye_line_sent;

  logic              mesh_read;
  logic              mesh_eye;
  logic [7:0]        mesh_addr;
  logic [127:0]      mesh_rdata;

  logic              fill0_valid;
  logic [3:0]        fill0_tag;
  logic [255:0]      fill0_data;
  logic              fill0_last;
  logic              fill0_err;
  logic              fill1_valid;
  logic [3:0]        fill1_tag;
  logic [255:0]      fill1_data;
  logic              fill1_last;
  logic              fill1_err;
  logic              fill2_valid;
  logic [3:0]        fill2_tag;
  logic [255:0]      fill2_data;
  logic              fill2_last;
  logic              fill2_err;

  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0][1:0]   req_level;
  logic [3:0][10:0]  req_row;
  logic [3:0][7:0]   req_group;
  logic [3:0][3:0]   req_len;
  logic [3:0]        pix_valid;
  logic [3:0]        pix_ready;
  logic [3:0][31:0]  pix_data;
  logic [3:0]        pix_sof;
  logic [3:0]        pix_eol;
  logic [3:0]        sts_idle;
  logic [3:0]        sts_read_err;
  logic [3:0]        sts_clamp;
  logic [3:0][3:0]   slice_scan_out;

  // resets
  reset_sync u_main_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_n    (main_rst_n)
  );

  reset_sync u_apb_reset (
    .clk        (pclk),
    .reset_in_n (presetn),
    .reset_n    (apb_rst_n)
  );

  // one stage per slice, placed beside it
  always_ff @(posedge clk) begin
    slice_rst_n <= {4{main_rst_n}};
  end

  // registers and crossings
  apb_regs u_apb (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .main_rst_n         (main_rst_n),
    .main_reset         (main_reset_seen),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .ctrl               (apb_ctrl),
    .cam_width          (apb_cam_width),
    .cam_height         (apb_cam_height),
    .disp_width         (apb_disp_width),
    .disp_height        (apb_disp_height),
    .gaze0_x            (apb_gaze0_x),
    .gaze0_y            (apb_gaze0_y),
    .gaze1_x            (apb_gaze1_x),
    .gaze1_y            (apb_gaze1_y),
    .radius0            (apb_radius0),
    .radius1            (apb_radius1),
    .scale0             (apb_scale0),
    .scale1             (apb_scale1),
    .buf_base           (apb_buf_base),
    .buf_sel            (apb_buf_sel),
    .config_start       (config_start),
    .config_idle        (config_idle),
    .status_mesh_ready  (apb_mesh_ready),
    .status_rend_active (apb_rend_active),
    .status_cam_active  (apb_cam_active),
    .status_buf_active  (apb_buf_active),
    .status_frames      (apb_frames),
    .error_set          (apb_error_set),
    .commit_start       (commit_start),
    .commit_data        (commit_send),
    .commit_idle        (commit_idle),
    .commit_done        (commit_done),
    .commit_ok          (commit_ok)
  );

  cfg_cross u_cfg_cross (
    .pclk            (pclk),
    .prst_n          (apb_rst_n),
    .send_start      (config_start),
    .send_idle       (config_idle),
    .apb_ctrl        (apb_ctrl),
    .apb_cam_width   (apb_cam_width),
    .apb_cam_height  (apb_cam_height),
    .apb_disp_width  (apb_disp_width),
    .apb_disp_height (apb_disp_height),
    .apb_gaze0_x     (apb_gaze0_x),
    .apb_gaze0_y     (apb_gaze0_y),
    .apb_gaze1_x     (apb_gaze1_x),
    .apb_gaze1_y     (apb_gaze1_y),
    .apb_radius0     (apb_radius0),
    .apb_radius1     (apb_radius1),
    .apb_scale0      (apb_scale0),
    .apb_scale1      (apb_scale1),
    .apb_buf_base    (apb_buf_base),
    .apb_buf_sel     (apb_buf_sel),
    .clk             (clk),
    .rst_n           (main_rst_n),
    .ctrl            (ctrl),
    .cam_width       (cam_width),
    .cam_height      (cam_height),
    .disp_width      (disp_width),
    .disp_height     (disp_height),
    .gaze0_x         (gaze0_x),
    .gaze0_y         (gaze0_y),
    .gaze1_x         (gaze1_x),
    .gaze1_y         (gaze1_y),
    .radius0         (radius0),
    .radius1         (radius1),
    .scale0          (scale0),
    .scale1          (scale1),
    .buf_sel         (buf_sel),
    .wr_base0        (wr_base0),
    .rd_base0        (rd_base0),
    .wr_base1        (wr_base1),
    .rd_base1        (rd_base1)
  );

  status_gather u_status (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .cam_frame_done (cam_frame_done),
    .cam_proto_err  (cam_proto_err),
    .write_err      (write_err),
    .slice_read_err (sts_read_err),
    .slice_clamp    (sts_clamp),
    .cam_frames     (cam_frames),
    .error_events   (error_events)
  );

  status_cross u_status_cross (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .mesh_ready      (eye_mesh_ready),
    .rend_active     (eye_rend_active),
    .cam_active      (cam_active),
    .buf_active      ({eye_rd_active[1], wr_active_sel1, eye_rd_active[0], wr_active_sel0}),
    .frames          ({eye_frames[1], eye_frames[0], cam_frames}),
    .error_events    (error_events),
    .pclk            (pclk),
    .prst_n          (apb_rst_n),
    .main_reset      (main_reset_seen),
    .apb_mesh_ready  (apb_mesh_ready),
    .apb_rend_active (apb_rend_active),
    .apb_cam_active  (apb_cam_active),
    .apb_buf_active  (apb_buf_active),
    .apb_frames      (apb_frames),
    .apb_error_set   (apb_error_set)
  );

  request_cross #(
    .WIDTH (137),
    .HOLD  (1'b0)
  ) u_commit_cross (
    .send_clk   (pclk),
    .send_rst_n (apb_rst_n),
    .send_start (commit_start),
    .send_data  (commit_send),
    .send_idle  (commit_idle),
    .send_done  (commit_done),
    .recv_clk   (clk),
    .recv_valid (commit_valid),
    .recv_data  (commit_data)
  );

  // camera intake and dram writes
  cam_path u_cam (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .scan_en        (scan_en),
    .cam0_tdata     (cam0_tdata),
    .cam0_tvalid    (cam0_tvalid),
    .cam0_tready    (cam0_tready),
    .cam0_tlast     (cam0_tlast),
    .cam0_tuser     (cam0_tuser),
    .cam1_tdata     (cam1_tdata),
    .cam1_tvalid    (cam1_tvalid),
    .cam1_tready    (cam1_tready),
    .cam1_tlast     (cam1_tlast),
    .cam1_tuser     (cam1_tuser),
    .cfg_cam_en     (ctrl[1:0]),
    .cfg_cam_width  (cam_width),
    .cfg_cam_height (cam_height),
    .cfg_wr_base0   (wr_base0),
    .cfg_wr_base1   (wr_base1),
    .cfg_wr_sel0    (buf_sel[1:0]),
    .cfg_wr_sel1    (buf_sel[5:4]),
    .wr_active_sel0 (wr_active_sel0),
    .wr_active_sel1 (wr_active_sel1),
    .cam_active     (cam_active),
    .cam_frame_done (cam_frame_done),
    .cam_proto_err  (cam_proto_err),
    .write_err      (write_err),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready)
  );

  // mesh words
  mesh_store u_mesh (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .commit_valid (commit_valid),
    .commit_data  (commit_data),
    .mesh_ready   (eye_mesh_ready),
    .commit_ok    (commit_ok),
    .read         (mesh_read),
    .read_eye     (mesh_eye),
    .read_addr    (mesh_addr),
    .rdata        (mesh_rdata)
  );

  // dram reads and the fill broadcast
  axi_rd_arb u_arb (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_level     (req_level),
    .req_row       (req_row),
    .req_group     (req_group),
    .req_len       (req_len),
    .rd_base0      (eye_rd_base[0]),
    .rd_base1      (eye_rd_base[1]),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arqos   (m_axi_arqos),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .mesh_read     (mesh_read),
    .mesh_eye      (mesh_eye),
    .mesh_addr     (mesh_addr),
    .mesh_rdata    (mesh_rdata),
    .fill_valid    (fill0_valid),
    .fill_tag      (fill0_tag),
    .fill_data     (fill0_data),
    .fill_last     (fill0_last),
    .fill_err      (fill0_err)
  );

  // top of the channel between the slices
  fill_pipe u_fill_pipe1 (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .in_valid  (fill0_valid),
    .in_tag    (fill0_tag),
    .in_data   (fill0_data),
    .in_last   (fill0_last),
    .in_err    (fill0_err),
    .out_valid (fill1_valid),
    .out_tag   (fill1_tag),
    .out_data  (fill1_data),
    .out_last  (fill1_last),
    .out_err   (fill1_err)
  );

  // centre of the quad
  fill_pipe u_fill_pipe2 (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .in_valid  (fill1_valid),
    .in_tag    (fill1_tag),
    .in_data   (fill1_data),
    .in_last   (fill1_last),
    .in_err    (fill1_err),
    .out_valid (fill2_valid),
    .out_tag   (fill2_tag),
    .out_data  (fill2_data),
    .out_last  (fill2_last),
    .out_err   (fill2_err)
  );

  // frame sequencing and display streams, one per eye
  frame_ctl u_frame0 (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .rend_enable     (ctrl[2]),
    .disp_width      (disp_width),
    .disp_height     (disp_height),
    .src_width       (cam_width),
    .src_height      (cam_height),
    .gaze_x          (gaze0_x),
    .gaze_y          (gaze0_y),
    .radius0         (radius0),
    .radius1         (radius1),
    .scale0          (scale0),
    .scale1          (scale1),
    .rd_base_next    (rd_base0),
    .rd_sel          (buf_sel[3:2]),
    .slice_idle      (sts_idle[1:0]),
    .line_sent       (eye_line_sent[0]),
    .cfg_enable      (eye_enable[0]),
    .cfg_start       (eye_start[0]),
    .cfg_disp_width  (eye_disp_width[0]),
    .cfg_disp_height (eye_disp_height[0]),
    .cfg_src_width   (eye_src_width[0]),
    .cfg_src_height  (eye_src_height[0]),
    .cfg_gaze_x      (eye_gaze_x[0]),
    .cfg_gaze_y      (eye_gaze_y[0]),
    .cfg_radius0     (eye_radius0[0]),
    .cfg_radius1     (eye_radius1[0]),
    .cfg_scale0      (eye_scale0[0]),
    .cfg_scale1      (eye_scale1[0]),
    .rd_base         (eye_rd_base[0]),
    .rd_active       (eye_rd_active[0]),
    .rend_active     (eye_rend_active[0]),
    .mesh_ready      (eye_mesh_ready[0]),
    .frames          (eye_frames[0])
  );

  frame_ctl u_frame1 (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .rend_enable     (ctrl[3]),
    .disp_width      (disp_width),
    .disp_height     (disp_height),
    .src_width       (cam_width),
    .src_height      (cam_height),
    .gaze_x          (gaze1_x),
    .gaze_y          (gaze1_y),
    .radius0         (radius0),
    .radius1         (radius1),
    .scale0          (scale0),
    .scale1          (scale1),
    .rd_base_next    (rd_base1),
    .rd_sel          (buf_sel[7:6]),
    .slice_idle      (sts_idle[3:2]),
    .line_sent       (eye_line_sent[1]),
    .cfg_enable      (eye_enable[1]),
    .cfg_start       (eye_start[1]),
    .cfg_disp_width  (eye_disp_width[1]),
    .cfg_disp_height (eye_disp_height[1]),
    .cfg_src_width   (eye_src_width[1]),
    .cfg_src_height  (eye_src_height[1]),
    .cfg_gaze_x      (eye_gaze_x[1]),
    .cfg_gaze_y      (eye_gaze_y[1]),
    .cfg_radius0     (eye_radius0[1]),
    .cfg_radius1     (eye_radius1[1]),
    .cfg_scale0      (eye_scale0[1]),
    .cfg_scale1      (eye_scale1[1]),
    .rd_base         (eye_rd_base[1]),
    .rd_active       (eye_rd_active[1]),
    .rend_active     (eye_rend_active[1]),
    .mesh_ready      (eye_mesh_ready[1]),
    .frames          (eye_frames[1])
  );

  disp_merge u_merge0 (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .pix_valid (pix_valid[1:0]),
    .pix_ready (pix_ready[1:0]),
    .pix_data  (pix_data[1:0]),
    .pix_sof   (pix_sof[1:0]),
    .pix_eol   (pix_eol[1:0]),
    .tdata     (disp0_tdata),
    .tvalid    (disp0_tvalid),
    .tready    (disp0_tready),
    .tlast     (disp0_tlast),
    .tuser     (disp0_tuser),
    .line_sent (eye_line_sent[0])
  );

  disp_merge u_merge1 (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .pix_valid (pix_valid[3:2]),
    .pix_ready (pix_ready[3:2]),
    .pix_data  (pix_data[3:2]),
    .pix_sof   (pix_sof[3:2]),
    .pix_eol   (pix_eol[3:2]),
    .tdata     (disp1_tdata),
    .tvalid    (disp1_tvalid),
    .tready    (disp1_tready),
    .tlast     (disp1_tlast),
    .tuser     (disp1_tuser),
    .line_sent (eye_line_sent[1])
  );

  // slices, two per eye
  fpb_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (slice_scan_out[0]),
    .slice_id        (2'd0),
    .cfg_enable      (eye_enable[0]),
    .cfg_start       (eye_start[0]),
    .cfg_disp_width  (eye_disp_width[0]),
    .cfg_disp_height (eye_disp_height[0]),
    .cfg_src_width   (eye_src_width[0]),
    .cfg_src_height  (eye_src_height[0]),
    .cfg_gaze_x      (eye_gaze_x[0]),
    .cfg_gaze_y      (eye_gaze_y[0]),
    .cfg_radius0     (eye_radius0[0]),
    .cfg_radius1     (eye_radius1[0]),
    .cfg_scale0      (eye_scale0[0]),
    .cfg_scale1      (eye_scale1[0]),
    .req_valid       (req_valid[0]),
    .req_ready       (req_ready[0]),
    .req_level       (req_level[0]),
    .req_row         (req_row[0]),
    .req_group       (req_group[0]),
    .req_len         (req_len[0]),
    .fill_valid      (fill2_valid),
    .fill_tag        (fill2_tag),
    .fill_data       (fill2_data),
    .fill_last       (fill2_last),
    .fill_err        (fill2_err),
    .pix_valid       (pix_valid[0]),
    .pix_ready       (pix_ready[0]),
    .pix_data        (pix_data[0]),
    .pix_sof         (pix_sof[0]),
    .pix_eol         (pix_eol[0]),
    .sts_idle        (sts_idle[0]),
    .sts_read_err    (sts_read_err[0]),
    .sts_clamp       (sts_clamp[0])
  );

  fpb_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (slice_scan_out[1]),
    .slice_id        (2'd1),
    .cfg_enable      (eye_enable[0]),
    .cfg_start       (eye_start[0]),
    .cfg_disp_width  (eye_disp_width[0]),
    .cfg_disp_height (eye_disp_height[0]),
    .cfg_src_width   (eye_src_width[0]),
    .cfg_src_height  (eye_src_height[0]),
    .cfg_gaze_x      (eye_gaze_x[0]),
    .cfg_gaze_y      (eye_gaze_y[0]),
    .cfg_radius0     (eye_radius0[0]),
    .cfg_radius1     (eye_radius1[0]),
    .cfg_scale0      (eye_scale0[0]),
    .cfg_scale1      (eye_scale1[0]),
    .req_valid       (req_valid[1]),
    .req_ready       (req_ready[1]),
    .req_level       (req_level[1]),
    .req_row         (req_row[1]),
    .req_group       (req_group[1]),
    .req_len         (req_len[1]),
    .fill_valid      (fill2_valid),
    .fill_tag        (fill2_tag),
    .fill_data       (fill2_data),
    .fill_last       (fill2_last),
    .fill_err        (fill2_err),
    .pix_valid       (pix_valid[1]),
    .pix_ready       (pix_ready[1]),
    .pix_data        (pix_data[1]),
    .pix_sof         (pix_sof[1]),
    .pix_eol         (pix_eol[1]),
    .sts_idle        (sts_idle[1]),
    .sts_read_err    (sts_read_err[1]),
    .sts_clamp       (sts_clamp[1])
  );

  fpb_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (slice_scan_out[2]),
    .slice_id        (2'd2),
    .cfg_enable      (eye_enable[1]),
    .cfg_start       (eye_start[1]),
    .cfg_disp_width  (eye_disp_width[1]),
    .cfg_disp_height (eye_disp_height[1]),
    .cfg_src_width   (eye_src_width[1]),
    .cfg_src_height  (eye_src_height[1]),
    .cfg_gaze_x      (eye_gaze_x[1]),
    .cfg_gaze_y      (eye_gaze_y[1]),
    .cfg_radius0     (eye_radius0[1]),
    .cfg_radius1     (eye_radius1[1]),
    .cfg_scale0      (eye_scale0[1]),
    .cfg_scale1      (eye_scale1[1]),
    .req_valid       (req_valid[2]),
    .req_ready       (req_ready[2]),
    .req_level       (req_level[2]),
    .req_row         (req_row[2]),
    .req_group       (req_group[2]),
    .req_len         (req_len[2]),
    .fill_valid      (fill2_valid),
    .fill_tag        (fill2_tag),
    .fill_data       (fill2_data),
    .fill_last       (fill2_last),
    .fill_err        (fill2_err),
    .pix_valid       (pix_valid[2]),
    .pix_ready       (pix_ready[2]),
    .pix_data        (pix_data[2]),
    .pix_sof         (pix_sof[2]),
    .pix_eol         (pix_eol[2]),
    .sts_idle        (sts_idle[2]),
    .sts_read_err    (sts_read_err[2]),
    .sts_clamp       (sts_clamp[2])
  );

  fpb_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (slice_scan_out[3]),
    .slice_id        (2'd3),
    .cfg_enable      (eye_enable[1]),
    .cfg_start       (eye_start[1]),
    .cfg_disp_width  (eye_disp_width[1]),
    .cfg_disp_height (eye_disp_height[1]),
    .cfg_src_width   (eye_src_width[1]),
    .cfg_src_height  (eye_src_height[1]),
    .cfg_gaze_x      (eye_gaze_x[1]),
    .cfg_gaze_y      (eye_gaze_y[1]),
    .cfg_radius0     (eye_radius0[1]),
    .cfg_radius1     (eye_radius1[1]),
    .cfg_scale0      (eye_scale0[1]),
    .cfg_scale1      (eye_scale1[1]),
    .req_valid       (req_valid[3]),
    .req_ready       (req_ready[3]),
    .req_level       (req_level[3]),
    .req_row         (req_row[3]),
    .req_group       (req_group[3]),
    .req_len         (req_len[3]),
    .fill_valid      (fill2_valid),
    .fill_tag        (fill2_tag),
    .fill_data       (fill2_data),
    .fill_last       (fill2_last),
    .fill_err        (fill2_err),
    .pix_valid       (pix_valid[3]),
    .pix_ready       (pix_ready[3]),
    .pix_data        (pix_data[3]),
    .pix_sof         (pix_sof[3]),
    .pix_eol         (pix_eol[3]),
    .sts_idle        (sts_idle[3]),
    .sts_read_err    (sts_read_err[3]),
    .sts_clamp       (sts_clamp[3])
  );

  // scan is stitched in the layout flow
  assign scan_out = '0;

endmodule
