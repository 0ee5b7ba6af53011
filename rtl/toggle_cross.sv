module toggle_cross #(
  parameter int WIDTH = 1
) (
  input  logic             send_clk,
  input  logic             send_rst_n,
  input  logic             send_start,
  input  logic [WIDTH-1:0] send_data,
  output logic             send_idle,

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

  // send side: each transfer toggles the request, the data changes with it
  assign send_idle = request == acknowledge_sync;
  assign launch = send_rst_n && send_start && send_idle;

  always_ff @(posedge send_clk) begin
    if (!send_rst_n) begin
      request <= 1'b0;
    end
    else if (launch) begin
      request <= !request;
    end
  end

  // held until the acknowledge has come back, so it needs no reset
  // A reset of the send side can toggle the request once more and deliver the held data again. A receiver that
  // must not see settings from before that reset ignores recv_valid while it sees the send side in reset.
  always_ff @(posedge send_clk) begin
    if (launch) begin
      hold <= send_data;
    end
  end

  // receive side: the acknowledge follows the request in reset too, so a transfer
  // met during a reset of the receiving domain is dropped, never replayed later
  always_ff @(posedge recv_clk) begin
    acknowledge <= request_sync;
  end

  assign recv_valid = request_sync != acknowledge;
  assign recv_data = hold;

endmodule
