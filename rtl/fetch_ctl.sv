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

  output logic [2:0]                    cmd_valid,
  input  logic [2:0]                    cmd_ready,
  output logic [2:0][11:0]              cmd_pass,
  output logic [2:0][3:0]               cmd_chunk,
  output logic [2:0][7:0]               cmd_count,
  output logic [2:0]                    cmd_load,
  output logic [2:0]                    cmd_next,
  output logic [2:0]                    cmd_prefetch,
  output logic [2:0]                    cmd_retry,
  input  logic [2:0]                    sample_valid,
  input  logic [2:0][29:0]              sample_u,
  input  logic [2:0][29:0]              sample_v,
  input  logic [2:0]                    sample_last,
  input  logic [2:0]                    sample_rising,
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
  logic [2:0]                           run_valid;
  logic [2:0]                           run_ready;
  logic [2:0][10:0]                     run_row;
  logic [2:0][7:0]                      run_group;
  logic [2:0][3:0]                      run_len;
  logic [2:0]                           pending;
  logic [2:0]                           level_clamp;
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
      clamp <= |level_clamp;
    end
  end

  assign reads_pending = |pending || mesh_pending;

  // request register: mesh rows first, then levels 0, 1 and 2
  assign load = !req_valid || req_ready;
  assign mesh_req_ready = load && mesh_req_valid;
  assign run_ready[0] = load && !mesh_req_valid && run_valid[0];
  assign run_ready[1] = load && !mesh_req_valid && !run_valid[0] && run_valid[1];
  assign run_ready[2] = load && !mesh_req_valid && !run_valid[0] && !run_valid[1] && run_valid[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end
    else if (load) begin
      req_valid <= mesh_req_valid || |run_valid;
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
      else if (run_valid[0]) begin
        req_level <= LEVEL0;
        req_row <= run_row[0];
        req_group <= run_group[0];
        req_len <= run_len[0];
      end
      else if (run_valid[1]) begin
        req_level <= LEVEL1;
        req_row <= run_row[1];
        req_group <= run_group[1];
        req_len <= run_len[1];
      end
      else begin
        req_level <= LEVEL2;
        req_row <= run_row[2];
        req_group <= run_group[2];
        req_len <= run_len[2];
      end
    end
  end

  // one fetch walker per level
  for (genvar l = 0; l < 3; l++) begin : g_fetch
    localparam int OFFSET_BITS = l == 0 ? 6 : 5;
    logic [3:0][15:0][OFFSET_BITS-1:0] offset;

    fetch_level #(
      .LEVEL (l)
    ) u_level (
      .clk           (clk),
      .rst_n         (rst_n),
      .start         (start),
      .chunks        (chunks),
      .first_chunk   (first_chunk),
      .disp_height   (disp_height),
      .gaze_x        (gaze_x),
      .gaze_y        (gaze_y),
      .radius0       (radius0),
      .column_last   (column_last[l]),
      .row_last      (row_last[l]),
      .cmd_valid     (cmd_valid[l]),
      .cmd_ready     (cmd_ready[l]),
      .cmd_pass      (cmd_pass[l]),
      .cmd_chunk     (cmd_chunk[l]),
      .cmd_count     (cmd_count[l]),
      .cmd_load      (cmd_load[l]),
      .cmd_next      (cmd_next[l]),
      .cmd_prefetch  (cmd_prefetch[l]),
      .cmd_retry     (cmd_retry[l]),
      .sample_valid  (sample_valid[l]),
      .sample_u      (sample_u[l]),
      .sample_v      (sample_v[l]),
      .sample_last   (sample_last[l]),
      .sample_rising (sample_rising[l]),
      .walker_done   (walker_done[l]),
      .walker_cell   (walker_cell[l]),
      .run_valid     (run_valid[l]),
      .run_ready     (run_ready[l]),
      .run_row       (run_row[l]),
      .run_group     (run_group[l]),
      .run_len       (run_len[l]),
      .beat_valid    (beat_valid[l]),
      .beat_last     (fill_last),
      .write_valid   (write_valid[l]),
      .write_parity  (write_parity[l]),
      .write_addr    (write_addr[l]),
      .slot_valid    (slot_valid[l]),
      .slot_filled   (slot_filled[l]),
      .slot_pass     (slot_pass[l]),
      .slot_chunk    (slot_chunk[l]),
      .slot_first    (slot_first[l]),
      .slot_size     (slot_size[l]),
      .slot_load     (slot_load[l]),
      .slot_more     (slot_more[l]),
      .slot_clamped  (slot_clamped[l]),
      .slot_offset   (offset),
      .slot_free     (slot_free[l]),
      .pending       (pending[l]),
      .clamp         (level_clamp[l]),
      .idle          (fetch_idle[l])
    );

    for (genvar s = 0; s < 4; s++) begin : g_slot
      for (genvar r = 0; r < 16; r++) begin : g_row
        assign slot_offset[l][s][r] = 6'(offset[s][r]);
      end
    end
  end

endmodule
