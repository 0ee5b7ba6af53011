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

endmodule
