module sample_queue #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 30
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,

  output logic             pop_valid,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0]   count;
  logic                    push;
  logic                    take;

  assign push_ready = count != DEPTH[POINTER_BITS:0];
  assign pop_valid = count != '0;
  assign pop_data = storage[head];
  assign push = push_valid & push_ready;
  assign take = pop & pop_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end
    else begin
      if (push) begin
        tail <= tail == POINTER_BITS'(DEPTH - 1) ? '0 : tail + 1'b1;
      end
      if (take) begin
        head <= head == POINTER_BITS'(DEPTH - 1) ? '0 : head + 1'b1;
      end
      if (push && !take) begin
        count <= count + 1'b1;
      end
      else if (take && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[tail] <= push_data;
    end
  end

endmodule
