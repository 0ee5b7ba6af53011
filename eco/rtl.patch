diff -ruN orig/rtl/apb_regs.sv new/rtl/apb_regs.sv
--- orig/rtl/apb_regs.sv
+++ new/rtl/apb_regs.sv
@@ -36,7 +36,7 @@
   input  logic [1:0]   status_cam_active,
   input  logic [7:0]   status_buf_active,
   input  logic [31:0]  status_frames,
-  input  logic [6:0]   error_set,
+  input  logic [8:0]   error_set,
 
   output logic         commit_start,
   output logic [136:0] commit_data,
@@ -84,8 +84,8 @@
   logic             config_write;
   logic             dirty;
   logic             config_busy;
-  logic [6:0]       errors;
-  logic [6:0]       errors_clear;
+  logic [8:0]       errors;
+  logic [8:0]       errors_clear;
   logic [8:0]       mesh_addr;
   logic [3:0][31:0] mesh_data;
   logic             commit_write;
@@ -164,7 +164,7 @@
       ADDR_CTRL:       read_data = {28'd0, ctrl};
       ADDR_STATUS:     read_data = {24'd0, status_mesh_ready, status_rend_active, status_cam_active,
                                     config_busy, main_reset};
-      ADDR_ERR:        read_data = {25'd0, errors};
+      ADDR_ERR:        read_data = {23'd0, errors};
       ADDR_CAM_SIZE:   read_data = {4'd0, cam_height, 4'd0, cam_width};
       ADDR_DISP_SIZE:  read_data = {4'd0, disp_height, 4'd0, disp_width};
       ADDR_GAZE0:      read_data = {4'd0, gaze0_y, 4'd0, gaze0_x};
@@ -347,7 +347,7 @@
   end
 
   // error flags, set wins over clear
-  assign errors_clear = write && apb_paddr == ADDR_ERR ? apb_pwdata[6:0] : 7'd0;
+  assign errors_clear = write && apb_paddr == ADDR_ERR ? apb_pwdata[8:0] : 9'd0;
 
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
diff -ruN orig/rtl/cam_path.sv new/rtl/cam_path.sv
--- orig/rtl/cam_path.sv
+++ new/rtl/cam_path.sv
@@ -23,11 +23,13 @@
   input  logic [27:0]  cfg_wr_base1,
   input  logic [1:0]   cfg_wr_sel0,
   input  logic [1:0]   cfg_wr_sel1,
+  input  logic [1:0]   cfg_refuse,
   output logic [1:0]   wr_active_sel0,
   output logic [1:0]   wr_active_sel1,
   output logic [1:0]   cam_active,
   output logic [1:0]   cam_frame_done,
   output logic [1:0]   cam_proto_err,
+  output logic [1:0]   cam_refused,
   output logic         write_err,
 
   output logic [3:0]   m_axi_awid,
@@ -52,6 +54,7 @@
   output logic         m_axi_bready
 );
 
+  (* keep *) logic [1:0] cam_enable;
   logic [1:0]       room;
   logic [1:0]       drained;
   logic [1:0]       writer_idle;
@@ -77,6 +80,11 @@
 
   assign drained = pyramid_idle & writer_idle;
 
+  // The frame-buffer guard gates each camera's enable, so that a refused first beat is discarded as one of a
+  // disabled camera. The gated enable is kept as a net of its own, so that the frame start behind it keeps the
+  // depth that it had without the guard.
+  assign cam_enable = cfg_cam_en & ~cfg_refuse;
+
   // camera ports
   cam_rx u_cam0 (
     .clk            (clk),
@@ -86,11 +94,12 @@
     .tready         (cam0_tready),
     .tlast          (cam0_tlast),
     .tuser          (cam0_tuser),
-    .cfg_enable     (cfg_cam_en[0]),
+    .cfg_enable     (cam_enable[0]),
     .cfg_width      (cfg_cam_width),
     .cfg_height     (cfg_cam_height),
     .cfg_base       (cfg_wr_base0),
     .cfg_select     (cfg_wr_sel0),
+    .cfg_refused    (cfg_cam_en[0] & cfg_refuse[0]),
     .room           (room[0]),
     .drained        (drained[0]),
     .pixel_valid    (pixel_valid[0]),
@@ -106,7 +115,8 @@
     .select         (wr_active_sel0),
     .active         (cam_active[0]),
     .frame_done     (cam_frame_done[0]),
-    .protocol_error (cam_proto_err[0])
+    .protocol_error (cam_proto_err[0]),
+    .refused        (cam_refused[0])
   );
 
   cam_rx u_cam1 (
@@ -117,11 +127,12 @@
     .tready         (cam1_tready),
     .tlast          (cam1_tlast),
     .tuser          (cam1_tuser),
-    .cfg_enable     (cfg_cam_en[1]),
+    .cfg_enable     (cam_enable[1]),
     .cfg_width      (cfg_cam_width),
     .cfg_height     (cfg_cam_height),
     .cfg_base       (cfg_wr_base1),
     .cfg_select     (cfg_wr_sel1),
+    .cfg_refused    (cfg_cam_en[1] & cfg_refuse[1]),
     .room           (room[1]),
     .drained        (drained[1]),
     .pixel_valid    (pixel_valid[1]),
@@ -137,7 +148,8 @@
     .select         (wr_active_sel1),
     .active         (cam_active[1]),
     .frame_done     (cam_frame_done[1]),
-    .protocol_error (cam_proto_err[1])
+    .protocol_error (cam_proto_err[1]),
+    .refused        (cam_refused[1])
   );
 
   // pyramid builders
diff -ruN orig/rtl/cam_rx.sv new/rtl/cam_rx.sv
--- orig/rtl/cam_rx.sv
+++ new/rtl/cam_rx.sv
@@ -13,6 +13,7 @@
   input  logic [11:0] cfg_height,
   input  logic [27:0] cfg_base,
   input  logic [1:0]  cfg_select,
+  input  logic        cfg_refused,
 
   input  logic        room,
   input  logic        drained,
@@ -31,7 +32,8 @@
   output logic [1:0]  select,
   output logic        active,
   output logic        frame_done,
-  output logic        protocol_error
+  output logic        protocol_error,
+  output logic        refused
 );
 
   typedef enum logic [1:0] {
@@ -130,11 +132,13 @@
       abandoned <= 1'b0;
       frame_done <= 1'b0;
       protocol_error <= 1'b0;
+      refused <= 1'b0;
     end
     else begin
       state <= state_next;
       frame_done <= (state == FINISH) & (state_next == IDLE) & ~abandoned;
       protocol_error <= bad;
+      refused <= (state == IDLE) & accept & tuser & cfg_refused;
       if (beat) begin
         abandoned <= bad;
       end
diff -ruN orig/rtl/fpb_top.sv new/rtl/fpb_top.sv
--- orig/rtl/fpb_top.sv
+++ new/rtl/fpb_top.sv
@@ -108,7 +108,7 @@
   logic [1:0]        apb_cam_active;
   logic [7:0]        apb_buf_active;
   logic [31:0]       apb_frames;
-  logic [6:0]        apb_error_set;
+  logic [8:0]        apb_error_set;
   logic              commit_start;
   logic [136:0]      commit_send;
   logic              commit_idle;
@@ -141,9 +141,11 @@
   logic [1:0]        cam_active;
   logic [1:0]        cam_frame_done;
   logic [1:0]        cam_proto_err;
+  logic [1:0]        cam_refuse;
+  logic [1:0]        cam_refused;
   logic              write_err;
   logic [15:0]       cam_frames;
-  logic [6:0]        error_events;
+  logic [8:0]        error_events;
 
   logic [1:0]        eye_enable;
   logic [1:0]        eye_start;
@@ -310,6 +312,7 @@
     .rst_n          (main_rst_n),
     .cam_frame_done (cam_frame_done),
     .cam_proto_err  (cam_proto_err),
+    .cam_refused    (cam_refused),
     .write_err      (write_err),
     .slice_read_err (sts_read_err),
     .slice_clamp    (sts_clamp),
@@ -352,6 +355,13 @@
     .recv_data  (commit_data)
   );
 
+  // Frame-buffer guard: a camera's frame is refused at its first beat when WR_SEL names the buffer that its eye
+  // is rendering from, or the RD_SEL in force while the eye's rendering is enabled.
+  assign cam_refuse[0] = (eye_rend_active[0] && buf_sel[1:0] == eye_rd_active[0])
+                      || (ctrl[2] && buf_sel[1:0] == buf_sel[3:2]);
+  assign cam_refuse[1] = (eye_rend_active[1] && buf_sel[5:4] == eye_rd_active[1])
+                      || (ctrl[3] && buf_sel[5:4] == buf_sel[7:6]);
+
   // camera intake and dram writes
   cam_path u_cam (
     .clk            (clk),
@@ -374,11 +384,13 @@
     .cfg_wr_base1   (wr_base1),
     .cfg_wr_sel0    (buf_sel[1:0]),
     .cfg_wr_sel1    (buf_sel[5:4]),
+    .cfg_refuse     (cam_refuse),
     .wr_active_sel0 (wr_active_sel0),
     .wr_active_sel1 (wr_active_sel1),
     .cam_active     (cam_active),
     .cam_frame_done (cam_frame_done),
     .cam_proto_err  (cam_proto_err),
+    .cam_refused    (cam_refused),
     .write_err      (write_err),
     .m_axi_awid     (m_axi_awid),
     .m_axi_awaddr   (m_axi_awaddr),
diff -ruN orig/rtl/status_cross.sv new/rtl/status_cross.sv
--- orig/rtl/status_cross.sv
+++ new/rtl/status_cross.sv
@@ -6,7 +6,7 @@
   input  logic [1:0]  cam_active,
   input  logic [7:0]  buf_active,
   input  logic [31:0] frames,
-  input  logic [6:0]  error_events,
+  input  logic [8:0]  error_events,
 
   input  logic        pclk,
   input  logic        prst_n,
@@ -16,14 +16,15 @@
   output logic [1:0]  apb_cam_active,
   output logic [7:0]  apb_buf_active,
   output logic [31:0] apb_frames,
-  output logic [6:0]  apb_error_set
+  output logic [8:0]  apb_error_set
 );
 
-  localparam int WIDTH = 2 + 2 + 2 + 8 + 32 + 7;
+  localparam int WIDTH = 2 + 2 + 2 + 8 + 32 + 9;
 
   logic             send_idle;
   logic             launch;
-  logic [6:0]       errors_pending;
+  logic [8:0]       errors_pending;
+  logic [8:0]       send_errors;
   logic [WIDTH-1:0] send_data;
   logic [WIDTH-1:0] recv_data;
   logic             recv_valid;
@@ -32,11 +33,13 @@
   logic [1:0]       next_cam_active;
   logic [7:0]       next_buf_active;
   logic [31:0]      next_frames;
-  logic [6:0]       next_errors;
+  logic [8:0]       next_errors;
 
   // error events gathered between two transfers
   assign launch = rst_n && send_idle;
-  assign send_data = {mesh_ready, rend_active, cam_active, buf_active, frames, errors_pending | error_events};
+  // the buffer-conflict flags of release 1.1 ride above the word of 1.0, whose bits keep their places
+  assign send_errors = errors_pending | error_events;
+  assign send_data = {send_errors[8:7], mesh_ready, rend_active, cam_active, buf_active, frames, send_errors[6:0]};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -64,7 +67,8 @@
     .recv_data  (recv_data)
   );
 
