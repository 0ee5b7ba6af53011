module mesh_interp
  import fpb_pkg::*;
(
  input  logic               clk,
  input  logic               clk_sample0,
  input  logic               rst_n,
  input  logic               start,
  input  logic [3:0]         first_vertex,

  input  logic               mesh_beat,
  input  logic [255:0]       beat_data,
  output logic               mesh_req_valid,
  input  logic               mesh_req_ready,
  output logic [4:0]         mesh_req_row,
  output logic               mesh_pending,

  input  logic [2:0]         walker_done,
  input  logic [2:0][4:0]    walker_cell,
  input  logic [2:0]         sampler_drained,

  input  logic [1:0]         fetch_cmd_valid,
  output logic [1:0]         fetch_cmd_ready,
  input  logic [1:0][11:0]   fetch_cmd_pass,
  input  logic [1:0][3:0]    fetch_cmd_chunk,
  input  logic               fetch_cmd_two,
  input  logic [1:0][7:0]    fetch_cmd_count,
  input  logic [1:0]         fetch_cmd_load,
  input  logic [1:0]         fetch_cmd_next,
  input  logic [1:0]         fetch_cmd_prefetch,
  input  logic [1:0]         fetch_cmd_retry,
  output logic [1:0]         fetch_valid,
  output logic [1:0][29:0]   fetch_u,
  output logic [1:0][29:0]   fetch_v,
  output logic [1:0]         fetch_last,
  output logic [1:0]         fetch_rising,

  input  logic [2:0]         sample_cmd_valid,
  output logic [2:0]         sample_cmd_ready,
  input  logic [2:0][11:0]   sample_cmd_pass,
  input  logic [2:0][3:0]    sample_cmd_chunk,
  input  logic [2:0][7:0]    sample_cmd_count,
  input  logic [2:0]         sample_cmd_load,
  input  logic [2:0]         sample_cmd_next,
  input  logic [2:0]         sample_cmd_prefetch,
  output logic [2:0]         sample_valid,
  input  logic [2:0]         sample_ready,
  output logic [2:0][29:0]   sample_u,
  output logic [2:0][29:0]   sample_v,
  output logic [2:0]         sample_last,
  output logic [2:0]         sample_idle
);

  // requester 0 is the level-0 fetch stepper, 1 the fetch stepper of levels 1 and 2, 2 to 4 the sampling steppers
  logic [4:0]               edge_valid;
  logic [4:0]               edge_ready;
  logic [4:0][11:0]         edge_pass;
  logic [4:0][3:0]          edge_vertex;
  logic                     edge_two;
  logic [4:0]               answer_valid;
  logic [22:0]              answer_u;
  logic [22:0]              answer_v;
  logic signed [23:0]       answer_du;
  logic signed [23:0]       answer_dv;

  // vertex columns first_vertex to first_vertex + 15 of mesh rows mesh_cell and mesh_cell + 1, column k at k mod 16
  logic [31:0]              upper [16];
  logic [31:0]              lower [16];
  logic                     loaded;
  logic                     loading;
  logic [4:0]               mesh_cell;
  logic [1:0]               requests_left;
  logic [2:0]               beat_count;
  logic [4:0]               target;
  logic                     reload;
  logic                     walkers_clear;

  // edge pipeline
  logic                     accept;
  logic [2:0]               winner;
  logic                     second;
  logic [2:0]               job_id;
  logic [3:0]               job_column;
  logic [7:0]               job_fy;
  logic                     read_valid;
  logic                     read_phase;
  logic [2:0]               read_id;
  logic [3:0]               read_column;
  logic [7:0]               read_fy;
  logic                     diff_valid;
  logic                     diff_phase;
  logic [2:0]               diff_id;
  logic [7:0]               diff_fy;
  logic [15:0]              top_u;
  logic [15:0]              top_v;
  logic signed [16:0]       slope_u;
  logic signed [16:0]       slope_v;
  logic                     mix_valid;
  logic                     mix_phase;
  logic [2:0]               mix_id;
  logic [22:0]              mix_u;
  logic [22:0]              mix_v;
  logic [22:0]              hold_u;
  logic [22:0]              hold_v;
  logic [31:0]              pick_upper;
  logic [31:0]              pick_lower;
  logic [7:0]               fy_of [5];
  logic [4:0]               servable;
  logic signed [25:0]       base_u;
  logic signed [25:0]       base_v;

  // mesh rows
  assign walkers_clear = &(walker_done | {walker_cell[2] != mesh_cell, walker_cell[1] != mesh_cell, walker_cell[0] != mesh_cell});
  assign reload = !loading && !(&walker_done) && &sampler_drained && (!loaded || walkers_clear);

  always_comb begin
    target = 5'd31;
    for (int l = 0; l < 3; l++) begin
      if (!walker_done[l] && walker_cell[l] < target) begin
        target = walker_cell[l];
      end
    end
  end

  assign mesh_req_valid = requests_left != 2'd0;
  assign mesh_req_row = requests_left == 2'd2 ? mesh_cell : mesh_cell + 5'd1;
  assign mesh_pending = loading;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      loaded <= 1'b0;
      loading <= 1'b0;
      requests_left <= 2'd0;
      beat_count <= 3'd0;
      mesh_cell <= 5'd0;
    end
    else begin
      if (reload) begin
        loaded <= 1'b0;
        loading <= 1'b1;
        requests_left <= 2'd2;
        beat_count <= 3'd0;
        mesh_cell <= target;
      end
      if (mesh_req_valid && mesh_req_ready) begin
        requests_left <= requests_left - 2'd1;
      end
      if (mesh_beat) begin
        beat_count <= beat_count + 3'd1;
        if (beat_count == 3'd7) begin
          loading <= 1'b0;
          loaded <= 1'b1;
        end
      end
    end
  end

  // beat b holds vertices 8b to 8b + 7, which land in columns 8 b[0] to 8 b[0] + 7
  for (genvar k = 0; k < 16; k++) begin : g_column
    logic [4:0] vertex;
    logic       wanted;
    logic [4:0] offset;
    assign vertex = {beat_count[1:0], k[2:0]};
    assign offset = vertex - {1'b0, first_vertex};
    assign wanted = beat_count[0] == k[3] && !offset[4];

    always_ff @(posedge clk) begin
      if (mesh_beat && wanted && !beat_count[2]) begin
        upper[k] <= beat_data[32 * (k % 8) +: 32];
      end
      if (mesh_beat && wanted && beat_count[2]) begin
        lower[k] <= beat_data[32 * (k % 8) +: 32];
      end
    end
  end

  // edge requests, served only from the mesh rows of their pass
  for (genvar r = 0; r < 5; r++) begin : g_fy
    logic [11:0] row;
    if (r == 1) begin : g_coarse
      assign row = edge_two ? (edge_pass[r] + 12'd3) & ~12'd3 : (edge_pass[r] + 12'd1) & ~12'd1;
    end
    else begin : g_level
      localparam int LEVEL = r == 0 ? 0 : r - 2;
      assign row = (edge_pass[r] + 12'((1 << LEVEL) - 1)) & ~12'((1 << LEVEL) - 1);
    end
    assign fy_of[r] = 8'(row - {edge_pass[r][11:7], 7'd0});
    assign servable[r] = edge_valid[r] && loaded && edge_pass[r][11:7] == mesh_cell;
  end

  always_comb begin
    winner = 3'd0;
    for (int r = 4; r >= 0; r--) begin
      if (servable[r]) begin
        winner = 3'(r);
      end
    end
  end

  assign accept = |servable && !second;

  always_comb begin
    edge_ready = '0;
    edge_ready[winner] = accept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      read_valid <= 1'b0;
    end
    else begin
      second <= accept;
      read_valid <= accept || second;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      job_id <= winner;
      job_column <= first_vertex + edge_vertex[winner];
      job_fy <= fy_of[winner];
      read_phase <= 1'b0;
      read_id <= winner;
      read_column <= first_vertex + edge_vertex[winner];
      read_fy <= fy_of[winner];
    end
    else begin
      read_phase <= 1'b1;
      read_column <= job_column + 4'd1;
      read_id <= job_id;
      read_fy <= job_fy;
    end
  end

  // vertical interpolation, A = V(cy) 128 + (V(cy + 1) - V(cy)) fy
  assign pick_upper = upper[read_column];
  assign pick_lower = lower[read_column];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      mix_valid <= 1'b0;
    end
    else begin
      diff_valid <= read_valid;
      mix_valid <= diff_valid;
    end
  end

  always_ff @(posedge clk) begin
    diff_phase <= read_phase;
    diff_id <= read_id;
    diff_fy <= read_fy;
    top_u <= pick_upper[15:0];
    top_v <= pick_upper[31:16];
    slope_u <= $signed({1'b0, pick_lower[15:0]}) - $signed({1'b0, pick_upper[15:0]});
    slope_v <= $signed({1'b0, pick_lower[31:16]}) - $signed({1'b0, pick_upper[31:16]});
  end

  assign base_u = $signed({3'd0, top_u, 7'd0});
  assign base_v = $signed({3'd0, top_v, 7'd0});

  always_ff @(posedge clk) begin
    mix_phase <= diff_phase;
    mix_id <= diff_id;
    mix_u <= 23'(base_u + slope_u * $signed({1'b0, diff_fy}));
    mix_v <= 23'(base_v + slope_v * $signed({1'b0, diff_fy}));
  end

  // answer: A of the left column and the difference to the right column
  always_ff @(posedge clk) begin
    if (mix_valid && !mix_phase) begin
      hold_u <= mix_u;
      hold_v <= mix_v;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
    end
    else begin
      answer_valid <= '0;
      if (mix_valid && mix_phase) begin
        answer_valid[mix_id] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mix_valid && mix_phase) begin
      answer_u <= hold_u;
      answer_v <= hold_v;
      answer_du <= $signed({1'b0, mix_u}) - $signed({1'b0, hold_u});
      answer_dv <= $signed({1'b0, mix_v}) - $signed({1'b0, hold_v});
    end
  end

  // steppers
  coordinate_stepper #(
    .LEVEL (0),
    .RETRY (1'b1)
  ) u_fetch0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (fetch_cmd_valid[0]),
    .cmd_ready    (fetch_cmd_ready[0]),
    .cmd_pass     (fetch_cmd_pass[0]),
    .cmd_chunk    (fetch_cmd_chunk[0]),
    .cmd_count    (fetch_cmd_count[0]),
    .cmd_load     (fetch_cmd_load[0]),
    .cmd_next     (fetch_cmd_next[0]),
    .cmd_prefetch (fetch_cmd_prefetch[0]),
    .cmd_retry    (fetch_cmd_retry[0]),
    .edge_valid   (edge_valid[0]),
    .edge_ready   (edge_ready[0]),
    .edge_pass    (edge_pass[0]),
    .edge_vertex  (edge_vertex[0]),
    .answer_valid (answer_valid[0]),
    .answer_u     (answer_u),
    .answer_v     (answer_v),
    .answer_du    (answer_du),
    .answer_dv    (answer_dv),
    .out_valid    (fetch_valid[0]),
    .out_ready    (1'b1),
    .out_u        (fetch_u[0]),
    .out_v        (fetch_v[0]),
    .out_last     (fetch_last[0]),
    .out_rising   (fetch_rising[0]),
    .idle         ()
  );

  coarse_stepper u_fetch_coarse (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (fetch_cmd_valid[1]),
    .cmd_ready    (fetch_cmd_ready[1]),
    .cmd_pass     (fetch_cmd_pass[1]),
    .cmd_chunk    (fetch_cmd_chunk[1]),
    .cmd_two      (fetch_cmd_two),
    .cmd_count    (fetch_cmd_count[1]),
    .cmd_load     (fetch_cmd_load[1]),
    .cmd_next     (fetch_cmd_next[1]),
    .cmd_prefetch (fetch_cmd_prefetch[1]),
    .cmd_retry    (fetch_cmd_retry[1]),
    .edge_valid   (edge_valid[1]),
    .edge_ready   (edge_ready[1]),
    .edge_pass    (edge_pass[1]),
    .edge_vertex  (edge_vertex[1]),
    .edge_two     (edge_two),
    .answer_valid (answer_valid[1]),
    .answer_u     (answer_u),
    .answer_v     (answer_v),
    .answer_du    (answer_du),
    .answer_dv    (answer_dv),
    .out_valid    (fetch_valid[1]),
    .out_u        (fetch_u[1]),
    .out_v        (fetch_v[1]),
    .out_last     (fetch_last[1]),
    .out_rising   (fetch_rising[1])
  );

  // the level-0 sampling stepper runs on the gated clock of the level-0 path
  for (genvar l = 0; l < 3; l++) begin : g_level
    coordinate_stepper #(
      .LEVEL (l),
      .RETRY (1'b0)
    ) u_sample (
      .clk          (l == 0 ? clk_sample0 : clk),
      .rst_n        (rst_n),
      .cmd_valid    (sample_cmd_valid[l]),
      .cmd_ready    (sample_cmd_ready[l]),
      .cmd_pass     (sample_cmd_pass[l]),
      .cmd_chunk    (sample_cmd_chunk[l]),
      .cmd_count    (sample_cmd_count[l]),
      .cmd_load     (sample_cmd_load[l]),
      .cmd_next     (sample_cmd_next[l]),
      .cmd_prefetch (sample_cmd_prefetch[l]),
      .cmd_retry    (1'b0),
      .edge_valid   (edge_valid[2 + l]),
      .edge_ready   (edge_ready[2 + l]),
      .edge_pass    (edge_pass[2 + l]),
      .edge_vertex  (edge_vertex[2 + l]),
      .answer_valid (answer_valid[2 + l]),
      .answer_u     (answer_u),
      .answer_v     (answer_v),
      .answer_du    (answer_du),
      .answer_dv    (answer_dv),
      .out_valid    (sample_valid[l]),
      .out_ready    (sample_ready[l]),
      .out_u        (sample_u[l]),
      .out_v        (sample_v[l]),
      .out_last     (sample_last[l]),
      .out_rising   (),
      .idle         (sample_idle[l])
    );
  end

endmodule
