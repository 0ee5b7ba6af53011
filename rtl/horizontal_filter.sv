module horizontal_filter #(
  parameter int SIDE_BITS = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [29:0]          in_pixel,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [SIDE_BITS-1:0] in_side,

  output logic                 out_valid,
  output logic [38:0]          out_sum,
  output logic [9:0]           out_column,
  output logic                 out_first,
  output logic                 out_last,
  output logic [SIDE_BITS-1:0] out_side,
  output logic                 busy
);

  logic [29:0]          window [4];
  logic                 even;
  logic [9:0]           index;
  logic                 emit;
  logic [29:0]          tap [5];

  logic                 part_valid;
  logic [12:0]          left [3];
  logic [13:0]          right [3];
  logic [9:0]           part_column;
  logic                 part_first;
  logic                 part_last;
  logic [SIDE_BITS-1:0] part_side;
  logic [13:0]          total [3];

  // an even column from 2 on, or the last column, completes a sum
  assign emit = in_valid & ((~in_first & even) | in_last);

  // the last sum of a line repeats the last pixel on its right
  always_comb begin
    if (in_last) begin
      tap[0] = window[1];
      tap[1] = window[2];
      tap[2] = window[3];
      tap[3] = in_pixel;
      tap[4] = in_pixel;
    end
    else begin
      tap[0] = window[0];
      tap[1] = window[1];
      tap[2] = window[2];
      tap[3] = window[3];
      tap[4] = in_pixel;
    end
  end

  // pixel window, filled with the first pixel at the left edge
  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (in_first) begin
        for (int k = 0; k < 4; k++) begin
          window[k] <= in_pixel;
        end
      end
      else begin
        for (int k = 0; k < 3; k++) begin
          window[k] <= window[k+1];
        end
        window[3] <= in_pixel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even <= 1'b0;
      index <= 10'd0;
    end
    else if (in_valid) begin
      even <= ~in_first & ~even;
      if (in_first) begin
        index <= 10'd0;
      end
      else if (emit) begin
        index <= index + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      out_valid <= 1'b0;
    end
    else begin
      part_valid <= emit;
      out_valid <= part_valid;
    end
  end

  // taps 1 4 6 4 1 in two halves, 1 4 2 and 4 4 1
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      left[c] <= {3'd0, tap[0][10*c +: 10]} + {1'b0, tap[1][10*c +: 10], 2'd0} + {2'd0, tap[2][10*c +: 10], 1'b0};
      right[c] <= {2'd0, tap[2][10*c +: 10], 2'd0} + {2'd0, tap[3][10*c +: 10], 2'd0} + {4'd0, tap[4][10*c +: 10]};
    end
    part_column <= index;
    part_first <= (index == 10'd0);
    part_last <= in_last;
    part_side <= in_side;
  end

  // sum halved to 13 bits
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      total[c] = {1'b0, left[c]} + right[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      out_sum[13*c +: 13] <= total[c][13:1];
    end
    out_column <= part_column;
    out_first <= part_first;
    out_last <= part_last;
    out_side <= part_side;
  end

  assign busy = part_valid | out_valid;

endmodule
