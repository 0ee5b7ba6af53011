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

  logic [2:0][3:0]                      read_request;
  logic [2:0][3:0][7:0]                 read_addr;
  logic [2:0][3:0]                      read_grant;
  logic [2:0][3:0][127:0]               read_data;
  logic [5:0]                           fill_hit;
  logic [5:0][7:0]                      fill_addr;
  logic [5:0]                           read_hit;
  logic [5:0][7:0]                      read_place;
  logic [255:0]                         beat;

  // windows 0 to 3 are the level-0 banks (row parity, column parity), 4 and 5 are u_win1 and u_win2
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign fill_hit[b] = write_valid[0] && write_parity[0] == b[1];
    assign fill_addr[b] = write_addr[0];
    assign read_grant[0][b] = read_request[0][b] && !fill_hit[b];
    assign read_hit[b] = read_request[0][b];
    assign read_place[b] = read_addr[0][b];
    assign read_data[0][b] = win_rdata[b];
  end

  // u_win1 and u_win2 serve both rows of levels 1 and 2, level 2 first
  for (genvar m = 0; m < 2; m++) begin : g_shared
    logic [3:0] want;
    logic [3:0] pick;
    assign fill_hit[4 + m] = write_valid[1] || write_valid[2];
    assign fill_addr[4 + m] = write_valid[1] ? write_addr[1] : write_addr[2];
    assign want = {read_request[1][2 * m + 1], read_request[1][2 * m], read_request[2][2 * m + 1], read_request[2][2 * m]};
    assign pick[0] = want[0];
    assign pick[1] = want[1] && !want[0];
    assign pick[2] = want[2] && want[1:0] == 2'b00;
    assign pick[3] = want[3] && want[2:0] == 3'b000;
    assign read_grant[2][2 * m] = pick[0] && !fill_hit[4 + m];
    assign read_grant[2][2 * m + 1] = pick[1] && !fill_hit[4 + m];
    assign read_grant[1][2 * m] = pick[2] && !fill_hit[4 + m];
    assign read_grant[1][2 * m + 1] = pick[3] && !fill_hit[4 + m];
    assign read_hit[4 + m] = |want;
    assign read_place[4 + m] = pick[0] ? read_addr[2][2 * m] :
                               pick[1] ? read_addr[2][2 * m + 1] :
                               pick[2] ? read_addr[1][2 * m] : read_addr[1][2 * m + 1];
    for (genvar l = 1; l < 3; l++) begin : g_level
      assign read_data[l][2 * m] = win_rdata[4 + m];
      assign read_data[l][2 * m + 1] = win_rdata[4 + m];
    end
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
  for (genvar l = 0; l < 3; l++) begin : g_level
    sample_level #(
      .LEVEL (l),
      .DEPTH (8)
    ) u_level (
      .clk          (l == 0 ? clk_sample0 : clk),
      .rst_n        (rst_n),
      .start        (start),
      .chunks       (chunks),
      .column_last  (column_last[l]),
      .row_last     (row_last[l]),
      .slot_valid   (slot_valid[l]),
      .slot_filled  (slot_filled[l]),
      .slot_pass    (slot_pass[l]),
      .slot_chunk   (slot_chunk[l]),
      .slot_first   (slot_first[l]),
      .slot_size    (slot_size[l]),
      .slot_load    (slot_load[l]),
      .slot_more    (slot_more[l]),
      .slot_clamped (slot_clamped[l]),
      .slot_offset  (slot_offset[l]),
      .slot_free    (slot_free[l]),
      .cmd_valid    (cmd_valid[l]),
      .cmd_ready    (cmd_ready[l]),
      .cmd_pass     (cmd_pass[l]),
      .cmd_chunk    (cmd_chunk[l]),
      .cmd_count    (cmd_count[l]),
      .cmd_load     (cmd_load[l]),
      .cmd_next     (cmd_next[l]),
      .cmd_prefetch (cmd_prefetch[l]),
      .stepper_idle (stepper_idle[l]),
      .sample_valid (sample_valid[l]),
      .sample_ready (sample_ready[l]),
      .sample_u     (sample_u[l]),
      .sample_v     (sample_v[l]),
      .sample_last  (sample_last[l]),
      .read_request (read_request[l]),
      .read_addr    (read_addr[l]),
      .read_grant   (read_grant[l]),
      .read_data    (read_data[l]),
      .out_valid    (out_valid[l]),
      .out_ready    (out_ready[l]),
      .out_data     (out_data[l]),
      .out_last     (out_last[l]),
      .drained      (drained[l]),
      .idle         (idle[l])
    );
  end

endmodule
