module fetch_coarse
  import fpb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic [3:0]                    chunks,
  input  logic [11:0]                   disp_height,
  input  logic [1:0][10:0]              column_last,
  input  logic [1:0][10:0]              row_last,

  output logic                          cmd_valid,
  input  logic                          cmd_ready,
  output logic [11:0]                   cmd_pass,
  output logic [3:0]                    cmd_chunk,
  output logic                          cmd_two,
  output logic [7:0]                    cmd_count,
  output logic                          cmd_load,
  output logic                          cmd_next,
  output logic                          cmd_prefetch,
  output logic                          cmd_retry,
  input  logic                          sample_valid,
  input  logic [29:0]                   sample_u,
  input  logic [29:0]                   sample_v,
  input  logic                          sample_last,
  input  logic                          sample_rising,

  output logic                          walker_done,
  output logic [4:0]                    walker_cell,

  output logic                          run_valid,
  input  logic                          run_ready,
  output logic                          run_two,
  output logic [10:0]                   run_row,
  output logic [7:0]                    run_group,
  output logic [3:0]                    run_len,

  input  logic [1:0]                    beat_valid,
  input  logic                          beat_last,
  output logic [1:0][7:0]               write_addr,

  output logic [1:0][3:0]               slot_valid,
  output logic [1:0][3:0]               slot_filled,
  output logic [1:0][3:0][11:0]         slot_pass,
  output logic [1:0][3:0][3:0]          slot_chunk,
  output logic [1:0][3:0][6:0]          slot_first,
  output logic [1:0][3:0][2:0]          slot_size,
  output logic [1:0][3:0]               slot_load,
  output logic [1:0][3:0]               slot_more,
  output logic [1:0][3:0]               slot_clamped,
  output logic [1:0][3:0][15:0][4:0]    slot_offset,
  input  logic [1:0]                    slot_free,

  output logic [1:0]                    pending,
  output logic                          clamp,
  output logic [1:0]                    idle
);

  typedef enum logic [3:0] {
    IDLE,
    CHUNK,
    COMMAND,
    SCAN,
    CHECK_START,
    CHECK,
    CHECK_END,
    DECIDE,
    ALLOC,
    ISSUE,
    NEXT,
    DONE
  } state_t;

  // walk: each chunk at level 2, then at level 1
  state_t                  state;
  logic                    two;
  logic [11:0]             pass;
  logic [3:0]              chunk;
  logic [7:0]              first_sample;
  logic [2:0]              size;
  logic                    retry;
  logic                    clamped;
  logic                    run_first;
  logic                    more;
  logic                    last_chunk;
  logic                    last_pass;
  logic [7:0]              samples;
  logic [2:0]              size_min;
  logic [7:0]              piece_end;
  logic [7:0]              next_first;
  logic [2:0]              next_size;

  // scan
  logic [29:0]             level_u;
  logic [29:0]             level_v;
  logic [10:0]             level_column_last;
  logic [10:0]             level_row_last;
  logic signed [12:0]      base;
  logic signed [12:0]      column;
  logic signed [12:0]      row;
  logic [10:0]             column0;
  logic [10:0]             column1;
  logic [10:0]             row0;
  logic [10:0]             row1;
  logic                    scan_valid;
  logic                    scan_last;
  logic                    scan_rising;
  logic [6:0]              scan_group0;
  logic [6:0]              scan_group1;
  logic [10:0]             scan_row0;
  logic [10:0]             scan_row1;
  logic [15:0]             entry_valid;
  logic [6:0]              entry_first [16];
  logic [6:0]              entry_last [16];
  logic [10:0]             row_min;
  logic [10:0]             row_max;

  // footprint check
  logic [10:0]             cursor;
  logic                    cursor_move;
  logic                    settled;
  logic                    held_valid;
  logic [6:0]              held_first;
  logic [6:0]              held_last;
  logic                    counting;
  logic [12:0]             beats;
  logic                    too_tall;
  logic [7:0]              held_beats;
  logic                    fits;

  // issue
  logic [1:0][1:0]         write_slot;
  logic [1:0][2:0]         slot_count;
  logic [1:0][1:0]         free_slot;
  logic                    slot_open;
  logic                    allocate;
  logic [6:0]              issue_group;
  logic                    row_start;
  logic [5:0]              place;
  logic [6:0]              run_start;
  logic [7:0]              run_end;
  logic [7:0]              run_limit;
  logic                    run_final;
  logic                    issue;
  logic                    stage_valid;
  logic                    stage_final;
  logic                    stage_two;
  logic [10:0]             stage_row;
  logic [6:0]              stage_group;
  logic [3:0]              stage_len;
  logic [1:0][6:0]         outstanding;
  logic [1:0]              run_taken;

  // run queues and fill
  logic [1:0][15:0]        queue_final;
  logic [1:0][4:0]         queue_head;
  logic [1:0][4:0]         queue_tail;
  logic [1:0]              queue_full;
  logic [1:0][1:0]         fill_slot;
  logic [1:0][4:0]         fill_place;

  // walk over chunks and passes
  assign last_chunk = chunk == chunks - 4'd1;
  assign last_pass = pass == disp_height - 12'd1;
  assign samples = two ? 8'd32 : 8'd64;
  assign size_min = two ? 3'd2 : 3'd3;
  assign piece_end = first_sample + (8'd1 << size);
  assign next_first = piece_end;

  always_comb begin
    next_size = two ? 3'd5 : 3'd6;
    for (int b = 5; b >= 0; b--) begin
      if (next_first[b] && (b != 5 || !two)) begin
        next_size = 3'(b);
      end
    end
  end

  assign walker_done = state == DONE || state == IDLE;
  assign walker_cell = pass[11:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      clamp <= 1'b0;
    end
    else begin
      clamp <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= CHUNK;
          end
        end
        CHUNK: begin
          state <= COMMAND;
        end
        COMMAND: begin
          if (cmd_ready) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (scan_valid && scan_last) begin
            state <= CHECK_START;
          end
        end
        CHECK_START: begin
          state <= row_max - row_min > 11'd15 ? DECIDE : CHECK;
        end
        CHECK: begin
          if (cursor == row_max) begin
            state <= CHECK_END;
          end
        end
        CHECK_END: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (fits || size == size_min) begin
            state <= ALLOC;
            clamp <= !fits;
          end
          else begin
            state <= COMMAND;
          end
        end
        ALLOC: begin
          if (slot_open) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (!stage_valid && settled && held_valid && run_final) begin
            state <= NEXT;
          end
        end
        NEXT: begin
          if (next_first != samples) begin
            state <= COMMAND;
          end
          else if (!two && last_chunk && last_pass) begin
            state <= DONE;
          end
          else begin
            state <= CHUNK;
          end
        end
        default: begin
          if (start) begin
            state <= CHUNK;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass <= 12'd0;
      chunk <= 4'd0;
      two <= 1'b1;
    end
    else if (state == NEXT && next_first == samples) begin
      two <= !two;
      if (!two && last_chunk) begin
        chunk <= 4'd0;
        pass <= pass + 12'd1;
      end
      else if (!two) begin
        chunk <= chunk + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      CHUNK: begin
        first_sample <= 8'd0;
        size <= two ? 3'd5 : 3'd6;
        retry <= 1'b0;
        clamped <= 1'b0;
        run_first <= chunk == 4'd0;
        more <= !last_chunk;
      end
      DECIDE: begin
        if (!fits && size != size_min) begin
          size <= size - 3'd1;
          retry <= 1'b1;
        end
        clamped <= !fits;
      end
      NEXT: begin
        first_sample <= next_first;
        size <= next_size;
        retry <= 1'b0;
        clamped <= 1'b0;
      end
      default: begin
      end
    endcase
  end

  // stepper command for the piece; the stepper fetches the edge of the next chunk and level in walk order
  // ahead, within a pass
  assign cmd_valid = state == COMMAND;
  assign cmd_pass = pass;
  assign cmd_chunk = chunk;
  assign cmd_two = two;
  assign cmd_count = (8'd1 << size) + 8'(last_chunk && piece_end == samples);
  assign cmd_load = first_sample == 8'd0 && run_first && two && !retry;
  assign cmd_next = first_sample == 8'd0 && !(run_first && two) && !retry;
  assign cmd_prefetch = first_sample == 8'd0 && (two || more) && !retry;
  assign cmd_retry = retry;

  // neighbourhood of each sample, clamped to the level's image; level 2 is taken at half its coordinate
  assign level_u = two ? sample_u >> 1 : sample_u;
  assign level_v = two ? sample_v >> 1 : sample_v;
  assign level_column_last = two ? column_last[1] : column_last[0];
  assign level_row_last = two ? row_last[1] : row_last[0];
  assign base = two ? 13'sd256 : 13'sd512;
  assign column = $signed(13'(level_u[29:19])) - base;
  assign row = $signed(13'(level_v[29:19])) - base;

  always_comb begin
    column0 = column < 0 ? 11'd0 : column > $signed({2'b00, level_column_last}) ? level_column_last : 11'(column);
    column1 = column < -1 ? 11'd0 : column >= $signed({2'b00, level_column_last}) ? level_column_last :
              11'(column + 13'sd1);
    row0 = row < 0 ? 11'd0 : row > $signed({2'b00, level_row_last}) ? level_row_last : 11'(row);
    row1 = row < -1 ? 11'd0 : row >= $signed({2'b00, level_row_last}) ? level_row_last : 11'(row + 13'sd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end
    else begin
      scan_valid <= sample_valid && state == SCAN;
    end
  end

  always_ff @(posedge clk) begin
    scan_last <= sample_last;
    scan_rising <= sample_rising;
    scan_group0 <= 7'(column0 >> 3);
    scan_group1 <= 7'(column1 >> 3);
    scan_row0 <= row0;
    scan_row1 <= row1;
  end

  // footprint table, one entry per source row modulo 16; a row's samples are contiguous and move one way
  always_ff @(posedge clk) begin
    if (state == COMMAND) begin
      entry_valid <= '0;
      row_min <= 11'h7ff;
      row_max <= 11'd0;
    end
    else if (scan_valid) begin
      for (int e = 0; e < 16; e++) begin
        if (scan_row0[3:0] == 4'(e) || scan_row1[3:0] == 4'(e)) begin
          entry_valid[e] <= 1'b1;
        end
      end
      if (scan_row0 < row_min) begin
        row_min <= scan_row0;
      end
      if (scan_row1 > row_max) begin
        row_max <= scan_row1;
      end
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic hit;
    assign hit = scan_valid && (scan_row0[3:0] == 4'(e) || scan_row1[3:0] == 4'(e));

    always_ff @(posedge clk) begin
      if (hit && (!entry_valid[e] || !scan_rising)) begin
        entry_first[e] <= scan_group0;
      end
      if (hit && (!entry_valid[e] || scan_rising)) begin
        entry_last[e] <= scan_group1;
      end
    end
  end

  // the footprint table is read through a register at the cursor, which both walks use
  always_ff @(posedge clk) begin
    held_valid <= entry_valid[cursor[3:0]];
    held_first <= entry_first[cursor[3:0]];
    held_last <= entry_last[cursor[3:0]];
    settled <= !cursor_move;
    counting <= state == CHECK;
  end

  assign cursor_move = state == CHECK_START || state == CHECK || state == ALLOC ||
                       (state == ISSUE && !stage_valid && settled && (!held_valid || run_end == {1'b0, held_last}));

  always_ff @(posedge clk) begin
    if (state == CHECK_START || state == ALLOC) begin
      cursor <= row_min;
    end
    else if (cursor_move) begin
      cursor <= cursor + 11'd1;
    end
  end

  // beats of the footprint; both window SRAMs take every beat
  assign held_beats = {1'b0, held_last} - {1'b0, held_first} + 1'b1;

  always_ff @(posedge clk) begin
    if (state == CHECK_START) begin
      beats <= 13'd0;
      too_tall <= row_max - row_min > 11'd15;
    end
    else if (counting && held_valid) begin
      beats <= beats + 13'(held_beats);
    end
  end

  assign fits = !too_tall && beats <= 13'd32;

  // slot rings, one per level
  assign slot_open = slot_count[two] != 3'd4;
  assign allocate = state == ALLOC && slot_open;

  for (genvar i = 0; i < 2; i++) begin : g_ring
    logic mine;
    assign mine = allocate && two == i[0];

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        write_slot[i] <= 2'd0;
        free_slot[i] <= 2'd0;
        slot_count[i] <= 3'd0;
        slot_valid[i] <= '0;
      end
      else begin
        if (mine) begin
          write_slot[i] <= write_slot[i] + 2'd1;
          slot_valid[i][write_slot[i]] <= 1'b1;
        end
        if (slot_free[i]) begin
          free_slot[i] <= free_slot[i] + 2'd1;
          slot_valid[i][free_slot[i]] <= 1'b0;
        end
        slot_count[i] <= slot_count[i] + 3'(mine) - 3'(slot_free[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (mine) begin
        slot_pass[i][write_slot[i]] <= pass;
        slot_chunk[i][write_slot[i]] <= chunk;
        slot_first[i][write_slot[i]] <= first_sample[6:0];
        slot_size[i][write_slot[i]] <= size;
        slot_load[i][write_slot[i]] <= run_first;
        slot_more[i][write_slot[i]] <= more;
        slot_clamped[i][write_slot[i]] <= clamped;
      end
    end

    // row table: slot address of group g of row r is g minus the row's offset
    always_ff @(posedge clk) begin
      if (issue && row_start && two == i[0]) begin
        slot_offset[i][write_slot[i] - 2'd1][cursor[3:0]] <= 5'(run_start) - place[4:0];
      end
    end
  end

  // row runs of at most 16 beats
  assign run_start = row_start ? held_first : issue_group;
  assign run_limit = {1'b0, run_start} + 8'd15;
  assign run_end = run_limit < {1'b0, held_last} ? run_limit : {1'b0, held_last};
  assign run_final = clamped || (cursor == row_max && run_end == {1'b0, held_last});
  assign issue = state == ISSUE && !stage_valid && settled && held_valid;

  always_ff @(posedge clk) begin
    if (state == ALLOC) begin
      row_start <= 1'b1;
      place <= '0;
    end
    else if (issue) begin
      place <= place + 6'(run_end - {1'b0, run_start}) + 1'b1;
      row_start <= run_end == {1'b0, held_last};
      issue_group <= 7'(run_end + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end
    else if (issue) begin
      stage_valid <= 1'b1;
    end
    else if (|run_taken) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ISSUE && !stage_valid) begin
      stage_two <= two;
      stage_row <= cursor;
      stage_group <= run_start;
      stage_len <= 4'(run_end - {1'b0, run_start});
      stage_final <= run_final;
    end
  end

  // request, within 64 beats outstanding and 16 runs queued for each level
  assign run_valid = stage_valid && !queue_full[stage_two] && 8'(outstanding[stage_two]) + 8'(stage_len) < 8'd64;
  assign run_two = stage_two;
  assign run_row = stage_row;
  assign run_group = {1'b0, stage_group};
  assign run_len = stage_len;

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic head_final;
    assign run_taken[i] = run_valid && run_ready && stage_two == i[0];
    assign pending[i] = outstanding[i] != 7'd0;
    assign queue_full[i] = queue_tail[i] - queue_head[i] == 5'd16;
    assign head_final = queue_final[i][queue_head[i][3:0]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[i] <= 7'd0;
      end
      else begin
        outstanding[i] <= outstanding[i] + (run_taken[i] ? 7'(stage_len) + 7'd1 : 7'd0) - 7'(beat_valid[i]);
      end
    end

    // runs in flight, in request order
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_head[i] <= 5'd0;
        queue_tail[i] <= 5'd0;
      end
      else begin
        if (run_taken[i]) begin
          queue_tail[i] <= queue_tail[i] + 5'd1;
        end
        if (beat_valid[i] && beat_last) begin
          queue_head[i] <= queue_head[i] + 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (run_taken[i]) begin
        queue_final[i][queue_tail[i][3:0]] <= stage_final;
      end
    end

    // fill writes, slot by slot in request order
    assign write_addr[i] = {i[0], fill_slot[i], fill_place[i]};

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        fill_slot[i] <= 2'd0;
        fill_place[i] <= '0;
        slot_filled[i] <= '0;
      end
      else begin
        if (beat_valid[i]) begin
          fill_place[i] <= fill_place[i] + 5'd1;
        end
        if (beat_valid[i] && beat_last && head_final) begin
          fill_slot[i] <= fill_slot[i] + 2'd1;
          fill_place[i] <= '0;
          slot_filled[i][fill_slot[i]] <= 1'b1;
        end
        if (slot_free[i]) begin
          slot_filled[i][free_slot[i]] <= 1'b0;
        end
      end
    end

    assign idle[i] = walker_done && slot_count[i] == 3'd0 && !(stage_valid && stage_two == i[0]) &&
                     outstanding[i] == 7'd0;
  end

endmodule
