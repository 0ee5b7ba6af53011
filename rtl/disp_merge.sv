module disp_merge (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      pix_valid,
  output logic [1:0]      pix_ready,
  input  logic [1:0][31:0] pix_data,
  input  logic [1:0]      pix_sof,
  input  logic [1:0]      pix_eol,

  output logic [63:0]     tdata,
  output logic            tvalid,
  input  logic            tready,
  output logic            tlast,
  output logic            tuser,

  output logic            line_sent
);

  localparam int DEPTH = 4;

  logic [1:0][DEPTH-1:0][33:0] entry;
  logic [1:0][1:0]             write_pointer;
  logic [1:0][1:0]             read_pointer;
  logic [1:0][2:0]             count;
  logic [1:0][2:0]             count_next;
  logic [1:0]                  push;
  logic [1:0][33:0]            head;
  logic                        pop;

  // skid buffer per slice; pix_ready is registered, so it is dropped while
  // a push could still fill the last entry
  assign push = pix_valid & pix_ready;
  assign pop = count[0] != 3'd0 && count[1] != 3'd0 && (!tvalid || tready);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head[s] = entry[s][read_pointer[s]];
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
        if (pop) begin
          read_pointer[s] <= read_pointer[s] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (push[s]) begin
        entry[s][write_pointer[s]] <= {pix_sof[s], pix_eol[s], pix_data[s]};
      end
    end
  end

  // display beat, left slice in the low half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      line_sent <= 1'b0;
    end
    else begin
      if (pop) begin
        tvalid <= 1'b1;
      end
      else if (tready) begin
        tvalid <= 1'b0;
      end
      line_sent <= tvalid && tready && tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      tdata <= {head[1][31:0], head[0][31:0]};
      tlast <= head[0][32];
      tuser <= head[0][33];
    end
  end

endmodule
