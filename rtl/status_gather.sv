module status_gather (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  cam_frame_done,
  input  logic [1:0]  cam_proto_err,
  input  logic        write_err,
  input  logic [3:0]  slice_read_err,
  input  logic [3:0]  slice_clamp,

  output logic [15:0] cam_frames,
  output logic [6:0]  error_events
);

  logic [3:0] read_err;
  logic [3:0] read_err_last;
  logic [3:0] clamp;
  logic [3:0] clamp_last;
  logic [3:0] read_err_rise;
  logic [3:0] clamp_rise;

  // slice flags are sticky within a frame, so each rise counts once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_err <= '0;
      read_err_last <= '0;
      clamp <= '0;
      clamp_last <= '0;
    end
    else begin
      read_err <= slice_read_err;
      read_err_last <= read_err;
      clamp <= slice_clamp;
      clamp_last <= clamp;
    end
  end

  assign read_err_rise = read_err & ~read_err_last;
  assign clamp_rise = clamp & ~clamp_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_events <= '0;
      cam_frames <= '0;
    end
    else begin
      error_events <= {clamp_rise[3] | clamp_rise[2], clamp_rise[1] | clamp_rise[0], write_err,
                       read_err_rise[3] | read_err_rise[2], read_err_rise[1] | read_err_rise[0], cam_proto_err};
      if (cam_frame_done[0]) begin
        cam_frames[7:0] <= cam_frames[7:0] + 8'd1;
      end
      if (cam_frame_done[1]) begin
        cam_frames[15:8] <= cam_frames[15:8] + 8'd1;
      end
    end
  end

endmodule
