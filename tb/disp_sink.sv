module disp_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] cycle,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast,
  input  logic        tuser
);

  localparam int FRAME_STRIDE = 1 << 24;
  localparam int NONE = -1;
  localparam int UNCHECKED = -2;

  int eye = 0;
  int width = 256;
  int height = 4;
  int ready_percent = 100;
  bit stall = 0;

  // expected frames from the queue, then the default
  logic [31:0] pixels [int];
  int expected [$];
  int default_frame = NONE;

  int current = NONE;
  bit current_queued = 0;
  bit in_frame = 0;
  int line = 0;
  int column = 0;

  logic [63:0] held_data;
  logic held_last;
  logic held_user;
  bit stalled = 0;

  int error_count = 0;
  int frames_done = 0;
  int frames_abandoned = 0;
  longint beats = 0;
  longint first_beat = -1;
  longint last_beat = -1;

  function automatic void report(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("%t ERROR disp%0d: %s", $time, eye, message);
    end
  endfunction

  function automatic void load(input string file_name, input int frame);
    logic [31:0] image [int];
    $readmemh(file_name, image);
    if (image.size() != width * height) begin
      report($sformatf("%s holds %0d pixels, expected %0d", file_name, image.size(), width * height));
    end
    foreach (image[k]) begin
      pixels[frame * FRAME_STRIDE + k] = image[k];
    end
  endfunction

  function automatic void expect_frame(input int frame);
    expected.push_back(frame);
  endfunction

  function automatic void reset_counters();
    beats = 0;
    first_beat = -1;
    last_beat = -1;
  endfunction

  // beats taken in the frame in progress
  function automatic int frame_beats();
    return in_frame ? line * (width / 2) + column : 0;
  endfunction

  function automatic void start_frame(input logic [63:0] data, input logic user);
    if (!user) begin
      report($sformatf("frame starts without tuser, data %h", data));
    end
    in_frame = 1;
    line = 0;
    column = 0;
    current_queued = expected.size() > 0;
    current = current_queued ? expected.pop_front() : default_frame;
    $display("%t disp%0d frame %0d starts, checked against %0d", $time, eye, frames_done, current);
    if (current == NONE) begin
      report("a frame starts while none is expected");
    end
  endfunction

  function automatic void check_beat(input logic [63:0] data, input logic last, input logic user);
    int half;
    int index;
    logic [31:0] left;
    logic [31:0] right;
    half = width / 2;
    if (!in_frame) begin
      start_frame(data, user);
    end
    else if (user) begin
      report($sformatf("tuser at line %0d beat %0d inside a frame", line, column));
    end
    if (last != (column == half - 1)) begin
      report($sformatf("tlast %0d at line %0d beat %0d of %0d", last, line, column, half));
    end
    if (current >= 0) begin
      index = current * FRAME_STRIDE + line * width + column;
      if (!pixels.exists(index + half)) begin
        report($sformatf("frame %0d has no expected pixel at line %0d", current, line));
      end
      else begin
        left = pixels[index];
        right = pixels[index + half];
        if (data !== {right, left}) begin
          report($sformatf("frame %0d line %0d columns %0d and %0d: got %h %h, expected %h %h", current, line,
                           column, half + column, data[31:0], data[63:32], left, right));
        end
      end
    end
    column++;
    if (column == half) begin
      column = 0;
      line++;
      if (line == height) begin
        $display("%t disp%0d frame %0d ends", $time, eye, frames_done);
        in_frame = 0;
        frames_done++;
      end
    end
  endfunction

  initial begin
    tready = 1'b0;
  end

  // a reset of the main domain abandons the frame, which then starts again from its first beat
  always @(posedge clk) begin
    if (!rst_n) begin
      if (in_frame) begin
        frames_abandoned++;
        if (current_queued) begin
          expected.push_front(current);
        end
      end
      in_frame = 0;
      stalled = 0;
    end
    else begin
      if (stalled && (tvalid !== 1'b1 || tdata !== held_data || tlast !== held_last || tuser !== held_user)) begin
        report($sformatf("beat changed before it was taken: valid %b data %h, held %h", tvalid, tdata, held_data));
      end
      if (tvalid && tready) begin
        beats++;
        if (first_beat < 0) begin
          first_beat = longint'(cycle);
        end
        last_beat = longint'(cycle);
        check_beat(tdata, tlast, tuser);
      end
      stalled = tvalid && !tready;
      held_data = tdata;
      held_last = tlast;
      held_user = tuser;
    end
    tready <= !stall && $urandom_range(99) < ready_percent;
  end

endmodule
