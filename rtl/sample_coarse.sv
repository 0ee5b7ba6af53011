module sample_coarse
  import fpb_pkg::*;
#(
  parameter int DEPTH = 8
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic [3:0]                    chunks,
  input  logic [1:0][10:0]              column_last,
  input  logic [1:0][10:0]              row_last,

  input  logic [1:0][3:0]               slot_valid,
  input  logic [1:0][3:0]               slot_filled,
  input  logic [1:0][3:0][11:0]         slot_pass,
  input  logic [1:0][3:0][3:0]          slot_chunk,
  input  logic [1:0][3:0][6:0]          slot_first,
  input  logic [1:0][3:0][2:0]          slot_size,
  input  logic [1:0][3:0]               slot_load,
  input  logic [1:0][3:0]               slot_more,
  input  logic [1:0][3:0]               slot_clamped,
  input  logic [1:0][3:0][15:0][4:0]    slot_offset,
  output logic [1:0]                    slot_free,

  output logic [1:0]                    cmd_valid,
  input  logic [1:0]                    cmd_ready,
  output logic [1:0][11:0]              cmd_pass,
  output logic [1:0][3:0]               cmd_chunk,
  output logic [1:0][7:0]               cmd_count,
  output logic [1:0]                    cmd_load,
  output logic [1:0]                    cmd_next,
  output logic [1:0]                    cmd_prefetch,
  input  logic [1:0]                    stepper_idle,
  input  logic [1:0]                    sample_valid,
  output logic [1:0]                    sample_ready,
  input  logic [1:0][29:0]              sample_u,
  input  logic [1:0][29:0]              sample_v,
  input  logic [1:0]                    sample_last,

  output logic [3:0]                    read_request,
  output logic [3:0][7:0]               read_addr,
  input  logic [3:0]                    read_grant,
  input  logic [3:0][127:0]             read_data,

  output logic [1:0]                    out_valid,
  input  logic [1:0]                    out_ready,
  output logic [1:0][29:0]              out_data,
  output logic [1:0]                    out_last,

  output logic [1:0]                    drained,
  output logic [1:0]                    idle
);

  localparam int WB = WEIGHT_BITS;

  // piece commands of each level
  logic [1:0]              uncommanded;
  logic [1:0][1:0]         emit_slot;
  logic [1:0]              emit_pass_last;
  logic [1:0][3:0]         used;
  logic [1:0]              credit;

  // level choice and coordinates
  logic [1:0]              eligible;
  logic                    choose_two;
  logic                    last_two;
  logic                    accept;
  logic [29:0]             level_u;
  logic [29:0]             level_v;
  logic [10:0]             level_column_last;
  logic [10:0]             level_row_last;
  logic signed [12:0]      base;
  logic signed [12:0]      column;
  logic signed [12:0]      row;
  logic                    ready_b;
  logic                    b_valid;
  logic                    b_two;
  logic [1:0]              b_slot;
  logic                    b_piece_last;
  logic                    b_pass_last;
  logic [10:0]             b_column0;
  logic [10:0]             b_column1;
  logic [10:0]             b_row0;
  logic [10:0]             b_row1;
  logic [WB-1:0]           b_f;
  logic [WB-1:0]           b_g;

  // window words
  logic [15:0][4:0]        table_rows;
  logic [4:0]              offset0;
  logic [4:0]              offset1;
  logic [3:0]              b_used;
  logic [3:0][10:0]        b_row;
  logic [3:0][7:0]         b_group;
  logic [3:0][7:0]         b_addr;
  logic [3:0]              b_need;
  logic                    ready_c;
  logic                    c_valid;
  logic                    c_two;
  logic [1:0]              c_slot;
  logic                    c_piece_last;
  logic                    c_pass_last;
  logic                    c_clamp_last;
  logic [3:0]              c_need;
  logic [3:0][10:0]        c_row;
  logic [3:0][7:0]         c_group;
  logic [3:0][7:0]         c_addr;
  logic [2:0]              c_column0;
  logic [2:0]              c_column1;
  logic [WB-1:0]           c_f;
  logic [WB-1:0]           c_g;
  logic                    advance_c;
  logic                    ready_e;
  logic                    e_valid;
  logic                    e_two;
  logic                    e_piece_last;
  logic                    e_pass_last;
  logic                    e_clamp_last;
  logic [1:0]              e_need;
  logic [1:0][10:0]        e_row;
  logic [1:0][7:0]         e_group;
  logic [1:0][7:0]         e_addr;
  logic [2:0]              e_column0;
  logic [2:0]              e_column1;
  logic [WB-1:0]           e_f;
  logic [WB-1:0]           e_g;
  logic                    advance_e;
  logic [1:0]              upper_clear;
  logic [1:0]              lower_clear;
  logic [1:0]              lower_block;
  logic [1:0][3:0]         keep_valid;
  logic [1:0][3:0][10:0]   keep_row;
  logic [1:0][3:0][7:0]    keep_group;
  logic [119:0]            keep_word [2][4];
  logic [3:0]              granted1;
  logic [3:0]              granted2;
  logic [1:0]              granted1_two;
  logic [1:0]              granted2_two;

  // delays to the read data, upper row from stage c and lower row from stage e
  logic [2:0]              u_valid;
  logic [1:0]              u_two;
  logic [1:0][2:0]         u_column0;
  logic [1:0][2:0]         u_column1;
  logic [2:0]              d_valid;
  logic [2:0]              d_last;
  logic [2:0]              d_two;
  logic [1:0][2:0]         d_column0;
  logic [1:0][2:0]         d_column1;
  logic [2:0][WB-1:0]      d_f;
  logic [2:0][WB-1:0]      d_g;
  logic [1:0][3:0]         upper_word;
  logic [1:0][3:0]         upper_lane;
  logic [1:0][3:0]         lower_word;
  logic [1:0][3:0]         lower_lane;
  logic [1:0][29:0]        upper_pixel;
  logic [1:0][29:0]        upper_held;
  logic [1:0][29:0]        lower_pixel;

  // filter and output queues
  logic                    result_valid;
  logic [29:0]             result_data;
  logic [1:0]              result_tag;
  logic [1:0]              take;

  // per level: one stepper command per filled slot in slot order, pointers, queue credit
  for (genvar i = 0; i < 2; i++) begin : g_level
    localparam int SAMPLES = 64 >> i;
    logic [2:0] cmd_ptr;
    logic [2:0] emit_ptr;
    logic [2:0] free_ptr;
    logic [1:0] cmd_slot;
    logic [7:0] cmd_end;
    logic [7:0] emit_end;

    assign cmd_slot = cmd_ptr[1:0];
    assign cmd_end = {1'b0, slot_first[i][cmd_slot]} + (8'd1 << slot_size[i][cmd_slot]);
    assign uncommanded[i] = slot_valid[i][cmd_slot] && cmd_ptr - free_ptr != 3'd4;
    assign cmd_valid[i] = uncommanded[i] && slot_filled[i][cmd_slot];
    assign cmd_pass[i] = slot_pass[i][cmd_slot];
    assign cmd_chunk[i] = slot_chunk[i][cmd_slot];
    assign cmd_count[i] = (8'd1 << slot_size[i][cmd_slot]) +
                          8'(slot_chunk[i][cmd_slot] == chunks - 4'd1 && cmd_end == 8'(SAMPLES));
    assign cmd_load[i] = slot_first[i][cmd_slot] == 7'd0 && slot_load[i][cmd_slot];
    assign cmd_next[i] = slot_first[i][cmd_slot] == 7'd0 && !slot_load[i][cmd_slot];
    assign cmd_prefetch[i] = slot_first[i][cmd_slot] == 7'd0 && slot_more[i][cmd_slot];

    assign emit_slot[i] = emit_ptr[1:0];
    assign emit_end = {1'b0, slot_first[i][emit_slot[i]]} + (8'd1 << slot_size[i][emit_slot[i]]);
    assign emit_pass_last[i] = emit_end == 8'(SAMPLES) && !slot_more[i][emit_slot[i]];

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        cmd_ptr <= 3'd0;
        emit_ptr <= 3'd0;
        free_ptr <= 3'd0;
      end
      else begin
        if (cmd_valid[i] && cmd_ready[i]) begin
          cmd_ptr <= cmd_ptr + 3'd1;
        end
        if (sample_valid[i] && sample_ready[i] && sample_last[i]) begin
          emit_ptr <= emit_ptr + 3'd1;
        end
        if (slot_free[i]) begin
          free_ptr <= free_ptr + 3'd1;
        end
      end
    end

    assign drained[i] = stepper_idle[i] && !uncommanded[i];

    // a sample is taken only with a queue place reserved for it, so a stalled stream never blocks the other
    assign credit[i] = used[i] != 4'(DEPTH);
    assign eligible[i] = sample_valid[i] && credit[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[i] <= 4'd0;
      end
      else begin
        used[i] <= used[i] + 4'(sample_valid[i] && sample_ready[i]) - 4'(take[i]);
      end
    end

    assign idle[i] = drained[i] && used[i] == 4'd0;
  end

  // round robin between the two levels
  assign choose_two = eligible[1] && (!eligible[0] || !last_two);
  assign accept = ready_b && |eligible;
  assign sample_ready[0] = ready_b && eligible[0] && !choose_two;
  assign sample_ready[1] = ready_b && choose_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_two <= 1'b0;
    end
    else if (accept) begin
      last_two <= choose_two;
    end
  end

  // integer and fraction of the level coordinate, neighbourhood clamped to the image
  assign level_u = choose_two ? sample_u[1] >> 1 : sample_u[0];
  assign level_v = choose_two ? sample_v[1] >> 1 : sample_v[0];
  assign level_column_last = choose_two ? column_last[1] : column_last[0];
  assign level_row_last = choose_two ? row_last[1] : row_last[0];
  assign base = choose_two ? 13'sd256 : 13'sd512;
  assign column = $signed(13'(level_u[29:19])) - base;
  assign row = $signed(13'(level_v[29:19])) - base;
  assign ready_b = !b_valid || ready_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end
    else if (ready_b) begin
      b_valid <= |eligible;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_b) begin
      b_two <= choose_two;
      b_slot <= emit_slot[choose_two];
      b_piece_last <= sample_last[choose_two];
      b_pass_last <= sample_last[choose_two] && emit_pass_last[choose_two];
      b_column0 <= column < 0 ? 11'd0 : column > $signed({2'b00, level_column_last}) ? level_column_last :
                   11'(column);
      b_column1 <= column < -1 ? 11'd0 : column >= $signed({2'b00, level_column_last}) ? level_column_last :
                   11'(column + 13'sd1);
      b_row0 <= row < 0 ? 11'd0 : row > $signed({2'b00, level_row_last}) ? level_row_last : 11'(row);
      b_row1 <= row < -1 ? 11'd0 : row >= $signed({2'b00, level_row_last}) ? level_row_last : 11'(row + 13'sd1);
      b_f <= level_u[18 -: WB];
      b_g <= level_v[18 -: WB];
    end
  end

  // channel x reads u_win1 (x[1] = 0, pixels 0 to 3 of a group) or u_win2 (pixels 4 to 7) for neighbourhood
  // row x[0]; each level keeps its own words, so the two streams interleave without reading again
  assign table_rows = slot_offset[b_two][b_slot];
  assign offset0 = table_rows[b_row0[3:0]];
  assign offset1 = table_rows[b_row1[3:0]];

  for (genvar x = 0; x < 4; x++) begin : g_channel
    logic [10:0] word_column;
    logic [4:0]  place;
    logic [10:0] after_row;
    logic [7:0]  after_group;
    logic        after_valid;

    assign b_used[x] = b_column0[2] == x[1] || b_column1[2] == x[1];
    assign b_row[x] = x[0] ? b_row1 : b_row0;
    assign word_column = b_column0[2] == x[1] ? b_column0 : b_column1;
    assign b_group[x] = 8'(word_column >> 3);
    assign place = 5'(b_group[x]) - (x[0] ? offset1 : offset0);
    assign b_addr[x] = {b_two, b_slot, place};

    // compare with the words of the level held once the samples ahead have read theirs
    if (x % 2 == 0) begin : g_upper
      logic refresh;
      assign refresh = read_grant[x] && c_two == b_two;
      assign after_row = refresh ? c_row[x] : keep_row[b_two][x];
      assign after_group = refresh ? c_group[x] : keep_group[b_two][x];
      assign after_valid = !upper_clear[b_two] && (keep_valid[b_two][x] || refresh);
    end
    else begin : g_lower
      logic pending;
      logic refresh;
      assign pending = c_valid && c_need[x] && c_two == b_two;
      assign refresh = read_grant[x] && e_two == b_two;
      assign after_row = pending ? c_row[x] : refresh ? e_row[x / 2] : keep_row[b_two][x];
      assign after_group = pending ? c_group[x] : refresh ? e_group[x / 2] : keep_group[b_two][x];
      assign after_valid = !lower_block[b_two] && (pending || refresh || keep_valid[b_two][x]);
    end

    assign b_need[x] = b_used[x] && !(after_valid && after_row == b_row[x] && after_group == b_group[x]);
  end

  // stage c reads the upper row and stage e the lower one, so that a new word pair of one SRAM costs no stall
  assign read_request = {e_valid && e_need[1], c_valid && c_need[2], e_valid && e_need[0], c_valid && c_need[0]};
  assign read_addr = {e_addr[1], c_addr[2], e_addr[0], c_addr[0]};
  assign advance_c = c_valid && (c_need & 4'b0101 & ~read_grant) == 4'd0 && ready_e;
  assign advance_e = e_valid && (e_need & ~{read_grant[3], read_grant[1]}) == 2'd0;
  assign ready_c = !c_valid || advance_c;
  assign ready_e = !e_valid || advance_e;
  assign c_clamp_last = c_piece_last && slot_clamped[c_two][c_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      e_valid <= 1'b0;
    end
    else begin
      if (ready_c) begin
        c_valid <= b_valid;
      end
      if (ready_e) begin
        e_valid <= advance_c;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready_c) begin
      c_two <= b_two;
      c_slot <= b_slot;
      c_piece_last <= b_piece_last;
      c_pass_last <= b_pass_last;
      c_need <= b_need;
      c_row <= b_row;
      c_group <= b_group;
      c_addr <= b_addr;
      c_column0 <= b_column0[2:0];
      c_column1 <= b_column1[2:0];
      c_f <= b_f;
      c_g <= b_g;
    end
    else begin
      c_need <= c_need & ~(read_grant & 4'b0101);
    end
  end

  always_ff @(posedge clk) begin
    if (ready_e) begin
      e_two <= c_two;
      e_piece_last <= c_piece_last;
      e_pass_last <= c_pass_last;
      e_clamp_last <= c_clamp_last;
      e_need <= {c_need[3], c_need[1]};
      e_row <= {c_row[3], c_row[1]};
      e_group <= {c_group[3], c_group[1]};
      e_addr <= {c_addr[3], c_addr[1]};
      e_column0 <= c_column0;
      e_column1 <= c_column1;
      e_f <= c_f;
      e_g <= c_g;
    end
    else begin
      e_need <= e_need & ~{read_grant[3], read_grant[1]};
    end
  end

  // a clamped piece reads words outside its footprint, so nothing it read is kept for the next piece
  for (genvar i = 0; i < 2; i++) begin : g_hold
    assign slot_free[i] = advance_e && e_piece_last && e_two == i[0];
    assign upper_clear[i] = start || (advance_c && c_clamp_last && c_two == i[0]);
    assign lower_clear[i] = start || (slot_free[i] && e_clamp_last);
    assign lower_block[i] = start || (c_valid && c_clamp_last && c_two == i[0]) ||
                            (e_valid && e_clamp_last && e_two == i[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        keep_valid[i] <= 4'd0;
      end
      else begin
        for (int x = 0; x < 4; x += 2) begin
          if (upper_clear[i]) begin
            keep_valid[i][x] <= 1'b0;
          end
          else if (read_grant[x] && c_two == i[0]) begin
            keep_valid[i][x] <= 1'b1;
          end
          if (lower_clear[i]) begin
            keep_valid[i][x + 1] <= 1'b0;
          end
          else if (read_grant[x + 1] && e_two == i[0]) begin
            keep_valid[i][x + 1] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int x = 0; x < 4; x += 2) begin
        if (read_grant[x] && c_two == i[0]) begin
          keep_row[i][x] <= c_row[x];
          keep_group[i][x] <= c_group[x];
        end
        if (read_grant[x + 1] && e_two == i[0]) begin
          keep_row[i][x + 1] <= e_row[x / 2];
          keep_group[i][x + 1] <= e_group[x / 2];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int x = 0; x < 4; x++) begin
        if (granted2[x] && granted2_two[x % 2] == i[0]) begin
          for (int k = 0; k < 4; k++) begin
            keep_word[i][x][30 * k +: 30] <= read_data[x][32 * k +: 30];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted1 <= 4'd0;
      granted2 <= 4'd0;
    end
    else begin
      granted1 <= read_grant;
      granted2 <= granted1;
    end
  end

  always_ff @(posedge clk) begin
    granted1_two <= {e_two, c_two};
    granted2_two <= granted1_two;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 3'd0;
      d_valid <= 3'd0;
    end
    else begin
      u_valid <= {u_valid[1:0], advance_c};
      d_valid <= {d_valid[1:0], advance_e};
    end
  end

  always_ff @(posedge clk) begin
    u_two <= {u_two[0], c_two};
    u_column0 <= {u_column0[0], c_column0};
    u_column1 <= {u_column1[0], c_column1};
    d_last <= {d_last[1:0], e_pass_last};
    d_two <= {d_two[1:0], e_two};
    d_column0 <= {d_column0[0], e_column0};
    d_column1 <= {d_column1[0], e_column1};
    d_f <= {d_f[1:0], e_f};
    d_g <= {d_g[1:0], e_g};
  end

  // neighbourhood pixels from the held words of the sample's level
  // pixel selects are decoded a cycle early, so that the held words pass two one-hot selects only
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      upper_word[k] <= 4'd1 << {u_two[1], k == 0 ? u_column0[1][2] : u_column1[1][2]};
      upper_lane[k] <= 4'd1 << (k == 0 ? u_column0[1][1:0] : u_column1[1][1:0]);
      lower_word[k] <= 4'd1 << {d_two[1], k == 0 ? d_column0[1][2] : d_column1[1][2]};
      lower_lane[k] <= 4'd1 << (k == 0 ? d_column0[1][1:0] : d_column1[1][1:0]);
    end
  end

  // word w of a select is the word of level w[1] from SRAM w[0]; upper pixels are held for the lower row's read
  for (genvar k = 0; k < 2; k++) begin : g_pixel
    always_comb begin
      upper_pixel[k] = '0;
      lower_pixel[k] = '0;
      for (int w = 0; w < 4; w++) begin
        for (int l = 0; l < 4; l++) begin
          if (upper_word[k][w] && upper_lane[k][l]) begin
            upper_pixel[k] = upper_pixel[k] | keep_word[w / 2][2 * (w % 2)][30 * l +: 30];
          end
          if (lower_word[k][w] && lower_lane[k][l]) begin
            lower_pixel[k] = lower_pixel[k] | keep_word[w / 2][2 * (w % 2) + 1][30 * l +: 30];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (u_valid[2]) begin
      upper_held <= upper_pixel;
    end
  end

  bilinear #(
    .TAG_BITS (2)
  ) u_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (d_valid[2]),
    .in_tag    ({d_two[2], d_last[2]}),
    .p00       (upper_held[0]),
    .p10       (upper_held[1]),
    .p01       (lower_pixel[0]),
    .p11       (lower_pixel[1]),
    .f         (d_f[2]),
    .g         (d_g[2]),
    .out_valid (result_valid),
    .out_data  (result_data),
    .out_tag   (result_tag)
  );

  // output queues; their places were reserved when the samples were taken
  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic [30:0] head;

    sample_queue #(
      .DEPTH (DEPTH),
      .WIDTH (31)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push_valid (result_valid && result_tag[1] == i[0]),
      .push_ready (),
      .push_data  ({result_tag[0], result_data}),
      .pop_valid  (out_valid[i]),
      .pop        (out_ready[i]),
      .pop_data   (head)
    );

    assign take[i] = out_valid[i] && out_ready[i];
    assign out_last[i] = head[30];
    assign out_data[i] = head[29:0];
  end

endmodule
