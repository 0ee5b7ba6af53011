`timescale 1ps/1ps

module tb_apb_cross;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic main_rst_n;
  logic apb_rst_n;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic [3:0]       apb_ctrl;
  logic [11:0]      apb_cam_width;
  logic [11:0]      apb_cam_height;
  logic [11:0]      apb_disp_width;
  logic [11:0]      apb_disp_height;
  logic [11:0]      apb_gaze0_x;
  logic [11:0]      apb_gaze0_y;
  logic [11:0]      apb_gaze1_x;
  logic [11:0]      apb_gaze1_y;
  logic [11:0]      apb_radius0;
  logic [11:0]      apb_radius1;
  logic [15:0]      apb_scale0;
  logic [15:0]      apb_scale1;
  logic [5:0][27:0] apb_buf_base;
  logic [7:0]       apb_buf_sel;
  logic             config_start;
  logic             config_idle;
  logic             main_reset_seen;
  logic [1:0]       apb_mesh_ready;
  logic [1:0]       apb_rend_active;
  logic [1:0]       apb_cam_active;
  logic [7:0]       apb_buf_active;
  logic [31:0]      apb_frames;
  logic [6:0]       apb_error_set;
  logic             commit_start;
  logic [136:0]     commit_send;
  logic             commit_idle;
  logic             commit_done;
  logic             commit_valid;
  logic [136:0]     commit_data;
  logic             commit_ok;

  logic [3:0]       ctrl;
  logic [11:0]      cam_width;
  logic [11:0]      cam_height;
  logic [11:0]      disp_width;
  logic [11:0]      disp_height;
  logic [11:0]      gaze0_x;
  logic [11:0]      gaze0_y;
  logic [11:0]      gaze1_x;
  logic [11:0]      gaze1_y;
  logic [11:0]      radius0;
  logic [11:0]      radius1;
  logic [15:0]      scale0;
  logic [15:0]      scale1;
  logic [7:0]       buf_sel;
  logic [27:0]      wr_base0;
  logic [27:0]      rd_base0;
  logic [27:0]      wr_base1;
  logic [27:0]      rd_base1;

  logic [1:0]   mesh_ready = '0;
  logic [1:0]   rend_active = '0;
  logic [1:0]   cam_active = '0;
  logic [7:0]   buf_active = '0;
  logic [31:0]  frames = '0;
  logic [6:0]   error_events = '0;
  logic         mesh_read = 1'b0;
  logic         mesh_eye = 1'b0;
  logic [7:0]   mesh_addr = '0;
  logic [127:0] mesh_rdata;

  // clocks with a random phase between them
  int pclk_phase;

  initial begin
    forever begin
      #471 clk = 1'b1;
      #472 clk = 1'b0;
    end
  end

  initial begin
    pclk_phase = $urandom_range(0, 9999);
    #(pclk_phase);
    forever begin
      #5000 pclk = !pclk;
    end
  end

  reset_sync u_main_reset (.clk(clk), .reset_in_n(rst_n), .reset_n(main_rst_n));
  reset_sync u_apb_reset (.clk(pclk), .reset_in_n(presetn), .reset_n(apb_rst_n));

  apb_regs u_apb (
    .pclk(pclk), .rst_n(apb_rst_n), .main_rst_n(main_rst_n), .main_reset(main_reset_seen),
    .apb_psel(psel), .apb_penable(penable), .apb_pwrite(pwrite), .apb_paddr(paddr), .apb_pwdata(pwdata),
    .apb_prdata(prdata), .apb_pready(pready), .apb_pslverr(pslverr),
    .ctrl(apb_ctrl), .cam_width(apb_cam_width), .cam_height(apb_cam_height), .disp_width(apb_disp_width),
    .disp_height(apb_disp_height), .gaze0_x(apb_gaze0_x), .gaze0_y(apb_gaze0_y), .gaze1_x(apb_gaze1_x),
    .gaze1_y(apb_gaze1_y), .radius0(apb_radius0), .radius1(apb_radius1), .scale0(apb_scale0),
    .scale1(apb_scale1), .buf_base(apb_buf_base), .buf_sel(apb_buf_sel),
    .config_start(config_start), .config_idle(config_idle),
    .status_mesh_ready(apb_mesh_ready), .status_rend_active(apb_rend_active), .status_cam_active(apb_cam_active),
    .status_buf_active(apb_buf_active), .status_frames(apb_frames), .error_set(apb_error_set),
    .commit_start(commit_start), .commit_data(commit_send), .commit_idle(commit_idle), .commit_done(commit_done),
    .commit_ok(commit_ok)
  );

  cfg_cross u_cfg_cross (
    .pclk(pclk), .prst_n(apb_rst_n), .send_start(config_start), .send_idle(config_idle),
    .apb_ctrl(apb_ctrl), .apb_cam_width(apb_cam_width), .apb_cam_height(apb_cam_height),
    .apb_disp_width(apb_disp_width), .apb_disp_height(apb_disp_height), .apb_gaze0_x(apb_gaze0_x),
    .apb_gaze0_y(apb_gaze0_y), .apb_gaze1_x(apb_gaze1_x), .apb_gaze1_y(apb_gaze1_y), .apb_radius0(apb_radius0),
    .apb_radius1(apb_radius1), .apb_scale0(apb_scale0), .apb_scale1(apb_scale1), .apb_buf_base(apb_buf_base),
    .apb_buf_sel(apb_buf_sel),
    .clk(clk), .rst_n(main_rst_n), .ctrl(ctrl), .cam_width(cam_width), .cam_height(cam_height),
    .disp_width(disp_width), .disp_height(disp_height), .gaze0_x(gaze0_x), .gaze0_y(gaze0_y), .gaze1_x(gaze1_x),
    .gaze1_y(gaze1_y), .radius0(radius0), .radius1(radius1), .scale0(scale0), .scale1(scale1), .buf_sel(buf_sel),
    .wr_base0(wr_base0), .rd_base0(rd_base0), .wr_base1(wr_base1), .rd_base1(rd_base1)
  );

  status_cross u_status_cross (
    .clk(clk), .rst_n(main_rst_n), .mesh_ready(mesh_ready), .rend_active(rend_active), .cam_active(cam_active),
    .buf_active(buf_active), .frames(frames), .error_events(error_events),
    .pclk(pclk), .prst_n(apb_rst_n), .main_reset(main_reset_seen), .apb_mesh_ready(apb_mesh_ready),
    .apb_rend_active(apb_rend_active), .apb_cam_active(apb_cam_active), .apb_buf_active(apb_buf_active),
    .apb_frames(apb_frames), .apb_error_set(apb_error_set)
  );

  request_cross #(.WIDTH(137), .HOLD(1'b0)) u_commit_cross (
    .send_clk(pclk), .send_rst_n(apb_rst_n), .send_start(commit_start), .send_data(commit_send),
    .send_idle(commit_idle), .send_done(commit_done),
    .recv_clk(clk), .recv_valid(commit_valid), .recv_data(commit_data)
  );

  mesh_store u_mesh (
    .clk(clk), .rst_n(main_rst_n), .commit_valid(commit_valid), .commit_data(commit_data),
    .mesh_ready(mesh_ready), .commit_ok(commit_ok),
    .read(mesh_read), .read_eye(mesh_eye), .read_addr(mesh_addr), .rdata(mesh_rdata)
  );

  // expected state
  int unsigned   failures = 0;
  logic [31:0]   model [0:31];
  logic [127:0]  mesh_model [2][256];
  logic [1:0][255:0] mesh_known;
  logic [6:0]    errors_model = '0;
  int unsigned   busy_cycles_max = 0;
  int unsigned   commits_ok = 0;
  int unsigned   commits_refused = 0;
  int unsigned   in_reset_refusals = 0;

  localparam logic [11:0] CONFIG_ADDR [10] = '{12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024,
                                               12'h048, 12'h030, 12'h044};
  localparam logic [11:0] UNMAPPED [8] = '{12'h028, 12'h02C, 12'h054, 12'h058, 12'h05C, 12'h074, 12'hFFC, 12'h006};

  function automatic logic [31:0] field_mask(input logic [11:0] addr);
    case (addr)
      12'h004: return 32'h0000_000F;
      12'h024: return 32'hFFFF_FFFF;
      12'h048: return 32'h0000_00FF;
      12'h060: return 32'h0000_01FF;
      12'h064, 12'h068, 12'h06C, 12'h070: return 32'hFFFF_FFFF;
      default: begin
        if (addr >= 12'h030 && addr <= 12'h044) begin
          return 32'h0FFF_FFFF;
        end
        return 32'h0FFF_0FFF;
      end
    endcase
  endfunction

  function automatic logic [31:0] stored(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] value;
    value = data & field_mask(addr);
    if (addr == 12'h048) begin
      for (int i = 0; i < 4; i++) begin
        if (value[2*i +: 2] == 2'd3) begin
          value[2*i +: 2] = 2'd2;
        end
      end
    end
    return value;
  endfunction

  task automatic model_defaults();
    for (int i = 0; i < 32; i++) begin
      model[i] = '0;
    end
    model[12'h010 >> 2] = 32'h0800_0800;
    model[12'h014 >> 2] = 32'h0F00_0F00;
    model[12'h018 >> 2] = 32'h0780_0780;
    model[12'h01C >> 2] = 32'h0780_0780;
    model[12'h020 >> 2] = 32'h0200_0100;
    errors_model = '0;
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // apb master
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (!pready);
    rdata = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output logic error);
    apb_access(1'b0, addr, '0, data, error);
  endtask

  task automatic config_write(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    apb_write(addr, data, error);
    check(!error, $sformatf("config write %h refused", addr));
    model[addr >> 2] = stored(addr, data);
  endtask

  // cycles from the end of the last configuration write to CFG_BUSY clear
  int unsigned busy_cycles = 0;
  logic        busy_timed = 1'b0;

  always @(posedge pclk) begin
    if (psel && penable && pready && pwrite) begin
      busy_cycles <= 0;
      busy_timed <= !u_apb.main_reset;
    end
    else if (u_apb.main_reset || !apb_rst_n) begin
      busy_timed <= 1'b0;
    end
    else if (u_apb.config_busy) begin
      busy_cycles <= busy_cycles + 1;
    end
  end

  task automatic wait_config();
    logic [31:0] status;
    logic error;
    int unsigned polls;
    polls = 0;
    do begin
      apb_read(12'h008, status, error);
      polls++;
    end while (status[1] && polls < 100);
    check(!status[1], "CFG_BUSY stays set");
    if (busy_cycles > busy_cycles_max && busy_timed) begin
      busy_cycles_max = busy_cycles;
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic logic [27:0] model_base(input int eye, input int field);
    int index;
    index = int'(model[12'h048 >> 2][2*field +: 2]);
    return model[(12'h030 >> 2) + 3 * eye + index][27:0];
  endfunction

  task automatic check_main_copy(input string when);
    check(ctrl == model[1][3:0], {when, ": CTRL copy"});
    check({cam_height, cam_width} == {model[4][27:16], model[4][11:0]}, {when, ": CAM_SIZE copy"});
    check({disp_height, disp_width} == {model[5][27:16], model[5][11:0]}, {when, ": DISP_SIZE copy"});
    check({gaze0_y, gaze0_x} == {model[6][27:16], model[6][11:0]}, {when, ": GAZE0 copy"});
    check({gaze1_y, gaze1_x} == {model[7][27:16], model[7][11:0]}, {when, ": GAZE1 copy"});
    check({radius1, radius0} == {model[8][27:16], model[8][11:0]}, {when, ": RADIUS copy"});
    check({scale1, scale0} == model[9], {when, ": SCALE copy"});
    check(buf_sel == model[12'h048 >> 2][7:0], {when, ": BUF_SEL copy"});
    check(wr_base0 == model_base(0, 0), {when, ": write base of eye 0"});
    check(rd_base0 == model_base(0, 1), {when, ": read base of eye 0"});
    check(wr_base1 == model_base(1, 2), {when, ": write base of eye 1"});
    check(rd_base1 == model_base(1, 3), {when, ": read base of eye 1"});
  endtask

  task automatic check_registers(input string when);
    logic [31:0] data;
    logic error;
    for (int a = 12'h004; a <= 12'h070; a += 4) begin
      if (a == 12'h008 || a == 12'h00C || (a >= 12'h04C && a <= 12'h05C) || a == 12'h028 || a == 12'h02C) begin
        continue;
      end
      apb_read(12'(a), data, error);
      check(!error && data == model[a >> 2], $sformatf("%s: register %h reads %h, expected %h", when, a, data,
                                                      model[a >> 2]));
    end
  endtask

  task automatic random_config_write();
    logic [11:0] addr;
    int pick;
    pick = $urandom_range(0, 13);
    if (pick < 8) begin
      addr = CONFIG_ADDR[pick];
    end
    else begin
      addr = 12'h030 + 12'(4 * (pick - 8));
    end
    config_write(addr, $urandom);
  endtask

  // backdoor read of a mesh word through the arbiter's port
  task automatic mesh_peek(input logic eye, input logic [7:0] addr, output logic [127:0] data);
    @(posedge clk);
    mesh_read <= 1'b1;
    mesh_eye <= eye;
    mesh_addr <= addr;
    @(posedge clk);
    mesh_read <= 1'b0;
    repeat (3) @(posedge clk);
    data = mesh_rdata;
  endtask

  task automatic mesh_commit(input logic eye, input logic [7:0] word, input logic [127:0] data,
                             input logic expect_ok);
    logic error;
    logic [31:0] address;
    logic [31:0] unused;
    apb_write(12'h060, {23'd0, eye, word}, error);
    model[12'h060 >> 2] = {23'd0, eye, word};
    for (int i = 0; i < 3; i++) begin
      apb_write(12'(12'h064 + 4 * i), data[32*i +: 32], error);
      model[(12'h064 >> 2) + i] = data[32*i +: 32];
    end
    apb_write(12'h070, data[127:96], error);
    check(error == !expect_ok, $sformatf("commit to eye %0d word %0d answered %0d", eye, word, error));
    model[12'h070 >> 2] = data[127:96];
    if (!error) begin
      mesh_model[eye][word] = data;
      model[12'h060 >> 2] = {23'd0, eye, word + 8'd1};
      commits_ok++;
    end
    else begin
      commits_refused++;
    end
    apb_read(12'h060, address, error);
    check(address == model[12'h060 >> 2], "MESH_ADDR current commit");
    unused = address;
  endtask

  task automatic check_mesh(input string when);
    logic [127:0] data;
    for (int e = 0; e < 2; e++) begin
      for (int w = 0; w < 256; w++) begin
        if (mesh_known[e][w]) begin
          mesh_peek(1'(e), 8'(w), data);
          check(data == mesh_model[e][w], $sformatf("%s: mesh eye %0d word %0d", when, e, w));
        end
      end
    end
  endtask

  task automatic status_update();
    @(posedge clk);
    mesh_ready <= 2'($urandom);
    rend_active <= 2'($urandom);
    cam_active <= 2'($urandom);
    buf_active <= 8'($urandom);
    frames <= $urandom;
  endtask

  task automatic check_status(input string when);
    logic [31:0] data;
    logic error;
    repeat (20) @(posedge pclk);
    apb_read(12'h008, data, error);
    check(data[7:2] == {mesh_ready, rend_active, cam_active} && !data[0],
          $sformatf("%s: STATUS %h", when, data));
    apb_read(12'h04C, data, error);
    check(data == {24'd0, buf_active}, $sformatf("%s: BUF_ACTIVE %h", when, data));
    apb_read(12'h050, data, error);
    check(data == frames, $sformatf("%s: FRAMES %h", when, data));
  endtask

  task automatic raise_errors(input logic [6:0] events);
    @(posedge clk);
    error_events <= events;
    @(posedge clk);
    error_events <= '0;
    errors_model |= events;
  endtask

  task automatic check_errors(input string when);
    logic [31:0] data;
    logic error;
    repeat (20) @(posedge pclk);
    apb_read(12'h00C, data, error);
    check(data == {25'd0, errors_model}, $sformatf("%s: ERR %h, expected %h", when, data, errors_model));
  endtask

  task automatic main_reset_pulse(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // pready stays low through each reset of the apb side
  always @(posedge pclk) begin
    if (!apb_rst_n && pready) begin
      failures++;
      $display("FAIL %0t: pready high in reset", $time);
    end
  end

  initial begin
    logic [31:0] data;
    logic error;
    logic [127:0] word;
    int unsigned seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model_defaults();
    mesh_known = '0;
    repeat (20) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (30) @(posedge pclk);

    // identity and defaults
    apb_read(12'h000, data, error);
    check(data == 32'h4650_4231 && !error, "ID");
    check_registers("after reset");
    wait_config();
    check_main_copy("after reset");

    // unmapped addresses and read-only registers
    foreach (UNMAPPED[i]) begin
      apb_read(UNMAPPED[i], data, error);
      check(error && data == 0, $sformatf("read of unmapped %h", UNMAPPED[i]));
      apb_write(UNMAPPED[i], 32'hFFFF_FFFF, error);
      check(error, $sformatf("write of unmapped %h", UNMAPPED[i]));
    end
    apb_write(12'h000, 32'h1234_5678, error);
    check(!error, "write of ID");
    apb_read(12'h000, data, error);
    check(data == 32'h4650_4231, "ID current a write");
    check_registers("after unmapped writes");

    // random configuration traffic
    for (int n = 0; n < 150; n++) begin
      random_config_write();
      if ($urandom_range(0, 9) == 0) begin
        wait_config();
        check_main_copy($sformatf("traffic %0d", n));
      end
    end
    wait_config();
    check_main_copy("after traffic");
    check_registers("after traffic");

    // status and error flags
    for (int n = 0; n < 10; n++) begin
      status_update();
      check_status($sformatf("status %0d", n));
    end
    for (int n = 0; n < 10; n++) begin
      raise_errors(7'($urandom));
      if ($urandom_range(0, 1) == 1) begin
        raise_errors(7'($urandom));
      end
      check_errors($sformatf("errors %0d", n));
      data = $urandom;
      apb_write(12'h00C, data, error);
      errors_model &= ~data[6:0];
      check_errors($sformatf("errors cleared %0d", n));
    end

    // mesh commits: accepted, refused when the eye is busy
    @(posedge clk);
    mesh_ready <= 2'b11;
    repeat (20) @(posedge pclk);
    for (int n = 0; n < 24; n++) begin
      logic eye;
      logic [7:0] w;
      eye = 1'($urandom);
      w = 8'($urandom);
      word = {$urandom, $urandom, $urandom, $urandom};
      mesh_commit(eye, w, word, 1'b1);
      mesh_known[eye][w] = 1'b1;
    end
    @(posedge clk);
    mesh_ready <= 2'b01;
    repeat (20) @(posedge pclk);
    mesh_commit(1'b1, 8'd7, '1, 1'b0);
    mesh_commit(1'b0, 8'd9, {4{32'hA5A5_0001}}, 1'b1);
    mesh_known[0][9] = 1'b1;
    check_mesh("after commits");

    // a commit racing with the eye starting: the answer matches what was written
    for (int n = 0; n < 16; n++) begin
      logic [7:0] w;
      logic [127:0] previous;
      logic [127:0] current;
      w = 8'(200 + n);
      mesh_peek(1'b0, w, previous);
      @(posedge clk);
      mesh_ready <= 2'b01;
      repeat (20) @(posedge pclk);
      word = {$urandom, $urandom, $urandom, $urandom};
      fork
        begin
          apb_write(12'h060, {23'd0, 1'b0, w}, error);
          apb_write(12'h064, word[31:0], error);
          apb_write(12'h068, word[63:32], error);
          apb_write(12'h06C, word[95:64], error);
          apb_write(12'h070, word[127:96], error);
        end
        begin
          repeat (40 + $urandom_range(0, 40)) @(posedge clk);
          mesh_ready <= 2'b00;
        end
      join
      mesh_peek(1'b0, w, current);
      if (error) begin
        check(current === previous, "refused racing commit wrote the mesh");
      end
      else begin
        check(current == word, "accepted racing commit missing");
        mesh_model[0][w] = word;
        mesh_known[0][w] = 1'b1;
      end
      model[12'h060 >> 2] = {23'd0, 1'b0, w + (error ? 8'd0 : 8'd1)};
      model[12'h064 >> 2] = word[31:0];
      model[12'h068 >> 2] = word[63:32];
      model[12'h06C >> 2] = word[95:64];
      model[12'h070 >> 2] = word[127:96];
    end
    @(posedge clk);
    mesh_ready <= 2'b11;
    repeat (20) @(posedge pclk);

    // reset of the main domain alone, in the middle of configuration traffic
    for (int n = 0; n < 6; n++) begin
      fork
        begin
          for (int k = 0; k < 12; k++) begin
            random_config_write();
          end
        end
        begin
          repeat ($urandom_range(0, 300)) @(posedge clk);
          main_reset_pulse($urandom_range(16, 80));
        end
      join
      wait_config();
      check_main_copy($sformatf("main reset %0d", n));
    end
    check_registers("after main resets");

    // a quiet main reset: the configuration is sent again on release
    for (int n = 0; n < 3; n++) begin
      main_reset_pulse($urandom_range(16, 80));
      repeat (40) @(posedge pclk);
      wait_config();
      check_main_copy($sformatf("quiet main reset %0d", n));
    end

    // status and commits while the main domain is held in reset
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (10) @(posedge pclk);
    apb_read(12'h008, data, error);
    check(data[0] && data[7:2] == 0, $sformatf("STATUS in main reset %h", data));
    apb_read(12'h050, data, error);
    check(data == 0, "FRAMES in main reset");
    mesh_commit(1'b0, 8'd3, '1, 1'b0);
    config_write(12'h024, 32'h1357_2468);
    @(posedge clk);
    rst_n <= 1'b1;
    wait_config();
    check_main_copy("after a write in main reset");
    check_status("after main reset");
    check_mesh("after main resets");

    // a commit in flight when the main domain enters reset
    for (int n = 0; n < 24; n++) begin
      logic [7:0] w;
      logic [127:0] previous;
      logic [127:0] current;
      w = 8'(100 + n);
      mesh_peek(1'b1, w, previous);
      word = {$urandom, $urandom, $urandom, $urandom};
      fork
        begin
          apb_write(12'h060, {23'd0, 1'b1, w}, error);
          apb_write(12'h064, word[31:0], error);
          apb_write(12'h068, word[63:32], error);
          apb_write(12'h06C, word[95:64], error);
          apb_write(12'h070, word[127:96], error);
        end
        begin
          repeat ($urandom_range(100, 200)) @(posedge clk);
          main_reset_pulse($urandom_range(16, 40));
        end
      join
      repeat (40) @(posedge clk);
      mesh_peek(1'b1, w, current);
      if (error) begin
        in_reset_refusals++;
        check(current === previous, "commit answered with an error wrote the mesh");
      end
      else begin
        check(current == word, "commit answered OKAY did not write the mesh");
        mesh_model[1][w] = word;
        mesh_known[1][w] = 1'b1;
      end
      model[12'h060 >> 2] = {23'd0, 1'b1, w + (error ? 8'd0 : 8'd1)};
      model[12'h064 >> 2] = word[31:0];
      model[12'h068 >> 2] = word[63:32];
      model[12'h06C >> 2] = word[95:64];
      model[12'h070 >> 2] = word[127:96];
      wait_config();
    end
    check_registers("after commits cut by main resets");

    // reset of the apb side alone: defaults reach the main domain, the mesh stays
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 10; k++) begin
        random_config_write();
      end
      raise_errors(7'h7F);
      repeat ($urandom_range(0, 20)) @(posedge pclk);
      presetn <= 1'b0;
      repeat ($urandom_range(16, 40)) @(posedge pclk);
      presetn <= 1'b1;
      model_defaults();
      repeat (20) @(posedge pclk);
      wait_config();
      check_main_copy($sformatf("apb reset %0d", n));
      check_registers($sformatf("apb reset %0d", n));
    end
    check_mesh("after apb resets");
    check_status("after apb resets");

    $display("config crossing: longest CFG_BUSY seen %0d pclk cycles", busy_cycles_max);
    $display("mesh commits: %0d accepted, %0d refused, %0d cut by a main reset", commits_ok, commits_refused,
             in_reset_refusals);
    if (failures == 0) begin
      $display("PASS tb_apb_cross");
    end
    else begin
      $fatal(1, "FAIL tb_apb_cross: %0d failures", failures);
    end
    $finish;
  end

endmodule
