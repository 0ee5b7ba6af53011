module fetch_ctl
  import fpb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic [1:0]                    slice_id,
  input  logic [3:0]                    chunks,
  input  logic [3:0]                    first_chunk,
  input  logic [11:0]                   disp_height,
  input  logic [11:0]                   gaze_x,
  input  logic [11:0]                   gaze_y,
  input  logic [11:0]                   radius0,
  input  logic [2:0][10:0]              column_last,
  input  logic [2:0][10:0]              row_last,

  output logic [1:0]                    cmd_valid,
  input  logic [1:0]                    cmd_ready,
  output logic [1:0][11:0]              cmd_pass,
  output logic [1:0][3:0]               cmd_chunk,
  output logic                          cmd_two,
  output logic [1:0][7:0]               cmd_count,
  output logic [1:0]                    cmd_load,
  output logic [1:0]                    cmd_next,
  output logic [1:0]                    cmd_prefetch,
  output logic [1:0]                    cmd_retry,
  input  logic [1:0]                    sample_valid,
  input  logic [1:0][29:0]              sample_u,
  input  logic [1:0][29:0]              sample_v,
  input  logic [1:0]                    sample_last,
  input  logic [1:0]                    sample_rising,
  output logic [2:0]                    walker_done,
  output logic [2:0][4:0]               walker_cell,

  input  logic                          mesh_req_valid,
  output logic                          mesh_req_ready,
  input  logic [4:0]                    mesh_req_row,
  input  logic                          mesh_pending,

  output logic                          req_valid,
  input  logic                          req_ready,
  output logic [1:0]                    req_level,
  output logic [10:0]                   req_row,
  output logic [7:0]                    req_group,
  output logic [3:0]                    req_len,

  input  logic                          fill_valid,
  input  logic [3:0]                    fill_tag,
  input  logic                          fill_last,
  input  logic                          fill_err,
  output logic                          mesh_beat,
  output logic [2:0]                    write_valid,
  output logic [2:0]                    write_parity,
  output logic [2:0][7:0]               write_addr,

  output logic [2:0][3:0]               slot_valid,
  output logic [2:0][3:0]               slot_filled,
  output logic [2:0][3:0][11:0]         slot_pass,
  output logic [2:0][3:0][3:0]          slot_chunk,
  output logic [2:0][3:0][6:0]          slot_first,
  output logic [2:0][3:0][2:0]          slot_size,
  output logic [2:0][3:0]               slot_load,
  output logic [2:0][3:0]               slot_more,
  output logic [2:0][3:0]               slot_clamped,
  output logic [2:0][3:0][15:0][5:0]    slot_offset,
  input  logic [2:0]                    slot_free,

  output logic [2:0]                    fetch_idle,
  output logic                          reads_pending,
  output logic                          read_err,
  output logic                          clamp
);

  logic                                 mine;
  logic [2:0]                           beat_valid;
  logic                                 run0_valid;
  logic                                 run0_ready;
  logic [10:0]                          run0_row;
  logic [7:0]                           run0_group;
  logic [3:0]                           run0_len;
  logic                                 coarse_valid;
  logic                                 coarse_ready;
  logic                                 coarse_two;
  logic [10:0]                          coarse_row;
  logic [7:0]                           coarse_group;
  logic [3:0]                           coarse_len;
  logic [3:0][15:0][5:0]                offset0;
  logic [1:0][3:0][15:0][4:0]           coarse_offset;
  logic                                 coarse_done;
  logic [4:0]                           coarse_cell;
  logic [1:0]                           pending;
  logic                                 pending0;
  logic                                 clamp0;
  logic                                 clamp_coarse;
  logic                                 load;

  // beats of this slice
  assign mine = fill_valid && fill_tag[3:2] == slice_id;
  assign mesh_beat = mine && fill_tag[1:0] == 2'd3;

  for (genvar l = 0; l < 3; l++) begin : g_level
    assign beat_valid[l] = mine && fill_tag[1:0] == 2'(l);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_err <= 1'b0;
      clamp <= 1'b0;
    end
    else begin
      read_err <= mine && fill_err;
      clamp <= clamp0 || clamp_coarse;
    end
  end

  assign reads_pending = pending0 || |pending || mesh_pending;

  // request register: mesh rows first, then level 0, then the coarse levels
  assign load = !req_valid || req_ready;
  assign mesh_req_ready = load && mesh_req_valid;
  assign run0_ready = load && !mesh_req_valid && run0_valid;
  assign coarse_ready = load && !mesh_req_valid && !run0_valid && coarse_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end
    else if (load) begin
      req_valid <= mesh_req_valid || run0_valid || coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (mesh_req_valid) begin
        req_level <= LEVEL_MESH;
        req_row <= {6'd0, mesh_req_row};
        req_group <= 8'd0;
        req_len <= 4'd3;
      end
      else if (run0_valid) begin
        req_level <= LEVEL0;
        req_row <= run0_row;
        req_group <= run0_group;
        req_len <= run0_len;
      end
      else begin
        req_level <= coarse_two ? LEVEL2 : LEVEL1;
        req_row <= coarse_row;
        req_group <= coarse_group;
        req_len <= coarse_len;
      end
    end
  end

  // level 0 has its own fetch walker
  fetch_level #(
    .LEVEL (0)
  ) u_level0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .chunks        (chunks),
    .first_chunk   (first_chunk),
    .disp_height   (disp_height),
    .gaze_x        (gaze_x),
    .gaze_y        (gaze_y),
    .radius0       (radius0),
    .column_last   (column_last[0]),
    .row_last      (row_last[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_ready     (cmd_ready[0]),
    .cmd_pass      (cmd_pass[0]),
    .cmd_chunk     (cmd_chunk[0]),
    .cmd_count     (cmd_count[0]),
    .cmd_load      (cmd_load[0]),
    .cmd_next      (cmd_next[0]),
    .cmd_prefetch  (cmd_prefetch[0]),
    .cmd_retry     (cmd_retry[0]),
    .sample_valid  (sample_valid[0]),
    .sample_u      (sample_u[0]),
    .sample_v      (sample_v[0]),
    .sample_last   (sample_last[0]),
    .sample_rising (sample_rising[0]),
    .walker_done   (walker_done[0]),
    .walker_cell   (walker_cell[0]),
    .run_valid     (run0_valid),
    .run_ready     (run0_ready),
    .run_row       (run0_row),
    .run_group     (run0_group),
    .run_len       (run0_len),
    .beat_valid    (beat_valid[0]),
    .beat_last     (fill_last),
    .write_valid   (write_valid[0]),
    .write_parity  (write_parity[0]),
    .write_addr    (write_addr[0]),
    .slot_valid    (slot_valid[0]),
    .slot_filled   (slot_filled[0]),
    .slot_pass     (slot_pass[0]),
    .slot_chunk    (slot_chunk[0]),
    .slot_first    (slot_first[0]),
    .slot_size     (slot_size[0]),
    .slot_load     (slot_load[0]),
    .slot_more     (slot_more[0]),
    .slot_clamped  (slot_clamped[0]),
    .slot_offset   (offset0),
    .slot_free     (slot_free[0]),
    .pending       (pending0),
    .clamp         (clamp0),
    .idle          (fetch_idle[0])
  );

  // levels 1 and 2 share one walker and one stepper, chunk by chunk
  fetch_coarse u_coarse (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .chunks        (chunks),
    .disp_height   (disp_height),
    .column_last   (column_last[2:1]),
    .row_last      (row_last[2:1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_ready     (cmd_ready[1]),
    .cmd_pass      (cmd_pass[1]),
    .cmd_chunk     (cmd_chunk[1]),
    .cmd_two       (cmd_two),
    .cmd_count     (cmd_count[1]),
    .cmd_load      (cmd_load[1]),
    .cmd_next      (cmd_next[1]),
    .cmd_prefetch  (cmd_prefetch[1]),
    .cmd_retry     (cmd_retry[1]),
    .sample_valid  (sample_valid[1]),
    .sample_u      (sample_u[1]),
    .sample_v      (sample_v[1]),
    .sample_last   (sample_last[1]),
    .sample_rising (sample_rising[1]),
    .walker_done   (coarse_done),
    .walker_cell   (coarse_cell),
    .run_valid     (coarse_valid),
    .run_ready     (coarse_ready),
    .run_two       (coarse_two),
    .run_row       (coarse_row),
    .run_group     (coarse_group),
    .run_len       (coarse_len),
    .beat_valid    (beat_valid[2:1]),
    .beat_last     (fill_last),
    .write_addr    (write_addr[2:1]),
    .slot_valid    (slot_valid[2:1]),
    .slot_filled   (slot_filled[2:1]),
    .slot_pass     (slot_pass[2:1]),
    .slot_chunk    (slot_chunk[2:1]),
    .slot_first    (slot_first[2:1]),
    .slot_size     (slot_size[2:1]),
    .slot_load     (slot_load[2:1]),
    .slot_more     (slot_more[2:1]),
    .slot_clamped  (slot_clamped[2:1]),
    .slot_offset   (coarse_offset),
    .slot_free     (slot_free[2:1]),
    .pending       (pending),
    .clamp         (clamp_coarse),
    .idle          (fetch_idle[2:1])
  );

  for (genvar l = 1; l < 3; l++) begin : g_coarse
    assign walker_done[l] = coarse_done;
    assign walker_cell[l] = coarse_cell;
    assign write_valid[l] = beat_valid[l];
    assign write_parity[l] = 1'b0;
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    for (genvar r = 0; r < 16; r++) begin : g_row
      assign slot_offset[0][s][r] = offset0[s][r];
      assign slot_offset[1][s][r] = 6'(coarse_offset[0][s][r]);
      assign slot_offset[2][s][r] = 6'(coarse_offset[1][s][r]);
    end
  end

endmodule
