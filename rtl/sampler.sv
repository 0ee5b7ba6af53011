module sampler
  import fpb_pkg::*;
(
  input  logic                          clk,
  input  logic                          clk_sample0,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic [3:0]                    chunks,
  input  logic [2:0][10:0]              column_last,
  input  logic [2:0][10:0]              row_last,

  input  logic [2:0][3:0]               slot_valid,
  input  logic [2:0][3:0]               slot_filled,
  input  logic [2:0][3:0][11:0]         slot_pass,
  input  logic [2:0][3:0][3:0]          slot_chunk,
  input  logic [2:0][3:0][6:0]          slot_first,
  input  logic [2:0][3:0][2:0]          slot_size,
  input  logic [2:0][3:0]               slot_load,
  input  logic [2:0][3:0]               slot_more,
  input  logic [2:0][3:0]               slot_clamped,
  input  logic [2:0][3:0][15:0][5:0]    slot_offset,
  output logic [2:0]                    slot_free,

  output logic [2:0]                    cmd_valid,
  input  logic [2:0]                    cmd_ready,
  output logic [2:0][11:0]              cmd_pass,
  output logic [2:0][3:0]               cmd_chunk,
  output logic [2:0][7:0]               cmd_count,
  output logic [2:0]                    cmd_load,
  output logic [2:0]                    cmd_next,
  output logic [2:0]                    cmd_prefetch,
  input  logic [2:0]                    stepper_idle,
  input  logic [2:0]                    sample_valid,
  output logic [2:0]                    sample_ready,
  input  logic [2:0][29:0]              sample_u,
  input  logic [2:0][29:0]              sample_v,
  input  logic [2:0]                    sample_last,

  input  logic [2:0]                    write_valid,
  input  logic [2:0]                    write_parity,
  input  logic [2:0][7:0]               write_addr,
  input  logic [255:0]                  beat_data,

  output logic [5:0]                    win_read,
  output logic [5:0]                    win_write,
  output logic [5:0][7:0]               win_addr,
  output logic [5:0][127:0]             win_wdata,
  input  logic [5:0][127:0]             win_rdata,

  output logic [2:0]                    out_valid,
  input  logic [2:0]                    out_ready,
  output logic [2:0][29:0]              out_data,
  output logic [2:0]                    out_last,

  output logic [2:0]                    drained,
  output logic [2:0]                    idle
);

  logic [3:0]                           read_request;
  logic [3:0][7:0]                      read_addr;
  logic [3:0]                           read_grant;
  logic [3:0]                           coarse_request;
  logic [3:0][7:0]                      coarse_addr;
  logic [3:0]                           coarse_grant;
  logic [3:0][127:0]                    coarse_data;
  logic [1:0][3:0][15:0][4:0]           coarse_offset;
  logic [5:0]                           fill_hit;
  logic [5:0][7:0]                      fill_addr;
  logic [5:0]                           read_hit;
  logic [5:0][7:0]                      read_place;
  logic [255:0]                         beat;

  // windows 0 to 3 are the level-0 banks (row parity, column parity), 4 and 5 are u_win1 and u_win2
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign fill_hit[b] = write_valid[0] && write_parity[0] == b[1];
    assign fill_addr[b] = write_addr[0];
    assign read_grant[b] = read_request[b] && !fill_hit[b];
    assign read_hit[b] = read_request[b];
    assign read_place[b] = read_addr[b];
  end

  // u_win1 and u_win2 serve both rows of the shared level-1 and level-2 path, upper row first
  for (genvar m = 0; m < 2; m++) begin : g_shared
    assign fill_hit[4 + m] = write_valid[1] || write_valid[2];
    assign fill_addr[4 + m] = write_valid[1] ? write_addr[1] : write_addr[2];
    assign coarse_grant[2 * m] = coarse_request[2 * m] && !fill_hit[4 + m];
    assign coarse_grant[2 * m + 1] = coarse_request[2 * m + 1] && !coarse_request[2 * m] && !fill_hit[4 + m];
    assign read_hit[4 + m] = coarse_request[2 * m] || coarse_request[2 * m + 1];
    assign read_place[4 + m] = coarse_request[2 * m] ? coarse_addr[2 * m] : coarse_addr[2 * m + 1];
    assign coarse_data[2 * m] = win_rdata[4 + m];
    assign coarse_data[2 * m + 1] = win_rdata[4 + m];
  end

  // window ports from registers; fill writes take the port before reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_read <= 6'd0;
      win_write <= 6'd0;
    end
    else begin
      win_read <= read_hit & ~fill_hit;
      win_write <= fill_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 6; w++) begin
      win_addr[w] <= fill_hit[w] ? fill_addr[w] : read_place[w];
    end
    beat <= beat_data;
  end

  // even pixels of a level-0 beat go to the column-parity-0 banks, odd ones to the others
  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign win_wdata[0][32 * k +: 32] = beat[64 * k +: 32];
    assign win_wdata[2][32 * k +: 32] = beat[64 * k +: 32];
    assign win_wdata[1][32 * k +: 32] = beat[64 * k + 32 +: 32];
    assign win_wdata[3][32 * k +: 32] = beat[64 * k + 32 +: 32];
  end

  assign win_wdata[4] = beat[127:0];
  assign win_wdata[5] = beat[255:128];

  // level 0 runs on the gated clock of the level-0 path
  sample_level #(
    .DEPTH (8)
  ) u_level0 (
    .clk          (clk_sample0),
    .rst_n        (rst_n),
    .start        (start),
    .column_last  (column_last[0]),
    .row_last     (row_last[0]),
    .slot_valid   (slot_valid[0]),
    .slot_filled  (slot_filled[0]),
    .slot_pass    (slot_pass[0]),
    .slot_chunk   (slot_chunk[0]),
    .slot_first   (slot_first[0]),
    .slot_size    (slot_size[0]),
    .slot_load    (slot_load[0]),
    .slot_more    (slot_more[0]),
    .slot_clamped (slot_clamped[0]),
    .slot_offset  (slot_offset[0]),
    .slot_free    (slot_free[0]),
    .cmd_valid    (cmd_valid[0]),
    .cmd_ready    (cmd_ready[0]),
    .cmd_pass     (cmd_pass[0]),
    .cmd_chunk    (cmd_chunk[0]),
    .cmd_count    (cmd_count[0]),
    .cmd_load     (cmd_load[0]),
    .cmd_next     (cmd_next[0]),
    .cmd_prefetch (cmd_prefetch[0]),
    .stepper_idle (stepper_idle[0]),
    .sample_valid (sample_valid[0]),
    .sample_ready (sample_ready[0]),
    .sample_u     (sample_u[0]),
    .sample_v     (sample_v[0]),
    .sample_last  (sample_last[0]),
    .read_request (read_request),
    .read_addr    (read_addr),
    .read_grant   (read_grant),
    .read_data    (win_rdata[3:0]),
    .out_valid    (out_valid[0]),
    .out_ready    (out_ready[0]),
    .out_data     (out_data[0]),
    .out_last     (out_last[0]),
    .drained      (drained[0]),
    .idle         (idle[0])
  );

  // levels 1 and 2 share one path
  for (genvar l = 1; l < 3; l++) begin : g_offset
    for (genvar s = 0; s < 4; s++) begin : g_slot
      for (genvar r = 0; r < 16; r++) begin : g_row
        assign coarse_offset[l - 1][s][r] = slot_offset[l][s][r][4:0];
      end
    end
  end

  sample_coarse #(
    .DEPTH (8)
  ) u_coarse (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .chunks       (chunks),
    .column_last  (column_last[2:1]),
    .row_last     (row_last[2:1]),
    .slot_valid   (slot_valid[2:1]),
    .slot_filled  (slot_filled[2:1]),
    .slot_pass    (slot_pass[2:1]),
    .slot_chunk   (slot_chunk[2:1]),
    .slot_first   (slot_first[2:1]),
    .slot_size    (slot_size[2:1]),
    .slot_load    (slot_load[2:1]),
    .slot_more    (slot_more[2:1]),
    .slot_clamped (slot_clamped[2:1]),
    .slot_offset  (coarse_offset),
    .slot_free    (slot_free[2:1]),
    .cmd_valid    (cmd_valid[2:1]),
    .cmd_ready    (cmd_ready[2:1]),
    .cmd_pass     (cmd_pass[2:1]),
    .cmd_chunk    (cmd_chunk[2:1]),
    .cmd_count    (cmd_count[2:1]),
    .cmd_load     (cmd_load[2:1]),
    .cmd_next     (cmd_next[2:1]),
    .cmd_prefetch (cmd_prefetch[2:1]),
    .stepper_idle (stepper_idle[2:1]),
    .sample_valid (sample_valid[2:1]),
    .sample_ready (sample_ready[2:1]),
    .sample_u     (sample_u[2:1]),
    .sample_v     (sample_v[2:1]),
    .sample_last  (sample_last[2:1]),
    .read_request (coarse_request),
    .read_addr    (coarse_addr),
    .read_grant   (coarse_grant),
    .read_data    (coarse_data),
    .out_valid    (out_valid[2:1]),
    .out_ready    (out_ready[2:1]),
    .out_data     (out_data[2:1]),
    .out_last     (out_last[2:1]),
    .drained      (drained[2:1]),
    .idle         (idle[2:1])
  );

endmodule
