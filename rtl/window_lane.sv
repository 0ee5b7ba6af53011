module window_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [38:0] job_sum,
  input  logic [8:0]  job_column,
  input  logic [1:0]  job_mode,
  input  logic [1:0]  job_slot,
  input  logic        job_clamp,
  input  logic        job_first,
  input  logic        job_last,

  output logic        sram_read,
  output logic        sram_write,
  output logic [10:0] sram_addr,
  output logic [38:0] sram_wdata,
  input  logic [38:0] sram_rdata,

  output logic        out_valid,
  output logic [29:0] out_pixel,
  output logic        out_first,
  output logic        out_last,
  output logic        busy
);

  localparam logic [1:0] MODE_WRITE = 2'd0;
  localparam logic [1:0] MODE_LAST = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [1:0] step;
    logic       tail;
    logic       first;
    logic       last;
  } tag_t;

  logic        active;
  logic [2:0]  step;
  logic [38:0] sum;
  logic [8:0]  column;
  logic [1:0]  mode;
  logic [1:0]  slot;
  logic        clamp;
  logic        first;
  logic        last;

  logic        write_step;
  logic [1:0]  read_slot;
  tag_t        issue;
  tag_t        tag [4];
  logic [38:0] data;
  logic [16:0] term [3];
  logic [16:0] total [3];

  // job sequence: four row reads, then the write of the new row
  assign write_step = (mode == MODE_WRITE) | (step == 3'd4);
  assign job_ready = ~active | write_step;

  always_comb begin
    if (clamp) begin
      read_slot = (step == 3'd3) ? 2'd1 : 2'd0;
    end
    else begin
      read_slot = slot + step[1:0] + {1'b0, mode == MODE_LAST};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 3'd0;
    end
    else if (job_valid & job_ready) begin
      active <= 1'b1;
      step <= 3'd0;
    end
    else if (active & write_step) begin
      active <= 1'b0;
    end
    else if (active) begin
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid & job_ready) begin
      sum <= job_sum;
      column <= job_column;
      mode <= job_mode;
      slot <= job_slot;
      clamp <= job_clamp;
      first <= job_first;
      last <= job_last;
    end
  end

  // window access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      sram_write <= 1'b0;
    end
    else begin
      sram_read <= active & ~write_step;
      sram_write <= active & write_step;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      sram_addr <= {write_step ? slot : read_slot, column};
    end
    if (active & write_step) begin
      sram_wdata <= sum;
    end
  end

  // read tags follow the data through the macro and its output register
  always_comb begin
    issue.valid = active & ~write_step;
    issue.step = step[1:0];
    issue.tail = (mode == MODE_LAST);
    issue.first = first;
    issue.last = last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag[0] <= '0;
      tag[1] <= '0;
      tag[2] <= '0;
      tag[3] <= '0;
    end
    else begin
      tag[0] <= issue;
      tag[1] <= tag[0];
      tag[2] <= tag[1];
      tag[3] <= tag[2];
    end
  end

  always_ff @(posedge clk) begin
    if (tag[1].valid) begin
      data <= sram_rdata;
    end
  end

  // vertical taps 1 4 6 4 1, one row a cycle; the first row brings the centre and the rounding
  function automatic logic [16:0] row_term(
    input logic [1:0]  k,
    input logic        tail,
    input logic [12:0] row,
    input logic [12:0] centre
  );
    logic [16:0] wide_row;
    logic [16:0] wide_centre;
    wide_row = {4'd0, row};
    wide_centre = {4'd0, centre};
    case (k)
      2'd0:    return wide_row + wide_centre + (tail ? (wide_centre << 2) : 17'd0) + 17'd64;
      2'd1:    return wide_row << 2;
      2'd2:    return (wide_row << 2) + (wide_row << 1);
      default: return tail ? 17'd0 : (wide_row << 2);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      term[c] <= row_term(tag[2].step, tag[2].tail, data[13*c +: 13], sum[13*c +: 13]);
    end
  end

  // accumulation
  logic [16:0] acc [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      total[c] = ((tag[3].step == 2'd0) ? 17'd0 : acc[c]) + term[c];
    end
  end

  always_ff @(posedge clk) begin
    if (tag[3].valid) begin
      for (int c = 0; c < 3; c++) begin
        acc[c] <= total[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= tag[3].valid & (tag[3].step == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (tag[3].valid & (tag[3].step == 2'd3)) begin
      for (int c = 0; c < 3; c++) begin
        out_pixel[10*c +: 10] <= total[c][16:7];
      end
      out_first <= tag[3].first;
      out_last <= tag[3].last;
    end
  end

  assign busy = active | tag[0].valid | tag[1].valid | tag[2].valid | tag[3].valid | out_valid;

endmodule
