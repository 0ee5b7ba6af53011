`timescale 1ps/1ps

module tb_rd_arb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [3:0]       req_valid = '0;
  logic [3:0]       req_ready;
  logic [3:0][1:0]  req_level = '0;
  logic [3:0][10:0] req_row = '0;
  logic [3:0][7:0]  req_group = '0;
  logic [3:0][3:0]  req_len = '0;
  logic [27:0]      rd_base0;
  logic [27:0]      rd_base1;

  logic [3:0]   arid;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arlock;
  logic [3:0]   arcache;
  logic [2:0]   arprot;
  logic [3:0]   arqos;
  logic         arvalid;
  logic         arready = 1'b0;
  logic [3:0]   rid = '0;
  logic [255:0] rdata = '0;
  logic [1:0]   rresp = '0;
  logic         rlast = 1'b0;
  logic         rvalid = 1'b0;
  logic         rready;

  logic         mesh_read;
  logic         mesh_eye;
  logic [7:0]   mesh_addr;
  logic [127:0] mesh_rdata;
  logic         commit_valid = 1'b0;
  logic [136:0] commit_data = '0;
  logic         commit_ok;

  logic         fill0_valid;
  logic [3:0]   fill0_tag;
  logic [255:0] fill0_data;
  logic         fill0_last;
  logic         fill0_err;
  logic         fill1_valid;
  logic [3:0]   fill1_tag;
  logic [255:0] fill1_data;
  logic         fill1_last;
  logic         fill1_err;
  logic         fill2_valid;
  logic [3:0]   fill2_tag;
  logic [255:0] fill2_data;
  logic         fill2_last;
  logic         fill2_err;

  initial begin
    forever begin
      #471 clk = 1'b1;
      #472 clk = 1'b0;
    end
  end

  axi_rd_arb u_arb (
    .clk(clk), .rst_n(rst_n), .req_valid(req_valid), .req_ready(req_ready), .req_level(req_level),
    .req_row(req_row), .req_group(req_group), .req_len(req_len), .rd_base0(rd_base0), .rd_base1(rd_base1),
    .m_axi_arid(arid), .m_axi_araddr(araddr), .m_axi_arlen(arlen), .m_axi_arsize(arsize),
    .m_axi_arburst(arburst), .m_axi_arlock(arlock), .m_axi_arcache(arcache), .m_axi_arprot(arprot),
    .m_axi_arqos(arqos), .m_axi_arvalid(arvalid), .m_axi_arready(arready), .m_axi_rid(rid), .m_axi_rdata(rdata),
    .m_axi_rresp(rresp), .m_axi_rlast(rlast), .m_axi_rvalid(rvalid), .m_axi_rready(rready),
    .mesh_read(mesh_read), .mesh_eye(mesh_eye), .mesh_addr(mesh_addr), .mesh_rdata(mesh_rdata),
    .fill_valid(fill0_valid), .fill_tag(fill0_tag), .fill_data(fill0_data), .fill_last(fill0_last),
    .fill_err(fill0_err)
  );

  fill_pipe u_fill_pipe1 (
    .clk(clk), .rst_n(rst_n), .in_valid(fill0_valid), .in_tag(fill0_tag), .in_data(fill0_data),
    .in_last(fill0_last), .in_err(fill0_err), .out_valid(fill1_valid), .out_tag(fill1_tag),
    .out_data(fill1_data), .out_last(fill1_last), .out_err(fill1_err)
  );

  fill_pipe u_fill_pipe2 (
    .clk(clk), .rst_n(rst_n), .in_valid(fill1_valid), .in_tag(fill1_tag), .in_data(fill1_data),
    .in_last(fill1_last), .in_err(fill1_err), .out_valid(fill2_valid), .out_tag(fill2_tag),
    .out_data(fill2_data), .out_last(fill2_last), .out_err(fill2_err)
  );

  mesh_store u_mesh (
    .clk(clk), .rst_n(rst_n), .commit_valid(commit_valid), .commit_data(commit_data), .mesh_ready(2'b11),
    .commit_ok(commit_ok), .read(mesh_read), .read_eye(mesh_eye), .read_addr(mesh_addr), .rdata(mesh_rdata)
  );

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic         err;
  } beat_t;

  typedef struct packed {
    logic [39:0] addr;
    logic [3:0]  id;
    logic [7:0]  len;
    logic [7:0]  sent;
  } burst_t;

  int unsigned failures = 0;
  beat_t       expected [16][$];
  int          outstanding [16];
  burst_t      bursts [16][$];
  logic [127:0] mesh_words [2][256];
  int unsigned requests = 0;
  int unsigned mesh_requests = 0;
  int unsigned beats = 0;
  int unsigned mesh_beats = 0;
  int unsigned error_beats = 0;
  int unsigned interleaved = 0;
  longint      mesh_asked [4][$];
  longint      mesh_wait_max = 0;
  longint      cycle = 0;
  int          last_id = -1;
  logic        last_was_last = 1'b1;

  // traffic knobs, changed by phase
  int request_percent = 50;
  int mesh_percent = 5;
  int arready_percent = 70;
  int rvalid_percent = 60;
  logic stop_requests = 1'b1;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic logic [255:0] dram_data(input logic [39:0] addr);
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32*k +: 32] = addr[31:0] ^ (32'h9E37_79B9 * (k + 1)) ^ {24'd0, addr[39:32]};
    end
    return data;
  endfunction

  function automatic logic dram_error(input logic [39:0] addr);
    return addr[9:5] == 5'd13 && addr[16];
  endfunction

  function automatic logic [39:0] beat_address(input int slice, input int level, input int row, input int group);
    logic [39:0] base;
    logic [39:0] offset;
    base = {(slice >= 2 ? rd_base1 : rd_base0), 12'd0};
    case (level)
      0: offset = 40'(row) * 8192;
      1: offset = 40'h100_0000 + 40'(row) * 4096;
      default: offset = 40'h140_0000 + 40'(row) * 2048;
    endcase
    return base + offset + 40'(group) * 32;
  endfunction

  // slice models: requests within the 64-beat limit per level, held until taken
  for (genvar s = 0; s < 4; s++) begin : g_slice
    always @(posedge clk) begin
      int level;
      int len;
      int row;
      int group;
      int limit;
      if (req_valid[s] && req_ready[s]) begin
        level = int'(req_level[s]);
        len = int'(req_len[s]);
        for (int b = 0; b <= len; b++) begin
          beat_t beat;
          if (level == 3) begin
            beat.data = {mesh_words[s / 2][8 * req_row[s] + 2 * b + 1], mesh_words[s / 2][8 * req_row[s] + 2 * b]};
            beat.err = 1'b0;
          end
          else begin
            beat.data = dram_data(beat_address(s, level, int'(req_row[s]), int'(req_group[s]) + b));
            beat.err = dram_error(beat_address(s, level, int'(req_row[s]), int'(req_group[s]) + b));
          end
          beat.last = b == len;
          expected[4 * s + level].push_back(beat);
        end
        outstanding[4 * s + level] += len + 1;
        requests++;
        if (level == 3) begin
          mesh_requests++;
          mesh_asked[s].push_back(cycle);
        end
        req_valid[s] <= 1'b0;
      end
      else if (rst_n && !req_valid[s] && !stop_requests && $urandom_range(0, 99) < request_percent) begin
        level = $urandom_range(0, 99) < mesh_percent ? 3 : $urandom_range(0, 2);
        if (level == 3) begin
          len = 3;
          row = $urandom_range(0, 31);
          group = 0;
        end
        else begin
          len = $urandom_range(0, 15);
          limit = level == 0 ? 128 : (level == 1 ? 128 : 64);
          row = $urandom_range(0, level == 0 ? 2047 : (level == 1 ? 1023 : 511));
          group = $urandom_range(0, limit - 1 - len);
          if (level == 0 && $urandom_range(0, 1) == 1) begin
            group += 128;
            if (group + len > 255) begin
              len = 255 - group;
            end
          end
        end
        if (outstanding[4 * s + level] + len + 1 <= 64) begin
          req_valid[s] <= 1'b1;
          req_level[s] <= 2'(level);
          req_row[s] <= 11'(row);
          req_group[s] <= 8'(group);
          req_len[s] <= 4'(len);
        end
      end
    end
  end

  // dram: bursts of one id in order, ids interleaved at random
  always @(posedge clk) begin
    int pick;
    int count;
    if (arvalid && arready) begin
      burst_t burst;
      check(arsize == 3'd5 && arburst == 2'b01 && arlen[7:4] == 0, "read address fields");
      check(arlock == 1'b0 && arcache == 4'b0011 && arprot == 3'b000 && arqos == 4'd0, "read address constants");
      check(araddr[4:0] == 0 && (araddr[11:0] + (arlen + 1) * 32) <= 4096, "burst crosses 4 KB");
      burst.addr = araddr;
      burst.id = arid;
      burst.len = arlen;
      burst.sent = '0;
      bursts[arid].push_back(burst);
    end
    arready <= $urandom_range(0, 99) < arready_percent;
    rvalid <= 1'b0;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      count += bursts[i].size() > 0 ? 1 : 0;
    end
    if (rst_n && count > 0 && $urandom_range(0, 99) < rvalid_percent) begin
      logic [39:0] addr;
      pick = $urandom_range(0, 15);
      while (bursts[pick].size() == 0) begin
        pick = (pick + 1) % 16;
      end
      addr = bursts[pick][0].addr + 40'(bursts[pick][0].sent) * 32;
      rvalid <= 1'b1;
      rid <= bursts[pick][0].id;
      rdata <= dram_data(addr);
      rresp <= dram_error(addr) ? 2'b10 : 2'b00;
      rlast <= bursts[pick][0].sent == bursts[pick][0].len;
      if (bursts[pick][0].sent == bursts[pick][0].len) begin
        void'(bursts[pick].pop_front());
      end
      else begin
        bursts[pick][0].sent++;
      end
    end
  end

  // fill timing: the arbiter register reaches the slices' input registers three cycles later
  logic [2:0][262:0] fill_delay;
  logic [262:0]      slice_input;
  logic              slice_input_valid;

  logic rst_n_last = 1'b0;

  always @(posedge clk) begin
    cycle++;
    rst_n_last <= rst_n;
    fill_delay <= {fill_delay[1:0], fill0_valid, fill0_tag, fill0_data, fill0_last, fill0_err};
    slice_input <= {fill2_valid, fill2_tag, fill2_data, fill2_last, fill2_err};
    if (rst_n) begin
      check(!$isunknown(fill2_valid), "fill valid unknown");
      if (fill_delay[2][262]) begin
        check(slice_input == fill_delay[2], "fill beat not in the slice input register three cycles on");
      end
      check(rready || !rst_n_last, "rready low out of reset");
      check($countones(u_arb.take) <= 1, "more than one grant in a cycle");
    end
  end

  // slice side: every beat in order per slice and level
  always @(posedge clk) begin
    slice_input_valid <= fill2_valid;
    if (fill2_valid) begin
      int key;
      beat_t beat;
      key = int'(fill2_tag);
      if (expected[key].size() == 0) begin
        check(1'b0, $sformatf("unexpected beat for tag %h", fill2_tag));
      end
      else begin
        beat = expected[key].pop_front();
        check(fill2_data == beat.data, $sformatf("beat data for tag %h: %h %h expected %h %h", fill2_tag,
                                                 fill2_data[255:128], fill2_data[127:0], beat.data[255:128],
                                                 beat.data[127:0]));
        check(fill2_last == beat.last, $sformatf("beat last for tag %h", fill2_tag));
        check(fill2_err == beat.err, $sformatf("beat error for tag %h", fill2_tag));
        outstanding[key]--;
      end
      beats++;
      mesh_beats += fill2_tag[1:0] == 2'd3 ? 1 : 0;
      if (fill2_tag[1:0] == 2'd3 && fill2_last) begin
        longint waited;
        waited = cycle - mesh_asked[fill2_tag[3:2]].pop_front();
        if (waited > mesh_wait_max) begin
          mesh_wait_max = waited;
        end
      end
      error_beats += fill2_err ? 1 : 0;
      if (!last_was_last && int'(fill2_tag) != last_id) begin
        interleaved++;
      end
      last_id = int'(fill2_tag);
      last_was_last = fill2_last;
    end
  end

  task automatic drain(input string phase);
    int waited;
    int left;
    stop_requests = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      left = 0;
      for (int i = 0; i < 16; i++) begin
        left += expected[i].size();
      end
    end while ((left > 0 || req_valid != 0) && waited < 20000);
    check(left == 0, $sformatf("%s: %0d beats never arrived", phase, left));
    stop_requests = 1'b0;
  endtask

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rd_base0 = 28'($urandom);
    rd_base1 = 28'($urandom);
    for (int i = 0; i < 16; i++) begin
      outstanding[i] = 0;
    end

    // mesh words through the commit port
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    for (int e = 0; e < 2; e++) begin
      for (int w = 0; w < 256; w++) begin
        mesh_words[e][w] = {$urandom, $urandom, $urandom, $urandom};
        @(posedge clk);
        commit_valid <= 1'b1;
        commit_data <= {1'(e), 8'(w), mesh_words[e][w]};
        @(posedge clk);
        commit_valid <= 1'b0;
      end
    end
    repeat (5) @(posedge clk);
    stop_requests = 1'b0;

    // mixed traffic
    repeat (20000) @(posedge clk);
    drain("mixed");

    // read data every cycle it can come: mesh beats must still get through
    mesh_percent = 2;
    request_percent = 100;
    arready_percent = 100;
    rvalid_percent = 100;
    repeat (20000) @(posedge clk);
    drain("saturated");

    // address channel held off for long stretches
    mesh_percent = 5;
    arready_percent = 5;
    rvalid_percent = 30;
    repeat (10000) @(posedge clk);
    arready_percent = 100;
    drain("slow address");

    $display("requests %0d (mesh %0d), beats %0d (mesh %0d, error %0d), interleaved switches %0d", requests,
             mesh_requests, beats, mesh_beats, error_beats, interleaved);
    $display("longest mesh request %0d cycles", mesh_wait_max);
    check(mesh_beats > 0 && error_beats > 0 && interleaved > 0, "traffic too thin");
    check(mesh_wait_max < 1600, "mesh requests starved by read data");
    if (failures == 0) begin
      $display("PASS tb_rd_arb");
    end
    else begin
      $fatal(1, "FAIL tb_rd_arb: %0d failures", failures);
    end
    $finish;
  end

endmodule
