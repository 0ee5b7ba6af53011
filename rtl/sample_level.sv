module sample_level
  import fpb_pkg::*;
#(
  parameter int DEPTH = 8
)
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [10:0]              column_last,
  input  logic [10:0]              row_last,

  input  logic [3:0]               slot_valid,
  input  logic [3:0]               slot_filled,
  input  logic [3:0][11:0]         slot_pass,
  input  logic [3:0][3:0]          slot_chunk,
  input  logic [3:0][6:0]          slot_first,
  input  logic [3:0][2:0]          slot_size,
  input  logic [3:0]               slot_load,
  input  logic [3:0]               slot_more,
  input  logic [3:0]               slot_clamped,
  input  logic [3:0][15:0][5:0]    slot_offset,
  output logic                     slot_free,

  output logic                     cmd_valid,
  input  logic                     cmd_ready,
  output logic [11:0]              cmd_pass,
  output logic [3:0]               cmd_chunk,
  output logic [7:0]               cmd_count,
  output logic                     cmd_load,
  output logic                     cmd_next,
  output logic                     cmd_prefetch,
  input  logic                     stepper_idle,
  input  logic                     sample_valid,
  output logic                     sample_ready,
  input  logic [29:0]              sample_u,
  input  logic [29:0]              sample_v,
  input  logic                     sample_last,

  output logic [3:0]               read_request,
  output logic [3:0][7:0]          read_addr,
  input  logic [3:0]               read_grant,
  input  logic [3:0][127:0]        read_data,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [29:0]              out_data,
  output logic                     out_last,

  output logic                     drained,
  output logic                     idle
);

  localparam int WB = WEIGHT_BITS;

  // piece commands
  logic [2:0]              cmd_ptr;
  logic [2:0]              emit_ptr;
  logic [2:0]              free_ptr;
  logic [1:0]              cmd_slot;
  logic                    uncommanded;
  logic [7:0]              emit_end;
  logic                    emit_pass_last;
  logic [1:0]              emit_slot;

  // coordinates
  logic signed [12:0]      column;
  logic signed [12:0]      row;
  logic [WB-1:0]           fraction_u;
  logic [WB-1:0]           fraction_v;
  logic                    ready_b;
  logic                    b_valid;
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
  logic [15:0][5:0]        table_rows;
  logic [5:0]              offset0;
  logic [5:0]              offset1;
  logic [3:0]              b_used;
  logic [3:0][10:0]        b_row;
  logic [3:0][7:0]         b_group;
  logic [3:0][7:0]         b_addr;
  logic [3:0]              b_need;
  logic                    ready_c;
  logic                    c_valid;
  logic [1:0]              c_slot;
  logic                    c_piece_last;
  logic                    c_pass_last;
  logic [3:0]              c_need;
  logic [3:0][10:0]        c_row;
  logic [3:0][7:0]         c_group;
  logic [3:0][7:0]         c_addr;
  logic [2:0]              c_column0;
  logic [2:0]              c_column1;
  logic                    c_row0;
  logic                    c_row1;
  logic [WB-1:0]           c_f;
  logic [WB-1:0]           c_g;
  logic                    advance;
  logic                    invalidate;
  logic                    credit;
  logic [3:0]              keep_valid;
  logic [3:0][10:0]        keep_row;
  logic [3:0][7:0]         keep_group;
  logic [127:0]            keep_word [4];
  logic [3:0]              granted1;
  logic [3:0]              granted2;

  // delay to the read data
  logic [2:0]              d_valid;
  logic [2:0]              d_last;
  logic [1:0][2:0]         d_column0;
  logic [1:0][2:0]         d_column1;
  logic [1:0]              d_row0;
  logic [1:0]              d_row1;
  logic [2:0][WB-1:0]      d_f;
  logic [2:0][WB-1:0]      d_g;
  logic [3:0][3:0]         pick_word;
  logic [3:0][3:0]         pick_lane;
  logic [29:0]             word_pixel [4];
  logic [3:0][29:0]        pixel;
  logic [29:0]             p00;
  logic [29:0]             p10;
  logic [29:0]             p01;
  logic [29:0]             p11;

  // output queue
  logic                    result_valid;
  logic [29:0]             result_data;
  logic                    result_last;
  logic [3:0]              used;
  logic [$clog2(DEPTH)-1:0] queue_head;
  logic [$clog2(DEPTH)-1:0] queue_tail;
  logic [$clog2(DEPTH):0]  queue_count;
  logic [29:0]             queue_data [DEPTH];
  logic [DEPTH-1:0]        queue_last;
  logic                    take;

  // one stepper command per filled slot, in slot order
  assign cmd_slot = cmd_ptr[1:0];
  assign uncommanded = slot_valid[cmd_slot] && cmd_ptr - free_ptr != 3'd4;
  assign cmd_valid = uncommanded && slot_filled[cmd_slot];
  assign cmd_pass = slot_pass[cmd_slot];
  assign cmd_chunk = slot_chunk[cmd_slot];
  assign cmd_count = 8'd1 << slot_size[cmd_slot];
  assign cmd_load = slot_first[cmd_slot] == 7'd0 && slot_load[cmd_slot];
  assign cmd_next = slot_first[cmd_slot] == 7'd0 && !slot_load[cmd_slot];
  assign cmd_prefetch = slot_first[cmd_slot] == 7'd0 && slot_more[cmd_slot];

  assign emit_slot = emit_ptr[1:0];
  assign emit_end = {1'b0, slot_first[emit_slot]} + (8'd1 << slot_size[emit_slot]);
  assign emit_pass_last = emit_end == 8'd128 && !slot_more[emit_slot];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      cmd_ptr <= 3'd0;
      emit_ptr <= 3'd0;
      free_ptr <= 3'd0;
    end
    else begin
      if (cmd_valid && cmd_ready) begin
        cmd_ptr <= cmd_ptr + 3'd1;
      end
      if (sample_valid && sample_ready && sample_last) begin
        emit_ptr <= emit_ptr + 3'd1;
      end
      if (slot_free) begin
        free_ptr <= free_ptr + 3'd1;
      end
    end
  end

  assign drained = stepper_idle && !uncommanded;

  // integer and fraction of the level coordinate, neighbourhood clamped to the image
  assign column = $signed(13'(sample_u[29:18])) - 13'sd1024;
  assign row = $signed(13'(sample_v[29:18])) - 13'sd1024;
  assign fraction_u = sample_u[17 -: WB];
  assign fraction_v = sample_v[17 -: WB];
  assign sample_ready = ready_b;
  assign ready_b = !b_valid || ready_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end
    else if (ready_b) begin
      b_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_b) begin
      b_slot <= emit_slot;
      b_piece_last <= sample_last;
      b_pass_last <= sample_last && emit_pass_last;
      b_column0 <= column < 0 ? 11'd0 : column > $signed({2'b00, column_last}) ? column_last : 11'(column);
      b_column1 <= column < -1 ? 11'd0 : column >= $signed({2'b00, column_last}) ? column_last : 11'(column + 13'sd1);
      b_row0 <= row < 0 ? 11'd0 : row > $signed({2'b00, row_last}) ? row_last : 11'(row);
      b_row1 <= row < -1 ? 11'd0 : row >= $signed({2'b00, row_last}) ? row_last : 11'(row + 13'sd1);
      b_f <= fraction_u;
      b_g <= fraction_v;
    end
  end

  // read channel x is bank (row parity x[1], column parity x[0])
  assign table_rows = slot_offset[b_slot];
  assign offset0 = table_rows[b_row0[3:0]];
  assign offset1 = table_rows[b_row1[3:0]];

  for (genvar x = 0; x < 4; x++) begin : g_channel
    logic [10:0] word_column;
    logic [5:0]  offset;
    logic [5:0]  place;
    logic [10:0] after_row;
    logic [7:0]  after_group;
    logic        after_valid;

    assign b_used[x] = (b_row0[0] == x[1] || b_row1[0] == x[1]) && (b_column0[0] == x[0] || b_column1[0] == x[0]);
    assign b_row[x] = b_row0[0] == x[1] ? b_row0 : b_row1;
    assign word_column = b_column0[0] == x[0] ? b_column0 : b_column1;
    assign offset = b_row0[0] == x[1] ? offset0 : offset1;
    assign b_group[x] = 8'(word_column >> 3);
    assign place = 6'(b_group[x]) - offset;
    assign b_addr[x] = {b_slot, place};

    // compare with the words held after this cycle's reads
    assign after_row = read_grant[x] ? c_row[x] : keep_row[x];
    assign after_group = read_grant[x] ? c_group[x] : keep_group[x];
    assign after_valid = !invalidate && (keep_valid[x] || read_grant[x]);
    assign b_need[x] = b_used[x] && !(after_valid && after_row == b_row[x] && after_group == b_group[x]);
  end

  assign ready_c = !c_valid || advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end
    else if (ready_c) begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_c) begin
      c_slot <= b_slot;
      c_piece_last <= b_piece_last;
      c_pass_last <= b_pass_last;
      c_need <= b_need;
      c_row <= b_row;
      c_group <= b_group;
      c_addr <= b_addr;
      c_column0 <= b_column0[2:0];
      c_column1 <= b_column1[2:0];
      c_row0 <= b_row0[0];
      c_row1 <= b_row1[0];
      c_f <= b_f;
      c_g <= b_g;
    end
    else begin
      c_need <= c_need & ~read_grant;
    end
  end

  // reads; a read that meets a fill write is not granted and the sample waits
  assign credit = used != 4'(DEPTH);
  assign read_request = c_valid ? c_need : 4'd0;
  assign read_addr = c_addr;
  assign advance = c_valid && credit && (c_need & ~read_grant) == 4'd0;

  // a clamped piece reads words outside its footprint, so nothing it read is kept for the next piece
  assign invalidate = start || (advance && c_piece_last && slot_clamped[c_slot]);
  assign slot_free = advance && c_piece_last;

  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      keep_valid <= 4'd0;
    end
    else begin
      keep_valid <= keep_valid | read_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      if (read_grant[x]) begin
        keep_row[x] <= c_row[x];
        keep_group[x] <= c_group[x];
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
    for (int x = 0; x < 4; x++) begin
      if (granted2[x]) begin
        keep_word[x] <= read_data[x];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 3'd0;
    end
    else begin
      d_valid <= {d_valid[1:0], advance};
    end
  end

  always_ff @(posedge clk) begin
    d_last <= {d_last[1:0], c_pass_last};
    d_column0 <= {d_column0[0], c_column0};
    d_column1 <= {d_column1[0], c_column1};
    d_row0 <= {d_row0[0], c_row0};
    d_row1 <= {d_row1[0], c_row1};
    d_f <= {d_f[1:0], c_f};
    d_g <= {d_g[1:0], c_g};
  end

  // neighbourhood pixels from the held words
  // pixel selects are decoded a cycle early, so that the held words pass two one-hot selects only
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pick_word[k] <= 4'd1 << {k[1] ? d_row1[1] : d_row0[1], k[0] ? d_column1[1][0] : d_column0[1][0]};
      pick_lane[k] <= 4'd1 << (d_column0[1][0] == k[0] ? d_column0[1][2:1] : d_column1[1][2:1]);
    end
  end

  // one lane of each bank, then a bank for each pixel
  for (genvar w = 0; w < 4; w++) begin : g_word
    always_comb begin
      word_pixel[w] = '0;
      for (int k = 0; k < 4; k++) begin
        if (pick_lane[w][k]) begin
          word_pixel[w] = word_pixel[w] | keep_word[w][32 * k +: 30];
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_pixel
    always_comb begin
      pixel[k] = '0;
      for (int w = 0; w < 4; w++) begin
        if (pick_word[k][w]) begin
          pixel[k] = pixel[k] | word_pixel[w];
        end
      end
    end
  end

  assign p00 = pixel[0];
  assign p10 = pixel[1];
  assign p01 = pixel[2];
  assign p11 = pixel[3];

  bilinear u_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (d_valid[2]),
    .in_tag    (d_last[2]),
    .p00       (p00),
    .p10       (p10),
    .p01       (p01),
    .p11       (p11),
    .f         (d_f[2]),
    .g         (d_g[2]),
    .out_valid (result_valid),
    .out_data  (result_data),
    .out_tag   (result_last)
  );

  // output queue; a sample enters the pipeline only with a queue place reserved for it
  assign take = out_valid && out_ready;
  assign out_valid = queue_count != '0;
  assign out_data = queue_data[queue_head];
  assign out_last = queue_last[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 4'd0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end
    else begin
      used <= used + 4'(advance) - 4'(take);
      queue_count <= queue_count + ($clog2(DEPTH) + 1)'(result_valid) - ($clog2(DEPTH) + 1)'(take);
      if (result_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (take) begin
        queue_head <= queue_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      queue_data[queue_tail] <= result_data;
      queue_last[queue_tail] <= result_last;
    end
  end

  assign idle = drained && !b_valid && !c_valid && used == 4'd0;

endmodule
