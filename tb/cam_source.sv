module cam_source (
  input  logic        clk,
  input  logic [63:0] cycle,
  output logic [31:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic        tuser
);

  // protocol faults
  localparam int CLEAN = 0;
  localparam int EXTRA_USER = 1;
  localparam int EARLY_LAST = 2;
  localparam int MISSING_LAST = 3;

  typedef struct {
    int frame;
    int first;
    int fault;
    int fault_index;
  } job_t;

  int width = 32;
  int height = 8;
  int gap_percent = 0;
  bit hold = 0;

  logic [31:0] pixels [int];
  job_t jobs [$];
  job_t job;
  bit busy = 0;
  int index = 0;

  // lines that complete a level-1 line take at most four beats in any five cycles
  bit throttle_check = 0;
  int recent_lines [5] = '{-1, -1, -1, -1, -1};
  int error_count = 0;

  longint accepted = 0;
  longint first_accept = -1;
  longint last_accept = -1;
  int jobs_done = 0;

  // frames of the file follow each other in raster order
  function automatic void load(input string file_name);
    pixels.delete();
    $readmemh(file_name, pixels);
  endfunction

  // one frame from pixel first onwards, with an optional protocol fault on one beat
  function automatic void send(input int frame, input int first = 0, input int fault = CLEAN,
                               input int fault_index = -1);
    job_t next;
    next.frame = frame;
    next.first = first;
    next.fault = fault;
    next.fault_index = fault_index;
    jobs.push_back(next);
  endfunction

  function automatic bit done();
    return !busy && jobs.size() == 0 && !tvalid;
  endfunction

  function automatic void reset_counters();
    accepted = 0;
    first_accept = -1;
    last_accept = -1;
  endfunction

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    tuser = 1'b0;
  end

  function automatic bit throttled(input int line);
    return line >= 0 && ((line >= 2 && line % 2 == 0) || line == height - 1);
  endfunction

  always @(posedge clk) begin : intake
    logic [31:0] data;
    logic last;
    logic user;
    for (int k = 4; k > 0; k--) begin
      recent_lines[k] = recent_lines[k - 1];
    end
    recent_lines[0] = tvalid && tready ? index / width : -1;
    if (throttle_check && throttled(recent_lines[0]) && throttled(recent_lines[1]) && throttled(recent_lines[2]) &&
        throttled(recent_lines[3]) && throttled(recent_lines[4])) begin
      error_count++;
      if (error_count <= 20) begin
        $display("%t ERROR %m: five beats of line %0d taken in five cycles", $time, recent_lines[0]);
      end
    end
    if (tvalid && tready) begin
      accepted++;
      if (first_accept < 0) begin
        first_accept = longint'(cycle);
      end
      last_accept = longint'(cycle);
      index++;
      if (index == width * height) begin
        busy = 0;
        jobs_done++;
      end
    end

    if (!tvalid || tready) begin
      if (!busy && jobs.size() > 0) begin
        job = jobs.pop_front();
        index = job.first;
        busy = 1;
      end
      if (busy && !hold && $urandom_range(99) >= gap_percent) begin
        data = pixels[job.frame * width * height + index];
        last = (index % width) == width - 1;
        user = index == 0;
        if (index == job.fault_index) begin
          case (job.fault)
            EXTRA_USER: user = 1'b1;
            EARLY_LAST: last = 1'b1;
            MISSING_LAST: last = 1'b0;
            default: ;
          endcase
        end
        tvalid <= 1'b1;
        tdata <= data;
        tlast <= last;
        tuser <= user;
      end
      else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
