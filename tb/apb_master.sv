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

  // inputs change 1 ns after the edge, so the slave never sees them change on its own edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    #1ns;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? 4'hf : 4'h0;
    @(posedge pclk);
    #1ns;
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > timeout_cycles) begin
        report($sformatf("no pready within %0d cycles at %h", timeout_cycles, address));
        break;
      end
    end while (pready !== 1'b1);
    wait_cycles = waited;
    read_data = prdata;
    error = pslverr;
    #1ns;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] ignored;
    logic error;
    access(1'b1, address, data, ignored, error);
    if (error !== expect_error) begin
      report($sformatf("write of %h to %h: pslverr %b, expected %0d", data, address, error, expect_error));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    logic error;
    access(1'b0, address, '0, data, error);
    if (error !== expect_error) begin
      report($sformatf("read of %h: pslverr %b, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      report($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

endmodule
