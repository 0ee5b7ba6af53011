module fetch_level
  import fpb_pkg::*;
#(
  parameter int LEVEL = 0,
  localparam int OFFSET_BITS = LEVEL == 0 ? 6 : 5
)
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start,
  input  logic [3:0]                        chunks,
  input  logic [3:0]                        first_chunk,
  input  logic [11:0]                       disp_height,
  input  logic [11:0]                       gaze_x,
  input  logic [11:0]                       gaze_y,
  input  logic [11:0]                       radius0,
  input  logic [10:0]                       column_last,
  input  logic [10:0]                       row_last,

  output logic                              cmd_valid,
  input  logic                              cmd_ready,
  output logic [11:0]                       cmd_pass,
  output logic [3:0]                        cmd_chunk,
  output logic [7:0]                        cmd_count,
  output logic                              cmd_load,
  output logic                              cmd_next,
  output logic                              cmd_prefetch,
  output logic                              cmd_retry,
  input  logic                              sample_valid,
  input  logic [29:0]                       sample_u,
  input  logic [29:0]                       sample_v,
  input  logic                              sample_last,
  input  logic                              sample_rising,

  output logic                              walker_done,
  output logic [4:0]                        walker_cell,

  output logic                              run_valid,
  input  logic                              run_ready,
  output logic [10:0]                       run_row,
  output logic [7:0]                        run_group,
  output logic [3:0]                        run_len,

  input  logic                              beat_valid,
  input  logic                              beat_last,
  output logic                              write_valid,
  output logic                              write_parity,
  output logic [7:0]                        write_addr,

  output logic [3:0]                        slot_valid,
  output logic [3:0]                        slot_filled,
  output logic [3:0][11:0]                  slot_pass,
  output logic [3:0][3:0]                   slot_chunk,
  output logic [3:0][6:0]                   slot_first,
  output logic [3:0][2:0]                   slot_size,
  output logic [3:0]                        slot_load,
  output logic [3:0]                        slot_more,
  output logic [3:0]                        slot_clamped,
  output logic [3:0][15:0][OFFSET_BITS-1:0] slot_offset,
  input  logic                              slot_free,

  output logic                              pending,
  output logic                              clamp,
  output logic                              idle
);

  localparam int SAMPLES = 128 >> LEVEL;
  localparam int SIZE_MAX = 7 - LEVEL;
  localparam int SIZE_MIN = 4 - LEVEL;
  localparam int GROUP_BITS = 8 - LEVEL;
  localparam int CAP = LEVEL == 0 ? 64 : 32;
  localparam int BASE = 1024 >> LEVEL;

  typedef enum logic [3:0] {
    IDLE,
    MASK,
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

  state_t                  state;
  logic [11:0]             pass;
  logic [3:0]              chunk;
  logic [7:0]              first_sample;
  logic [2:0]              size;
  logic                    retry;
  logic                    clamped;
  logic                    run_first;
  logic                    more;
  logic                    gaze_here;
  logic                    gaze_left;
  logic                    gaze_right;
  logic                    last_chunk;
  logic [7:0]              piece_end;
  logic [7:0]              next_first;
  logic [2:0]              next_size;

  // scan
  logic signed [12:0]      column;
  logic signed [12:0]      row;
  logic [10:0]             column0;
  logic [10:0]             column1;
  logic [10:0]             row0;
  logic [10:0]             row1;
  logic                    scan_valid;
  logic                    scan_last;
  logic                    scan_rising;
  logic [GROUP_BITS-1:0]   scan_group0;
  logic [GROUP_BITS-1:0]   scan_group1;
  logic [10:0]             scan_row0;
  logic [10:0]             scan_row1;
  logic [15:0]             entry_valid;
  logic [GROUP_BITS-1:0]   entry_first [16];
  logic [GROUP_BITS-1:0]   entry_last [16];
  logic [10:0]             row_min;
  logic [10:0]             row_max;

  // footprint check
  logic [10:0]             cursor;
  logic                    cursor_move;
  logic                    settled;
  logic                    held_valid;
  logic [GROUP_BITS-1:0]   held_first;
  logic [GROUP_BITS-1:0]   held_last;
  logic                    held_odd;
  logic                    counting;
  logic [12:0]             beats_even;
  logic [12:0]             beats_odd;
  logic                    too_tall;
  logic [GROUP_BITS:0]     held_beats;
  logic                    fits;
  logic [15:0]             gaze_columns;
  logic                    gaze_row;

  // issue
  logic [1:0]              write_slot;
  logic [2:0]              slot_count;
  logic [1:0]              free_slot;
  logic [GROUP_BITS-1:0]   issue_group;
  logic                    row_start;
  logic [OFFSET_BITS:0]    place [2];
  logic [GROUP_BITS-1:0]   run_start;
  logic [GROUP_BITS:0]     run_end;
  logic [GROUP_BITS:0]     run_limit;
  logic                    run_final;
  logic                    issue_parity;
  logic                    stage_valid;
  logic                    stage_final;
  logic                    stage_parity;
  logic [10:0]             stage_row;
  logic [GROUP_BITS-1:0]   stage_group;
  logic [3:0]              stage_len;
  logic [6:0]              outstanding;
  logic                    run_taken;

  // run queue and fill
  logic [15:0]             queue_parity;
  logic [15:0]             queue_final;
  logic [4:0]              queue_head;
  logic [4:0]              queue_tail;
  logic                    queue_full;
  logic [1:0]              fill_slot;
  logic [OFFSET_BITS-1:0]  fill_place [2];
  logic                    head_parity;
  logic                    head_final;

  // walk over chunks and passes
  // gaze window: the chunk columns are found once a frame, the row test runs per pass
  if (LEVEL == 0) begin : g_gaze
    logic signed [13:0] left;
    logic signed [13:0] offset;
    assign left = $signed({2'b00, 5'({1'b0, first_chunk} + {1'b0, chunk}), 7'd0});
    assign offset = $signed({2'b00, pass}) - $signed({2'b00, gaze_y});
    assign gaze_row = offset < $signed({2'b00, radius0}) && -offset < $signed({2'b00, radius0});

    always_ff @(posedge clk) begin
      if (state == MASK) begin
        gaze_columns[chunk] <= left < $signed({2'b00, gaze_x}) + $signed({2'b00, radius0}) &&
                               left + 14'sd128 > $signed({2'b00, gaze_x}) - $signed({2'b00, radius0});
      end
    end

    assign gaze_here = gaze_row && gaze_columns[chunk];
    assign gaze_left = gaze_columns[chunk - 4'd1];
    assign gaze_right = gaze_columns[chunk + 4'd1];
  end
  else begin : g_no_gaze
    assign gaze_columns = '1;
    assign gaze_row = 1'b1;
    assign gaze_here = 1'b1;
    assign gaze_left = 1'b1;
    assign gaze_right = 1'b1;
  end
  assign last_chunk = chunk == chunks - 4'd1;
  assign piece_end = first_sample + (8'd1 << size);
  assign next_first = piece_end;

  always_comb begin
    next_size = 3'(SIZE_MAX);
    for (int b = SIZE_MAX - 1; b >= 0; b--) begin
      if (next_first[b]) begin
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
            state <= LEVEL == 0 ? MASK : CHUNK;
          end
        end
        MASK: begin
          if (chunk == 4'd15) begin
            state <= CHUNK;
          end
        end
        CHUNK: begin
          if (gaze_here) begin
            state <= COMMAND;
          end
          else if (last_chunk && pass == disp_height - 12'd1) begin
            state <= DONE;
          end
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
          if (fits || size == 3'(SIZE_MIN)) begin
            state <= ALLOC;
            clamp <= !fits;
          end
          else begin
            state <= COMMAND;
          end
        end
        ALLOC: begin
          if (slot_count != 3'd4) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (!stage_valid && settled && held_valid && run_final) begin
            state <= NEXT;
          end
        end
        NEXT: begin
          if (next_first != 8'(SAMPLES)) begin
            state <= COMMAND;
          end
          else if (last_chunk && pass == disp_height - 12'd1) begin
            state <= DONE;
          end
          else begin
            state <= CHUNK;
          end
        end
        default: begin
          if (start) begin
            state <= LEVEL == 0 ? MASK : CHUNK;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass <= 12'd0;
      chunk <= 4'd0;
    end
    else if (state == MASK) begin
      chunk <= chunk + 4'd1;
    end
    else if ((state == CHUNK && !gaze_here) || (state == NEXT && next_first == 8'(SAMPLES))) begin
      if (last_chunk) begin
        chunk <= 4'd0;
        pass <= pass + 12'd1;
      end
      else begin
        chunk <= chunk + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      CHUNK: begin
        first_sample <= 8'd0;
        size <= 3'(SIZE_MAX);
        retry <= 1'b0;
        clamped <= 1'b0;
        run_first <= chunk == 4'd0 || !gaze_left;
        more <= !last_chunk && gaze_right;
      end
      DECIDE: begin
        if (!fits && size != 3'(SIZE_MIN)) begin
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

  // stepper command for the piece
  assign cmd_valid = state == COMMAND;
  assign cmd_pass = pass;
  assign cmd_chunk = chunk;
  assign cmd_count = (8'd1 << size) + 8'(LEVEL != 0 && last_chunk && piece_end == 8'(SAMPLES));
  assign cmd_load = first_sample == 8'd0 && run_first && !retry;
  assign cmd_next = first_sample == 8'd0 && !run_first && !retry;
  assign cmd_prefetch = first_sample == 8'd0 && more && !retry;
  assign cmd_retry = retry;

  // neighbourhood of each sample, clamped to the level's image
  assign column = $signed(13'(sample_u[29:18+LEVEL])) - $signed(13'(BASE));
  assign row = $signed(13'(sample_v[29:18+LEVEL])) - $signed(13'(BASE));

  always_comb begin
    column0 = column < 0 ? 11'd0 : column > $signed({2'b00, column_last}) ? column_last : 11'(column);
    column1 = column < -1 ? 11'd0 : column >= $signed({2'b00, column_last}) ? column_last : 11'(column + 13'sd1);
    row0 = row < 0 ? 11'd0 : row > $signed({2'b00, row_last}) ? row_last : 11'(row);
    row1 = row < -1 ? 11'd0 : row >= $signed({2'b00, row_last}) ? row_last : 11'(row + 13'sd1);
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
    scan_group0 <= GROUP_BITS'(column0 >> 3);
    scan_group1 <= GROUP_BITS'(column1 >> 3);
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
    held_odd <= cursor[0];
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

  // beats of the footprint per row parity
  assign held_beats = {1'b0, held_last} - {1'b0, held_first} + 1'b1;

  always_ff @(posedge clk) begin
    if (state == CHECK_START) begin
      beats_even <= 13'd0;
      beats_odd <= 13'd0;
      too_tall <= row_max - row_min > 11'd15;
    end
    else if (counting) begin
      if (held_valid && !held_odd) begin
        beats_even <= beats_even + 13'(held_beats);
      end
      if (held_valid && held_odd) begin
        beats_odd <= beats_odd + 13'(held_beats);
      end
    end
  end

  if (LEVEL == 0) begin : g_fits_banked
    assign fits = !too_tall && beats_even <= 13'(CAP) && beats_odd <= 13'(CAP);
  end
  else begin : g_fits_shared
    assign fits = !too_tall && beats_even + beats_odd <= 13'(CAP);
  end

  // slot ring
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_slot <= 2'd0;
      free_slot <= 2'd0;
      slot_count <= 3'd0;
      slot_valid <= '0;
    end
    else begin
      if (state == ALLOC && slot_count != 3'd4) begin
        write_slot <= write_slot + 2'd1;
        slot_valid[write_slot] <= 1'b1;
      end
      if (slot_free) begin
        free_slot <= free_slot + 2'd1;
        slot_valid[free_slot] <= 1'b0;
      end
      slot_count <= slot_count + 3'(state == ALLOC && slot_count != 3'd4) - 3'(slot_free);
    end
  end

  always_ff @(posedge clk) begin
    if (state == ALLOC && slot_count != 3'd4) begin
      slot_pass[write_slot] <= pass;
      slot_chunk[write_slot] <= chunk;
      slot_first[write_slot] <= first_sample[6:0];
      slot_size[write_slot] <= size;
      slot_load[write_slot] <= run_first;
      slot_more[write_slot] <= more;
      slot_clamped[write_slot] <= clamped;
    end
  end

  // row runs: at most 16 beats, and a level-0 run stops at group 128 to stay inside one 4 KB page
  assign run_start = row_start ? held_first : issue_group;
  assign run_limit = {1'b0, run_start} + (GROUP_BITS + 1)'(15);

  always_comb begin
    run_end = {1'b0, held_last};
    if (run_limit < run_end) begin
      run_end = run_limit;
    end
    if (LEVEL == 0 && !run_start[GROUP_BITS-1] && run_end[GROUP_BITS-1]) begin
      run_end = (GROUP_BITS + 1)'(127);
    end
  end

  assign run_final = clamped || (cursor == row_max && run_end == {1'b0, held_last});
  assign issue_parity = LEVEL == 0 && cursor[0];

  always_ff @(posedge clk) begin
    if (state == ALLOC) begin
      row_start <= 1'b1;
      place[0] <= '0;
      place[1] <= '0;
    end
    else if (state == ISSUE && !stage_valid && settled && held_valid) begin
      place[issue_parity] <= place[issue_parity] + (OFFSET_BITS + 1)'(run_end - {1'b0, run_start}) + 1'b1;
      row_start <= run_end == {1'b0, held_last};
      issue_group <= GROUP_BITS'(run_end + 1'b1);
    end
  end

  // row table: slot address of group g of row r is g minus the row's offset
  always_ff @(posedge clk) begin
    if (state == ISSUE && !stage_valid && settled && held_valid && row_start) begin
      slot_offset[write_slot - 2'd1][cursor[3:0]] <= OFFSET_BITS'(run_start) - place[issue_parity][OFFSET_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end
    else if (state == ISSUE && !stage_valid && settled && held_valid) begin
      stage_valid <= 1'b1;
    end
    else if (run_taken) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ISSUE && !stage_valid) begin
      stage_row <= cursor;
      stage_group <= run_start;
      stage_len <= 4'(run_end - {1'b0, run_start});
      stage_final <= run_final;
      stage_parity <= issue_parity;
    end
  end

  // request, within 64 beats outstanding and 16 runs queued
  assign run_valid = stage_valid && !queue_full && 8'(outstanding) + 8'(stage_len) < 8'd64;
  assign run_row = stage_row;
  assign run_group = 8'(stage_group);
  assign run_len = stage_len;
  assign run_taken = run_valid && run_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 7'd0;
    end
    else begin
      outstanding <= outstanding + (run_taken ? 7'(stage_len) + 7'd1 : 7'd0) - 7'(beat_valid);
    end
  end

  assign pending = outstanding != 7'd0;

  // runs in flight, in request order
  assign queue_full = queue_tail - queue_head == 5'd16;
  assign head_parity = queue_parity[queue_head[3:0]];
  assign head_final = queue_final[queue_head[3:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 5'd0;
      queue_tail <= 5'd0;
    end
    else begin
      if (run_taken) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (beat_valid && beat_last) begin
        queue_head <= queue_head + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_taken) begin
      queue_parity[queue_tail[3:0]] <= stage_parity;
      queue_final[queue_tail[3:0]] <= stage_final;
    end
  end

  // fill writes, slot by slot in request order
  assign write_valid = beat_valid;
  assign write_parity = head_parity;

  if (LEVEL == 0) begin : g_address_banked
    assign write_addr = {fill_slot, fill_place[head_parity]};
  end
  else begin : g_address_shared
    assign write_addr = {LEVEL == 2, fill_slot, fill_place[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fill_slot <= 2'd0;
      fill_place[0] <= '0;
      fill_place[1] <= '0;
      slot_filled <= '0;
    end
    else begin
      if (beat_valid) begin
        fill_place[head_parity] <= fill_place[head_parity] + 1'b1;
      end
      if (beat_valid && beat_last && head_final) begin
        fill_slot <= fill_slot + 2'd1;
        fill_place[0] <= '0;
        fill_place[1] <= '0;
        slot_filled[fill_slot] <= 1'b1;
      end
      if (slot_free) begin
        slot_filled[free_slot] <= 1'b0;
      end
    end
  end

  assign idle = walker_done && slot_count == 3'd0 && !stage_valid && outstanding == 7'd0;

endmodule
