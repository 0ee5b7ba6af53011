module disp_merge (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       pix_valid,
  output logic [1:0]       pix_ready,
  input  logic [1:0][31:0] pix_data,
  input  logic [1:0]       pix_sof,
  input  logic [1:0]       pix_eol,

  output logic [63:0]      tdata,
  output logic             tvalid,
  input  logic             tready,
  output logic             tlast,
  output logic             tuser,

  output logic             line_sent
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][33:0] left;
  logic [DEPTH-1:0][31:0] right;
  logic [1:0][1:0]        write_pointer;
  logic [1:0]             read_pointer;
  logic [1:0][2:0]        count;
  logic [1:0][2:0]        count_next;
  logic [1:0]             push;
  logic                   pop;

  // one queue per slice, popped together; pix_ready is registered, so it is
  // dropped while a push could still fill the last entry
  assign push = pix_valid & pix_ready;
  assign pop = tvalid && tready;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      count_next[s] = count[s] + 3'(push[s]) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pix_ready <= '0;
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        count[s] <= count_next[s];
        pix_ready[s] <= count_next[s] < 3'(DEPTH);
        if (push[s]) begin
          write_pointer[s] <= write_pointer[s] + 2'd1;
        end
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push[0]) begin
      left[write_pointer[0]] <= {pix_sof[0], pix_eol[0], pix_data[0]};
    end
    if (push[1]) begin
      right[write_pointer[1]] <= pix_data[1];
    end
  end

  // display beat straight from the queue heads, left slice in the low half
  assign tvalid = count[0] != 3'd0 && count[1] != 3'd0;
  assign tdata = {right[read_pointer], left[read_pointer][31:0]};
  // the queue words have no reset, so the beat's flags are qualified by tvalid to stay known after reset
  assign tlast = tvalid && left[read_pointer][32];
  assign tuser = tvalid && left[read_pointer][33];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_sent <= 1'b0;
    end
    else begin
      line_sent <= pop && tlast;
    end
  end

endmodule
