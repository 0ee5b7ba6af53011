module pyr_build (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        in_valid,
  input  logic [29:0] in_pixel,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_frame,
  input  logic [10:0] in_row,
  input  logic        in_last_row,
  input  logic [10:0] last_row,

  output logic        level1_valid,
  output logic [29:0] level1_pixel,
  output logic        level2_valid,
  output logic [29:0] level2_pixel,
  output logic [3:0]  pending1,
  output logic [3:0]  pending2,
  output logic        idle
);

  localparam logic [1:0] MODE_WRITE = 2'd0;
  localparam logic [1:0] MODE_FULL = 2'd1;
  localparam logic [1:0] MODE_LAST = 2'd2;

  typedef struct packed {
    logic [1:0] mode;
    logic [1:0] slot;
    logic       clamp;
  } line_t;

  typedef struct packed {
    logic [38:0] sum;
    logic [9:0]  column;
    logic        first;
    logic        last;
    line_t       line;
  } job_t;

  // row window use of a source line: write only, complete an output line, or the last line
  function automatic line_t line_of(input logic [10:0] row, input logic last);
    line_t result;
    if (last) begin
      result.mode = MODE_LAST;
    end
    else if (~row[0] & (row != 11'd0)) begin
      result.mode = MODE_FULL;
    end
    else begin
      result.mode = MODE_WRITE;
    end
    result.slot = row[1:0];
    result.clamp = (row == 11'd2);
    return result;
  endfunction

  logic gated_clk;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // level 1: horizontal sums of the camera lines
  logic  sum1_valid;
  job_t  sum1;
  logic  filter1_busy;

  horizontal_filter #(
    .SIDE_BITS ($bits(line_t))
  ) u_filter1 (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_pixel   (in_pixel),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_side    (line_of(in_row, in_last_row)),
    .out_valid  (sum1_valid),
    .out_sum    (sum1.sum),
    .out_column (sum1.column),
    .out_first  (sum1.first),
    .out_last   (sum1.last),
    .out_side   (sum1.line),
    .busy       (filter1_busy)
  );

  logic       queue1_valid;
  job_t       queue1_head;
  logic       queue1_pop;

  job_queue #(
    .WIDTH ($bits(job_t)),
    .DEPTH (2)
  ) u_queue1 (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .push       (sum1_valid),
    .push_data  (sum1),
    .pop        (queue1_pop),
    .head_valid (queue1_valid),
    .head_data  (queue1_head)
  );

  // even and odd output columns take turns on their own window
  logic [1:0]  lane_ready;
  logic [1:0]  lane_read;
  logic [1:0]  lane_write;
  logic [10:0] lane_addr [2];
  logic [38:0] lane_wdata [2];
  logic [38:0] lane_rdata [2];
  logic [1:0]  lane_valid;
  logic [29:0] lane_pixel [2];
  logic [1:0]  lane_first;
  logic [1:0]  lane_last;
  logic [1:0]  lane_busy;

  assign queue1_pop = queue1_valid & lane_ready[queue1_head.column[0]];

  for (genvar p = 0; p < 2; p++) begin : g_lane
    window_lane u_lane (
      .clk        (gated_clk),
      .rst_n      (rst_n),
      .job_valid  (queue1_pop & (queue1_head.column[0] == p[0])),
      .job_ready  (lane_ready[p]),
      .job_sum    (queue1_head.sum),
      .job_column (queue1_head.column[9:1]),
      .job_mode   (queue1_head.line.mode),
      .job_slot   (queue1_head.line.slot),
      .job_clamp  (queue1_head.line.clamp),
      .job_first  (queue1_head.first),
      .job_last   (queue1_head.last),
      .sram_read  (lane_read[p]),
      .sram_write (lane_write[p]),
      .sram_addr  (lane_addr[p]),
      .sram_wdata (lane_wdata[p]),
      .sram_rdata (lane_rdata[p]),
      .out_valid  (lane_valid[p]),
      .out_pixel  (lane_pixel[p]),
      .out_first  (lane_first[p]),
      .out_last   (lane_last[p]),
      .busy       (lane_busy[p])
    );
  end

  sram_2048x39 u_rowbuf0 (
    .clk   (gated_clk),
    .read  (lane_read[0]),
    .write (lane_write[0]),
    .addr  (lane_addr[0]),
    .wdata (lane_wdata[0]),
    .rdata (lane_rdata[0])
  );

  sram_2048x39 u_rowbuf1 (
    .clk   (gated_clk),
    .read  (lane_read[1]),
    .write (lane_write[1]),
    .addr  (lane_addr[1]),
    .wdata (lane_wdata[1]),
    .rdata (lane_rdata[1])
  );

  // level-1 pixels leave the two lanes in column order
  logic level1_first;
  logic level1_last;

  assign level1_valid = |lane_valid;
  assign level1_pixel = lane_valid[1] ? lane_pixel[1] : lane_pixel[0];
  assign level1_first = lane_valid[1] ? lane_first[1] : lane_first[0];
  assign level1_last = lane_valid[1] ? lane_last[1] : lane_last[0];

  // level-1 line counter
  logic [9:0] row1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || (in_valid & in_frame)) begin
      row1 <= 10'd0;
    end
    else if (level1_valid & level1_last) begin
      row1 <= row1 + 10'd1;
    end
  end

  // level 2: horizontal sums of the level-1 lines
  logic  sum2_valid;
  job_t  sum2;
  logic  filter2_busy;

  horizontal_filter #(
    .SIDE_BITS ($bits(line_t))
  ) u_filter2 (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .in_valid   (level1_valid),
    .in_pixel   (level1_pixel),
    .in_first   (level1_first),
    .in_last    (level1_last),
    .in_side    (line_of({1'b0, row1}, row1 == last_row[10:1])),
    .out_valid  (sum2_valid),
    .out_sum    (sum2.sum),
    .out_column (sum2.column),
    .out_first  (sum2.first),
    .out_last   (sum2.last),
    .out_side   (sum2.line),
    .busy       (filter2_busy)
  );

  logic       queue2_valid;
  job_t       queue2_head;
  logic       queue2_pop;
  logic       lane2_ready;

  job_queue #(
    .WIDTH ($bits(job_t)),
    .DEPTH (2)
  ) u_queue2 (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .push       (sum2_valid),
    .push_data  (sum2),
    .pop        (queue2_pop),
    .head_valid (queue2_valid),
    .head_data  (queue2_head)
  );

  assign queue2_pop = queue2_valid & lane2_ready;

  logic        lane2_read;
  logic        lane2_write;
  logic [10:0] lane2_addr;
  logic [38:0] lane2_wdata;
  logic [38:0] lane2_rdata;
  logic        lane2_busy;
  logic        lane2_first;
  logic        lane2_last;

  window_lane u_lane2 (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .job_valid  (queue2_pop),
    .job_ready  (lane2_ready),
    .job_sum    (queue2_head.sum),
    .job_column (queue2_head.column[8:0]),
    .job_mode   (queue2_head.line.mode),
    .job_slot   (queue2_head.line.slot),
    .job_clamp  (queue2_head.line.clamp),
    .job_first  (queue2_head.first),
    .job_last   (queue2_head.last),
    .sram_read  (lane2_read),
    .sram_write (lane2_write),
    .sram_addr  (lane2_addr),
    .sram_wdata (lane2_wdata),
    .sram_rdata (lane2_rdata),
    .out_valid  (level2_valid),
    .out_pixel  (level2_pixel),
    .out_first  (lane2_first),
    .out_last   (lane2_last),
    .busy       (lane2_busy)
  );

  sram_2048x39 u_rowbuf2 (
    .clk   (gated_clk),
    .read  (lane2_read),
    .write (lane2_write),
    .addr  (lane2_addr),
    .wdata (lane2_wdata),
    .rdata (lane2_rdata)
  );

  // output pixels promised by queued jobs, for the intake's room check
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending1 <= 4'd0;
      pending2 <= 4'd0;
    end
    else begin
      pending1 <= pending1 + {3'd0, sum1_valid & (sum1.line.mode != MODE_WRITE)} - {3'd0, level1_valid};
      pending2 <= pending2 + {3'd0, sum2_valid & (sum2.line.mode != MODE_WRITE)} - {3'd0, level2_valid};
    end
  end

  assign idle = ~filter1_busy & ~filter2_busy & ~queue1_valid & ~queue2_valid & ~(|lane_busy) & ~lane2_busy;

endmodule
