module slice_src
  import fpb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   slice_id,

  input  logic         start,
  input  logic [11:0]  cfg_disp_width,
  input  logic [11:0]  cfg_disp_height,
  input  logic [11:0]  cfg_src_width,
  input  logic [11:0]  cfg_src_height,
  input  logic [11:0]  cfg_gaze_x,
  input  logic [11:0]  cfg_gaze_y,
  input  logic [11:0]  cfg_radius0,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [1:0]   req_level,
  output logic [10:0]  req_row,
  output logic [7:0]   req_group,
  output logic [3:0]   req_len,

  input  logic         fill_valid,
  input  logic [3:0]   fill_tag,
  input  logic [255:0] fill_data,
  input  logic         fill_last,
  input  logic         fill_err,

  output logic         s2_valid,
  input  logic         s2_ready,
  output logic [29:0]  s2_data,
  output logic         s2_last,

  output logic         s1_valid,
  input  logic         s1_ready,
  output logic [29:0]  s1_data,
  output logic         s1_last,

  output logic         s0_valid,
  input  logic         s0_ready,
  output logic [29:0]  s0_data,
  output logic         s0_last,

  output logic         busy,
  output logic         reads_pending,
  output logic         read_err,
  output logic         clamp
);

  // the source side lands in steps, until then the streams stay idle
  assign req_valid = 1'b0;
  assign req_level = 2'd0;
  assign req_row = 11'd0;
  assign req_group = 8'd0;
  assign req_len = 4'd0;
  assign s2_valid = 1'b0;
  assign s2_data = 30'd0;
  assign s2_last = 1'b0;
  assign s1_valid = 1'b0;
  assign s1_data = 30'd0;
  assign s1_last = 1'b0;
  assign s0_valid = 1'b0;
  assign s0_data = 30'd0;
  assign s0_last = 1'b0;
  assign busy = 1'b0;
  assign reads_pending = 1'b0;
  assign read_err = 1'b0;
  assign clamp = 1'b0;

endmodule
