module fill_pipe (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [3:0]   in_tag,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic         in_err,

  output logic         out_valid,
  output logic [3:0]   out_tag,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         out_err
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= in_tag;
    out_data <= in_data;
    out_last <= in_last;
    out_err <= in_err;
  end

endmodule
