module collapse
  import fpb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        half,
  input  logic [11:0] cfg_disp_width,
  input  logic [11:0] cfg_disp_height,
  input  logic [11:0] cfg_gaze_x,
  input  logic [11:0] cfg_gaze_y,
  input  logic [11:0] cfg_radius0,
  input  logic [11:0] cfg_radius1,
  input  logic [15:0] cfg_scale0,
  input  logic [15:0] cfg_scale1,

  input  logic        s2_valid,
  output logic        s2_ready,
  input  logic [29:0] s2_data,
  input  logic        s2_last,
  input  logic        s1_valid,
  output logic        s1_ready,
  input  logic [29:0] s1_data,
  input  logic        s1_last,
  input  logic        s0_valid,
  output logic        s0_ready,
  input  logic [29:0] s0_data,
  input  logic        s0_last,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [31:0] pix_data,
  output logic        pix_sof,
  output logic        pix_eol,

  output logic        busy
);

  // the blend side lands in steps, until then it takes nothing and renders nothing
  assign s2_ready = 1'b0;
  assign s1_ready = 1'b0;
  assign s0_ready = 1'b0;
  assign pix_valid = 1'b0;
  assign pix_data = 32'd0;
  assign pix_sof = 1'b0;
  assign pix_eol = 1'b0;
  assign busy = 1'b0;

endmodule
