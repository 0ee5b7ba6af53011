diff -ruN orig/rtl/axi_wr.sv new/rtl/axi_wr.sv
--- orig/rtl/axi_wr.sv
+++ new/rtl/axi_wr.sv
@@ -45,15 +45,16 @@
 
   // streams 0 to 2 are levels 0 to 2 of eye 0, streams 3 to 5 those of eye 1
   logic [STREAMS-1:0]       request;
-  logic [STREAMS-1:0][1:0]  length;
+  logic [STREAMS-1:0][3:0]  length;
   logic [STREAMS-1:0][24:0] offset;
   logic [STREAMS-1:0]       grant;
   logic [STREAMS-1:0]       pop;
   logic [239:0]             head_data [STREAMS];
   logic [239:0]             beat_data;
   logic [2:0]               source;
-  logic [STREAMS-1:0][4:0]  stored;
+  logic [STREAMS-1:0][6:0]  stored;
   logic [STREAMS-1:0]       holding;
+  logic [1:0][3:0]          eye_outstanding;
 
   for (genvar e = 0; e < 2; e++) begin : g_eye
     logic [7:0]  group0;
@@ -63,15 +64,20 @@
     logic [5:0]  group2;
     logic [8:0]  row2;
 
+    // Level 0 asks for a burst once four beats are held, so that eight outstanding bursts still carry both cameras
+    // when write responses take as long as a read. Levels 1 and 2 ask with their first beat.
     write_stream #(
       .GROUP_BITS (8),
