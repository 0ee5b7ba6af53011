module coarse_stepper
  import fpb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic [11:0]        cmd_pass,
  input  logic [3:0]         cmd_chunk,
  input  logic               cmd_two,
  input  logic [7:0]         cmd_count,
  input  logic               cmd_load,
  input  logic               cmd_next,
  input  logic               cmd_prefetch,
  input  logic               cmd_retry,

  output logic               edge_valid,
  input  logic               edge_ready,
  output logic [11:0]        edge_pass,
  output logic [3:0]         edge_vertex,
  output logic               edge_two,
  input  logic               answer_valid,
  input  logic [22:0]        answer_u,
  input  logic [22:0]        answer_v,
  input  logic signed [23:0] answer_du,
  input  logic signed [23:0] answer_dv,

  output logic               out_valid,
  output logic [29:0]        out_u,
  output logic [29:0]        out_v,
  output logic               out_last,
  output logic               out_rising
);

  logic               busy;
  logic               running;
  logic [7:0]         remaining;
  logic [11:0]        pass;
  logic [3:0]         chunk;
  logic               two;
  logic               load_todo;
  logic               next_todo;
  logic               prefetch_todo;
  logic               asking;
  logic               asking_load;
  logic [29:0]        position_u;
  logic [29:0]        position_v;
  logic signed [23:0] step_u;
  logic signed [23:0] step_v;
  logic [22:0]        next_u;
  logic [22:0]        next_v;
  logic signed [23:0] next_du;
  logic signed [23:0] next_dv;
  logic               next_valid;
  logic [29:0]        mark_u;
  logic [29:0]        mark_v;
  logic               accept;
  logic               answer_load;
  logic               answer_next;
  logic               use_next;
  logic               ask_load;
  logic               ask_prefetch;
  logic [29:0]        delta_u;
  logic [29:0]        delta_v;

  assign cmd_ready = !busy;
  assign accept = cmd_valid && !busy;

  // one request in flight: the piece's own edge, then the edge of the next chunk and level in walk order
  assign ask_load = load_todo;
  assign ask_prefetch = prefetch_todo && !load_todo && !next_todo;
  assign edge_valid = !asking && (ask_load || ask_prefetch);
  assign edge_pass = pass;
  assign edge_vertex = ask_load || two ? chunk : chunk + 4'd1;
  assign edge_two = ask_load ? two : !two;

  assign answer_load = answer_valid && asking_load;
  assign answer_next = answer_valid && !asking_load;
  assign use_next = next_todo && next_valid;

  assign out_valid = running;
  assign out_u = position_u;
  assign out_v = position_v;
  assign out_last = remaining == 8'd1;
  assign out_rising = !step_u[23];

  assign delta_u = two ? 30'(signed'(step_u)) <<< 2 : 30'(signed'(step_u)) <<< 1;
  assign delta_v = two ? 30'(signed'(step_v)) <<< 2 : 30'(signed'(step_v)) <<< 1;

  // command and emission
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      running <= 1'b0;
      load_todo <= 1'b0;
      next_todo <= 1'b0;
      prefetch_todo <= 1'b0;
    end
    else if (accept) begin
      busy <= 1'b1;
      running <= !cmd_load && !cmd_next;
      load_todo <= cmd_load;
      next_todo <= cmd_next;
      if (cmd_prefetch) begin
        prefetch_todo <= 1'b1;
      end
    end
    else begin
      if (answer_load || use_next) begin
        running <= 1'b1;
      end
      if (answer_load) begin
        load_todo <= 1'b0;
      end
      if (use_next) begin
        next_todo <= 1'b0;
      end
      if (edge_valid && edge_ready && ask_prefetch) begin
        prefetch_todo <= 1'b0;
      end
      if (running && out_last) begin
        busy <= 1'b0;
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pass <= cmd_pass;
      chunk <= cmd_chunk;
      two <= cmd_two;
      remaining <= cmd_count;
    end
    else if (running) begin
      remaining <= remaining - 8'd1;
    end
  end

  // edge requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asking <= 1'b0;
      asking_load <= 1'b0;
      next_valid <= 1'b0;
    end
    else begin
      if (edge_valid && edge_ready) begin
        asking <= 1'b1;
        asking_load <= ask_load;
      end
      else if (answer_valid) begin
        asking <= 1'b0;
      end
      if (answer_next) begin
        next_valid <= 1'b1;
      end
      else if (use_next) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_next) begin
      next_u <= answer_u;
      next_v <= answer_v;
      next_du <= answer_du;
      next_dv <= answer_dv;
    end
  end

  // position and step; a chunk's first position from its own edge equals the last chunk's end
  always_ff @(posedge clk) begin
    if (answer_load) begin
      position_u <= {answer_u, 7'd0};
      position_v <= {answer_v, 7'd0};
      step_u <= answer_du;
      step_v <= answer_dv;
    end
    else if (accept && cmd_retry) begin
      position_u <= mark_u;
      position_v <= mark_v;
    end
    else if (use_next) begin
      position_u <= {next_u, 7'd0};
      position_v <= {next_v, 7'd0};
      step_u <= next_du;
      step_v <= next_dv;
    end
    else if (running) begin
      position_u <= position_u + delta_u;
      position_v <= position_v + delta_v;
    end
  end

  // piece start, for a retry with a smaller piece
  always_ff @(posedge clk) begin
    if (answer_load) begin
      mark_u <= {answer_u, 7'd0};
      mark_v <= {answer_v, 7'd0};
    end
    else if (use_next) begin
      mark_u <= {next_u, 7'd0};
      mark_v <= {next_v, 7'd0};
    end
    else if (accept && !cmd_retry && !cmd_load && !cmd_next) begin
      mark_u <= position_u;
      mark_v <= position_v;
    end
  end

endmodule
