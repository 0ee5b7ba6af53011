module tb_collapse;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_VALUES = 16384;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        half;
  logic [11:0] disp_width;
  logic [11:0] disp_height;
  logic [11:0] gaze_x;
  logic [11:0] gaze_y;
  logic [11:0] radius0;
  logic [11:0] radius1;
  logic [15:0] scale0;
  logic [15:0] scale1;

  logic        s2_valid = 1'b0;
  logic        s2_ready;
  logic [29:0] s2_data = '0;
  logic        s2_last = 1'b0;
  logic        s1_valid = 1'b0;
  logic        s1_ready;
  logic [29:0] s1_data = '0;
  logic        s1_last = 1'b0;
  logic        s0_valid = 1'b0;
  logic        s0_ready;
  logic [29:0] s0_data = '0;
  logic        pix_valid;
  logic        pix_ready = 1'b0;
  logic [31:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;
  logic        busy;

  logic [31:0] settings [13];
  logic [31:0] level2 [MAX_VALUES];
  logic [31:0] level1 [MAX_VALUES];
  logic [31:0] level0 [MAX_VALUES];
  logic [31:0] expected [MAX_VALUES];

  string       folder;
  int          stall_percent;
  int          frames;
  int          errors = 0;
  int          cycles = 0;
  int          level2_count;
  int          level1_count;
  int          level0_count;
  int          pixel_count;

  always #0.5 clk = ~clk;

  collapse dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .half            (half),
    .cfg_disp_width  (disp_width),
    .cfg_disp_height (disp_height),
    .cfg_gaze_x      (gaze_x),
    .cfg_gaze_y      (gaze_y),
    .cfg_radius0     (radius0),
    .cfg_radius1     (radius1),
    .cfg_scale0      (scale0),
    .cfg_scale1      (scale1),
    .s2_valid        (s2_valid),
    .s2_ready        (s2_ready),
    .s2_data         (s2_data),
    .s2_last         (s2_last),
    .s1_valid        (s1_valid),
    .s1_ready        (s1_ready),
    .s1_data         (s1_data),
    .s1_last         (s1_last),
    .s0_valid        (s0_valid),
    .s0_ready        (s0_ready),
    .s0_data         (s0_data),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .pix_sof         (pix_sof),
    .pix_eol         (pix_eol),
    .busy            (busy)
  );

  function automatic logic chance(input int percent);
    return $urandom_range(99) >= percent;
  endfunction

  // Streams and the output run in clocked blocks, so that they see the values from before each edge.
  // Each stream offers its next value with random gaps and holds it until taken.
  int level2_next;
  int level1_next;
  int level0_next;
  int pixel_next;
  logic running = 1'b0;

  always @(posedge clk) begin
    if (s2_valid && s2_ready) begin
      level2_next = level2_next + 1;
    end
    if (!(s2_valid && !s2_ready)) begin
      s2_valid <= running && level2_next < level2_count && chance(stall_percent);
      s2_data <= level2[level2_next][29:0];
      s2_last <= level2[level2_next][30];
    end

    if (s1_valid && s1_ready) begin
      level1_next = level1_next + 1;
    end
    if (!(s1_valid && !s1_ready)) begin
      s1_valid <= running && level1_next < level1_count && chance(stall_percent);
      s1_data <= level1[level1_next][29:0];
      s1_last <= level1[level1_next][30];
    end

    if (s0_valid && s0_ready) begin
      level0_next = level0_next + 1;
    end
    if (!(s0_valid && !s0_ready)) begin
      s0_valid <= running && level0_next < level0_count && chance(stall_percent);
      s0_data <= level0[level0_next][29:0];
    end

    if (pix_valid && pix_ready) begin
      check(pixel_next);
      pixel_next = pixel_next + 1;
    end
    pix_ready <= running && chance(stall_percent);
  end

  task automatic check(input int k);
    int columns = int'(disp_width) / 2;
    if (k >= pixel_count || pix_data !== expected[k] || pix_sof !== (k == 0)
        || pix_eol !== (k % columns == columns - 1)) begin
      if (errors < 10) begin
        $display("pixel (%0d, %0d): got %08h sof %0d eol %0d, expected %08h", k % columns, k / columns,
                 pix_data, pix_sof, pix_eol, expected[k]);
      end
      errors++;
    end
  endtask

  // the output holds still while it waits
  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  held: assert property (@(posedge clk) disable iff (!rst_n)
    pix_valid && !pix_ready |=> pix_valid && $stable(pix_data) && $stable(pix_sof) && $stable(pix_eol));

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 2;
    end
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/level2.hex"}, level2);
    $readmemh({folder, "/level1.hex"}, level1);
    if (settings[11] != 0) begin
      $readmemh({folder, "/level0.hex"}, level0);
    end
    $readmemh({folder, "/expected.hex"}, expected);
    disp_width = settings[0][11:0];
    disp_height = settings[1][11:0];
    gaze_x = settings[2][11:0];
    gaze_y = settings[3][11:0];
    radius0 = settings[4][11:0];
    radius1 = settings[5][11:0];
    scale0 = settings[6][15:0];
    scale1 = settings[7][15:0];
    half = settings[8][0];
    level2_count = int'(settings[9]);
    level1_count = int'(settings[10]);
    level0_count = int'(settings[11]);
    pixel_count = int'(settings[12]);

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (pix_valid !== 1'b0 || pix_data !== 32'd0 || busy !== 1'b0 || s2_ready !== 1'b1) begin
      $display("outputs after reset: pix_valid %b pix_data %h busy %b", pix_valid, pix_data, busy);
      errors++;
    end

    for (int frame = 0; frame < frames; frame++) begin
      repeat (3) @(posedge clk);
      level2_next = 0;
      level1_next = 0;
      level0_next = 0;
      pixel_next = 0;
      start <= 1'b1;
      running <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      wait (pixel_next == pixel_count);
      running <= 1'b0;
      repeat (20) @(posedge clk);
      if (pixel_next != pixel_count || level2_next != level2_count || level1_next != level1_count
          || level0_next != level0_count) begin
        $display("frame %0d: %0d pixels, %0d, %0d and %0d samples taken", frame, pixel_next, level2_next,
                 level1_next, level0_next);
        errors++;
      end
      if (busy !== 1'b0) begin
        $display("frame %0d: still busy after its last pixel", frame);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS %s stall %0d%%: %0d frames of %0d pixels in %0d cycles", folder, stall_percent, frames,
               pixel_count, cycles);
    end
    else begin
      $fatal(1, "FAIL %s: %0d errors", folder, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL %s: timeout", folder);
  end

endmodule
