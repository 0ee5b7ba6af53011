`timescale 1ps/1ps

module tb_disp_merge;

  localparam int WIDTH = 24;
  localparam int HEIGHT = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [1:0]       pix_valid = '0;
  logic [1:0]       pix_ready;
  logic [1:0][31:0] pix_data = '0;
  logic [1:0]       pix_sof = '0;
  logic [1:0]       pix_eol = '0;
  logic [63:0]      tdata;
  logic             tvalid;
  logic             tready = 1'b0;
  logic             tlast;
  logic             tuser;
  logic             line_sent;

  initial begin
    forever begin
      #471 clk = 1'b1;
      #472 clk = 1'b0;
    end
  end

  disp_merge u_merge (
    .clk(clk), .rst_n(rst_n), .pix_valid(pix_valid), .pix_ready(pix_ready), .pix_data(pix_data),
    .pix_sof(pix_sof), .pix_eol(pix_eol), .tdata(tdata), .tvalid(tvalid), .tready(tready), .tlast(tlast),
    .tuser(tuser), .line_sent(line_sent)
  );

  int unsigned failures = 0;
  int          sent [2] = '{0, 0};
  int          taken = 0;
  int          lines = 0;
  int          valid_percent [2] = '{100, 100};
  int          ready_percent = 100;
  int          frames = 0;
  int          busy_cycles = 0;
  logic        stalled = 1'b0;
  logic [65:0] stalled_beat;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic logic [31:0] pixel(input int slice, input int index);
    return {2'b00, 30'(index * 977 + slice * 31337)};
  endfunction

  // slices: each pixel held until taken
  for (genvar s = 0; s < 2; s++) begin : g_slice
    always @(posedge clk) begin
      if (pix_valid[s] && pix_ready[s]) begin
        sent[s] = sent[s] + 1;
        pix_valid[s] <= 1'b0;
      end
      if (rst_n && (!pix_valid[s] || pix_ready[s]) && sent[s] < WIDTH / 2 * HEIGHT * 2 &&
          $urandom_range(0, 99) < valid_percent[s]) begin
        pix_valid[s] <= 1'b1;
        pix_data[s] <= pixel(s, sent[s]);
        pix_sof[s] <= sent[s] % (WIDTH / 2 * HEIGHT) == 0;
        pix_eol[s] <= sent[s] % (WIDTH / 2) == WIDTH / 2 - 1;
      end
    end
  end

  // display: beats in order, held while stalled
  always @(posedge clk) begin
    if (rst_n) begin
      if (stalled) begin
        check(tvalid && {tdata, tlast, tuser} == stalled_beat, "beat withdrawn or changed while stalled");
      end
      stalled <= tvalid && !tready;
      stalled_beat <= {tdata, tlast, tuser};
      if (tvalid && tready) begin
        check(tdata == {pixel(1, taken), pixel(0, taken)}, $sformatf("beat %0d data", taken));
        check(tlast == (taken % (WIDTH / 2) == WIDTH / 2 - 1), $sformatf("beat %0d last", taken));
        check(tuser == (taken % (WIDTH / 2 * HEIGHT) == 0), $sformatf("beat %0d first", taken));
        taken++;
      end
      if (line_sent) begin
        lines++;
      end
      if (tvalid) begin
        busy_cycles++;
      end
    end
    else begin
      check(!tvalid && pix_ready == 0, "stream active in reset");
    end
    tready <= $urandom_range(0, 99) < ready_percent;
  end

  initial begin
    int unsigned seed;
    int start;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;

    // first frame at full rate: one beat a cycle once started
    start = 0;
    while (taken < WIDTH / 2 * HEIGHT) begin
      @(posedge clk);
      start++;
    end
    $display("full-rate frame of %0d beats took %0d cycles", WIDTH / 2 * HEIGHT, start);
    check(start <= WIDTH / 2 * HEIGHT + 8, "merge slower than one beat a cycle");

    // second frame with slices out of step and back-pressure
    valid_percent = '{60, 85};
    ready_percent = 50;
    while (taken < WIDTH / 2 * HEIGHT * 2 && start < 100000) begin
      @(posedge clk);
      start++;
    end
    repeat (20) @(posedge clk);
    check(taken == WIDTH / 2 * HEIGHT * 2, $sformatf("%0d beats taken", taken));
    check(lines == HEIGHT * 2, $sformatf("%0d lines reported", lines));
    if (failures == 0) begin
      $display("PASS tb_disp_merge");
    end
    else begin
      $fatal(1, "FAIL tb_disp_merge: %0d failures", failures);
    end
    $finish;
  end

endmodule
