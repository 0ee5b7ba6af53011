`timescale 1ns / 1ps

module tb_cam_path;

  localparam int FRAMES = 22;
  localparam int MAX_PIXELS = 16384;
  localparam logic [39:0] LEVEL_OFFSET [3] = '{40'h0, 40'h100_0000, 40'h140_0000};
  localparam int LEVEL_PITCH [3] = '{8192, 4096, 2048};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports of the unit
  logic [31:0]  cam_tdata [2];
  logic [1:0]   cam_tvalid = '0;
  logic [1:0]   cam_tready;
  logic [1:0]   cam_tlast = '0;
  logic [1:0]   cam_tuser = '0;
  logic [1:0]   cfg_cam_en = '0;
  logic [11:0]  cfg_cam_width = 12'd32;
  logic [11:0]  cfg_cam_height = 12'd8;
  logic [27:0]  cfg_wr_base [2];
  logic [1:0]   cfg_wr_sel [2];
  logic [1:0]   wr_active_sel [2];
  logic [1:0]   cam_active;
  logic [1:0]   cam_frame_done;
  logic [1:0]   cam_proto_err;
  logic         write_err;

  logic [3:0]   awid;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awlock;
  logic [3:0]   awcache;
  logic [2:0]   awprot;
  logic [3:0]   awqos;
  logic         awvalid;
  logic         awready = 1'b0;
  logic [255:0] wdata;
  logic [31:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready = 1'b0;
  logic [1:0]   bresp = 2'b00;
  logic         bvalid = 1'b0;
  logic         bready;

  cam_path dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cam0_tdata     (cam_tdata[0]),
    .cam0_tvalid    (cam_tvalid[0]),
    .cam0_tready    (cam_tready[0]),
    .cam0_tlast     (cam_tlast[0]),
    .cam0_tuser     (cam_tuser[0]),
    .cam1_tdata     (cam_tdata[1]),
    .cam1_tvalid    (cam_tvalid[1]),
    .cam1_tready    (cam_tready[1]),
    .cam1_tlast     (cam_tlast[1]),
    .cam1_tuser     (cam_tuser[1]),
    .cfg_cam_en     (cfg_cam_en),
    .cfg_cam_width  (cfg_cam_width),
    .cfg_cam_height (cfg_cam_height),
    .cfg_wr_base0   (cfg_wr_base[0]),
    .cfg_wr_base1   (cfg_wr_base[1]),
    .cfg_wr_sel0    (cfg_wr_sel[0]),
    .cfg_wr_sel1    (cfg_wr_sel[1]),
    .wr_active_sel0 (wr_active_sel[0]),
    .wr_active_sel1 (wr_active_sel[1]),
    .cam_active     (cam_active),
    .cam_frame_done (cam_frame_done),
    .cam_proto_err  (cam_proto_err),
    .write_err      (write_err),
    .m_axi_awid     (awid),
    .m_axi_awaddr   (awaddr),
    .m_axi_awlen    (awlen),
    .m_axi_awsize   (awsize),
    .m_axi_awburst  (awburst),
    .m_axi_awlock   (awlock),
    .m_axi_awcache  (awcache),
    .m_axi_awprot   (awprot),
    .m_axi_awqos    (awqos),
    .m_axi_awvalid  (awvalid),
    .m_axi_awready  (awready),
    .m_axi_wdata    (wdata),
    .m_axi_wstrb    (wstrb),
    .m_axi_wlast    (wlast),
    .m_axi_wvalid   (wvalid),
    .m_axi_wready   (wready),
    .m_axi_bid      (4'd0),
    .m_axi_bresp    (bresp),
    .m_axi_bvalid   (bvalid),
    .m_axi_bready   (bready)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  // expected pyramids from the model
  int          frame_width [FRAMES];
  int          frame_height [FRAMES];
  logic [31:0] expected [FRAMES][3][MAX_PIXELS];
  logic [31:0] buffer [MAX_PIXELS];

  task automatic load_frames(input string folder);
    int file;
    file = $fopen({folder, "/frames.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "no frames in %s, run make_frames.py first", folder);
    end
    for (int f = 0; f < FRAMES; f++) begin
      if ($fscanf(file, "%d %d", frame_width[f], frame_height[f]) != 2) begin
        $fatal(1, "frames.txt ends before frame %0d", f);
      end
      for (int level = 0; level < 3; level++) begin
        int count;
        count = (frame_width[f] >> level) * (frame_height[f] >> level);
        buffer[count - 1] = 'x;
        $readmemh($sformatf("%s/frame%0d_l%0d.hex", folder, f, level), buffer, 0, count - 1);
        if ($isunknown(buffer[count - 1])) begin
          $fatal(1, "frame %0d level %0d is short", f, level);
        end
        for (int k = 0; k < count; k++) begin
          expected[f][level][k] = buffer[k];
        end
      end
    end
    $fclose(file);
  endtask

  // buffers handed to the unit
  typedef struct {
    logic [39:0] base;
    int          frame;
  } region_t;

  region_t regions [$];
  int      next_buffer = 0;

  function automatic logic [27:0] new_base();
    next_buffer++;
    return 28'h0FF_8000 + 28'(next_buffer) * 28'h2000;
  endfunction

  function automatic bit legal(input logic [39:0] address);
    foreach (regions[n]) begin
      int w;
      int h;
      w = frame_width[regions[n].frame];
      h = frame_height[regions[n].frame];
      for (int level = 0; level < 3; level++) begin
        logic [39:0] start;
        longint      delta;
        start = regions[n].base + LEVEL_OFFSET[level];
        delta = longint'(address) - longint'(start);
        if (delta >= 0 && delta < longint'(h >> level) * LEVEL_PITCH[level]) begin
          if ((delta % LEVEL_PITCH[level]) / 4 + 8 <= (w >> level)) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // dram model
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int latency_min = 10;
  int latency_max = 10;
  int error_bursts = 0;

  typedef struct {
    logic [39:0] address;
    int          length;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic         last;
  } beat_t;

  typedef struct {
    longint     due;
    logic [1:0] response;
  } answer_t;

  burst_t       bursts [$];
  beat_t        beats [$];
  answer_t      answers [$];
  logic [255:0] memory [longint];
  int           writes [longint];
  int           in_flight = 0;
  int           burst_count = 0;
  int           beat_count = 0;
  int           write_errors_sent = 0;
  longint       last_due = 0;

  always @(negedge clk) begin
    awready <= ($urandom_range(99) < aw_ready_percent);
    wready <= ($urandom_range(99) < w_ready_percent);
    if (!rst_n) begin
      bvalid <= 1'b0;
    end
    else if (!bvalid || bready) begin
      if (answers.size() != 0 && answers[0].due <= cycle) begin
        bvalid <= 1'b1;
        bresp <= answers[0].response;
      end
      else begin
        bvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bursts.delete();
      beats.delete();
      answers.delete();
      in_flight = 0;
    end
    else begin
      if (awvalid && awready) begin
        burst_t b;
        if (awid != 4'd0 || awsize != 3'd5 || awburst != 2'b01 || awlock != 1'b0 || awcache != 4'b0011 ||
            awprot != 3'b000 || awqos != 4'd0) begin
          fail($sformatf("write address attributes %h %h %h %h %h %h %h", awid, awsize, awburst, awlock, awcache,
                         awprot, awqos));
        end
        if (awlen > 8'd15) begin
          fail($sformatf("burst of %0d beats", awlen + 1));
        end
        if (awaddr[4:0] != 5'd0 || {1'b0, awaddr[11:0]} + 13'((awlen + 1) * 32) > 13'd4096) begin
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", awaddr, awlen + 1));
        end
        in_flight++;
        if (in_flight > 8) begin
          fail("more than 8 bursts outstanding");
        end
        b.address = awaddr;
        b.length = int'(awlen) + 1;
        bursts.push_back(b);
        burst_count++;
      end
      if (wvalid && wready) begin
        beat_t w;
        if (wstrb != '1) begin
          fail("write strobes not all set");
        end
        w.data = wdata;
        w.last = wlast;
        beats.push_back(w);
      end
      if (bvalid && bready) begin
        answers.pop_front();
        in_flight--;
      end
      while (bursts.size() != 0 && beats.size() >= bursts[0].length) begin
        burst_t  b;
        answer_t a;
        b = bursts.pop_front();
        for (int k = 0; k < b.length; k++) begin
          beat_t       w;
          logic [39:0] address;
          w = beats.pop_front();
          address = b.address + 40'(32 * k);
          if (w.last != (k == b.length - 1)) begin
            fail($sformatf("wlast %0d on beat %0d of %0d", w.last, k, b.length));
          end
          if (!legal(address)) begin
            fail($sformatf("write to %h outside every frame", address));
          end
          for (int p = 0; p < 8; p++) begin
            if (w.data[32*p+30 +: 2] != 2'b00) begin
              fail("pixel bits 31:30 not zero");
            end
          end
          memory[longint'(address >> 5)] = w.data;
          writes[longint'(address >> 5)] = writes.exists(longint'(address >> 5)) ? writes[longint'(address >> 5)] + 1 : 1;
          beat_count++;
        end
        a.due = cycle + longint'($urandom_range(latency_max - latency_min) + latency_min);
        if (a.due < last_due) begin
          a.due = last_due;
        end
        last_due = a.due;
        a.response = 2'b00;
        if (error_bursts > 0) begin
          a.response = 2'b10;
          error_bursts--;
          write_errors_sent++;
        end
        answers.push_back(a);
      end
    end
  end

  // frame checks at each frame-done pulse
  int     pending [2][$];
  int     frames_done = 0;
  int     protocol_errors [2] = '{0, 0};
  int     write_error_pulses = 0;
  logic [39:0] frame_base [FRAMES];
  logic [1:0]  frame_select [FRAMES];

  task automatic check_frame(input int f);
    int mismatches = 0;
    for (int level = 0; level < 3; level++) begin
      int w;
      int h;
      w = frame_width[f] >> level;
      h = frame_height[f] >> level;
      for (int r = 0; r < h; r++) begin
        for (int g = 0; g < w / 8; g++) begin
          logic [39:0]  address;
          logic [255:0] want;
          longint       key;
          address = frame_base[f] + LEVEL_OFFSET[level] + 40'(r * LEVEL_PITCH[level] + 32 * g);
          key = longint'(address >> 5);
          for (int p = 0; p < 8; p++) begin
            want[32*p +: 32] = expected[f][level][r * w + 8 * g + p];
          end
          if (!memory.exists(key) || writes[key] != 1) begin
            if (mismatches++ < 4) begin
              fail($sformatf("frame %0d level %0d row %0d group %0d written %0d times", f, level, r, g,
                             writes.exists(key) ? writes[key] : 0));
            end
          end
          else if (memory[key] != want) begin
            if (mismatches++ < 4) begin
              for (int p = 0; p < 8; p++) begin
                if (memory[key][32*p +: 32] != want[32*p +: 32]) begin
                  fail($sformatf("frame %0d level %0d pixel (%0d, %0d) is %h, expected %h", f, level, 8 * g + p, r,
                                 memory[key][32*p +: 32], want[32*p +: 32]));
                  break;
                end
              end
            end
          end
          memory.delete(key);
          writes.delete(key);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < 2; e++) begin
        if (cam_frame_done[e]) begin
          if (pending[e].size() == 0) begin
            fail($sformatf("frame done on camera %0d without a frame", e));
          end
          else begin
            int f;
            f = pending[e].pop_front();
            if (wr_active_sel[e] != frame_select[f]) begin
              fail($sformatf("camera %0d active select %0d, expected %0d", e, wr_active_sel[e], frame_select[f]));
            end
            check_frame(f);
            frames_done++;
          end
        end
        if (cam_proto_err[e]) begin
          protocol_errors[e]++;
        end
      end
      if (write_err) begin
        write_error_pulses++;
      end
    end
  end

  // no buffer of the unit may overflow
  always @(posedge clk) begin
    if (rst_n) begin
      if ((dut.u_pyr0.u_queue1.count == 2'd2 && dut.u_pyr0.u_queue1.push && !dut.u_pyr0.u_queue1.pop) ||
          (dut.u_pyr1.u_queue1.count == 2'd2 && dut.u_pyr1.u_queue1.push && !dut.u_pyr1.u_queue1.pop) ||
          (dut.u_pyr0.u_queue2.count == 2'd2 && dut.u_pyr0.u_queue2.push && !dut.u_pyr0.u_queue2.pop) ||
          (dut.u_pyr1.u_queue2.count == 2'd2 && dut.u_pyr1.u_queue2.push && !dut.u_pyr1.u_queue2.pop)) begin
        fail("job queue overflow");
      end
      if ((dut.u_axi_wr.g_eye[0].u_level0.count == 2'd2 && dut.u_axi_wr.g_eye[0].u_level0.complete) ||
          (dut.u_axi_wr.g_eye[1].u_level0.count == 2'd2 && dut.u_axi_wr.g_eye[1].u_level0.complete) ||
          (dut.u_axi_wr.g_eye[0].u_level1.count == 2'd2 && dut.u_axi_wr.g_eye[0].u_level1.complete) ||
          (dut.u_axi_wr.g_eye[1].u_level1.count == 2'd2 && dut.u_axi_wr.g_eye[1].u_level1.complete) ||
          (dut.u_axi_wr.g_eye[0].u_level2.count == 2'd2 && dut.u_axi_wr.g_eye[0].u_level2.complete) ||
          (dut.u_axi_wr.g_eye[1].u_level2.count == 2'd2 && dut.u_axi_wr.g_eye[1].u_level2.complete)) begin
        fail("write buffer overflow");
      end
    end
  end

  // intake rate
  longint first_accept [2];
  longint last_accept [2];
  longint accepted [2];

  always @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (cam_tvalid[e] && cam_tready[e]) begin
        if (accepted[e] == 0) begin
          first_accept[e] = cycle;
        end
        last_accept[e] = cycle;
        accepted[e]++;
      end
    end
  end

  // camera sources
  localparam int FAULT_NONE = 0;
  localparam int FAULT_EARLY_LAST = 1;
  localparam int FAULT_USER = 2;
  localparam int FAULT_MISSING_LAST = 3;

  int  gap_percent = 0;
  bit  abort = 1'b0;

  task automatic send_beat(input int e, input logic [31:0] data, input logic last, input logic user);
    bit taken;
    while ($urandom_range(99) < gap_percent) begin
      @(posedge clk);
      #0.1;
    end
    cam_tdata[e] = data;
    cam_tlast[e] = last;
    cam_tuser[e] = user;
    cam_tvalid[e] = 1'b1;
    do begin
      @(negedge clk);
      taken = cam_tready[e];
      @(posedge clk);
      #0.1;
    end while (!taken && !abort);
    cam_tvalid[e] = 1'b0;
  endtask

  // a frame whose buffer the checker will compare
  task automatic send_frame(input int e, input int f, input int fault = FAULT_NONE, input int fault_at = 0,
                            input bit expect_done = 1'b1);
    int      w;
    int      h;
    region_t region;
    w = frame_width[f];
    h = frame_height[f];
    cfg_wr_base[e] = new_base();
    cfg_wr_sel[e] = 2'(f % 3);
    frame_base[f] = {cfg_wr_base[e], 12'd0};
    frame_select[f] = cfg_wr_sel[e];
    region.base = frame_base[f];
    region.frame = f;
    regions.push_back(region);
    if (expect_done) begin
      pending[e].push_back(f);
    end
    for (int k = 0; k < w * h && !abort; k++) begin
      logic last;
      logic user;
      last = (k % w == w - 1);
      user = (k == 0);
      if (k == fault_at) begin
        case (fault)
          FAULT_EARLY_LAST:   last = 1'b1;
          FAULT_USER:         user = 1'b1;
          FAULT_MISSING_LAST: last = 1'b0;
          default: ;
        endcase
      end
      send_beat(e, expected[f][0][k], last, user);
    end
  endtask

  task automatic wait_idle();
    repeat (4) @(posedge clk);
    while (cam_active != 2'b00 || pending[0].size() != 0 || pending[1].size() != 0) begin
      @(posedge clk);
    end
    #0.1;
  endtask

  task automatic set_size(input int f);
    cfg_cam_width = 12'(frame_width[f]);
    cfg_cam_height = 12'(frame_height[f]);
  endtask

  task automatic reset_unit(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  function automatic real rate(input int e);
    return real'(accepted[e]) / real'(last_accept[e] - first_accept[e] + 1);
  endfunction

  initial begin
    string folder;
    int    expected_frames = 0;
    if (!$value$plusargs("frames=%s", folder)) begin
      folder = "build/campath/frames";
    end
    load_frames(folder);
    cam_tdata[0] = '0;
    cam_tdata[1] = '0;
    cfg_wr_base[0] = '0;
    cfg_wr_base[1] = '0;
    cfg_wr_sel[0] = '0;
    cfg_wr_sel[1] = '0;
    repeat (20) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #0.1;
    if (cam_tready != 2'b11) begin
      fail("intake does not discard while disabled");
    end

    // smallest frames, gaps and back-pressure
    $display("phase: 32 x 8 frames, gaps and back-pressure");
    cfg_cam_en = 2'b11;
    set_size(0);
    gap_percent = 30;
    aw_ready_percent = 50;
    w_ready_percent = 50;
    latency_min = 5;
    latency_max = 60;
    fork
      begin
        send_frame(0, 0);
        send_frame(0, 1);
      end
      begin
        send_frame(1, 2);
        send_frame(1, 3);
      end
    join
    expected_frames += 4;
    wait_idle();

    // intake rate with a dram that takes a beat a cycle
    $display("phase: 128 x 64 frames, dram always ready");
    set_size(4);
    gap_percent = 0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    latency_min = 20;
    latency_max = 20;
    accepted = '{0, 0};
    fork
      send_frame(0, 4);
      send_frame(1, 5);
    join
    expected_frames += 2;
    $display("intake rate: camera 0 %0.3f, camera 1 %0.3f beats a cycle", rate(0), rate(1));
    if (rate(0) < 0.88 || rate(1) < 0.88) begin
      fail("intake rate below 0.88 beats a cycle");
    end
    wait_idle();

    $display("phase: 128 x 64 frames, slow dram");
    gap_percent = 20;
    aw_ready_percent = 40;
    w_ready_percent = 30;
    latency_min = 50;
    latency_max = 300;
    fork
      send_frame(0, 6);
      send_frame(1, 7);
    join
    expected_frames += 2;
    wait_idle();

    // protocol errors on camera 0 while camera 1 runs
    $display("phase: protocol errors");
    set_size(8);
    gap_percent = 10;
    aw_ready_percent = 70;
    w_ready_percent = 70;
    latency_min = 5;
    latency_max = 40;
    fork
      begin
        send_frame(0, 8, FAULT_EARLY_LAST, 37, 1'b0);
        send_frame(0, 9);
        send_frame(0, 10, FAULT_USER, 100, 1'b0);
        send_frame(0, 11);
        send_frame(0, 12, FAULT_MISSING_LAST, 127, 1'b0);
        send_frame(0, 13);
      end
      begin
        send_frame(1, 14);
        send_frame(1, 15);
      end
    join
    expected_frames += 5;
    wait_idle();
    if (protocol_errors[0] != 3 || protocol_errors[1] != 0) begin
      fail($sformatf("protocol errors %0d and %0d, expected 3 and 0", protocol_errors[0], protocol_errors[1]));
    end

    // intake enabled in the middle of a frame
    $display("phase: intake enabled mid-frame");
    cfg_cam_en = 2'b00;
    fork
      send_frame(0, 16, FAULT_NONE, 0, 1'b0);
      begin
        repeat (100) @(posedge clk);
        #0.1;
        cfg_cam_en = 2'b01;
      end
    join
    if (cam_active[0]) begin
      fail("frame taken in after intake was enabled mid-frame");
    end
    send_frame(0, 17);
    expected_frames += 1;
    wait_idle();

    // reset in the middle of frames
    $display("phase: reset mid-frame");
    cfg_cam_en = 2'b11;
    fork
      send_frame(0, 18, FAULT_NONE, 0, 1'b0);
      send_frame(1, 19, FAULT_NONE, 0, 1'b0);
      begin
        repeat (150) @(posedge clk);
        abort = 1'b1;
        reset_unit(16);
      end
    join
    abort = 1'b0;
    cam_tvalid = '0;
    repeat (5) @(posedge clk);
    #0.1;
    if (cam_active != 2'b00) begin
      fail("camera active after reset");
    end
    fork
      send_frame(0, 18);
      send_frame(1, 19);
    join
    expected_frames += 2;
    wait_idle();

    // write response errors
    $display("phase: write response error");
    error_bursts = 2;
    send_frame(0, 9);
    expected_frames += 1;
    wait_idle();
    if (write_error_pulses != write_errors_sent || write_errors_sent != 2) begin
      fail($sformatf("%0d write error pulses for %0d error responses", write_error_pulses, write_errors_sent));
    end

    // widest frames, width field 0
    $display("phase: 2048 x 8 frames");
    set_size(20);
    gap_percent = 5;
    aw_ready_percent = 80;
    w_ready_percent = 80;
    latency_min = 20;
    latency_max = 100;
    accepted = '{0, 0};
    fork
      send_frame(0, 20);
      send_frame(1, 21);
    join
    expected_frames += 2;
    wait_idle();

    if (frames_done != expected_frames) begin
      fail($sformatf("%0d frames done, expected %0d", frames_done, expected_frames));
    end
    if (memory.size() != 0) begin
      $display("note: %0d beats of abandoned frames left unchecked", memory.size());
    end
    $display("%0d frames checked, %0d bursts, %0d beats", frames_done, burst_count, beat_count);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "FAIL: timeout");
  end

endmodule
