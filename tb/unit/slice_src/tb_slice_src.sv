`timescale 1ns / 1ps

module tb_slice_src;

  import fpb_pkg::*;

  localparam int SOURCE_PIXELS = 512 * 512;
  localparam int EXPECT_LIMIT = 65536;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [1:0]    slice_id;
  logic          start = 1'b0;
  logic [11:0]   cfg_disp_width;
  logic [11:0]   cfg_disp_height;
  logic [11:0]   cfg_src_width;
  logic [11:0]   cfg_src_height;
  logic [11:0]   cfg_gaze_x;
  logic [11:0]   cfg_gaze_y;
  logic [11:0]   cfg_radius0;
  logic          req_valid;
  logic          req_ready;
  logic [1:0]    req_level;
  logic [10:0]   req_row;
  logic [7:0]    req_group;
  logic [3:0]    req_len;
  logic          fill_valid;
  logic [3:0]    fill_tag;
  logic [255:0]  fill_data;
  logic          fill_last;
  logic          fill_err;
  logic [2:0]    s_valid;
  logic [2:0]    s_ready;
  logic [2:0][29:0] s_data;
  logic [2:0]    s_last;
  logic          busy;
  logic          reads_pending;
  logic          read_err;
  logic          clamp;

  slice_src dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slice_id        (slice_id),
    .start           (start),
    .cfg_disp_width  (cfg_disp_width),
    .cfg_disp_height (cfg_disp_height),
    .cfg_src_width   (cfg_src_width),
    .cfg_src_height  (cfg_src_height),
    .cfg_gaze_x      (cfg_gaze_x),
    .cfg_gaze_y      (cfg_gaze_y),
    .cfg_radius0     (cfg_radius0),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_level       (req_level),
    .req_row         (req_row),
    .req_group       (req_group),
    .req_len         (req_len),
    .fill_valid      (fill_valid),
    .fill_tag        (fill_tag),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .fill_err        (fill_err),
    .s2_valid        (s_valid[2]),
    .s2_ready        (s_ready[2]),
    .s2_data         (s_data[2]),
    .s2_last         (s_last[2]),
    .s1_valid        (s_valid[1]),
    .s1_ready        (s_ready[1]),
    .s1_data         (s_data[1]),
    .s1_last         (s_last[1]),
    .s0_valid        (s_valid[0]),
    .s0_ready        (s_ready[0]),
    .s0_data         (s_data[0]),
    .s0_last         (s_last[0]),
    .busy            (busy),
    .reads_pending   (reads_pending),
    .read_err        (read_err),
    .clamp           (clamp)
  );

  always #0.5 clk = !clk;

  // case files
  string         folder;
  logic [31:0]   settings [14];
  logic [127:0]  mesh_words [256];
  logic [31:0]   level0 [SOURCE_PIXELS];
  logic [31:0]   level1 [SOURCE_PIXELS / 4];
  logic [31:0]   level2 [SOURCE_PIXELS / 16];
  logic [31:0]   expect0 [EXPECT_LIMIT];
  logic [31:0]   expect1 [EXPECT_LIMIT];
  logic [31:0]   expect2 [EXPECT_LIMIT];
  int            expected_count [3];
  int            stall_percent;
  int            gap_percent;
  int            latency;
  int            seed;

  // requests waiting for their data, one queue per level
  typedef struct {
    longint     due;
    int         level;
    int         row;
    int         group;
    int         beats;
  } run_t;

  run_t          runs [4][$];
  int            outstanding [4];
  int            received [3];
  int            errors;
  int            clamps;
  int            error_beats;
  int            error_pulses;
  longint        cycle;
  int            beat_index;
  int            serving;

  function automatic logic [31:0] pixel(int level, int column, int row);
    int width;
    width = settings[3] >> level;
    if (level == 0) begin
      return level0[row * width + column];
    end
    if (level == 1) begin
      return level1[row * width + column];
    end
    return level2[row * width + column];
  endfunction

  function automatic logic [255:0] beat_of(run_t run, int index);
    logic [255:0] data;
    int vertex;
    data = '0;
    for (int k = 0; k < 8; k++) begin
      if (run.level == 3) begin
        vertex = 8 * index + k;
        data[32 * k +: 32] = mesh_words[8 * run.row + vertex / 4][32 * (vertex % 4) +: 32];
      end
      else begin
        data[32 * k +: 32] = pixel(run.level, 8 * (run.group + index) + k, run.row);
      end
    end
    return data;
  endfunction

  // request port
  always_ff @(posedge clk) begin
    if (rst_n && req_valid && req_ready) begin
      run_t run;
      int width;
      run.due = cycle + latency + $urandom_range(0, 20);
      run.level = int'(req_level);
      run.row = int'(req_row);
      run.group = int'(req_group);
      run.beats = int'(req_len) + 1;
      if (req_level == 2'd3) begin
        assert (req_len == 4'd3 && req_group == 8'd0 && req_row < 11'd32) else begin
          $error("mesh request with length %0d, group %0d, row %0d", req_len, req_group, req_row);
          errors++;
        end
      end
      else begin
        width = settings[3] >> req_level;
        assert (8 * (run.group + run.beats) <= width && run.row < (settings[4] >> req_level)) else begin
          $error("level %0d request outside the image: row %0d, groups %0d to %0d", req_level, run.row,
                 run.group, run.group + run.beats - 1);
          errors++;
        end
        assert (req_level != 2'd0 || run.group >= 128 || run.group + run.beats <= 128) else begin
          $error("level-0 run crosses group 128: groups %0d to %0d", run.group, run.group + run.beats - 1);
          errors++;
        end
      end
      outstanding[run.level] += run.beats;
      assert (run.level == 3 || outstanding[run.level] <= 64) else begin
        $error("level %0d has %0d beats outstanding", run.level, outstanding[run.level]);
        errors++;
      end
      runs[run.level].push_back(run);
    end
  end

  always_ff @(posedge clk) begin
    req_ready <= $urandom_range(0, 99) >= stall_percent / 2;
  end

  // fill: beats of one level in request order, levels interleaved, with gaps and beats of other slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      beat_index <= 0;
      serving <= -1;
    end
    else begin
      int choice;
      fill_valid <= 1'b0;
      fill_err <= 1'b0;
      if (serving < 0) begin
        choice = $urandom_range(0, 3);
        for (int k = 0; k < 4; k++) begin
          int level;
          level = (choice + k) % 4;
          if (serving < 0 && runs[level].size() != 0 && runs[level][0].due <= cycle) begin
            serving = level;
          end
        end
      end
      if ($urandom_range(0, 99) < gap_percent) begin
        fill_valid <= $urandom_range(0, 3) == 0;
        fill_tag <= {~slice_id[1:0], 2'(serving < 0 ? 0 : serving)};
        fill_data <= {8{$urandom()}};
        fill_last <= 1'b1;
        fill_err <= 1'($urandom_range(0, 1));
      end
      else if (serving >= 0) begin
        run_t run;
        run = runs[serving][0];
        fill_valid <= 1'b1;
        fill_tag <= {slice_id, 2'(serving)};
        if ($urandom_range(0, 999) < gap_percent / 10) begin
          fill_err <= 1'b1;
          error_beats++;
        end
        fill_data <= beat_of(run, beat_index);
        fill_last <= beat_index == run.beats - 1;
        outstanding[serving] -= 1;
        if (beat_index == run.beats - 1) begin
          void'(runs[serving].pop_front());
          beat_index <= 0;
          serving <= -1;
        end
        else begin
          beat_index <= beat_index + 1;
        end
      end
    end
  end

  // sample streams
  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      s_ready[l] <= $urandom_range(0, 99) >= stall_percent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < 3; l++) begin
        if (s_valid[l] && s_ready[l]) begin
          logic [31:0] want;
          want = l == 0 ? expect0[received[l]] : l == 1 ? expect1[received[l]] : expect2[received[l]];
          if (received[l] >= expected_count[l]) begin
            $error("S%0d: sample %0d beyond the %0d expected", l, received[l], expected_count[l]);
            errors++;
          end
          else if (s_last[l] != want[31] || (!want[30] && s_data[l] != want[29:0])) begin
            if (errors < 20) begin
              $error("S%0d sample %0d: got %08x last %0d, expected %08x last %0d", l, received[l], s_data[l],
                     s_last[l], want[29:0], want[31]);
            end
            errors++;
          end
          received[l]++;
        end
      end
      if (clamp) begin
        clamps++;
      end
      if (read_err) begin
        error_pulses++;
      end
      cycle <= cycle + 1;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/mesh.hex"}, mesh_words);
    $readmemh({folder, "/level0.hex"}, level0);
    $readmemh({folder, "/level1.hex"}, level1);
    $readmemh({folder, "/level2.hex"}, level2);
    $readmemh({folder, "/expect0.hex"}, expect0);
    $readmemh({folder, "/expect1.hex"}, expect1);
    $readmemh({folder, "/expect2.hex"}, expect2);
    slice_id = settings[0][1:0];
    cfg_disp_width = settings[1][11:0];
    cfg_disp_height = settings[2][11:0];
    cfg_src_width = settings[3][11:0];
    cfg_src_height = settings[4][11:0];
    cfg_gaze_x = settings[5][11:0];
    cfg_gaze_y = settings[6][11:0];
    cfg_radius0 = settings[7][11:0];
    stall_percent = int'(settings[8]);
    gap_percent = int'(settings[9]);
    latency = int'(settings[10]);
    for (int l = 0; l < 3; l++) begin
      expected_count[l] = int'(settings[11 + l]);
    end
    errors = 0;
    clamps = 0;
    error_beats = 0;
    error_pulses = 0;
    cycle = 0;

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    @(posedge clk);

    fork
      begin
        wait (!busy && received[0] == expected_count[0] && received[1] == expected_count[1] &&
              received[2] == expected_count[2]);
      end
      begin
        repeat (2000000) @(posedge clk);
        $error("timeout: busy %0d, samples %0d/%0d %0d/%0d %0d/%0d", busy, received[0], expected_count[0],
               received[1], expected_count[1], received[2], expected_count[2]);
        errors++;
      end
    join_any
    repeat (50) @(posedge clk);

    if (busy || reads_pending) begin
      $error("busy %0d or reads pending %0d at the end", busy, reads_pending);
      errors++;
    end
    if (error_pulses != error_beats) begin
      $error("%0d read error pulses for %0d beats with an error", error_pulses, error_beats);
      errors++;
    end
    for (int l = 0; l < 3; l++) begin
      if (received[l] != expected_count[l]) begin
        $error("S%0d: %0d samples, expected %0d", l, received[l], expected_count[l]);
        errors++;
      end
    end
    $display("%s: %0d cycles, samples %0d %0d %0d, clamps %0d, error beats %0d, errors %0d: %s", folder, cycle,
             received[2], received[1], received[0], clamps, error_beats, errors, errors == 0 ? "PASS" : "FAIL");
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
