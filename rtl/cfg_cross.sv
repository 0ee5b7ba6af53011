module cfg_cross (
  input  logic             pclk,
  input  logic             prst_n,
  input  logic             send_start,
  output logic             send_idle,
  input  logic [3:0]       apb_ctrl,
  input  logic [11:0]      apb_cam_width,
  input  logic [11:0]      apb_cam_height,
  input  logic [11:0]      apb_disp_width,
  input  logic [11:0]      apb_disp_height,
  input  logic [11:0]      apb_gaze0_x,
  input  logic [11:0]      apb_gaze0_y,
  input  logic [11:0]      apb_gaze1_x,
  input  logic [11:0]      apb_gaze1_y,
  input  logic [11:0]      apb_radius0,
  input  logic [11:0]      apb_radius1,
  input  logic [15:0]      apb_scale0,
  input  logic [15:0]      apb_scale1,
  input  logic [5:0][27:0] apb_buf_base,
  input  logic [7:0]       apb_buf_sel,

  input  logic             clk,
  input  logic             rst_n,
  output logic [3:0]       ctrl,
  output logic [11:0]      cam_width,
  output logic [11:0]      cam_height,
  output logic [11:0]      disp_width,
  output logic [11:0]      disp_height,
  output logic [11:0]      gaze0_x,
  output logic [11:0]      gaze0_y,
  output logic [11:0]      gaze1_x,
  output logic [11:0]      gaze1_y,
  output logic [11:0]      radius0,
  output logic [11:0]      radius1,
  output logic [15:0]      scale0,
  output logic [15:0]      scale1,
  output logic [7:0]       buf_sel,
  output logic [27:0]      wr_base0,
  output logic [27:0]      rd_base0,
  output logic [27:0]      wr_base1,
  output logic [27:0]      rd_base1
);

  localparam int WIDTH = 4 + 10 * 12 + 2 * 16 + 4 * 28 + 8;

  logic [WIDTH-1:0]  send_data;
  logic [WIDTH-1:0]  recv_data;
  logic              recv_valid;
  logic              apb_rst_n_seen;
  logic              update;
  logic [3:0][27:0]  apb_base;
  logic [3:0]        next_ctrl;
  logic [11:0]       next_cam_width;
  logic [11:0]       next_cam_height;
  logic [11:0]       next_disp_width;
  logic [11:0]       next_disp_height;
  logic [11:0]       next_gaze0_x;
  logic [11:0]       next_gaze0_y;
  logic [11:0]       next_gaze1_x;
  logic [11:0]       next_gaze1_y;
  logic [11:0]       next_radius0;
  logic [11:0]       next_radius1;
  logic [15:0]       next_scale0;
  logic [15:0]       next_scale1;
  logic [3:0][27:0]  next_base;
  logic [7:0]        next_buf_sel;

  // the selected buffer bases of each eye, in the order of the BUF_SEL fields
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      apb_base[i] = apb_buf_base[3 * (i / 2) + int'(apb_buf_sel[2*i +: 2])];
    end
  end

  assign send_data = {apb_ctrl, apb_cam_width, apb_cam_height, apb_disp_width, apb_disp_height,
                      apb_gaze0_x, apb_gaze0_y, apb_gaze1_x, apb_gaze1_y, apb_radius0, apb_radius1,
                      apb_scale0, apb_scale1, apb_base, apb_buf_sel};

  toggle_cross #(
    .WIDTH (WIDTH)
  ) u_cross (
    .send_clk   (pclk),
    .send_rst_n (prst_n),
    .send_start (send_start),
    .send_data  (send_data),
    .send_idle  (send_idle),
    .recv_clk   (clk),
    .recv_valid (recv_valid),
    .recv_data  (recv_data)
  );

  assign {next_ctrl, next_cam_width, next_cam_height, next_disp_width, next_disp_height,
          next_gaze0_x, next_gaze0_y, next_gaze1_x, next_gaze1_y, next_radius0, next_radius1,
          next_scale0, next_scale1, next_base, next_buf_sel} = recv_data;

  // apb-side reset as seen from the main domain
  sync_2ff u_apb_reset_sync (
    .clk      (clk),
    .async_in (prst_n),
    .sync_out (apb_rst_n_seen)
  );

  // the data stays held until the acknowledge has crossed back, so the copy is
  // taken a cycle after the request is seen
  // An apb reset returns the request to zero, which can replay the last transfer with the settings from before
  // the reset. The request moves a pclk cycle after prst_n, and clk runs ten times faster, so that replay lands
  // while apb_rst_n_seen is low and is dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n || !apb_rst_n_seen) begin
      update <= 1'b0;
    end
    else begin
      update <= recv_valid;
    end
  end

  // main-domain copy, reset to the register defaults with the apb side only
  // After an apb reset the streams stop at their next frame boundary without waiting for the defaults to be sent.
  // The copy survives a reset of the main domain, so a camera frame that starts just after that reset is taken in
  // with the registers' settings rather than the defaults.
  always_ff @(posedge clk) begin
    if (!apb_rst_n_seen) begin
      ctrl <= '0;
      cam_width <= 12'h800;
      cam_height <= 12'h800;
      disp_width <= 12'hF00;
      disp_height <= 12'hF00;
      gaze0_x <= 12'h780;
      gaze0_y <= 12'h780;
      gaze1_x <= 12'h780;
      gaze1_y <= 12'h780;
      radius0 <= 12'h100;
      radius1 <= 12'h200;
      scale0 <= '0;
      scale1 <= '0;
      buf_sel <= '0;
      wr_base0 <= '0;
      rd_base0 <= '0;
      wr_base1 <= '0;
      rd_base1 <= '0;
    end
    else if (update) begin
      ctrl <= next_ctrl;
      cam_width <= next_cam_width;
      cam_height <= next_cam_height;
      disp_width <= next_disp_width;
      disp_height <= next_disp_height;
      gaze0_x <= next_gaze0_x;
      gaze0_y <= next_gaze0_y;
      gaze1_x <= next_gaze1_x;
      gaze1_y <= next_gaze1_y;
      radius0 <= next_radius0;
      radius1 <= next_radius1;
      scale0 <= next_scale0;
      scale1 <= next_scale1;
      buf_sel <= next_buf_sel;
      wr_base0 <= next_base[0];
      rd_base0 <= next_base[1];
      wr_base1 <= next_base[2];
      rd_base1 <= next_base[3];
    end
  end

endmodule
