module gaze_weight
  import fpb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,
  input  logic [11:0]          origin,
  input  logic [11:0]          gaze_x,
  input  logic [11:0]          gaze_y,
  input  logic [11:0]          radius0,
  input  logic [11:0]          radius1,
  input  logic [15:0]          scale0,
  input  logic [15:0]          scale1,
  output logic                 ready,

  input  logic                 advance,
  input  logic                 fine_step,
  input  logic                 fine_first,
  input  logic                 fine_row_step,
  input  logic                 fine_mask,
  output logic [WEIGHT_BITS:0] fine_complement,
  input  logic                 middle_step,
  input  logic                 middle_first,
  input  logic                 middle_row_step,
  output logic [WEIGHT_BITS:0] middle_complement
);

  // Each weight steps the product K (R^2 - d) itself, so that the only multiplies by a scale are those of
  // the frame start, done one bit a cycle. Channel 0 gives w0 on every pixel and channel 1 gives w1 on
  // every second column. Along a row the product falls by F = K (2 STEP dx + STEP^2) and F grows by
  // 2 STEP^2 K; the row-start product steps down the rows the same way.
  localparam int FULL = 1 << WEIGHT_BITS;

  typedef enum logic [3:0] {
    RADIUS0_SQUARE,
    RADIUS1_SQUARE,
    COLUMN_SQUARE,
    ROW_SQUARE,
    COLUMN_INCREMENT0,
    COLUMN_INCREMENT1,
    ROW_PRODUCT0,
    ROW_PRODUCT1,
    ROW_INCREMENT0,
    ROW_INCREMENT1,
    DONE
  } operation_t;

  logic                 running;
  operation_t           operation;
  operation_t           finished;
  logic [4:0]           count;
  logic signed [26:0]   high;
  logic [15:0]          low;
  logic signed [26:0]   multiplicand;
  logic signed [26:0]   factor;
  logic [15:0]          multiplier;
  logic signed [27:0]   sum;
  logic signed [41:0]   result;
  logic signed [13:0]   column_offset;
  logic signed [13:0]   column_next;
  logic [11:0]          column_back;
  logic [11:0]          column_distance;
  logic signed [13:0]   row_offset;
  logic signed [13:0]   row_next;

  logic signed [41:0]   row_product [2];
  logic signed [30:0]   row_increment [2];
  logic signed [30:0]   first_increment [2];
  logic signed [41:0]   product [2];
  logic signed [30:0]   increment [2];
  logic signed [30:0]   growth [2];
  logic signed [41:0]   minuend [2];
  logic signed [41:0]   subtrahend [2];
  logic signed [41:0]   difference [2];
  logic signed [30:0]   delta [2];
  logic signed [30:0]   addend [2];
  logic signed [30:0]   grown [2];
  logic [WEIGHT_BITS:0] weight [2];
  logic [WEIGHT_BITS:0] complement [2];
  logic                 step [2];
  logic                 first [2];
  logic                 row_step [2];
  logic                 mask [2];

  // frame constants, each formed beside the others so that the operation only selects among them
  // The origin is a multiple of 128, so origin + 1 needs no adder.
  assign column_offset = $signed({2'b00, origin}) - $signed({2'b00, gaze_x});
  assign column_next = $signed({2'b00, origin[11:1], 1'b1}) - $signed({2'b00, gaze_x});
  assign column_back = gaze_x - origin;
  assign column_distance = column_offset[13] ? column_back : column_offset[11:0];
  assign row_offset = 14'sd1 - $signed({1'b0, gaze_y, 1'b0});
  assign row_next = 14'sd1 - $signed({2'b00, gaze_y});
  assign growth[0] = 31'(scale0) <<< 1;
  assign growth[1] = 31'(scale1) <<< 3;

  // Frame-start multiplies take sixteen steps each after a load cycle. A product is written in the load
  // cycle of the next operation, so the row products come two operations after the last square.
  always_comb begin
    multiplicand = '0;
    multiplier = scale0;
    case (operation)
      RADIUS0_SQUARE: begin
        multiplicand = 27'(radius0);
        multiplier = 16'(radius0);
      end
      RADIUS1_SQUARE: begin
        multiplicand = 27'(radius1);
        multiplier = 16'(radius1);
      end
      COLUMN_SQUARE: begin
        multiplicand = 27'(column_distance);
        multiplier = 16'(column_distance);
      end
      ROW_SQUARE: begin
        multiplicand = 27'(gaze_y);
        multiplier = 16'(gaze_y);
      end
      ROW_PRODUCT0: begin
        multiplicand = row_product[0][26:0];
      end
      ROW_PRODUCT1: begin
        multiplicand = row_product[1][26:0];
        multiplier = scale1;
      end
      COLUMN_INCREMENT0: begin
        multiplicand = 27'($signed({column_offset, 1'b1}));
      end
      COLUMN_INCREMENT1: begin
        multiplicand = 27'($signed({column_next, 2'b00}));
        multiplier = scale1;
      end
      ROW_INCREMENT0: begin
        multiplicand = 27'(row_offset);
      end
      ROW_INCREMENT1: begin
        multiplicand = 27'($signed({row_next, 2'b00}));
        multiplier = scale1;
      end
      default: begin
      end
    endcase
  end

  assign sum = 28'(high) + (low[0] ? 28'(factor) : 28'sd0);
  assign result = {high[25:0], low};
  assign finished = operation_t'(operation - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      ready <= 1'b0;
    end
    else if (start) begin
      running <= 1'b1;
      ready <= 1'b0;
    end
    else if (running && count == 5'd0 && operation == DONE) begin
      running <= 1'b0;
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      operation <= RADIUS0_SQUARE;
      count <= 5'd0;
    end
    else if (running) begin
      if (count == 5'd0) begin
        factor <= multiplicand;
        high <= '0;
        low <= multiplier;
      end
      else begin
        high <= sum[27:1];
        low <= {sum[0], low[15:1]};
      end
      if (count == 5'd16) begin
        count <= 5'd0;
        operation <= operation_t'(operation + 1'b1);
      end
      else begin
        count <= count + 1'b1;
      end
    end
  end

  // the two channels
  assign step[0] = fine_step;
  assign first[0] = fine_first;
  assign row_step[0] = fine_row_step;
  assign mask[0] = fine_mask;
  assign step[1] = middle_step;
  assign first[1] = middle_first;
  assign row_step[1] = middle_row_step;
  assign mask[1] = 1'b0;
  assign fine_complement = complement[0];
  assign middle_complement = complement[1];

  // A row step comes only in a slot without a weight, so the step along the row and the step down the
  // rows share one subtractor and one adder, which the frame-start writes use as well.
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic write;

    assign write = running && count == 5'd0 && operation != RADIUS0_SQUARE;
    assign delta[c] = first[c] ? first_increment[c] : increment[c];
    assign minuend[c] = running || row_step[c] || first[c] ? row_product[c] : product[c];
    assign subtrahend[c] = running ? result : 42'(row_step[c] ? row_increment[c] : delta[c]);
    assign difference[c] = minuend[c] - subtrahend[c];
    assign addend[c] = row_step[c] ? row_increment[c] : delta[c];
    assign grown[c] = addend[c] + growth[c];

    // the product of the operation just finished is written in the load cycle of the next
    always_ff @(posedge clk) begin
      if (write) begin
        if (finished == (c == 0 ? RADIUS0_SQUARE : RADIUS1_SQUARE)
            || finished == (c == 0 ? ROW_PRODUCT0 : ROW_PRODUCT1)) begin
          row_product[c] <= result;
        end
        if (finished == COLUMN_SQUARE || finished == ROW_SQUARE) begin
          row_product[c] <= difference[c];
        end
        if (finished == (c == 0 ? COLUMN_INCREMENT0 : COLUMN_INCREMENT1)) begin
          first_increment[c] <= result[30:0];
        end
        if (finished == (c == 0 ? ROW_INCREMENT0 : ROW_INCREMENT1)) begin
          row_increment[c] <= result[30:0];
        end
      end
      else if (advance && row_step[c]) begin
        row_product[c] <= difference[c];
        row_increment[c] <= grown[c];
      end
    end

    always_comb begin
      if (mask[c] || minuend[c][41]) begin
        weight[c] = '0;
      end
      else if (|minuend[c][40:16+WEIGHT_BITS]) begin
        weight[c] = (WEIGHT_BITS+1)'(FULL);
      end
      else begin
        weight[c] = {1'b0, minuend[c][16+WEIGHT_BITS-1:16]};
      end
    end

    always_ff @(posedge clk) begin
      if (advance && step[c]) begin
        product[c] <= difference[c];
        increment[c] <= grown[c];
        complement[c] <= (WEIGHT_BITS+1)'(FULL) - weight[c];
      end
    end
  end

endmodule
