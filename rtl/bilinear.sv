module bilinear
  import fpb_pkg::*;
#(
  parameter int TAG_BITS = 1
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [TAG_BITS-1:0]    in_tag,
  input  logic [29:0]            p00,
  input  logic [29:0]            p10,
  input  logic [29:0]            p01,
  input  logic [29:0]            p11,
  input  logic [WEIGHT_BITS-1:0] f,
  input  logic [WEIGHT_BITS-1:0] g,
  output logic                   out_valid,
  output logic [29:0]            out_data,
  output logic [TAG_BITS-1:0]    out_tag
);

  localparam int WB = WEIGHT_BITS;
  localparam logic signed [11+2*WB:0] HALF = 1 << (2 * WB - 1);

  // top = p00 n + (p10 - p00) f, and bottom - top = (p01 - p00) n + (p11 - p01 - p10 + p00) f
  logic                   split_valid;
  logic [TAG_BITS-1:0]    split_tag;
  logic [WB-1:0]          split_f;
  logic [WB-1:0]          split_g;
  logic [2:0][9:0]        corner;
  logic signed [10:0]     across [3];
  logic signed [10:0]     down [3];
  logic signed [11:0]     twist [3];
  logic                   edge_valid;
  logic [TAG_BITS-1:0]    edge_tag;
  logic [WB-1:0]          edge_g;
  logic [2:0][9+WB:0]     top;
  logic signed [11+WB:0]  rise [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      edge_valid <= 1'b0;
    end
    else begin
      split_valid <= in_valid;
      edge_valid <= split_valid;
    end
  end

  // differences
  always_ff @(posedge clk) begin
    split_tag <= in_tag;
    split_f <= f;
    split_g <= g;
    for (int c = 0; c < 3; c++) begin
      corner[c] <= p00[10 * c +: 10];
      across[c] <= $signed({1'b0, p10[10 * c +: 10]}) - $signed({1'b0, p00[10 * c +: 10]});
      down[c] <= $signed({1'b0, p01[10 * c +: 10]}) - $signed({1'b0, p00[10 * c +: 10]});
      twist[c] <= $signed({2'b00, p11[10 * c +: 10]}) + $signed({2'b00, p00[10 * c +: 10]}) -
                  $signed({2'b00, p01[10 * c +: 10]}) - $signed({2'b00, p10[10 * c +: 10]});
    end
  end

  // horizontal step
  always_ff @(posedge clk) begin
    edge_tag <= split_tag;
    edge_g <= split_g;
    for (int c = 0; c < 3; c++) begin
      top[c] <= (10 + WB)'($signed({1'b0, corner[c], WB'(0)}) + across[c] * $signed({1'b0, split_f}));
      rise[c] <= $signed({down[c], WB'(0)}) + twist[c] * $signed({1'b0, split_f});
    end
  end

  // vertical step and rounding
  assign out_valid = edge_valid;
  assign out_tag = edge_tag;

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic signed [11+2*WB:0] total;
    assign total = $signed({2'b00, top[c], WB'(0)}) + rise[c] * $signed({1'b0, edge_g}) + HALF;
    assign out_data[10 * c +: 10] = total[2*WB +: 10];
  end

endmodule
