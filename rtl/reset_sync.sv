module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n
);

  logic       released;
  logic [4:0] count;

  sync_2ff u_sync (
    .clk      (clk),
    .async_in (reset_in_n),
    .sync_out (released)
  );

  // hold the internal reset for 16 cycles after the synchronized release
  always_ff @(posedge clk) begin
    if (!released) begin
      count <= '0;
    end
    else if (!count[4]) begin
      count <= count + 5'd1;
    end
  end

  assign reset_n = count[4];

endmodule
