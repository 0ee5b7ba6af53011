module axi_dram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam int MAX_WRITE_BURSTS = 8;
  localparam logic [39:0] LEVEL_OFFSET [3] = '{40'h0, 40'h100_0000, 40'h140_0000};
  localparam int LEVEL_PITCH [3] = '{8192, 4096, 2048};

  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    int          length;
    int          beat;
    longint      due;
  } burst_t;

  typedef struct {
    logic [3:0] id;
    logic [1:0] response;
    longint     due;
  } response_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } write_beat_t;

  // response shaping, set by the test
  int read_latency = 120;
  int write_latency = 24;
  int address_ready_percent = 100;
  int write_ready_percent = 100;
  int read_gap_percent = 0;
  int read_error_percent = 0;
  logic [3:0] read_error_slices = 4'hf;
  int write_error_count = 0;
  int read_batch_cycles = 0;
  bit read_interleave = 0;

  // image regions, set by the test
  logic [39:0] buffer_base [2][3];
  int level_width [3];
  int level_height [3];
  bit read_allowed [2][3];
  bit write_allowed [2][3];
  bit track_regions = 0;

  // sparse memory of 32-byte beats
  logic [255:0] memory [longint];
  bit written [longint];

  burst_t read_bursts [$];
  burst_t write_bursts [$];
  write_beat_t write_beats [$];
  response_t write_responses [$];
  int open_write_bursts;
  int current_read;

  int error_count = 0;
  longint read_beats = 0;
  longint write_beat_count = 0;
  longint read_error_beats = 0;
  longint read_error_slice [4] = '{0, 0, 0, 0};
  longint last_write_cycle = 0;
  longint write_error_responses = 0;
  longint read_burst_count = 0;
  longint write_burst_count = 0;
  longint unloaded_reads = 0;
  longint full_read_bursts = 0;
  longint read_lengths [16] = '{default: 0};
  longint boundary_read_bursts = 0;
  longint read_streak = 0;
  longint longest_read_streak = 0;

  function automatic void report(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("%t ERROR dram: %s", $time, message);
    end
  endfunction

  function automatic logic [31:0] peek_pixel(input logic [39:0] address);
    longint key;
    logic [255:0] beat;
    key = longint'(address >> 5);
    beat = memory.exists(key) ? memory[key] : '0;
    return beat[32 * address[4:2] +: 32];
  endfunction

  function automatic bit was_written(input logic [39:0] address);
    return written.exists(longint'(address >> 5));
  endfunction

  function automatic void poke_pixel(input logic [39:0] address, input logic [31:0] pixel);
    longint key;
    logic [255:0] beat;
    key = longint'(address >> 5);
    beat = memory.exists(key) ? memory[key] : '0;
    beat[32 * address[4:2] +: 32] = pixel;
    memory[key] = beat;
  endfunction

  function automatic void clear_written();
    written.delete();
  endfunction

  function automatic bit idle();
    return read_bursts.size() == 0 && write_bursts.size() == 0 && write_beats.size() == 0 &&
           write_responses.size() == 0 && open_write_bursts == 0 && !rvalid && !bvalid;
  endfunction

  // eye, buffer, level, row and column group of an address
  function automatic bit locate(input logic [39:0] address, output int eye, output int buffer, output int level,
                                output int row, output int group);
    logic [39:0] offset;
    eye = 0;
    buffer = 0;
    level = 0;
    row = 0;
    group = 0;
    for (int e = 0; e < 2; e++) begin
      for (int b = 0; b < 3; b++) begin
        if (address >= buffer_base[e][b] && address < buffer_base[e][b] + 40'h180_0000) begin
          eye = e;
          buffer = b;
          offset = address - buffer_base[e][b];
          level = offset >= LEVEL_OFFSET[2] ? 2 : offset >= LEVEL_OFFSET[1] ? 1 : 0;
          offset = offset - LEVEL_OFFSET[level];
          row = int'(offset / LEVEL_PITCH[level]);
          group = int'((offset % LEVEL_PITCH[level]) >> 5);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // common checks of a read or write burst
  function automatic void check_burst(input string channel, input logic [39:0] address, input logic [7:0] length,
                                      input logic [2:0] size, input logic [1:0] burst, input logic lock,
                                      input logic [3:0] cache, input logic [2:0] prot, input logic [3:0] qos);
    if (burst != 2'b01) begin
      report($sformatf("%s burst type %0d at %h, expected INCR", channel, burst, address));
    end
    if (size != 3'd5) begin
      report($sformatf("%s size %0d at %h, expected 5", channel, size, address));
    end
    if (length > 8'd15) begin
      report($sformatf("%s length %0d beats at %h, at most 16 allowed", channel, length + 1, address));
    end
    if (address[4:0] != 5'd0) begin
      report($sformatf("%s address %h not aligned to 32 bytes", channel, address));
    end
    if (lock != 1'b0 || cache != 4'b0011 || prot != 3'b000 || qos != 4'd0) begin
      report($sformatf("%s attributes lock %0d cache %b prot %b qos %0d at %h", channel, lock, cache, prot, qos,
                       address));
    end
  endfunction

  function automatic void check_region(input string channel, input logic [39:0] address, input int beats,
                                       input bit is_read, input logic [3:0] id);
    int eye;
    int buffer;
    int level;
    int row;
    int group;
    if (!track_regions) begin
      return;
    end
    if (!locate(address, eye, buffer, level, row, group)) begin
      report($sformatf("%s at %h lies in no frame buffer", channel, address));
      return;
    end
    if (is_read && !read_allowed[eye][buffer]) begin
      report($sformatf("%s at %h reads buffer %0d of eye %0d, not selected for display", channel, address, buffer,
                       eye));
    end
    if (!is_read && !write_allowed[eye][buffer]) begin
      report($sformatf("%s at %h writes buffer %0d of eye %0d, not selected for the camera", channel, address,
                       buffer, eye));
    end
    if (row >= level_height[level] || group + beats > level_width[level] / 8) begin
      report($sformatf("%s at %h: level %0d row %0d groups %0d to %0d outside the %0d x %0d image", channel, address,
                       level, row, group, group + beats - 1, level_width[level], level_height[level]));
    end
    if (is_read && (id[1:0] != 2'(level) || id[3] != 1'(eye))) begin
      report($sformatf("%s id %h at %h: level %0d of eye %0d expected id {slice of eye, level}", channel, id, address,
                       level, eye));
    end
  endfunction

  // read address
  always @(posedge clk) begin
    burst_t burst;
    if (!rst_n) begin
      arready <= 1'b0;
      read_bursts.delete();
      current_read = -1;
    end
    else begin
      if (arvalid && arready) begin
        check_burst("AR", araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos);
        check_region("AR", araddr, int'(arlen) + 1, 1'b1, arid);
        burst.id = arid;
        burst.address = araddr;
        burst.length = int'(arlen);
        burst.beat = 0;
        burst.due = cycle + longint'(read_latency);
        if (read_batch_cycles > 0) begin
          burst.due = ((burst.due + read_batch_cycles - 1) / read_batch_cycles) * read_batch_cycles;
        end
        read_bursts.push_back(burst);
        read_burst_count++;
        if (arlen == 8'd15) begin
          full_read_bursts++;
        end
        read_lengths[arlen[3:0]]++;
        if (((araddr + (40'(arlen) + 1) * 32) & 40'hfff) == 40'h0) begin
          boundary_read_bursts++;
        end
      end
      arready <= $urandom_range(99) < address_ready_percent;
    end
  end

  // no burst may cross a 4 KB boundary
  always @(posedge clk) begin
    if (rst_n && arvalid && arready) begin
      assert ((araddr & 40'hfff) + (40'(arlen) + 1) * 32 <= 40'h1000)
      else $error("AR burst at %h of %0d beats crosses a 4 KB boundary", araddr, arlen + 1);
    end
    if (rst_n && awvalid && awready) begin
      assert ((awaddr & 40'hfff) + (40'(awlen) + 1) * 32 <= 40'h1000)
      else $error("AW burst at %h of %0d beats crosses a 4 KB boundary", awaddr, awlen + 1);
    end
  end

  // read data
  always @(posedge clk) begin
    int pick;
    int eligible [$];
    bit seen [16];
    longint key;
    if (!rst_n) begin
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rid <= '0;
      rresp <= RESP_OKAY;
      rdata <= '0;
      current_read = -1;
    end
    else begin
      if (rvalid && !rready) begin
        report($sformatf("rready low with rvalid, id %h", rid));
      end
      read_streak = rvalid && rready ? read_streak + 1 : 0;
      longest_read_streak = read_streak > longest_read_streak ? read_streak : longest_read_streak;
      if (!rvalid || rready) begin
        eligible.delete();
        seen = '{default: 1'b0};
        for (int k = 0; k < read_bursts.size(); k++) begin
          if (!seen[read_bursts[k].id]) begin
            seen[read_bursts[k].id] = 1'b1;
            if (read_bursts[k].due <= cycle) begin
              eligible.push_back(k);
            end
          end
        end
        pick = -1;
        if (eligible.size() > 0 && $urandom_range(99) >= read_gap_percent) begin
          if (read_interleave) begin
            pick = eligible[$urandom_range(eligible.size() - 1)];
          end
          else if (current_read >= 0) begin
            pick = current_read;
          end
          else begin
            pick = eligible[0];
          end
        end
        if (pick >= 0) begin
          key = longint'((read_bursts[pick].address >> 5) + 40'(read_bursts[pick].beat));
          if (!memory.exists(key)) begin
            unloaded_reads++;
            report($sformatf("read of unloaded address %h, id %h", key << 5, read_bursts[pick].id));
          end
          rvalid <= 1'b1;
          rid <= read_bursts[pick].id;
          rdata <= memory.exists(key) ? memory[key] : {8{32'hdead_beef}};
          rlast <= read_bursts[pick].beat == read_bursts[pick].length;
          if ($urandom_range(99) < read_error_percent && read_error_slices[read_bursts[pick].id[3:2]]) begin
            rresp <= $urandom_range(1) ? RESP_DECERR : RESP_SLVERR;
            read_error_beats++;
            read_error_slice[read_bursts[pick].id[3:2]]++;
          end
          else begin
            rresp <= RESP_OKAY;
          end
          read_beats++;
          if (read_bursts[pick].beat == read_bursts[pick].length) begin
            read_bursts.delete(pick);
            current_read = -1;
          end
          else begin
            read_bursts[pick].beat++;
            current_read = pick;
          end
        end
        else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
    end
  end

  // write address, data and response
  always @(posedge clk) begin
    burst_t burst;
    write_beat_t beat;
    response_t response;
    longint key;
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bid <= '0;
      bresp <= RESP_OKAY;
      write_bursts.delete();
      write_beats.delete();
      write_responses.delete();
      open_write_bursts = 0;
    end
    else begin
      if ((awvalid && awready) || (wvalid && wready)) begin
        last_write_cycle = longint'(cycle);
      end
      if (awvalid && awready) begin
        check_burst("AW", awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos);
        check_region("AW", awaddr, int'(awlen) + 1, 1'b0, awid);
        if (awid != 4'd0) begin
          report($sformatf("AW id %h at %h, writes use id 0", awid, awaddr));
        end
        burst.id = awid;
        burst.address = awaddr;
        burst.length = int'(awlen);
        burst.beat = 0;
        burst.due = cycle;
        write_bursts.push_back(burst);
        open_write_bursts++;
        write_burst_count++;
        if (open_write_bursts > MAX_WRITE_BURSTS) begin
          report($sformatf("%0d write bursts outstanding, at most %0d allowed", open_write_bursts,
                           MAX_WRITE_BURSTS));
        end
      end
      if (wvalid && wready) begin
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        write_beats.push_back(beat);
      end

      while (write_bursts.size() > 0 && write_beats.size() > 0) begin
        beat = write_beats.pop_front();
        key = longint'((write_bursts[0].address >> 5) + 40'(write_bursts[0].beat));
        if (beat.strobe != '1) begin
          report($sformatf("W strobes %h at %h, all must be set", beat.strobe, key << 5));
        end
        if (beat.last != (write_bursts[0].beat == write_bursts[0].length)) begin
          report($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %h", beat.last, write_bursts[0].beat,
                           write_bursts[0].length + 1, write_bursts[0].address));
        end
        memory[key] = beat.data;
        written[key] = 1'b1;
        write_beat_count++;
        if (write_bursts[0].beat == write_bursts[0].length) begin
          response.id = write_bursts[0].id;
          response.due = cycle + longint'(write_latency);
          if (write_error_count > 0) begin
            response.response = $urandom_range(1) ? RESP_DECERR : RESP_SLVERR;
            write_error_count--;
            write_error_responses++;
          end
          else begin
            response.response = RESP_OKAY;
          end
          write_responses.push_back(response);
          void'(write_bursts.pop_front());
        end
        else begin
          write_bursts[0].beat++;
        end
      end

      if (bvalid && bready) begin
        open_write_bursts--;
      end
      if (!bvalid || bready) begin
        if (write_responses.size() > 0 && write_responses[0].due <= cycle) begin
          response = write_responses.pop_front();
          bvalid <= 1'b1;
          bid <= response.id;
          bresp <= response.response;
        end
        else begin
          bvalid <= 1'b0;
        end
      end

      awready <= $urandom_range(99) < address_ready_percent;
      wready <= $urandom_range(99) < write_ready_percent;
    end
  end

endmodule