-      .ROW_BITS   (11)
+      .ROW_BITS   (11),
+      .DEPTH      (4),
+      .THRESHOLD  (4)
     ) u_level0 (
       .clk        (clk),
       .rst_n      (rst_n),
       .scan_en    (scan_en),
       .restart    (restart[e]),
       .last_group (last_column[e][10:3]),
+      .flush      (eye_outstanding[e] == 4'd0),
       .in_valid   (level0_valid[e]),
       .in_pixel   (level0_pixel[e]),
       .request    (request[3*e]),
@@ -88,13 +94,16 @@
 
     write_stream #(
       .GROUP_BITS (7),
-      .ROW_BITS   (10)
+      .ROW_BITS   (10),
+      .DEPTH      (2),
+      .THRESHOLD  (1)
     ) u_level1 (
       .clk        (clk),
       .rst_n      (rst_n),
       .scan_en    (scan_en),
       .restart    (restart[e]),
       .last_group (last_column[e][10:4]),
+      .flush      (eye_outstanding[e] == 4'd0),
       .in_valid   (level1_valid[e]),
       .in_pixel   (level1_pixel[e]),
       .request    (request[3*e+1]),
@@ -111,13 +120,16 @@
 
     write_stream #(
       .GROUP_BITS (6),
-      .ROW_BITS   (9)
+      .ROW_BITS   (9),
+      .DEPTH      (2),
+      .THRESHOLD  (1)
     ) u_level2 (
       .clk        (clk),
       .rst_n      (rst_n),
       .scan_en    (scan_en),
       .restart    (restart[e]),
       .last_group (last_column[e][10:5]),
+      .flush      (eye_outstanding[e] == 4'd0),
       .in_valid   (level2_valid[e]),
       .in_pixel   (level2_pixel[e]),
       .request    (request[3*e+2]),
@@ -137,15 +149,16 @@
     assign offset[3*e+1] = {3'b100, row1, group1, 5'd0};
     assign offset[3*e+2] = {5'b10100, row2, group2, 5'd0};
 
-    // room for every pixel that the intake and the pyramid may still deliver
+    // room for every pixel that the intake and the pyramid may still deliver: four beats and the packing register
+    // at level 0, two beats and the packing register at levels 1 and 2
     logic [6:0] need0;
     logic [6:0] need1;
     logic [6:0] need2;
 
-    assign need0 = {2'd0, stored[3*e]} + 7'd3;
-    assign need1 = {2'd0, stored[3*e+1]} + {3'd0, pending1[e]} + 7'd5;
-    assign need2 = {2'd0, stored[3*e+2]} + {3'd0, pending2[e]} + {4'd0, pending1[e][3:1]} + 7'd8;
-    assign room[e] = (need0 <= 7'd23) & (need1 <= 7'd23) & (need2 <= 7'd23);
+    assign need0 = stored[3*e] + 7'd3;
+    assign need1 = stored[3*e+1] + {3'd0, pending1[e]} + 7'd5;
+    assign need2 = stored[3*e+2] + {3'd0, pending2[e]} + {4'd0, pending1[e][3:1]} + 7'd8;
+    assign room[e] = (need0 <= 7'd39) & (need1 <= 7'd23) & (need2 <= 7'd23);
   end
 
   // round-robin grant, one burst at a time
@@ -154,7 +167,7 @@
   logic [2:0]  order_count;
   logic        stage_valid;
   logic        stage_eye;
-  logic [1:0]  stage_length;
+  logic [3:0]  stage_length;
   logic [24:0] stage_offset;
   logic        allow;
   logic [2:0]  chosen;
@@ -225,7 +238,7 @@
   always_ff @(posedge clk) begin
     if (stage_valid & ~m_axi_awvalid) begin
       m_axi_awaddr <= {base[stage_eye] + {15'd0, stage_offset[24:12]}, stage_offset[11:0]};
-      m_axi_awlen <= {7'd0, stage_length[1]};
+      m_axi_awlen <= {4'd0, stage_length};
     end
   end
 
@@ -241,12 +254,10 @@
   logic [1:0]  order_write;
   logic [1:0]  order_read;
   logic [2:0]  order_stream [4];
-  logic [1:0]  order_length [4];
-  logic        beat;
+  logic [3:0]  order_length [4];
+  logic [3:0]  beat;
   logic        load;
   logic        order_pop;
-  logic [2:0]  order_kept;
-  logic [2:0]  order_popped;
 
   assign source = order_stream[order_read];
 
@@ -256,19 +267,26 @@
       beat_data = beat_data | head_data[t];
     end
   end
-  assign load = (order_count != 3'd0) & (~m_axi_wvalid | m_axi_wready);
-  assign order_pop = load & (beat | (order_length[order_read] == 2'd1));
 
-  // m_axi_wready comes late in the cycle, so it only picks one of two counts made ahead
-  assign order_kept = order_count + {2'd0, allow & found};
-  assign order_popped = order_kept - 3'd1;
+  // Beats go out through two output entries. An entry loads while the other is on the channel, so that
+  // m_axi_wready, which comes late in the cycle, reaches only the entry pointers and counts, and no wide register.
+  logic [1:0][239:0] entry;
+  logic [1:0]        entry_last;
+  logic              entry_write;
+  logic              entry_read;
+  logic [1:0]        entry_count;
+  logic              take;
+
+  assign load = (order_count != 3'd0) & (entry_count != 2'd2);
+  assign order_pop = load & (beat == order_length[order_read]);
+  assign take = m_axi_wvalid & m_axi_wready;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       order_write <= 2'd0;
       order_read <= 2'd0;
       order_count <= 3'd0;
-      beat <= 1'b0;
+      beat <= 4'd0;
     end
     else begin
       if (allow & found) begin
@@ -276,12 +294,12 @@
       end
       if (order_pop) begin
         order_read <= order_read + 2'd1;
-        beat <= 1'b0;
+        beat <= 4'd0;
       end
       else if (load) begin
-        beat <= 1'b1;
+        beat <= beat + 4'd1;
       end
-      order_count <= order_pop ? order_popped : order_kept;
+      order_count <= order_count + {2'd0, allow & found} - {2'd0, order_pop};
     end
   end
 
@@ -297,32 +315,49 @@
     pop[source] = load;
   end
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      m_axi_wvalid <= 1'b0;
-    end
-    else if (~m_axi_wvalid | m_axi_wready) begin
-      m_axi_wvalid <= (order_count != 3'd0);
+  // the entries load whole beats behind their own clock gates, so they need no hold multiplexers
+  for (genvar n = 0; n < 2; n++) begin : g_entry
+    logic entry_clk;
+
+    clock_gate u_entry_gate (
+      .clk         (clk),
+      .enable      (load & (entry_write == 1'(n))),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      entry[n] <= beat_data;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (load) begin
-      for (int k = 0; k < 8; k++) begin
-        m_axi_wdata[32*k +: 32] <= {2'b00, beat_data[30*k +: 30]};
+    if (!rst_n) begin
+      entry_write <= 1'b0;
+      entry_read <= 1'b0;
+      entry_count <= 2'd0;
+      entry_last <= 2'b00;
+      m_axi_wvalid <= 1'b0;
+    end
+    else begin
+      if (load) begin
+        entry_last[entry_write] <= order_pop;
       end
+      entry_write <= entry_write ^ load;
+      entry_read <= entry_read ^ take;
+      entry_count <= entry_count + {1'b0, load} - {1'b0, take};
+      m_axi_wvalid <= (entry_count + {1'b0, load} - {1'b0, take}) != 2'd0;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      m_axi_wlast <= 1'b0;
-    end
-    else if (load) begin
-      m_axi_wlast <= order_pop;
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      m_axi_wdata[32*k +: 32] = {2'b00, entry[entry_read][30*k +: 30]};
     end
   end
 
+  assign m_axi_wlast = entry_last[entry_read];
+
   assign m_axi_wstrb = '1;
 
   // write responses, in the order of the addresses
@@ -331,7 +366,6 @@
   logic [7:0] response_eye;
   logic [2:0] issue_pointer;
   logic [2:0] response_pointer;
-  logic [1:0][3:0] eye_outstanding;
   logic       done_eye;
 
   always_ff @(posedge clk) begin
diff -ruN orig/rtl/fpb_slice.sv new/rtl/fpb_slice.sv
--- orig/rtl/fpb_slice.sv
+++ new/rtl/fpb_slice.sv
@@ -135,22 +135,22 @@
   );
 
   // status
+  // The source's event pulses come from gated registers, which keep their last value while the gate is closed, so a
+  // pulse is taken only in the cycle after an edge of the gated clock.
+  logic src_fresh;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      src_fresh <= 1'b0;
       sts_idle <= 1'b0;
       sts_read_err <= 1'b0;
       sts_clamp <= 1'b0;
     end
     else begin
+      src_fresh <= slice_enable;
       sts_idle <= ~(cfg_start | start_q | mix_busy | src_busy | src_reads_pending);
-      if (cfg_start) begin
-        sts_read_err <= 1'b0;
-        sts_clamp <= 1'b0;
-      end
-      else begin
-        sts_read_err <= sts_read_err | src_read_err;
-        sts_clamp <= sts_clamp | src_clamp;
-      end
+      sts_read_err <= src_read_err & src_fresh;
+      sts_clamp <= src_clamp & src_fresh;
     end
   end
 
diff -ruN orig/rtl/sample_coarse.sv new/rtl/sample_coarse.sv
--- orig/rtl/sample_coarse.sv
+++ new/rtl/sample_coarse.sv
@@ -1,7 +1,10 @@
 module sample_coarse
   import fpb_pkg::*;
 #(
-  parameter int DEPTH = 8
+  parameter int DEPTH = 8,
+  // the walker takes every level-2 piece of a chunk before its level-1 pieces, so up to 16 level-2 samples must
+  // leave their slots while collapse waits for level 1, and this queue holds them all
+  parameter int DEPTH_TWO = 16
 )
 (
   input  logic                          clk,
@@ -58,7 +61,6 @@
   logic [1:0]              uncommanded;
   logic [1:0][1:0]         emit_slot;
   logic [1:0]              emit_pass_last;
-  logic [1:0][3:0]         used;
   logic [1:0]              credit;
 
   // level choice and coordinates
@@ -167,6 +169,9 @@
   // per level: one stepper command per filled slot in slot order, pointers, queue credit
   for (genvar i = 0; i < 2; i++) begin : g_level
     localparam int SAMPLES = 64 >> i;
+    localparam int PLACES = i == 0 ? DEPTH : DEPTH_TWO;
+    localparam int USED_BITS = $clog2(PLACES + 1);
+    logic [USED_BITS-1:0] used;
     logic [2:0] cmd_ptr;
     logic [2:0] emit_ptr;
     logic [2:0] free_ptr;
@@ -212,19 +217,19 @@
     assign drained[i] = stepper_idle[i] && !uncommanded[i];
 
     // a sample is taken only with a queue place reserved for it, so a stalled stream never blocks the other
-    assign credit[i] = used[i] != 4'(DEPTH);
+    assign credit[i] = used != USED_BITS'(PLACES);
     assign eligible[i] = sample_valid[i] && credit[i];
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
-        used[i] <= 4'd0;
+        used <= '0;
       end
       else begin
-        used[i] <= used[i] + 4'(sample_valid[i] && sample_ready[i]) - 4'(take[i]);
+        used <= used + USED_BITS'(sample_valid[i] && sample_ready[i]) - USED_BITS'(take[i]);
       end
     end
 
-    assign idle[i] = drained[i] && used[i] == 4'd0;
+    assign idle[i] = drained[i] && used == '0;
   end
 
   // round robin between the two levels
@@ -308,12 +313,13 @@
     end
     else begin : g_lower
       logic pending;
-      logic refresh;
+      logic waiting;
+      // a stage-e read still waiting for its grant will replace the held word, so it counts as read
       assign pending = c_valid && c_need[x] && c_two == b_two;
-      assign refresh = read_grant[x] && e_two == b_two;
-      assign after_row = pending ? c_row[x] : refresh ? e_row[x / 2] : keep_row[b_two][x];
-      assign after_group = pending ? c_group[x] : refresh ? e_group[x / 2] : keep_group[b_two][x];
-      assign after_valid = !lower_block[b_two] && (pending || refresh || keep_valid[b_two][x]);
+      assign waiting = e_valid && e_need[x / 2] && e_two == b_two;
+      assign after_row = pending ? c_row[x] : waiting ? e_row[x / 2] : keep_row[b_two][x];
+      assign after_group = pending ? c_group[x] : waiting ? e_group[x / 2] : keep_group[b_two][x];
+      assign after_valid = !lower_block[b_two] && (pending || waiting || keep_valid[b_two][x]);
     end
 
     assign b_need[x] = b_used[x] && !(after_valid && after_row == b_row[x] && after_group == b_group[x]);
@@ -531,10 +537,11 @@
 
   // output queues; their places were reserved when the samples were taken
   for (genvar i = 0; i < 2; i++) begin : g_queue
+    localparam int PLACES = i == 0 ? DEPTH : DEPTH_TWO;
     logic [30:0] head;
 
     sample_queue #(
-      .DEPTH (DEPTH),
+      .DEPTH (PLACES),
       .WIDTH (31)
     ) u_queue (
       .clk        (clk),
diff -ruN orig/rtl/status_gather.sv new/rtl/status_gather.sv
--- orig/rtl/status_gather.sv
+++ new/rtl/status_gather.sv
@@ -14,39 +14,28 @@
 );
 
   logic [3:0] read_err;
-  logic [3:0] read_err_last;
   logic [3:0] clamp;
-  logic [3:0] clamp_last;
-  logic [3:0] read_err_rise;
-  logic [3:0] clamp_rise;
 
-  // slice flags are sticky within a frame, so each rise counts once
+  // slice events are one-cycle pulses, each of which sets its flag
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_err <= '0;
-      read_err_last <= '0;
       clamp <= '0;
-      clamp_last <= '0;
     end
     else begin
       read_err <= slice_read_err;
-      read_err_last <= read_err;
       clamp <= slice_clamp;
-      clamp_last <= clamp;
     end
   end
 
-  assign read_err_rise = read_err & ~read_err_last;
-  assign clamp_rise = clamp & ~clamp_last;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_events <= '0;
       cam_frames <= '0;
     end
     else begin
-      error_events <= {cam_refused, clamp_rise[3] | clamp_rise[2], clamp_rise[1] | clamp_rise[0], write_err,
-                       read_err_rise[3] | read_err_rise[2], read_err_rise[1] | read_err_rise[0], cam_proto_err};
+      error_events <= {cam_refused, clamp[3] | clamp[2], clamp[1] | clamp[0], write_err, read_err[3] | read_err[2],
+                       read_err[1] | read_err[0], cam_proto_err};
       if (cam_frame_done[0]) begin
         cam_frames[7:0] <= cam_frames[7:0] + 8'd1;
       end
diff -ruN orig/rtl/write_stream.sv new/rtl/write_stream.sv
--- orig/rtl/write_stream.sv
+++ new/rtl/write_stream.sv
@@ -1,18 +1,21 @@
 module write_stream #(
   parameter int GROUP_BITS = 8,
-  parameter int ROW_BITS = 11
+  parameter int ROW_BITS = 11,
+  parameter int DEPTH = 2,
+  parameter int THRESHOLD = 2
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic                  scan_en,
   input  logic                  restart,
   input  logic [GROUP_BITS-1:0] last_group,
+  input  logic                  flush,
 
   input  logic                  in_valid,
   input  logic [29:0]           in_pixel,
 
   output logic                  request,
-  output logic [1:0]            length,
+  output logic [3:0]            length,
   output logic [GROUP_BITS-1:0] group,
   output logic [ROW_BITS-1:0]   row,
   input  logic                  grant,
@@ -21,21 +24,26 @@
   input  logic                  pop,
   output logic [239:0]          head_data,
 
-  output logic [4:0]            stored,
+  output logic [6:0]            stored,
   output logic                  holding
 );
 
-  logic [29:0]  pack [7];
-  logic [239:0] slot0;
-  logic [239:0] slot1;
-  logic         write_pointer;
-  logic         read_pointer;
-  logic [2:0]   lane;
-  logic [2:0]   position;
-  logic [1:0]   count;
-  logic [1:0]   avail;
-  logic         complete;
-  logic         row_done;
+  localparam int SLOT_BITS = $clog2(DEPTH);
+
+  logic [29:0]             pack [7];
+  logic [DEPTH-1:0][239:0] slot;
+  logic [SLOT_BITS-1:0]    write_pointer;
+  logic [SLOT_BITS-1:0]    read_pointer;
+  logic [2:0]              lane;
+  logic [2:0]              position;
+  logic [SLOT_BITS:0]      count;
+  logic [SLOT_BITS:0]      avail;
+  logic                    complete;
+  logic                    tail;
+  logic [4:0]              reach;
+  logic                    full;
+  logic [3:0]              span;
+  logic                    full_q;
 
   // packing, eight pixels to a beat; a restart comes with the first pixel of a frame
   assign position = restart ? 3'd0 : lane;
@@ -59,57 +67,73 @@
   end
 
   logic [239:0] beat;
-  logic         slot0_clk;
-  logic         slot1_clk;
 
   assign beat = {in_pixel, pack[6], pack[5], pack[4], pack[3], pack[2], pack[1], pack[0]};
 
-  clock_gate u_slot0_gate (
-    .clk         (clk),
-    .enable      (complete & ~write_pointer),
-    .test_enable (scan_en),
-    .gated_clk   (slot0_clk)
-  );
-
-  clock_gate u_slot1_gate (
-    .clk         (clk),
-    .enable      (complete & write_pointer),
-    .test_enable (scan_en),
-    .gated_clk   (slot1_clk)
-  );
+  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
+    logic slot_clk;
 
-  always_ff @(posedge slot0_clk) begin
-    slot0 <= beat;
-  end
+    clock_gate u_slot_gate (
+      .clk         (clk),
+      .enable      (complete & (write_pointer == SLOT_BITS'(s))),
+      .test_enable (scan_en),
+      .gated_clk   (slot_clk)
+    );
 
-  always_ff @(posedge slot1_clk) begin
-    slot1 <= beat;
+    always_ff @(posedge slot_clk) begin
+      slot[s] <= beat;
+    end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      write_pointer <= 1'b0;
-      read_pointer <= 1'b0;
+      write_pointer <= '0;
+      read_pointer <= '0;
       lane <= 3'd0;
-      count <= 2'd0;
-      avail <= 2'd0;
+      count <= '0;
+      avail <= '0;
     end
     else begin
       lane <= position + {2'd0, in_valid};
-      write_pointer <= write_pointer ^ complete;
-      read_pointer <= read_pointer ^ pop;
-      count <= count + {1'b0, complete} - {1'b0, pop};
-      avail <= avail + {1'b0, complete} - (grant ? length : 2'd0);
+      write_pointer <= write_pointer + SLOT_BITS'(complete);
+      read_pointer <= read_pointer + SLOT_BITS'(pop);
+      count <= count + (SLOT_BITS + 1)'(complete) - (SLOT_BITS + 1)'(pop);
+      avail <= (grant ? (full ? avail - (SLOT_BITS + 1)'(span) - 1'b1 : '0) : avail) + (SLOT_BITS + 1)'(complete);
     end
   end
 
   // the writer ORs the heads of all streams, so an unselected one gives 0
-  assign head_data = ({240{select & ~read_pointer}} & slot0) | ({240{select & read_pointer}} & slot1);
+  always_comb begin
+    head_data = '0;
+    for (int s = 0; s < DEPTH; s++) begin
+      head_data = head_data | ({240{select & (read_pointer == SLOT_BITS'(s))}} & slot[s]);
+    end
+  end
 
-  // two beats go together unless the row ends or a 16-beat boundary comes first
-  assign length = ((avail == 2'd2) & (group != last_group) & (group[3:0] != 4'hF)) ? 2'd2 : 2'd1;
-  assign request = (avail != 2'd0);
-  assign row_done = (group == last_group) | ((length == 2'd2) & (group + 1'b1 == last_group));
+  // A burst ends at the next 16-beat boundary or at the end of the row, so it never crosses 4 KB. It is asked for
+  // once THRESHOLD beats or all of its beats are held, or with what is held when the eye has no write outstanding,
+  // so that a frame abandoned in mid-row still drains. A whole burst of fewer beats than THRESHOLD is asked for a
+  // cycle late, from a register, which keeps the compare out of the grant path.
+  assign tail = (group[GROUP_BITS-1:4] == last_group[GROUP_BITS-1:4]);
+  assign reach = {1'b0, group[3:0]} + 5'(avail);
+  assign full = tail ? (reach > {1'b0, last_group[3:0]}) : reach[4];
+  assign span = (tail ? last_group[3:0] : 4'hF) - group[3:0];
+  assign length = full ? span : 4'(avail - 1'b1);
+  assign request = (avail >= (SLOT_BITS + 1)'(THRESHOLD)) | full_q | (flush & (avail != '0));
+
+  if (THRESHOLD > 1) begin : g_full
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        full_q <= 1'b0;
+      end
+      else begin
+        full_q <= full & ~grant;
+      end
+    end
+  end
+  else begin : g_first
+    assign full_q = 1'b0;
+  end
 
   // address of the next burst
   always_ff @(posedge clk) begin
@@ -118,17 +142,20 @@
       row <= '0;
     end
     else if (grant) begin
-      if (row_done) begin
+      if (full & tail) begin
         group <= '0;
         row <= row + 1'b1;
       end
+      else if (full) begin
+        group <= {group[GROUP_BITS-1:4] + 1'b1, 4'd0};
+      end
       else begin
-        group <= group + GROUP_BITS'(length);
+        group <= group + GROUP_BITS'(avail);
       end
     end
   end
 
-  assign stored = {count, lane};
-  assign holding = (count != 2'd0);
+  assign stored = 7'({count, lane});
+  assign holding = (count != '0);
 
 endmodule
