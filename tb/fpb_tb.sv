`timescale 1ns/1ps

module fpb_tb;
  import fpb_pkg::*;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERR = 12'h00c;
  localparam logic [11:0] CAM_SIZE = 12'h010;
  localparam logic [11:0] DISP_SIZE = 12'h014;
  localparam logic [11:0] GAZE0 = 12'h018;
  localparam logic [11:0] GAZE1 = 12'h01c;
  localparam logic [11:0] RADIUS = 12'h020;
  localparam logic [11:0] SCALE = 12'h024;
  localparam logic [11:0] BUF_BASE = 12'h030;
  localparam logic [11:0] BUF_SEL = 12'h048;
  localparam logic [11:0] BUF_ACTIVE = 12'h04c;
  localparam logic [11:0] FRAMES = 12'h050;
  localparam logic [11:0] MESH_ADDR = 12'h060;
  localparam logic [11:0] MESH_DATA0 = 12'h064;
  localparam logic [31:0] ID_VALUE = 32'h4650_4231;

  localparam logic [31:0] CAM0_EN = 32'h1;
  localparam logic [31:0] CAM1_EN = 32'h2;
  localparam logic [31:0] REND0_EN = 32'h4;
  localparam logic [31:0] REND1_EN = 32'h8;
  localparam logic [31:0] MAIN_RESET = 32'h1;
  localparam logic [31:0] CFG_BUSY = 32'h2;
  localparam logic [31:0] CAM_ACTIVE = 32'hc;
  localparam logic [31:0] REND_ACTIVE = 32'h30;
  localparam logic [31:0] MESH_READY = 32'hc0;

  // case parameters, as the model writes them
  localparam int P_CAM_WIDTH = 0;
  localparam int P_CAM_HEIGHT = 1;
  localparam int P_DISP_WIDTH = 2;
  localparam int P_DISP_HEIGHT = 3;
  localparam int P_GAZE = 4;
  localparam int P_RADIUS0 = 8;
  localparam int P_RADIUS1 = 9;
  localparam int P_SCALE0 = 10;
  localparam int P_SCALE1 = 11;
  localparam int P_WEIGHT_BITS = 12;
  localparam int P_CAM_FRAMES = 13;
  localparam int P_SOURCE_ROW = 14;

  localparam logic [39:0] LEVEL_OFFSET [3] = '{40'h0, 40'h100_0000, 40'h140_0000};
  localparam int LEVEL_PITCH [3] = '{8192, 4096, 2048};
  localparam int NONE = -1;
  localparam int UNCHECKED = -2;
  localparam int EXTRA_USER = 1;
  localparam int EARLY_LAST = 2;
  localparam int MISSING_LAST = 3;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [63:0] cycle = '0;
  real period_ns = 0.943;

  logic [31:0] cam0_tdata;
  logic        cam0_tvalid;
  logic        cam0_tready;
  logic        cam0_tlast;
  logic        cam0_tuser;
  logic [31:0] cam1_tdata;
  logic        cam1_tvalid;
  logic        cam1_tready;
  logic        cam1_tlast;
  logic        cam1_tuser;
  logic [63:0] disp0_tdata;
  logic        disp0_tvalid;
  logic        disp0_tready;
  logic        disp0_tlast;
  logic        disp0_tuser;
  logic [63:0] disp1_tdata;
  logic        disp1_tvalid;
  logic        disp1_tready;
  logic        disp1_tlast;
  logic        disp1_tuser;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic                       scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  fpb_top dut (.*);

  apb_master u_apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  axi_dram u_dram (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awlock  (m_axi_awlock),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awqos   (m_axi_awqos),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arlock  (m_axi_arlock),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arqos   (m_axi_arqos),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  cam_source u_cam0 (
    .clk    (clk),
    .cycle  (cycle),
    .tdata  (cam0_tdata),
    .tvalid (cam0_tvalid),
    .tready (cam0_tready),
    .tlast  (cam0_tlast),
    .tuser  (cam0_tuser)
  );

  cam_source u_cam1 (
    .clk    (clk),
    .cycle  (cycle),
    .tdata  (cam1_tdata),
    .tvalid (cam1_tvalid),
    .tready (cam1_tready),
    .tlast  (cam1_tlast),
    .tuser  (cam1_tuser)
  );

  disp_sink u_disp0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (disp0_tdata),
    .tvalid (disp0_tvalid),
    .tready (disp0_tready),
    .tlast  (disp0_tlast),
    .tuser  (disp0_tuser)
  );

  disp_sink u_disp1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (disp1_tdata),
    .tvalid (disp1_tvalid),
    .tready (disp1_tready),
    .tlast  (disp1_tlast),
    .tuser  (disp1_tuser)
  );

  // clk from +period_ns, pclk at 10 ns with a phase that never lines up with it
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    #3.217ns;
    forever begin
      #5ns;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // test state
  string test_name;
  string case_dir;
  int seed = 1;
  int reset_cycles = 40;
  int error_count = 0;
  string phase = "reset";
  longint watchdog_ns = 400000;
  logic [31:0] params [int];
  logic [39:0] buffer_base [2][3];
  logic [31:0] ctrl_value = '0;
  logic [31:0] buf_sel_value = '0;

  function automatic void report(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("%t ERROR %s: %s", $time, test_name, message);
    end
  endfunction

  function automatic int total_errors();
    return error_count + u_apb.error_count + u_dram.error_count + u_disp0.error_count + u_disp1.error_count +
           u_cam0.error_count + u_cam1.error_count;
  endfunction

  // ports stay quiet while their domain is in reset
  int main_low = 0;
  int main_high = 0;
  bit main_reset_seen = 0;
  int apb_low = 0;
  int apb_high = 0;
  bit apb_reset_seen = 0;
  longint main_release_cycle = 0;
  longint cam0_first_accept = -1;

  always @(posedge clk) begin
    bit quiet;
    if (!rst_n) begin
      main_low++;
      main_high = 0;
      main_reset_seen = main_low >= 6;
    end
    else begin
      if (main_high == 0) begin
        main_release_cycle = longint'(cycle);
        cam0_first_accept = -1;
      end
      main_high++;
      main_low = 0;
    end
    quiet = main_reset_seen && (!rst_n || main_high < 18);
    if (quiet) begin
      if (cam0_tready !== 1'b0 || cam1_tready !== 1'b0) begin
        report($sformatf("camera tready %b %b while the main domain is in reset", cam0_tready, cam1_tready));
      end
      if (disp0_tvalid !== 1'b0 || disp1_tvalid !== 1'b0) begin
        report($sformatf("display tvalid %b %b while the main domain is in reset", disp0_tvalid, disp1_tvalid));
      end
      if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0) begin
        report($sformatf("awvalid %b wvalid %b arvalid %b while the main domain is in reset", m_axi_awvalid,
                         m_axi_wvalid, m_axi_arvalid));
      end
      if (m_axi_bready !== 1'b0 || m_axi_rready !== 1'b0) begin
        report($sformatf("bready %b rready %b while the main domain is in reset", m_axi_bready, m_axi_rready));
      end
    end
    if (main_reset_seen && rst_n && main_high > 24 && m_axi_rready !== 1'b1) begin
      report("rready low while the main domain is out of reset");
    end
    if (rst_n && cam0_tvalid && cam0_tready && cam0_first_accept < 0) begin
      cam0_first_accept = longint'(cycle);
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low++;
      apb_high = 0;
      apb_reset_seen = apb_low >= 6;
    end
    else begin
      apb_high++;
      apb_low = 0;
    end
    if (apb_reset_seen && (!presetn || apb_high < 18) && apb_pready !== 1'b0) begin
      report("pready high while the APB side is in reset");
    end
  end

  // four-state check of the control outputs, from the cycle in which the reset has acted
  bit xcheck = 0;
  int apb_cycle = 0;
  logic [17:0] unknown_seen = '0;
  longint unknown_cycles = 0;

  function automatic void check_known(input logic [17:0] controls);
    string names [18] = '{"cam0_tready", "cam1_tready", "disp0_tvalid", "disp0_tlast", "disp0_tuser", "disp1_tvalid",
                          "disp1_tlast", "disp1_tuser", "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast",
                          "m_axi_bready", "m_axi_arvalid", "m_axi_rready", "apb_pready", "apb_pslverr", "", ""};
    for (int k = 0; k < 16; k++) begin
      if ($isunknown(controls[k])) begin
        unknown_cycles++;
        if (!unknown_seen[k]) begin
          unknown_seen[k] = 1'b1;
          report($sformatf("%s is unknown", names[k]));
        end
      end
    end
  endfunction

  // both resets are low from time 0, so they have acted after six cycles of each clock
  always @(posedge clk) begin
    if (xcheck && cycle > 6) begin
      check_known({4'b0000, m_axi_rready, m_axi_arvalid, m_axi_bready, m_axi_wlast, m_axi_wvalid,
                   m_axi_awvalid, disp1_tuser, disp1_tlast, disp1_tvalid, disp0_tuser, disp0_tlast, disp0_tvalid,
                   cam1_tready, cam0_tready});
    end
  end

  always @(posedge pclk) begin
    apb_cycle++;
    if (xcheck && apb_cycle > 6) begin
      check_known({2'b00, apb_pslverr, apb_pready, 14'h0});
    end
  end

  // watchdog
  initial begin
    forever begin
      #1us;
      if ($time > watchdog_ns * 1ns) begin
        $display("%t ERROR %s: no progress while %s", $time, test_name, phase);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
      if (total_errors() > 200) begin
        $display("%t ERROR %s: too many errors, stopped while %s", $time, test_name, phase);
        $display("BENCH FAIL");
        $fatal(1, "errors");
      end
    end
  end

  // case files
  function automatic string case_file(input string name);
    return {case_dir, "/", name};
  endfunction

  function automatic void load_case(input string name);
    case_dir = {"tests/cases/", name};
    params.delete();
    $readmemh(case_file("params.hex"), params);
    if (params.size() < 14) begin
      report($sformatf("%s has %0d words", case_file("params.hex"), params.size()));
      return;
    end
    if (int'(params[P_WEIGHT_BITS]) != WEIGHT_BITS) begin
      report($sformatf("case %s was written for WEIGHT_BITS %0d, the package has %0d", name,
                       params[P_WEIGHT_BITS], WEIGHT_BITS));
    end
  endfunction

  function automatic logic [39:0] pixel_address(input int eye, input int buffer, input int level, input int row,
                                                 input int column);
    return buffer_base[eye][buffer] + LEVEL_OFFSET[level] + 40'(row) * 40'(LEVEL_PITCH[level]) + 40'(4 * column);
  endfunction

  function automatic int level_width(input int level);
    return int'(params[P_CAM_WIDTH]) >> level;
  endfunction

  function automatic int level_height(input int level);
    return int'(params[P_CAM_HEIGHT]) >> level;
  endfunction

  // source pyramid into a buffer; a case may store only the rows from P_SOURCE_ROW down, so that a read of any row
  // above them is a read of an unloaded address
  task automatic load_pyramid(input int eye, input int buffer, input string prefix);
    logic [31:0] image [int];
    int first_row;
    for (int level = 0; level < 3; level++) begin
      image.delete();
      $readmemh(case_file($sformatf("%s_l%0d.hex", prefix, level)), image);
      first_row = int'(params[P_SOURCE_ROW]) >> level;
      if (image.size() != level_width(level) * (level_height(level) - first_row)) begin
        report($sformatf("%s_l%0d.hex holds %0d pixels", prefix, level, image.size()));
      end
      for (int row = first_row; row < level_height(level); row++) begin
        for (int column = 0; column < level_width(level); column++) begin
          u_dram.poke_pixel(pixel_address(eye, buffer, level, row, column),
                            image[(row - first_row) * level_width(level) + column]);
        end
      end
    end
    u_dram.read_allowed[eye][buffer] = 1'b1;
  endtask

  // camera pyramid against the model
  task automatic compare_pyramid(input int eye, input int buffer);
    logic [31:0] image [int];
    logic [39:0] address;
    logic [31:0] value;
    int missing;
    int wrong;
    missing = 0;
    wrong = 0;
    for (int level = 0; level < 3; level++) begin
      image.delete();
      $readmemh(case_file($sformatf("pyr%0d_l%0d.hex", eye, level)), image);
      for (int row = 0; row < level_height(level); row++) begin
        for (int column = 0; column < level_width(level); column++) begin
          address = pixel_address(eye, buffer, level, row, column);
          value = u_dram.peek_pixel(address);
          if (!u_dram.was_written(address)) begin
            missing++;
            if (missing <= 4) begin
              report($sformatf("camera %0d level %0d pixel (%0d, %0d) at %h was not written", eye, level, column,
                               row, address));
            end
          end
          else if (value !== image[row * level_width(level) + column]) begin
            wrong++;
            if (wrong <= 8) begin
              report($sformatf("camera %0d level %0d pixel (%0d, %0d) at %h: got %h, expected %h", eye, level,
                               column, row, address, value, image[row * level_width(level) + column]));
            end
          end
        end
      end
    end
    if (missing > 0 || wrong > 0) begin
      report($sformatf("camera %0d pyramid in buffer %0d: %0d pixels missing, %0d wrong", eye, buffer, missing,
                       wrong));
    end
    else begin
      $display("%t camera %0d pyramid in buffer %0d matches the model", $time, eye, buffer);
    end
  endtask

  function automatic longint frame_write_beats();
    longint total;
    total = 0;
    for (int level = 0; level < 3; level++) begin
      total += longint'(level_width(level) / 8) * longint'(level_height(level));
    end
    return total;
  endfunction

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    logic [31:0] status;
    for (int k = 0; k < limit; k++) begin
      u_apb.read(STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
    end
    report($sformatf("STATUS %h: %s not reached after %0d reads", status, what, limit));
  endtask

  task automatic wait_config();
    wait_status(CFG_BUSY, '0, 100, "configuration crossing idle");
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    ctrl_value = value;
    u_apb.write(CTRL, value);
  endtask

  function automatic logic [31:0] size_word(input int width, input int height);
    return {4'h0, 12'(height), 4'h0, 12'(width)};
  endfunction

  // a camera size field of 0 stands for 2048
  function automatic logic [31:0] cam_size_word(input int width, input int height);
    return size_word(width == 2048 ? 0 : width, height == 2048 ? 0 : height);
  endfunction

  function automatic logic [31:0] gaze_word(input int frame_base, input int eye);
    return {4'h0, 12'(params[frame_base + P_GAZE + 2 * eye + 1]), 4'h0, 12'(params[frame_base + P_GAZE + 2 * eye])};
  endfunction

  // a run may give each eye the other eye's mesh, gaze, source and expected image
  bit swap_eyes = 0;

  function automatic int case_eye(input int eye);
    return swap_eyes ? 1 - eye : eye;
  endfunction

  // registers of a case
  task automatic write_case_registers();
    u_apb.write(CAM_SIZE, cam_size_word(params[P_CAM_WIDTH], params[P_CAM_HEIGHT]));
    u_apb.write(DISP_SIZE, size_word(params[P_DISP_WIDTH], params[P_DISP_HEIGHT]));
    u_apb.write(GAZE0, gaze_word(0, case_eye(0)));
    u_apb.write(GAZE1, gaze_word(0, case_eye(1)));
    u_apb.write(RADIUS, {4'h0, 12'(params[P_RADIUS1]), 4'h0, 12'(params[P_RADIUS0])});
    u_apb.write(SCALE, {16'(params[P_SCALE1]), 16'(params[P_SCALE0])});
    for (int eye = 0; eye < 2; eye++) begin
      for (int buffer = 0; buffer < 3; buffer++) begin
        u_apb.write(BUF_BASE + 12'(4 * (3 * eye + buffer)), {4'h0, buffer_base[eye][buffer][39:12]});
      end
    end
    u_apb.write(BUF_SEL, buf_sel_value);
  endtask

  task automatic compare_case_registers();
    u_apb.check(CTRL, ctrl_value);
    u_apb.check(CAM_SIZE, cam_size_word(params[P_CAM_WIDTH], params[P_CAM_HEIGHT]));
    u_apb.check(DISP_SIZE, size_word(params[P_DISP_WIDTH], params[P_DISP_HEIGHT]));
    u_apb.check(GAZE0, gaze_word(0, case_eye(0)));
    u_apb.check(GAZE1, gaze_word(0, case_eye(1)));
    u_apb.check(RADIUS, {4'h0, 12'(params[P_RADIUS1]), 4'h0, 12'(params[P_RADIUS0])});
    u_apb.check(SCALE, {16'(params[P_SCALE1]), 16'(params[P_SCALE0])});
    for (int eye = 0; eye < 2; eye++) begin
      for (int buffer = 0; buffer < 3; buffer++) begin
        u_apb.check(BUF_BASE + 12'(4 * (3 * eye + buffer)), {4'h0, buffer_base[eye][buffer][39:12]});
      end
    end
    u_apb.check(BUF_SEL, buf_sel_value);
  endtask

  task automatic compare_defaults();
    u_apb.check(ID, ID_VALUE);
    u_apb.check(CTRL, 32'h0);
    u_apb.check(ERR, 32'h0);
    u_apb.check(CAM_SIZE, 32'h0800_0800);
    u_apb.check(DISP_SIZE, 32'h0f00_0f00);
    u_apb.check(GAZE0, 32'h0780_0780);
    u_apb.check(GAZE1, 32'h0780_0780);
    u_apb.check(RADIUS, 32'h0200_0100);
    u_apb.check(SCALE, 32'h0);
    for (int k = 0; k < 6; k++) begin
      u_apb.check(BUF_BASE + 12'(4 * k), 32'h0);
    end
    u_apb.check(BUF_SEL, 32'h0);
    u_apb.check(MESH_ADDR, 32'h0);
    for (int k = 0; k < 4; k++) begin
      u_apb.check(MESH_DATA0 + 12'(4 * k), 32'h0);
    end
  endtask

  // mesh words up to one vertex past the last display cell
  logic [127:0] mesh_words [int];

  task automatic program_mesh(input int eye, input int source_eye, input bit expect_error = 0);
    logic [127:0] words [int];
    int last_column;
    int last_row;
    logic [127:0] word;
    words.delete();
    $readmemh(case_file($sformatf("mesh%0d.hex", source_eye)), words);
    last_column = (int'(params[P_DISP_WIDTH]) >> 7) + 1;
    last_row = (int'(params[P_DISP_HEIGHT]) >> 7) + 1;
    last_column = last_column > 31 ? 31 : last_column;
    last_row = last_row > 31 ? 31 : last_row;
    for (int row = 0; row <= last_row; row++) begin
      u_apb.write(MESH_ADDR, {23'h0, 1'(eye), 8'(8 * row)});
      for (int column = 0; column <= last_column / 4; column++) begin
        word = words[8 * row + column];
        for (int k = 0; k < 4; k++) begin
          u_apb.write(MESH_DATA0 + 12'(4 * k), word[32 * k +: 32], k == 3 ? expect_error : 1'b0);
        end
      end
      if (!expect_error) begin
        u_apb.check(MESH_ADDR, {23'h0, 1'(eye), 8'(8 * row + last_column / 4 + 1)});
      end
    end
  endtask

  // resets, each asserted and released away from its clock edge
  task automatic main_reset(input int cycles);
    @(posedge clk);
    #(period_ns * 0.31ns);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.58ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #2.7ns;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #6.1ns;
    presetn = 1'b1;
  endtask

  task automatic power_on();
    phase = "power-on reset";
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        #(period_ns * 0.37ns);
        rst_n = 1'b1;
      end
      begin
        repeat (reset_cycles) @(posedge pclk);
        #2.9ns;
        presetn = 1'b1;
      end
    join
  endtask

  function automatic void set_buffers();
    for (int eye = 0; eye < 2; eye++) begin
      for (int buffer = 0; buffer < 3; buffer++) begin
        buffer_base[eye][buffer] = {28'h9a4_0000 + 28'(3 * eye + buffer) * 28'h0_2001, 12'h000};
        u_dram.buffer_base[eye][buffer] = buffer_base[eye][buffer];
        u_dram.read_allowed[eye][buffer] = 1'b0;
        u_dram.write_allowed[eye][buffer] = 1'b0;
      end
    end
    for (int level = 0; level < 3; level++) begin
      u_dram.level_width[level] = level_width(level);
      u_dram.level_height[level] = level_height(level);
    end
    u_dram.track_regions = 1'b1;
  endfunction

  function automatic logic [31:0] buf_sel_word(input int write0, input int read0, input int write1, input int read1);
    return {24'h0, 2'(read1), 2'(write1), 2'(read0), 2'(write0)};
  endfunction

  // case set-up
  task automatic set_up_case(input string name, input int write_buffer, input int read_buffer);
    load_case(name);
    set_buffers();
    buf_sel_value = buf_sel_word(write_buffer, read_buffer, write_buffer, read_buffer);
    for (int eye = 0; eye < 2; eye++) begin
      u_dram.write_allowed[eye][write_buffer] = 1'b1;
    end
    power_on();

    phase = "configuration";
    poll_status(MAIN_RESET, '0, 100, "main domain out of reset");
    u_apb.check(ID, ID_VALUE);
    u_apb.check(CTRL, 32'h0);
    u_apb.check(STATUS, MESH_READY, MESH_READY | MAIN_RESET | CAM_ACTIVE | REND_ACTIVE);
    write_case_registers();
    program_mesh(0, case_eye(0));
    program_mesh(1, case_eye(1));

    u_cam0.width = params[P_CAM_WIDTH];
    u_cam0.height = params[P_CAM_HEIGHT];
    u_cam1.width = params[P_CAM_WIDTH];
    u_cam1.height = params[P_CAM_HEIGHT];
    u_cam0.load(case_file("cam0.hex"));
    u_cam1.load(case_file("cam1.hex"));

    u_disp0.eye = 0;
    u_disp1.eye = 1;
    u_disp0.width = params[P_DISP_WIDTH];
    u_disp0.height = params[P_DISP_HEIGHT];
    u_disp1.width = params[P_DISP_WIDTH];
    u_disp1.height = params[P_DISP_HEIGHT];
    u_disp0.load(case_file($sformatf("disp%0d.hex", case_eye(0))), 0);
    u_disp1.load(case_file($sformatf("disp%0d.hex", case_eye(1))), 0);
    load_pyramid(0, read_buffer, $sformatf("src%0d", case_eye(0)));
    load_pyramid(1, read_buffer, $sformatf("src%0d", case_eye(1)));
  endtask

  // heavy steps run in one process, so that the simulator keeps one copy of their code
  localparam int SET_UP_CASE = 0;
  localparam int LOAD_PYRAMID = 1;
  localparam int COMPARE_PYRAMID = 2;
  localparam int POLL_STATUS = 3;
  localparam int WRITE_REGISTERS = 4;
  localparam int COMPARE_REGISTERS = 5;
  localparam int COMPARE_DEFAULTS = 6;
  localparam int PROGRAM_MESH = 7;
  localparam int SETTLE_WRITES = 8;

  typedef struct {
    int          kind;
    int          first;
    int          second;
    int          third;
    string       name;
    logic [31:0] mask;
    logic [31:0] value;
  } step_t;

  step_t steps [$];
  int steps_posted = 0;
  int steps_done = 0;

  task automatic run_step(input int kind, input int first = 0, input int second = 0, input int third = 0,
                          input string name = "", input logic [31:0] mask = '0, input logic [31:0] value = '0);
    step_t step;
    int ticket;
    step.kind = kind;
    step.first = first;
    step.second = second;
    step.third = third;
    step.name = name;
    step.mask = mask;
    step.value = value;
    steps.push_back(step);
    steps_posted++;
    ticket = steps_posted;
    wait (steps_done >= ticket);
  endtask

  initial begin
    step_t step;
    forever begin
      wait (steps.size() > 0);
      step = steps[0];
      case (step.kind)
        SET_UP_CASE: set_up_case(step.name, step.first, step.second);
        LOAD_PYRAMID: load_pyramid(step.first, step.second, step.name);
        COMPARE_PYRAMID: compare_pyramid(step.first, step.second);
        POLL_STATUS: poll_status(step.mask, step.value, step.first, step.name);
        WRITE_REGISTERS: write_case_registers();
        COMPARE_REGISTERS: compare_case_registers();
        COMPARE_DEFAULTS: compare_defaults();
        PROGRAM_MESH: program_mesh(step.first, step.second, step.third);
        SETTLE_WRITES: settle_writes(step.first);
        default: report($sformatf("unknown step %0d", step.kind));
      endcase
      void'(steps.pop_front());
      steps_done++;
    end
  end

  task automatic start_case(input string name, input int write_buffer, input int read_buffer);
    run_step(SET_UP_CASE, write_buffer, read_buffer, 0, name);
  endtask

  task automatic preload(input int eye, input int buffer, input string prefix);
    run_step(LOAD_PYRAMID, eye, buffer, 0, prefix);
  endtask

  task automatic check_pyramid(input int eye, input int buffer);
    run_step(COMPARE_PYRAMID, eye, buffer);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    run_step(POLL_STATUS, limit, 0, 0, what, mask, value);
  endtask

  task automatic program_case();
    run_step(WRITE_REGISTERS);
  endtask

  task automatic check_case_registers();
    run_step(COMPARE_REGISTERS);
  endtask

  task automatic check_defaults();
    run_step(COMPARE_DEFAULTS);
  endtask

  task automatic write_mesh(input int eye, input int source_eye, input bit expect_error = 0);
    run_step(PROGRAM_MESH, eye, source_eye, int'(expect_error));
  endtask

  task automatic wait_writes(input int quiet_cycles = 300);
    run_step(SETTLE_WRITES, quiet_cycles);
  endtask

  task automatic expect_display_frames(input int frames);
    repeat (frames) begin
      u_disp0.expect_frame(0);
      u_disp1.expect_frame(0);
    end
  endtask

  // waits
  task automatic wait_frames(input int frames0, input int frames1);
    phase = $sformatf("waiting for %0d and %0d display frames", frames0, frames1);
    while (u_disp0.frames_done < frames0 || u_disp1.frames_done < frames1) begin
      @(posedge clk);
    end
  endtask

  // both eyes at least this many beats into the frame after the given numbers of complete frames
  task automatic wait_mid_frame(input int frames0, input int frames1, input int beats);
    phase = $sformatf("waiting for beat %0d of display frames %0d and %0d", beats, frames0, frames1);
    while (!(u_disp0.frames_done == frames0 && u_disp0.frame_beats() >= beats &&
             u_disp1.frames_done == frames1 && u_disp1.frame_beats() >= beats)) begin
      if (u_disp0.frames_done > frames0 || u_disp1.frames_done > frames1) begin
        report($sformatf("display frames %0d and %0d passed beat %0d of frames %0d and %0d", u_disp0.frames_done,
                         u_disp1.frames_done, beats, frames0, frames1));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_cameras();
    phase = "waiting for the camera sources";
    while (!u_cam0.done() || !u_cam1.done()) begin
      @(posedge clk);
    end
  endtask

  // the camera path is idle and no write has been seen for a while
  task automatic settle_writes(input int quiet_cycles = 300);
    wait_cameras();
    phase = "waiting for the camera writes";
    poll_status(CAM_ACTIVE, '0, 400, "cameras idle");
    while (!u_dram.idle() || longint'(cycle) - u_dram.last_write_cycle < quiet_cycles) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_rendering_idle();
    phase = "waiting for the eyes to go idle";
    wait_status(REND_ACTIVE | MESH_READY, MESH_READY, 400, "both eyes idle");
  endtask

  task automatic check_frames(input int camera0, input int camera1, input int display0, input int display1);
    u_apb.check(FRAMES, {8'(display1), 8'(display0), 8'(camera1), 8'(camera0)});
  endtask

  // only the throughput runs give figures, since the others stall on purpose
  task automatic print_figures(input bit figures);
    longint first;
    longint last;
    real display_rate;
    real camera_rate;
    first = u_disp0.first_beat < u_disp1.first_beat ? u_disp0.first_beat : u_disp1.first_beat;
    last = u_disp0.last_beat > u_disp1.last_beat ? u_disp0.last_beat : u_disp1.last_beat;
    display_rate = 2.0 * real'(u_disp0.beats + u_disp1.beats) / real'(last - first + 1);
    $display("display: %0d + %0d beats in cycles %0d to %0d", u_disp0.beats, u_disp1.beats, first, last);
    $display("%s display_px_per_cycle %.3f", figures ? "FIGURE" : "rate", display_rate);
    first = u_cam0.first_accept < u_cam1.first_accept ? u_cam0.first_accept : u_cam1.first_accept;
    last = u_cam0.last_accept > u_cam1.last_accept ? u_cam0.last_accept : u_cam1.last_accept;
    camera_rate = real'(u_cam0.accepted + u_cam1.accepted) / real'(last - first + 1);
    $display("camera: %0d + %0d pixels in cycles %0d to %0d", u_cam0.accepted, u_cam1.accepted, first, last);
    $display("%s camera_px_per_cycle %.3f", figures ? "FIGURE" : "rate", camera_rate);
    if (figures && (display_rate < 2.51 || camera_rate < 0.72)) begin
      report($sformatf("throughput below the specification's 2.51 display and 0.72 camera pixels a cycle"));
    end
  endtask

  task automatic finish_test();
    int total;
    string lengths;
    phase = "finishing";
    $display("dram: %0d read bursts, %0d read beats (%0d with SLVERR), %0d write bursts, %0d write beats",
             u_dram.read_burst_count, u_dram.read_beats, u_dram.read_error_beats, u_dram.write_burst_count,
             u_dram.write_beat_count);
    $display("dram: %0d read bursts of 16 beats, %0d ending on a 4 KB boundary, %0d read beats back to back at most",
             u_dram.full_read_bursts, u_dram.boundary_read_bursts, u_dram.longest_read_streak);
    lengths = "";
    for (int k = 0; k < 16; k++) begin
      lengths = {lengths, $sformatf(" %0d", u_dram.read_lengths[k])};
    end
    $display("dram: read bursts of 1 to 16 beats:%s", lengths);
    $display("displays: %0d and %0d frames, %0d and %0d beats", u_disp0.frames_done, u_disp1.frames_done,
             u_disp0.beats, u_disp1.beats);
    $display("cameras: %0d and %0d pixels accepted", u_cam0.accepted, u_cam1.accepted);
    total = total_errors();
    $display("%t test %s, seed %0d: %0d errors", $time, test_name, seed, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", total);
    end
    $finish;
  endtask

  // cameras and both eyes streaming together
  task automatic stream_case(input string name, input int display_frames, input int camera_frames,
                             input bit figures = 0);
    start_case(name, 1, 0);
    expect_display_frames(display_frames);
    u_cam0.throttle_check = 1;
    u_cam1.throttle_check = 1;

    phase = "streaming";
    write_ctrl(CAM0_EN | CAM1_EN | REND0_EN | REND1_EN);
    wait_config();
    repeat (camera_frames) begin
      u_cam0.send(int'(params[P_CAM_FRAMES]) - 1);
      u_cam1.send(int'(params[P_CAM_FRAMES]) - 1);
    end

    // rendering stops at the end of the frame in which it is disabled
    wait_mid_frame(display_frames - 1, display_frames - 1, 32);
    u_apb.check(STATUS, REND_ACTIVE | (u_cam0.done() || u_cam1.done() ? 32'h0 : CAM_ACTIVE),
                MAIN_RESET | REND_ACTIVE | MESH_READY | (u_cam0.done() || u_cam1.done() ? 32'h0 : CAM_ACTIVE));
    write_ctrl(CAM0_EN | CAM1_EN);
    wait_frames(display_frames, display_frames);
    wait_writes();
    wait_rendering_idle();

    phase = "final checks";
    check_pyramid(0, 1);
    check_pyramid(1, 1);
    check_frames(camera_frames, camera_frames, display_frames, display_frames);
    u_apb.check(ERR, 32'h0);
    u_apb.check(BUF_ACTIVE, buf_sel_value);
    print_figures(figures);
  endtask

  // a case without camera frames, rendered after a new power-on
  task automatic render_case(input string name, input int display_frames);
    int frames0;
    int frames1;
    swap_eyes = 0;
    start_case(name, 1, 0);
    frames0 = u_disp0.frames_done;
    frames1 = u_disp1.frames_done;
    expect_display_frames(display_frames);

    phase = $sformatf("rendering case %s", name);
    write_ctrl(REND0_EN | REND1_EN);
    wait_config();
    wait_mid_frame(frames0 + display_frames - 1, frames1 + display_frames - 1, 32);
    write_ctrl(32'h0);
    wait_frames(frames0 + display_frames, frames1 + display_frames);
    wait_rendering_idle();

    phase = $sformatf("final checks of case %s", name);
    check_frames(0, 0, display_frames, display_frames);
    u_apb.check(ERR, 32'h0);
  endtask

  // display 0 held off for a while, which must stall eye 0 alone
  task automatic stall_display0(input int cycles);
    longint beats1;
    longint pixels;
    while (u_disp0.frame_beats() < 32) begin
      @(posedge clk);
    end
    beats1 = u_disp1.beats;
    pixels = u_cam0.accepted + u_cam1.accepted;
    u_disp0.stall = 1;
    repeat (cycles) @(posedge clk);
    u_disp0.stall = 0;
    $display("%t display 0 held off for %0d cycles: display 1 took %0d beats, the cameras %0d pixels", $time, cycles,
             u_disp1.beats - beats1, u_cam0.accepted + u_cam1.accepted - pixels);
    if (u_disp1.beats - beats1 < longint'(cycles / 8) || u_cam0.accepted + u_cam1.accepted - pixels < cycles / 2) begin
      report("a stall of display 0 held up display 1 or the cameras");
    end
  endtask

  // reset of clk alone in mid-frame with reads outstanding
  task automatic test_reset_clk();
    logic [127:0] garbage;
    longint writes;
    start_case("small", 1, 0);
    u_disp0.default_frame = 0;
    u_disp1.default_frame = 0;

    phase = "rendering before the reset";
    write_ctrl(CAM0_EN | CAM1_EN | REND0_EN | REND1_EN);
    wait_config();
    wait_frames(1, 1);
    u_cam0.send(0);
    while (!u_cam0.done()) begin
      @(posedge clk);
    end

    // mesh data staged before the reset, committed while it lasts
    garbage = {4{32'h5a5a_a5a5}};
    u_apb.write(MESH_ADDR, 32'h0);
    for (int k = 0; k < 3; k++) begin
      u_apb.write(MESH_DATA0 + 12'(4 * k), garbage[32 * k +: 32]);
    end

    // both eyes early in a frame with reads outstanding, camera 1 early in its frame
    phase = "waiting for reads outstanding in mid-frame";
    while (!(u_dram.read_bursts.size() > 0 && u_disp0.frame_beats() > 16 && u_disp0.frame_beats() < 200 &&
             u_disp1.frame_beats() > 16 && u_disp1.frame_beats() < 200)) begin
      @(posedge clk);
    end
    u_cam1.send(0);
    while (u_cam1.accepted < 48) begin
      @(posedge clk);
    end

    phase = "main reset";
    $display("%t main reset with %0d read bursts outstanding, display beats %0d and %0d into the frame", $time,
             u_dram.read_bursts.size(), u_disp0.frame_beats(), u_disp1.frame_beats());
    $display("%t camera 1 holds pixel %0d of its frame", $time, u_cam1.accepted);
    if (u_dram.read_bursts.size() == 0 || u_cam1.done()) begin
      report("the reset point has no read outstanding or camera 1 is not in mid-frame");
    end
    fork
      main_reset(400);
      begin
        repeat (8) @(posedge pclk);
        u_dram.clear_written();
        writes = u_dram.write_beat_count;
        u_cam0.send(1);
        u_apb.check(STATUS, MAIN_RESET, ~CFG_BUSY);
        u_apb.check(BUF_ACTIVE, 32'h0);
        u_apb.check(FRAMES, 32'h0);
        u_apb.write(MESH_DATA0 + 12'hc, garbage[127:96], 1'b1);
        u_apb.check(MESH_ADDR, 32'h0);
      end
    join
    repeat (19) @(posedge clk);
    u_apb.check(CTRL, ctrl_value);

    // camera 0 offers the first beat of a frame in the first cycle after the reset
    phase = "after the main reset";
    wait_status(MAIN_RESET, '0, 100, "main domain out of reset");
    $display("%t camera 0 took its first beat %0d cycles after rst_n rose", $time,
             cam0_first_accept - main_release_cycle);
    if (cam0_first_accept < 0 || cam0_first_accept - main_release_cycle > 20) begin
      report($sformatf("camera 0 beat held through the reset was not taken within 20 cycles (%0d)",
                       cam0_first_accept < 0 ? -1 : cam0_first_accept - main_release_cycle));
    end
    check_case_registers();
    u_cam1.send(1);
    wait_writes();
    check_pyramid(0, 1);
    check_pyramid(1, 1);
    if (u_dram.write_beat_count - writes != 2 * frame_write_beats()) begin
      report($sformatf("%0d beats written after the reset, expected one frame of each camera (%0d beats)",
                       u_dram.write_beat_count - writes, 2 * frame_write_beats()));
    end

    // two whole frames after the reset, then rendering stops
    wait_frames(u_disp0.frames_done + 2, u_disp1.frames_done + 2);
    wait_mid_frame(u_disp0.frames_done, u_disp1.frames_done, 16);
    write_ctrl(CAM0_EN | CAM1_EN);
    u_disp0.default_frame = NONE;
    u_disp1.default_frame = NONE;
    wait_frames(u_disp0.frames_done + 1, u_disp1.frames_done + 1);
    wait_writes();
    wait_rendering_idle();

    phase = "final checks";
    u_apb.check(ERR, 32'h0);
    $display("displays abandoned %0d and %0d frames at the reset", u_disp0.frames_abandoned,
             u_disp1.frames_abandoned);
    if (u_disp0.frames_abandoned + u_disp1.frames_abandoned == 0) begin
      report("the reset hit no display frame");
    end
  endtask

  // reset of pclk alone in mid-traffic
  task automatic test_reset_pclk();
    logic [31:0] data;
    logic error;
    longint writes;
    int frame;
    int frames0;
    int frames1;
    start_case("gaze_edge", 1, 0);
    frame = int'(params[P_CAM_FRAMES]) - 1;
    u_disp0.default_frame = 0;
    u_disp1.default_frame = 0;

    phase = "streaming before the APB reset";
    write_ctrl(CAM0_EN | CAM1_EN | REND0_EN | REND1_EN);
    wait_config();
    wait_frames(1, 1);
    u_cam0.send(frame);
    u_cam1.send(frame);
    while (u_cam0.accepted < 256 || u_cam1.accepted < 256) begin
      @(posedge clk);
    end
    while (u_disp0.frame_beats() < 64 || u_disp1.frame_beats() < 64) begin
      @(posedge clk);
    end

    // the frames in progress complete, and nothing starts after them
    phase = "APB reset";
    u_disp0.default_frame = NONE;
    u_disp1.default_frame = NONE;
    frames0 = u_disp0.frames_done + 1;
    frames1 = u_disp1.frames_done + 1;
    $display("%t APB reset, display beats %0d and %0d into the frame, cameras at pixels %0d and %0d", $time,
             u_disp0.frame_beats(), u_disp1.frame_beats(), u_cam0.accepted, u_cam1.accepted);
    fork
      apb_reset(reset_cycles);
      begin
        @(posedge presetn);
        u_apb.access(ID, data, error);
        $display("%t first APB access after the reset waited %0d cycles for pready", $time, u_apb.wait_cycles);
        if (data !== ID_VALUE || error !== 1'b0) begin
          report($sformatf("first access after the APB reset: ID %h, pslverr %b", data, error));
        end
      end
    join
    check_defaults();
    if (u_cam0.done() || u_cam1.done() || u_disp0.frames_done >= frames0 || u_disp1.frames_done >= frames1) begin
      report("a frame in progress at the APB reset ended before the defaults were read back");
    end

    wait_frames(frames0, frames1);
    wait_writes();
    wait_rendering_idle();
    check_pyramid(0, 1);
    check_pyramid(1, 1);

    // a further camera frame is discarded
    phase = "frames after the APB reset";
    writes = u_dram.write_beat_count;
    u_cam0.send(frame);
    u_cam1.send(frame);
    wait_cameras();
    repeat (400) @(posedge clk);
    if (u_dram.write_beat_count != writes) begin
      report($sformatf("%0d beats written after intake was disabled by the APB reset",
                       u_dram.write_beat_count - writes));
    end
    if (u_disp0.frames_done != frames0 || u_disp1.frames_done != frames1) begin
      report("a display frame started after rendering was disabled by the APB reset");
    end

    // the mesh survives the APB reset
    phase = "rendering after the APB reset";
    program_case();
    expect_display_frames(1);
    write_ctrl(REND0_EN | REND1_EN);
    wait_config();
    wait_mid_frame(frames0, frames1, 16);
    write_ctrl(32'h0);
    wait_frames(frames0 + 1, frames1 + 1);
    wait_rendering_idle();
  endtask

  // APB error responses and register behaviour that no stream shows
  task automatic check_register_map();
    logic [31:0] data;
    phase = "register map";
    u_apb.read(12'h028, data, 1'b1);
    if (data !== 32'h0) begin
      report($sformatf("unmapped register 028 reads %h", data));
    end
    u_apb.write(12'h054, 32'hffff_ffff, 1'b1);
    u_apb.read(12'h012, data, 1'b1);
    u_apb.write(12'h021, 32'h0123_4567, 1'b1);
    u_apb.check(RADIUS, {4'h0, 12'(params[P_RADIUS1]), 4'h0, 12'(params[P_RADIUS0])});
    u_apb.write(ID, 32'h0);
    u_apb.check(ID, ID_VALUE);
    u_apb.write(BUF_ACTIVE, 32'hff);
    u_apb.check(BUF_ACTIVE, 32'h0);
    u_apb.write(BUF_SEL, 32'hff);
    u_apb.check(BUF_SEL, 32'haa);
    u_apb.write(BUF_SEL, buf_sel_value);

    // the word field of MESH_ADDR wraps and leaves the eye bit alone
    u_apb.write(MESH_ADDR, 32'h1ff);
    for (int k = 0; k < 4; k++) begin
      u_apb.write(MESH_DATA0 + 12'(4 * k), 32'h0);
    end
    u_apb.check(MESH_ADDR, 32'h100);
    u_apb.check(MESH_DATA0 + 12'hc, 32'h0);
  endtask

  // error responses from the DRAM, first to slices 0 and 3 and then to slices 1 and 2, so each slice sets its
  // eye's flag alone
  task automatic test_axi_err();
    start_case("small", 1, 0);
    check_register_map();

    phase = "frame with error responses to slices 0 and 3";
    expect_display_frames(1);
    u_dram.read_error_percent = 15;
    u_dram.read_error_slices = 4'b1001;
    u_dram.write_error_count = 1;
    write_ctrl(CAM0_EN | CAM1_EN | REND0_EN | REND1_EN);
    wait_config();
    u_cam0.send(1);
    u_cam1.send(1);
    wait_mid_frame(0, 0, 16);
    write_ctrl(CAM0_EN | CAM1_EN);
    wait_frames(1, 1);
    wait_writes();
    wait_rendering_idle();
    check_pyramid(0, 1);
    check_pyramid(1, 1);
    u_apb.check(ERR, 32'h1c);
    u_apb.write(ERR, 32'h0);
    u_apb.check(ERR, 32'h1c);
    u_apb.write(ERR, 32'h4);
    u_apb.check(ERR, 32'h18);
    u_apb.write(ERR, 32'h7f);
    u_apb.check(ERR, 32'h0);

    phase = "frame with error responses to slices 1 and 2";
    expect_display_frames(1);
    u_dram.read_error_slices = 4'b0110;
    write_ctrl(REND0_EN | REND1_EN);
    wait_config();
    wait_mid_frame(1, 1, 16);
    write_ctrl(32'h0);
    wait_frames(2, 2);
    wait_rendering_idle();
    u_apb.check(ERR, 32'h0c);
    u_apb.write(ERR, 32'h0c);
    u_apb.check(ERR, 32'h0);

    // a slice must take an error only from its own beats, so errors of eye 1 alone leave eye 0's flag clear
    phase = "frame with error responses to eye 1 only";
    expect_display_frames(1);
    u_dram.read_error_slices = 4'b1100;
    write_ctrl(REND0_EN | REND1_EN);
    wait_config();
    wait_mid_frame(2, 2, 16);
    write_ctrl(32'h0);
    wait_frames(3, 3);
    wait_rendering_idle();
    u_apb.check(ERR, 32'h08);
    u_apb.write(ERR, 32'h08);
    u_apb.check(ERR, 32'h0);

    $display("read beats with SLVERR for slices 0 to 3: %0d %0d %0d %0d", u_dram.read_error_slice[0],
             u_dram.read_error_slice[1], u_dram.read_error_slice[2], u_dram.read_error_slice[3]);
    if (u_dram.read_error_slice[0] == 0 || u_dram.read_error_slice[1] == 0 || u_dram.read_error_slice[2] == 0 ||
        u_dram.read_error_slice[3] == 0 || u_dram.write_error_responses != 1) begin
      report("the DRAM did not answer every slice and one write with SLVERR");
    end
  endtask

  // a mesh commit while the eye renders, the update procedure, and a switch of buffer and gaze
  task automatic test_mesh_write();
    logic [127:0] garbage;
    int frames;
    start_case("switch", 2, 0);
    preload(0, 1, "src0_b1");
    preload(1, 1, "src1_b1");
    u_disp0.load(case_file("disp0_f1.hex"), 1);
    u_disp1.load(case_file("disp1_f1.hex"), 1);
    load_frame_params(1);

    // eye 0 starts from the other eye's mesh, so its first frame is not checked
    phase = "first frame with the wrong mesh";
    write_mesh(0, 1);
    u_disp0.expect_frame(UNCHECKED);
    u_disp1.default_frame = 0;
    write_ctrl(REND0_EN | REND1_EN);
    wait_config();
    wait_beat(u_disp0.eye, 0, 64, 4096);

    garbage = {4{32'h3c3c_c3c3}};
    u_apb.write(MESH_ADDR, 32'h0);
    for (int k = 0; k < 4; k++) begin
      u_apb.write(MESH_DATA0 + 12'(4 * k), garbage[32 * k +: 32], k == 3);
    end
    u_apb.check(MESH_ADDR, 32'h0);
    write_ctrl(REND1_EN);

    // update procedure
    phase = "mesh update";
    wait_frames(1, 0);
    wait_status(MESH_READY, 32'h40, 400, "eye 0 ready for its mesh");
    write_mesh(0, 0);
    u_disp0.expect_frame(0);
    u_disp0.default_frame = 1;
    write_ctrl(REND0_EN | REND1_EN);

    // each eye switches to buffer 1 and the second gaze in the middle of a frame
    phase = "switch of eye 0";
    wait_beat(0, 1, 256, 2048);
    buf_sel_value = buf_sel_word(2, 1, 2, 0);
    u_dram.read_allowed[0][1] = 1'b1;
    u_apb.write(GAZE0, gaze_word(0, 1));
    u_apb.write(GAZE0, gaze_word(16, 0));
    u_apb.write(BUF_SEL, buf_sel_value);
    wait_config();

    phase = "switch of eye 1";
    frames = u_disp1.frames_done;
    wait_beat(1, frames, 256, 2048);
    u_disp1.default_frame = 1;
    buf_sel_value = buf_sel_word(2, 1, 2, 1);
    u_dram.read_allowed[1][1] = 1'b1;
    u_apb.write(GAZE1, gaze_word(16, 1));
    u_apb.write(BUF_SEL, buf_sel_value);
    wait_config();

    // one frame of each eye after the switch, then rendering stops
    phase = "frames after the switch";
    wait_frames(2, 0);
    u_dram.read_allowed[0][0] = 1'b0;
    wait_beat(0, 2, 64, 2048);
    write_ctrl(REND1_EN);
    u_disp0.default_frame = NONE;
    wait_frames(0, frames + 1);
    u_dram.read_allowed[1][0] = 1'b0;
    wait_beat(1, frames + 1, 64, 2048);
    write_ctrl(32'h0);
    u_disp1.default_frame = NONE;
    wait_frames(3, frames + 2);
    wait_rendering_idle();
    u_apb.check(BUF_ACTIVE, buf_sel_word(0, 1, 0, 1));
  endtask

  // one eye between two beats of a given frame
  task automatic wait_beat(input int eye, input int frame, input int first, input int last);
    int done;
    int beats;
    phase = $sformatf("waiting for beat %0d of display %0d frame %0d", first, eye, frame);
    forever begin
      done = eye == 0 ? u_disp0.frames_done : u_disp1.frames_done;
      beats = eye == 0 ? u_disp0.frame_beats() : u_disp1.frame_beats();
      if (done > frame || (done == frame && beats > last)) begin
        report($sformatf("display %0d passed beat %0d of frame %0d", eye, last, frame));
        return;
      end
      if (done == frame && beats >= first) begin
        return;
      end
      @(posedge clk);
    end
  endtask

  // parameters of a later frame go above the first frame's words
  function automatic void load_frame_params(input int frame);
    logic [31:0] words [int];
    $readmemh(case_file($sformatf("params_f%0d.hex", frame)), words);
    foreach (words[k]) begin
      params[16 * frame + k] = words[k];
    end
  endfunction

  // camera frame alignment and protocol errors
  task automatic test_cam_resync();
    longint writes;
    start_case("small", 1, 0);

    phase = "camera 0 enabled in mid-frame, camera 1 starting in mid-frame";
    u_cam0.send(0);
    while (u_cam0.accepted < 100) begin
      @(posedge clk);
    end
    writes = u_dram.write_beat_count;
    write_ctrl(CAM0_EN | CAM1_EN);
    wait_config();
    u_cam0.send(1);
    u_cam1.send(0, 100);
    u_cam1.send(1);
    wait_writes();
    check_pyramid(0, 1);
    check_pyramid(1, 1);
    if (u_dram.write_beat_count - writes != 2 * frame_write_beats()) begin
      report($sformatf("%0d beats written for two frames of %0d beats", u_dram.write_beat_count - writes,
                       frame_write_beats()));
    end
    check_frames(1, 1, 0, 0);
    u_apb.check(ERR, 32'h0);

    phase = "main reset while camera 0 holds a beat in mid-frame";
    u_cam0.send(0);
    while (u_cam0.accepted < 256 + 256 + 120) begin
      @(posedge clk);
    end
    main_reset(reset_cycles);
    wait_status(MAIN_RESET, '0, 100, "main domain out of reset");
    check_case_registers();
    u_dram.clear_written();
    writes = u_dram.write_beat_count;
    u_cam0.send(1);
    wait_writes();
    check_pyramid(0, 1);
    if (u_dram.write_beat_count - writes != frame_write_beats()) begin
      report($sformatf("%0d beats written after the reset for one frame of %0d beats",
                       u_dram.write_beat_count - writes, frame_write_beats()));
    end
    u_apb.check(ERR, 32'h0);

    phase = "protocol errors";
    u_cam0.send(0, 0, EARLY_LAST, 40);
    u_cam1.send(0, 0, MISSING_LAST, 63);
    u_cam0.send(1);
    u_cam1.send(1);
    wait_writes();
    u_apb.check(ERR, 32'h3);
    u_apb.write(ERR, 32'h1);
    u_apb.check(ERR, 32'h2);
    u_apb.write(ERR, 32'h2);
    u_apb.check(ERR, 32'h0);
    u_dram.clear_written();
    u_cam0.send(0, 0, EXTRA_USER, 70);
    u_cam0.send(1);
    u_cam1.send(0, 0, EARLY_LAST, 0);
    u_cam1.send(1);
    wait_writes();
    u_apb.check(ERR, 32'h3);
    check_pyramid(0, 1);
    check_pyramid(1, 1);
  endtask

  // four-state start with rendering off, then on
  task automatic test_xcheck();
    xcheck = 1;
    start_case("small", 1, 0);
    expect_display_frames(1);
    phase = "rendering in four states";
    write_ctrl(REND0_EN | REND1_EN);
    wait_config();
    wait_mid_frame(0, 0, 16);
    write_ctrl(32'h0);
    wait_frames(1, 1);
    wait_rendering_idle();
    $display("%t control outputs unknown in %0d signal cycles after the reset acted", $time, unknown_cycles);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": begin
        watchdog_ns = 200000;
        stream_case("workload", 2, 2, 1);
      end
      "tilt5": begin
        watchdog_ns = 200000;
        stream_case("tilt5", 2, 1, 1);
        render_case("steep", 2);
      end
      "ramp", "gaze_edge": begin
        watchdog_ns = 200000;
        stream_case(test_name, 1, 1);
      end
      "zoom_out": begin
        watchdog_ns = 200000;
        swap_eyes = 1;
        stream_case(test_name, 1, 1);
        render_case("tall", 1);
      end
      "bursts": begin
        watchdog_ns = 200000;
        u_dram.read_interleave = 1;
        u_dram.read_batch_cycles = 192;
        stream_case("column1024", 2, 1);
      end
      "backpressure": begin
        watchdog_ns = 300000;
        u_dram.address_ready_percent = 50;
        u_dram.write_ready_percent = 60;
        u_dram.read_gap_percent = 25;
        u_dram.read_interleave = 1;
        u_disp0.ready_percent = 60;
        u_disp1.ready_percent = 70;
        u_cam0.gap_percent = 30;
        u_cam1.gap_percent = 20;
        fork
          stream_case("column1024", 1, 1);
          stall_display0(600);
        join
      end
      "reset_clk": begin
        watchdog_ns = 200000;
        test_reset_clk();
      end
      "reset_pclk": begin
        watchdog_ns = 200000;
        test_reset_pclk();
      end
      "axi_err": begin
        watchdog_ns = 200000;
        test_axi_err();
      end
      "mesh_write": begin
        watchdog_ns = 300000;
        test_mesh_write();
      end
      "cam_resync": begin
        watchdog_ns = 200000;
        test_cam_resync();
      end
      "xcheck": begin
        watchdog_ns = 20000;
        test_xcheck();
      end
      default: begin
        report($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_test();
  end

endmodule
