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

  assign cam0_tready = 1'b0;
  assign cam1_tready = 1'b0;
  assign wr_active_sel0 = 2'd0;
  assign wr_active_sel1 = 2'd0;
  assign cam_active = 2'b00;
  assign cam_frame_done = 2'b00;
  assign cam_proto_err = 2'b00;
  assign write_err = 1'b0;
  assign m_axi_awid = 4'd0;
  assign m_axi_awaddr = 40'd0;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_awqos = 4'd0;
  assign m_axi_awvalid = 1'b0;
  assign m_axi_wdata = 256'd0;
  assign m_axi_wstrb = 32'hffff_ffff;
  assign m_axi_wlast = 1'b0;
  assign m_axi_wvalid = 1'b0;
  assign m_axi_bready = 1'b0;

endmodule