-  assign {next_mesh_ready, next_rend_active, next_cam_active, next_buf_active, next_frames, next_errors} = recv_data;
+  assign {next_errors[8:7], next_mesh_ready, next_rend_active, next_cam_active, next_buf_active, next_frames,
+          next_errors[6:0]} = recv_data;
 
   // apb-side copy, showing reset values while the main domain is in reset
   always_ff @(posedge pclk) begin
@@ -84,6 +88,6 @@
     end
   end
 
-  assign apb_error_set = prst_n && recv_valid ? next_errors : 7'd0;
+  assign apb_error_set = prst_n && recv_valid ? next_errors : 9'd0;
 
 endmodule
diff -ruN orig/rtl/status_gather.sv new/rtl/status_gather.sv
--- orig/rtl/status_gather.sv
+++ new/rtl/status_gather.sv
@@ -4,12 +4,13 @@
 
   input  logic [1:0]  cam_frame_done,
   input  logic [1:0]  cam_proto_err,
+  input  logic [1:0]  cam_refused,
   input  logic        write_err,
   input  logic [3:0]  slice_read_err,
   input  logic [3:0]  slice_clamp,
 
   output logic [15:0] cam_frames,
-  output logic [6:0]  error_events
+  output logic [8:0]  error_events
 );
 
   logic [3:0] read_err;
@@ -44,7 +45,7 @@
       cam_frames <= '0;
     end
     else begin
-      error_events <= {clamp_rise[3] | clamp_rise[2], clamp_rise[1] | clamp_rise[0], write_err,
+      error_events <= {cam_refused, clamp_rise[3] | clamp_rise[2], clamp_rise[1] | clamp_rise[0], write_err,
                        read_err_rise[3] | read_err_rise[2], read_err_rise[1] | read_err_rise[0], cam_proto_err};
       if (cam_frame_done[0]) begin
         cam_frames[7:0] <= cam_frames[7:0] + 8'd1;
