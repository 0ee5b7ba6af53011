package fpb_pkg;

  // bilinear fraction width, the sizing parameter of the slice (5 to 8)
  parameter int WEIGHT_BITS = 5;

  // scan chains
  parameter int SLICE_SCAN_CHAINS = 4;
  parameter int TOP_SCAN_CHAINS = 4 * SLICE_SCAN_CHAINS + 1;

  // request and fill levels
  typedef enum logic [1:0] {
    LEVEL0 = 2'd0,
    LEVEL1 = 2'd1,
    LEVEL2 = 2'd2,
    LEVEL_MESH = 2'd3
  } level_t;

  // dram layout of one frame buffer
  parameter logic [39:0] LEVEL1_OFFSET = 40'h000_0100_0000;
  parameter logic [39:0] LEVEL2_OFFSET = 40'h000_0140_0000;

  // level-0 gaze window, chunk granular
  function automatic logic gaze_chunk(
    input logic [11:0] row,
    input logic [4:0]  chunk,
    input logic [11:0] gaze_x,
    input logic [11:0] gaze_y,
    input logic [11:0] radius
  );
    logic signed [13:0] dy;
    logic signed [13:0] left;
    logic signed [13:0] right;
    logic row_in;
    logic col_in;
    dy = $signed({2'b00, row}) - $signed({2'b00, gaze_y});
    row_in = (dy < $signed({2'b00, radius})) && (-dy < $signed({2'b00, radius}));
    left = $signed({2'b00, chunk, 7'd0});
    right = left + 14'sd128;
    col_in = (left < $signed({2'b00, gaze_x}) + $signed({2'b00, radius})) &&
             (right > $signed({2'b00, gaze_x}) - $signed({2'b00, radius}));
    return row_in && col_in;
  endfunction

endpackage
