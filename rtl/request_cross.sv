module request_cross #(
  parameter int WIDTH = 1,
  parameter bit HOLD = 1
) (
  input  logic             send_clk,
  input  logic             send_rst_n,
  input  logic             send_start,
  input  logic [WIDTH-1:0] send_data,
  output logic             send_idle,
  output logic             send_done,

  input  logic             recv_clk,
  output logic             recv_valid,
  output logic [WIDTH-1:0] recv_data
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             launch;
  logic [WIDTH-1:0] hold;

  sync_2ff u_request_sync (
    .clk      (recv_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (send_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // send side: request rises with the data, falls on acknowledge
  assign send_idle = !request && !acknowledge_sync;
  assign send_done = request && acknowledge_sync;
  assign launch = send_rst_n && send_start && send_idle;

  always_ff @(posedge send_clk) begin
    if (!send_rst_n) begin
      request <= 1'b0;
    end
    else if (launch) begin
      request <= 1'b1;
    end
    else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // held from launch until the request has returned to zero, so it needs no reset;
  // without HOLD the sender keeps send_data in registers while its request is up
  if (HOLD) begin : g_hold
    always_ff @(posedge send_clk) begin
      if (launch) begin
        hold <= send_data;
      end
    end
  end
  else begin : g_direct
    assign hold = send_data;
  end

  // receive side: the acknowledge follows the request in reset too, so a request
  // met during a reset of the receiving domain is answered and never replayed
  always_ff @(posedge recv_clk) begin
    acknowledge <= request_sync;
  end

  assign recv_valid = request_sync && !acknowledge;
  assign recv_data = hold;

endmodule
