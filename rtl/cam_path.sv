module cam_path
  import fpb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [31:0]  cam0_tdata,
  input  logic         cam0_tvalid,
  output logic         cam0_tready,
  input  logic         cam0_tlast,
  input  logic         cam0_tuser,
  input  logic [31:0]  cam1_tdata,
  input  logic         cam1_tvalid,
  output logic         cam1_tready,
  input  logic         cam1_tlast,
  input  logic         cam1_tuser,

  input  logic [1:0]   cfg_cam_en,
  input  logic [11:0]  cfg_cam_width,
  input  logic [11:0]  cfg_cam_height,
  input  logic [27:0]  cfg_wr_base0,
  input  logic [27:0]  cfg_wr_base1,
  input  logic [1:0]   cfg_wr_sel0,
  input  logic [1:0]   cfg_wr_sel1,
  output logic [1:0]   wr_active_sel0,
  output logic [1:0]   wr_active_sel1,
  output logic [1:0]   cam_active,
  output logic [1:0]   cam_frame_done,
  output logic [1:0]   cam_proto_err,
  output logic         write_err,

  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready
);

  logic [1:0]       room;
  logic [1:0]       drained;
  logic [1:0]       writer_idle;
  logic [1:0]       pyramid_idle;

  logic [1:0]       pixel_valid;
  logic [1:0][29:0] pixel_data;
  logic [1:0]       pixel_first;
  logic [1:0]       pixel_last;
  logic [1:0]       pixel_frame;
  logic [1:0][10:0] pixel_row;
  logic [1:0]       pixel_last_row;
  logic [1:0][10:0] last_column;
  logic [1:0][10:0] last_row;
  logic [1:0][27:0] base;

  logic [1:0]       level1_valid;
  logic [1:0][29:0] level1_pixel;
  logic [1:0]       level2_valid;
  logic [1:0][29:0] level2_pixel;
  logic [1:0][3:0]  pending1;
  logic [1:0][3:0]  pending2;

  assign drained = pyramid_idle & writer_idle;

  // camera ports
  cam_rx u_cam0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .tdata          (cam0_tdata),
    .tvalid         (cam0_tvalid),
    .tready         (cam0_tready),
    .tlast          (cam0_tlast),
    .tuser          (cam0_tuser),
    .cfg_enable     (cfg_cam_en[0]),
    .cfg_width      (cfg_cam_width),
    .cfg_height     (cfg_cam_height),
    .cfg_base       (cfg_wr_base0),
    .cfg_select     (cfg_wr_sel0),
    .room           (room[0]),
    .drained        (drained[0]),
    .pixel_valid    (pixel_valid[0]),
    .pixel_data     (pixel_data[0]),
    .pixel_first    (pixel_first[0]),
    .pixel_last     (pixel_last[0]),
    .pixel_frame    (pixel_frame[0]),
    .pixel_row      (pixel_row[0]),
    .pixel_last_row (pixel_last_row[0]),
    .last_column    (last_column[0]),
    .last_row       (last_row[0]),
    .base           (base[0]),
    .select         (wr_active_sel0),
    .active         (cam_active[0]),
    .frame_done     (cam_frame_done[0]),
    .protocol_error (cam_proto_err[0])
  );

  cam_rx u_cam1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .tdata          (cam1_tdata),
    .tvalid         (cam1_tvalid),
    .tready         (cam1_tready),
    .tlast          (cam1_tlast),
    .tuser          (cam1_tuser),
    .cfg_enable     (cfg_cam_en[1]),
    .cfg_width      (cfg_cam_width),
    .cfg_height     (cfg_cam_height),
    .cfg_base       (cfg_wr_base1),
    .cfg_select     (cfg_wr_sel1),
    .room           (room[1]),
    .drained        (drained[1]),
    .pixel_valid    (pixel_valid[1]),
    .pixel_data     (pixel_data[1]),
    .pixel_first    (pixel_first[1]),
    .pixel_last     (pixel_last[1]),
    .pixel_frame    (pixel_frame[1]),
    .pixel_row      (pixel_row[1]),
    .pixel_last_row (pixel_last_row[1]),
    .last_column    (last_column[1]),
    .last_row       (last_row[1]),
    .base           (base[1]),
    .select         (wr_active_sel1),
    .active         (cam_active[1]),
    .frame_done     (cam_frame_done[1]),
    .protocol_error (cam_proto_err[1])
  );

  // pyramid builders
  pyr_build u_pyr0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (cam_active[0]),
    .in_valid     (pixel_valid[0]),
    .in_pixel     (pixel_data[0]),
    .in_first     (pixel_first[0]),
    .in_last      (pixel_last[0]),
    .in_frame     (pixel_frame[0]),
    .in_row       (pixel_row[0]),
    .in_last_row  (pixel_last_row[0]),
    .last_row     (last_row[0]),
    .level1_valid (level1_valid[0]),
    .level1_pixel (level1_pixel[0]),
    .level2_valid (level2_valid[0]),
    .level2_pixel (level2_pixel[0]),
    .pending1     (pending1[0]),
    .pending2     (pending2[0]),
    .idle         (pyramid_idle[0])
  );

  pyr_build u_pyr1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (cam_active[1]),
    .in_valid     (pixel_valid[1]),
    .in_pixel     (pixel_data[1]),
    .in_first     (pixel_first[1]),
    .in_last      (pixel_last[1]),
    .in_frame     (pixel_frame[1]),
    .in_row       (pixel_row[1]),
    .in_last_row  (pixel_last_row[1]),
    .last_row     (last_row[1]),
    .level1_valid (level1_valid[1]),
    .level1_pixel (level1_pixel[1]),
    .level2_valid (level2_valid[1]),
    .level2_pixel (level2_pixel[1]),
    .pending1     (pending1[1]),
    .pending2     (pending2[1]),
    .idle         (pyramid_idle[1])
  );

  // dram writer
  axi_wr u_axi_wr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .restart       (pixel_valid & pixel_frame),
    .base          (base),
    .last_column   (last_column),
    .level0_valid  (pixel_valid),
    .level0_pixel  (pixel_data),
    .level1_valid  (level1_valid),
    .level1_pixel  (level1_pixel),
    .level2_valid  (level2_valid),
    .level2_pixel  (level2_pixel),
    .pending1      (pending1),
    .pending2      (pending2),
    .room          (room),
    .idle          (writer_idle),
    .write_err     (write_err),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awqos   (m_axi_awqos),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready)
  );

endmodule
