--- a/constraints/configuration.sdc
+++ b/constraints/configuration.sdc
@@ -10,18 +10,23 @@ set_max_delay 1000 -ignore_clock_latency -from [leaf_pins u_cfg_cross.commit_ack
 set_false_path -hold -from [leaf_pins u_cfg_cross.commit_ack*/CLK] -to [leaf_pins u_cfg_cross.u_ack_sync.stage_1*/D]
 
 # HELD SET
-# The hold register is still while the request is high, and the core loads it only under commit_take, which follows the request synchronizer.
+# Only an accepted commit writes the hold register, while the core sees no request, and the core loads it only under commit_take, which follows the request synchronizer.
 set_max_delay 1000 -ignore_clock_latency -from [leaf_pins u_cfg_cross.hold_set*/CLK] -to [get_clocks clk_core]
 # The core reads the hold register only after it has settled.
 set_false_path -hold -from [leaf_pins u_cfg_cross.hold_set*/CLK] -to [get_clocks clk_core]
 
 # STATUS SNAPSHOT
-# The snapshot toggle is a level on clk_core, taken by a two-stage synchronizer on clk_cfg.
-set_max_delay 1000 -ignore_clock_latency -from [leaf_pins u_cfg_cross.snapshot_toggle*/CLK] -to [leaf_pins u_cfg_cross.u_snapshot_sync.stage_1*/D]
+# The snapshot request is a level on clk_core, taken by a two-stage synchronizer on clk_cfg.
+set_max_delay 1000 -ignore_clock_latency -from [leaf_pins u_cfg_cross.snapshot_request*/CLK] -to [leaf_pins u_cfg_cross.u_snapshot_sync.stage_1*/D]
 # The snapshot synchronizer takes any arrival.
-set_false_path -hold -from [leaf_pins u_cfg_cross.snapshot_toggle*/CLK] -to [leaf_pins u_cfg_cross.u_snapshot_sync.stage_1*/D]
+set_false_path -hold -from [leaf_pins u_cfg_cross.snapshot_request*/CLK] -to [leaf_pins u_cfg_cross.u_snapshot_sync.stage_1*/D]
 
-# The held snapshot is still for 255 clk_core cycles after the toggle, and clk_cfg loads it only on a change of the synchronized toggle.
+# The snapshot acknowledge is a level on clk_cfg, taken by a two-stage synchronizer on clk_core.
+set_max_delay 1000 -ignore_clock_latency -from [leaf_pins u_cfg_cross.snapshot_ack*/CLK] -to [leaf_pins u_cfg_cross.u_snapshot_ack_sync.stage_1*/D]
+# The acknowledge synchronizer takes any arrival.
+set_false_path -hold -from [leaf_pins u_cfg_cross.snapshot_ack*/CLK] -to [leaf_pins u_cfg_cross.u_snapshot_ack_sync.stage_1*/D]
+
+# The held snapshot is still from its request until the core sees the acknowledge, and clk_cfg loads it only on a rise of the synchronized request.
 set_max_delay 1000 -ignore_clock_latency -from [leaf_pins u_cfg_cross.snapshot_held*/CLK] -to [get_clocks clk_cfg]
 # The register side reads the held snapshot only after it has settled.
 set_false_path -hold -from [leaf_pins u_cfg_cross.snapshot_held*/CLK] -to [get_clocks clk_cfg]
--- a/rtl/cfg_cross.v
+++ b/rtl/cfg_cross.v
@@ -40,25 +40,41 @@ module cfg_cross (
 
     // COMMIT REQUEST, CFG SIDE
     reg        commit_request;
+    reg        commit_held;     // the request as busy sees it, cleared only at an edge
     reg [46:0] hold_set;        // no reset, written only by an accepted commit
     wire       commit_ack_seen;
+    wire       commit_accept = commit_write && !busy && !rst_cfg;
 
-    assign busy = commit_request || commit_ack_seen;
+    assign busy = commit_held || commit_ack_seen;
 
     // The request clears at once with the register reset and stays off scan. A core
     // that leaves its reset first must not sample a request from before the reset.
     always @(posedge clk_cfg or posedge rst_cfg) begin
         if (rst_cfg) begin
             commit_request <= 1'b0;
-        end else if (commit_write && !busy) begin
+        end else if (commit_accept) begin
             commit_request <= 1'b1;
         end else if (commit_ack_seen) begin
             commit_request <= 1'b0;
         end
     end
 
+    // Busy falls only at a clk_cfg edge, so the hold register stays still at the edge
+    // after the register reset asserts, while the core can still see the old request.
+    // From then on the reset holds off every write for longer than the core takes to
+    // see the request low.
     always @(posedge clk_cfg) begin
-        if (commit_write && !busy) begin
+        if (rst_cfg) begin
+            commit_held <= 1'b0;
+        end else if (commit_accept) begin
+            commit_held <= 1'b1;
+        end else if (commit_ack_seen) begin
+            commit_held <= 1'b0;
+        end
+    end
+
+    always @(posedge clk_cfg) begin
+        if (commit_accept) begin
             hold_set <= staged_set;
         end
     end
@@ -103,7 +119,10 @@ module cfg_cross (
     wire [8:0] hold_delay_wide_x = hold_set[37:29];
     wire [8:0] hold_delay_wide_y = hold_set[46:38];
 
-    wire settle_change = (hold_ratio != ratio)
+    // Codes 2 and 3 both select ratio 4
+    wire ratio_changed = (hold_ratio[1] != ratio[1]) || (!ratio[1] && hold_ratio[0] != ratio[0]);
+
+    wire settle_change = ratio_changed
                       || (hold_delay_narrow != delay_narrow)
                       || (hold_delay_wide_x != delay_wide_x)
                       || (hold_delay_wide_y != delay_wide_y)
@@ -138,42 +157,60 @@ module cfg_cross (
     end
 
     // SNAPSHOT, CORE SIDE
+    // A four-phase handshake. The core raises the request together with a new held
+    // word and keeps both until the acknowledge returns. The core reset lowers the
+    // request, which loads nothing, and keeps the held word.
     reg [7:0]  snapshot_timer;
-    reg        snapshot_toggle;
-    reg [66:0] snapshot_held;
+    reg        snapshot_request;
+    reg [66:0] snapshot_held;       // no reset
+    reg        snapshot_ack;
+    wire       snapshot_ack_seen;
+
+    synchronizer u_snapshot_ack_sync (
+        .clk (clk),
+        .d   (snapshot_ack),
+        .q   (snapshot_ack_seen)
+    );
+
+    wire snapshot_send = (snapshot_timer == 8'd255) && !snapshot_request && !snapshot_ack_seen;
 
     always @(posedge clk) begin
         if (rst) begin
-            snapshot_timer  <= 8'd0;
-            snapshot_toggle <= 1'b0;
-            snapshot_held   <= 67'd0;
+            snapshot_timer   <= 8'd0;
+            snapshot_request <= 1'b0;
         end else begin
             snapshot_timer <= snapshot_timer + 8'd1;
-            if (snapshot_timer == 8'd255) begin
-                snapshot_toggle <= !snapshot_toggle;
-                snapshot_held   <= {status_source, status_settling, status_active,
-                                    status_sequence, status_frames, status_overrun};
+            if (snapshot_send) begin
+                snapshot_request <= 1'b1;
+            end else if (snapshot_ack_seen) begin
+                snapshot_request <= 1'b0;
             end
         end
     end
 
+    always @(posedge clk) begin
+        if (!rst && snapshot_send) begin
+            snapshot_held <= {status_source, status_settling, status_active,
+                              status_sequence, status_frames, status_overrun};
+        end
+    end
+
     // SNAPSHOT, CFG SIDE
-    wire snapshot_toggle_seen;
-    reg  snapshot_toggle_last;
+    // The acknowledge follows the synchronizer during the register reset too, so the
+    // release loads only a request raised after it.
+    wire snapshot_request_seen;
 
     synchronizer u_snapshot_sync (
         .clk (clk_cfg),
-        .d   (snapshot_toggle),
-        .q   (snapshot_toggle_seen)
+        .d   (snapshot_request),
+        .q   (snapshot_request_seen)
     );
 
-    // The last value follows the synchronizer during reset, so the release
-    // never loads a snapshot that is changing.
     always @(posedge clk_cfg) begin
-        snapshot_toggle_last <= snapshot_toggle_seen;
+        snapshot_ack <= snapshot_request_seen;
     end
 
-    wire snapshot_load = !rst_cfg && (snapshot_toggle_seen != snapshot_toggle_last);
+    wire snapshot_load = !rst_cfg && snapshot_request_seen && !snapshot_ack;
 
     always @(posedge clk_cfg) begin
         if (rst_cfg) begin
--- a/rtl/correlator.v
+++ b/rtl/correlator.v
@@ -127,23 +127,21 @@ module correlator #(
     );
 
     // DUMP COUNT
-    // Dumps count valid cycles at the head of the lag lines. The restart of
-    // the first cycle after reset clears the accumulators but ends no dump,
-    // so its completion is not reported.
+    // Dumps count valid cycles at the head of the lag lines. The first cycle
+    // of a dump clears the accumulators, and the last one loads the shadows a
+    // cycle later, so a dump ends without waiting for the next sample.
     reg  [7:0] dump_count_q;
-    reg        dump_reported_q;
     wire       line_restart = line_valid && dump_count_q == 8'd0;
+    wire       line_last = line_valid && dump_count_q == 8'd255;
     wire       dump_done;
 
     always @(posedge clk) begin
         if (rst) begin
             dump_count_q <= 8'd0;
-            dump_reported_q <= 1'b0;
             shadow_ready <= 1'b0;
         end else begin
             dump_count_q <= dump_count_q + {7'd0, line_valid};
-            dump_reported_q <= dump_reported_q || dump_done;
-            shadow_ready <= dump_done && dump_reported_q;
+            shadow_ready <= dump_done;
         end
     end
 
@@ -205,6 +203,7 @@ module correlator #(
         .rst              (rst),
         .in_valid         (line_valid),
         .in_restart       (line_restart),
+        .in_last          (line_last),
         .in_narrow_negate (negate_x),
         .in_narrow_triple (triple_x),
         .in_narrow_count  (count_x),
@@ -222,6 +221,7 @@ module correlator #(
         .rst              (rst),
         .in_valid         (line_valid),
         .in_restart       (line_restart),
+        .in_last          (line_last),
         .in_narrow_negate (negate_x),
         .in_narrow_triple (triple_x),
         .in_narrow_count  (count_x),
@@ -239,6 +239,7 @@ module correlator #(
         .rst              (rst),
         .in_valid         (line_valid),
         .in_restart       (line_restart),
+        .in_last          (line_last),
         .in_narrow_negate (negate_y),
         .in_narrow_triple (triple_y),
         .in_narrow_count  (count_y),
@@ -256,6 +257,7 @@ module correlator #(
         .rst              (rst),
         .in_valid         (line_valid),
         .in_restart       (line_restart),
+        .in_last          (line_last),
         .in_narrow_negate (negate_y),
         .in_narrow_triple (triple_y),
         .in_narrow_count  (count_y),
--- a/rtl/lag_cell.v
+++ b/rtl/lag_cell.v
@@ -10,6 +10,8 @@ module lag_cell (
     input  wire [23:0] wide_triple,    // 3D of the same samples
     input  wire        accumulate,
     input  wire        restart,
+    input  wire        load_valid,     // accumulate, a cycle late
+    input  wire        load_last,      // last product of a dump, a cycle late
     input  wire        chain_shift,
     input  wire [15:0] chain_in,
     output wire [15:0] chain_out
@@ -51,7 +53,7 @@ module lag_cell (
     end
 
     always @(posedge clk) begin
-        if (accumulate && restart) begin
+        if (load_valid && load_last) begin
             shadow_q <= accumulator_q;
         end else if (chain_shift) begin
             shadow_q <= chain_in;
--- a/rtl/lag_quadrant.v
+++ b/rtl/lag_quadrant.v
@@ -8,6 +8,7 @@ module lag_quadrant #(
     input  wire        rst,
     input  wire        in_valid,
     input  wire        in_restart,
+    input  wire        in_last,
     input  wire [3:0]  in_narrow_negate,
     input  wire [3:0]  in_narrow_triple,
     input  wire [2:0]  in_narrow_count,
@@ -26,6 +27,7 @@ module lag_quadrant #(
     // word) and shifts it on the valid that arrives with its own broadcast.
     reg  [GROUPS-1:0]    valid_q;
     reg  [GROUPS-1:0]    restart_q;
+    reg  [GROUPS-1:0]    last_q;
     reg  [4*GROUPS-1:0]  negate_q;
     reg  [4*GROUPS-1:0]  triple_q;
     reg  [3*GROUPS-1:0]  count_q;
@@ -33,9 +35,13 @@ module lag_quadrant #(
     reg  [72*GROUPS-1:0] wide_triple_q;
     reg  [GROUPS-1:0]    product_valid_q;
     reg  [GROUPS-1:0]    product_restart_q;
+    reg  [GROUPS-1:0]    product_last_q;
+    reg  [GROUPS-1:0]    load_valid_q;
+    reg  [GROUPS-1:0]    load_last_q;
 
     wire [GROUPS:0]      feed_valid = {valid_q, in_valid};
     wire [GROUPS:0]      feed_restart = {restart_q, in_restart};
+    wire [GROUPS:0]      feed_last = {last_q, in_last};
     wire [4*GROUPS+3:0]  feed_negate = {negate_q, in_narrow_negate};
     wire [4*GROUPS+3:0]  feed_triple = {triple_q, in_narrow_triple};
     wire [3*GROUPS+2:0]  feed_count = {count_q, in_narrow_count};
@@ -57,20 +63,27 @@ module lag_quadrant #(
                 assign feed_wide_triple[24*g +: 24] = wide_triple_q[72*(g-1) +: 24];
             end
 
-            // VALID AND DUMP STROBE
+            // VALID AND DUMP STROBES
+            // The shadows load in the cycle after a dump's last product, whether or not
+            // the next dump has begun.
             always @(posedge clk) begin
                 if (rst) begin
                     valid_q[g] <= 1'b0;
                     product_valid_q[g] <= 1'b0;
+                    load_valid_q[g] <= 1'b0;
                 end else begin
                     valid_q[g] <= feed_valid[g];
                     product_valid_q[g] <= valid_q[g];
+                    load_valid_q[g] <= product_valid_q[g];
                 end
             end
 
             always @(posedge clk) begin
                 restart_q[g] <= feed_restart[g];
                 product_restart_q[g] <= restart_q[g];
+                last_q[g] <= feed_last[g];
+                product_last_q[g] <= last_q[g];
+                load_last_q[g] <= product_last_q[g];
             end
 
             // NARROW BROADCAST AND WIDE LINE
@@ -97,6 +110,8 @@ module lag_quadrant #(
                     .wide_triple   (wide_triple_q[72*g+6*(8-j) +: 24]),
                     .accumulate    (product_valid_q[g]),
                     .restart       (product_restart_q[g]),
+                    .load_valid    (load_valid_q[g]),
+                    .load_last     (load_last_q[g]),
                     .chain_shift   (chain_shift),
                     .chain_in      (chain[16*(8*g+j+1) +: 16]),
                     .chain_out     (chain[16*(8*g+j) +: 16])
@@ -106,7 +121,7 @@ module lag_quadrant #(
     endgenerate
 
     // DUMP DONE
-    assign dump_done = product_valid_q[GROUPS-1] && product_restart_q[GROUPS-1];
+    assign dump_done = load_valid_q[GROUPS-1] && load_last_q[GROUPS-1];
 
 endmodule
 
