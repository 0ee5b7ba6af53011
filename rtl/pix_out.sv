module pix_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [29:0] data,
  input  logic        sof,
  input  logic        eol,
  input  logic        eof,
  output logic        room,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [31:0] pix_data,
  output logic        pix_sof,
  output logic        pix_eol,

  output logic        done
);

  logic [29:0] data_q;
  logic        eof_q;
  logic        spare_valid;
  logic [29:0] spare_data;
  logic        spare_sof;
  logic        spare_eol;
  logic        spare_eof;
  logic        take;

  // The spare register takes the pixel that arrives while the output waits, so that the pipeline
  // stalls on a registered flag instead of on pix_ready.
  assign room = ~spare_valid;
  assign take = pix_valid & pix_ready;
  assign done = take & eof_q;
  assign pix_data = {2'b00, data_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      data_q <= '0;
      pix_sof <= 1'b0;
      pix_eol <= 1'b0;
      eof_q <= 1'b0;
      spare_valid <= 1'b0;
    end
    else if (take || !pix_valid) begin
      if (spare_valid) begin
        data_q <= spare_data;
        pix_sof <= spare_sof;
        pix_eol <= spare_eol;
        eof_q <= spare_eof;
        spare_valid <= 1'b0;
      end
      else if (load) begin
        pix_valid <= 1'b1;
        data_q <= data;
        pix_sof <= sof;
        pix_eol <= eol;
        eof_q <= eof;
      end
      else begin
        pix_valid <= 1'b0;
      end
    end
    else if (load) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load && pix_valid && !take) begin
      spare_data <= data;
      spare_sof <= sof;
      spare_eol <= eol;
      spare_eof <= eof;
    end
  end

endmodule
