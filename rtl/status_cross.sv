module status_cross (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  mesh_ready,
  input  logic [1:0]  rend_active,
  input  logic [1:0]  cam_active,
  input  logic [7:0]  buf_active,
  input  logic [31:0] frames,
  input  logic [6:0]  error_events,

  input  logic        pclk,
  input  logic        prst_n,
  input  logic        main_reset,
  output logic [1:0]  apb_mesh_ready,
  output logic [1:0]  apb_rend_active,
  output logic [1:0]  apb_cam_active,
  output logic [7:0]  apb_buf_active,
  output logic [31:0] apb_frames,
  output logic [6:0]  apb_error_set
);

  localparam int WIDTH = 2 + 2 + 2 + 8 + 32 + 7;

  logic             send_idle;
  logic             launch;
  logic [6:0]       errors_pending;
  logic [WIDTH-1:0] send_data;
  logic [WIDTH-1:0] recv_data;
  logic             recv_valid;
  logic [1:0]       next_mesh_ready;
  logic [1:0]       next_rend_active;
  logic [1:0]       next_cam_active;
  logic [7:0]       next_buf_active;
  logic [31:0]      next_frames;
  logic [6:0]       next_errors;

  // error events gathered between two transfers
  assign launch = rst_n && send_idle;
  assign send_data = {mesh_ready, rend_active, cam_active, buf_active, frames, errors_pending | error_events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_pending <= '0;
    end
    else if (launch) begin
      errors_pending <= '0;
    end
    else begin
      errors_pending <= errors_pending | error_events;
    end
  end

  request_cross #(
    .WIDTH (WIDTH)
  ) u_cross (
    .send_clk   (clk),
    .send_rst_n (rst_n),
    .send_start (1'b1),
    .send_data  (send_data),
    .send_idle  (send_idle),
    .send_done  (),
    .recv_clk   (pclk),
    .recv_valid (recv_valid),
    .recv_data  (recv_data)
  );

  assign {next_mesh_ready, next_rend_active, next_cam_active, next_buf_active, next_frames, next_errors} = recv_data;

  // apb-side copy, showing reset values while the main domain is in reset
  always_ff @(posedge pclk) begin
    if (!prst_n || main_reset) begin
      apb_mesh_ready <= '0;
      apb_rend_active <= '0;
      apb_cam_active <= '0;
      apb_buf_active <= '0;
      apb_frames <= '0;
    end
    else if (recv_valid) begin
      apb_mesh_ready <= next_mesh_ready;
      apb_rend_active <= next_rend_active;
      apb_cam_active <= next_cam_active;
      apb_buf_active <= next_buf_active;
      apb_frames <= next_frames;
    end
  end

  assign apb_error_set = prst_n && recv_valid ? next_errors : 7'd0;

endmodule
