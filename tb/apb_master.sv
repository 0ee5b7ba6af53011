module apb_master (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int timeout_cycles = 400;
  int error_count = 0;
  int wait_cycles = 0;

  function automatic void report(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("%t ERROR apb: %s", $time, message);
    end
  endfunction

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
  end

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    bit          compare;
    bit          check_error;
    bit          expect_error;
  } request_t;

  request_t requests [$];
  int issued = 0;
  int completed = 0;
  logic [31:0] read_data;
  logic read_error;

  // one process drives the bus, so each call site only queues its request and waits
  function automatic int post(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [31:0] mask, input bit compare, input bit check_error,
                              input bit expect_error);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.mask = mask;
    request.compare = compare;
    request.check_error = check_error;
    request.expect_error = expect_error;
    requests.push_back(request);
    issued++;
    return issued;
  endfunction

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    int ticket;
    ticket = post(1'b1, address, data, '0, 1'b0, 1'b1, expect_error);
    wait (completed >= ticket);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    int ticket;
    ticket = post(1'b0, address, '0, '0, 1'b0, 1'b1, expect_error);
    wait (completed >= ticket);
    data = read_data;
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    int ticket;
    ticket = post(1'b0, address, expected, mask, 1'b1, 1'b1, 1'b0);
    wait (completed >= ticket);
  endtask

  // an access without the error check, for the first access after a reset
  task automatic access(input logic [11:0] address, output logic [31:0] data, output logic error);
    int ticket;
    ticket = post(1'b0, address, '0, '0, 1'b0, 1'b0, 1'b0);
    wait (completed >= ticket);
    data = read_data;
    error = read_error;
  endtask

  // Inputs change 1 ns after the edge, so the slave never sees them change on its own edge. Write strobes are
  // random, since every write must update the whole register.
  initial begin
    request_t request;
    int waited;
    forever begin
      wait (requests.size() > 0);
      request = requests[0];
      @(posedge pclk);
      #1ns;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request.write;
      paddr = request.address;
      pwdata = request.data;
      pstrb = request.write ? 4'($urandom_range(15)) : 4'h0;
      @(posedge pclk);
      #1ns;
      penable = 1'b1;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
        if (waited > timeout_cycles) begin
          report($sformatf("no pready within %0d cycles at %h", timeout_cycles, request.address));
          break;
        end
      end while (pready !== 1'b1);
      wait_cycles = waited;
      read_data = prdata;
      read_error = pslverr;
      if (request.check_error && pslverr !== request.expect_error) begin
        report($sformatf("%s %h: pslverr %b, expected %0d", request.write ? "write to" : "read of", request.address,
                         pslverr, request.expect_error));
      end
      if (request.compare && (prdata & request.mask) !== (request.data & request.mask)) begin
        report($sformatf("register %h reads %h, expected %h under mask %h", request.address, prdata, request.data,
                         request.mask));
      end
      #1ns;
      psel = 1'b0;
      penable = 1'b0;
      void'(requests.pop_front());
      completed++;
    end
  end

endmodule
