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

  // taps 1 4 6 4 1, halved to 13 bits
  function automatic logic [12:0] half_sum(
    input logic [9:0] a,
    input logic [9:0] b,
    input logic [9:0] c,
    input logic [9:0] d,
    input logic [9:0] e
  );
    logic [13:0] total;
    total = {4'd0, a} + {2'd0, b, 2'd0} + {2'd0, c, 2'd0} + {3'd0, c, 1'b0} + {2'd0, d, 2'd0} + {4'd0, e};
    return total[13:1];
  endfunction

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
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      for (int c = 0; c < 3; c++) begin
        out_sum[13*c +: 13] <= half_sum(tap[0][10*c +: 10], tap[1][10*c +: 10], tap[2][10*c +: 10], tap[3][10*c +: 10],
                                        tap[4][10*c +: 10]);
      end
      out_column <= index;
      out_first <= (index == 10'd0);
      out_last <= in_last;
      out_side <= in_side;
    end
  end

  assign busy = out_valid;

endmodule
