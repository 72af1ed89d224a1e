--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -43,7 +43,7 @@
     localparam [15:0] ADDRESS_FRAMES       = 16'h000A;
     localparam [15:0] ADDRESS_OVERRUN      = 16'h000B;
 
-    localparam [7:0] REVISION   = 8'd1;
+    localparam [7:0] REVISION   = 8'd2;
     localparam [7:0] LAGS_FIELD = LAGS;
 
     // PORT REGISTERS
@@ -116,6 +116,8 @@
             commit_error <= 1'b0;
         end else if (commit_write && busy) begin
             commit_error <= 1'b1;
+        end else if (commit_write) begin
+            commit_error <= 1'b0;
         end else if (write && address_q == ADDRESS_STATUS && wdata_q[1]) begin
             commit_error <= 1'b0;
         end
--- a/model/corr_model.sv
+++ b/model/corr_model.sv
@@ -64,6 +64,35 @@
     return best;
   endfunction
 
+  // REGISTERS
+  localparam int REVISION = 2;
+
+  function automatic bit [31:0] id_word(int lags);
+    return {16'h4743, 8'(REVISION), 8'(lags)};
+  endfunction
+
+  // STATUS.COMMIT_ERROR as the register port sets and clears it. A core reset
+  // leaves it alone, so there is no call for one.
+  class commit_error_model;
+
+    bit commit_error = 0;
+
+    // A refused commit sets the flag and, from revision 2 on, an accepted one clears it
+    function void commit(bit busy);
+      commit_error = busy;
+    endfunction
+
+    function void status_write(bit [31:0] data);
+      if (data[1])
+        commit_error = 0;
+    endfunction
+
+    function void register_reset();
+      commit_error = 0;
+    endfunction
+
+  endclass
+
   // SAMPLE RECORD AND CORRELATION
   class slice_model;
 
--- a/tb/corr_slice_tb.sv
+++ b/tb/corr_slice_tb.sv
@@ -688,6 +688,11 @@
   endfunction
 
   // REGISTER MASTER
+  commit_error_model error_model = new;
+
+  always @(negedge rst_cfg_n)
+    error_model.register_reset();
+
   bit access_write = 0;
   bit cfg_checks = 0;
   bit request_open = 0;
@@ -800,6 +805,8 @@
     bit [31:0] unused;
     bit done;
     reg_access(1, address, data, unused, done);
+    if (done && address == ADDR_STATUS)
+      error_model.status_write(data);
   endtask
 
   task automatic reg_read(bit [15:0] address, output bit [31:0] data);
@@ -865,10 +872,23 @@
 
   // Write COMMIT for a staged set the slice accepts; the set joins the candidates
   task automatic commit_staged(inout set_t s);
+    bit [31:0] unused;
+    bit done;
     s.id = next_set_id++;
     s.v_commit = v_now();
     sets.push_back(s);
-    reg_write(ADDR_COMMIT, rand64());
+    reg_access(1, ADDR_COMMIT, rand64(), unused, done);
+    if (done)
+      error_model.commit(0);
+  endtask
+
+  // Write COMMIT while BUSY is 1; the slice refuses it
+  task automatic commit_refused();
+    bit [31:0] unused;
+    bit done;
+    reg_access(1, ADDR_COMMIT, 0, unused, done);
+    if (done)
+      error_model.commit(1);
   endtask
 
   task automatic commit_set(inout set_t s);
@@ -878,8 +898,14 @@
 
   task automatic read_status(output bit [31:0] status);
     reg_read(ADDR_STATUS, status);
+    if (status[1] != error_model.commit_error)
+      fail($sformatf("STATUS %h: COMMIT_ERROR %0d, the model has %0d", status, status[1], error_model.commit_error));
   endtask
 
+  function automatic bit [31:0] status_expected(bit busy);
+    return {30'h0, error_model.commit_error, busy};
+  endfunction
+
   task automatic wait_not_busy(int limit_ns);
     bit [31:0] status;
     realtime start;
@@ -964,8 +990,8 @@
     rst_core_n = 1;
     repeat (4) @(posedge clk_cfg);
     reg_read(ADDR_ID, id);
-    if (id[31:16] != 16'h4743 || id[15:8] != 8'd1)
-      fail($sformatf("ID reads %h", id));
+    if (id != id_word(id[7:0]))
+      fail($sformatf("ID reads %h, expected revision %0d", id, REVISION));
     lags = id[7:0];
     if (lags < 40 || lags > 64 || lags % 8 != 0) begin
       fail($sformatf("ID gives LAGS %0d", lags));
@@ -985,7 +1011,7 @@
   endtask
 
   function automatic bit [31:0] expected_id();
-    return {16'h4743, 8'd1, 8'(lags)};
+    return id_word(lags);
   endfunction
 
   // Core reset at minimum length with samples in every cycle and a register read
@@ -1299,36 +1325,24 @@
       fail("commits: BUSY 0 while the commit waits for the boundary");
     s2 = make_set(1, 0, 0, 3, 3, 9, 1);
     reg_write(ADDR_INT_LEN, s2.int_len);
-    reg_write(ADDR_COMMIT, 0);
+    commit_refused();
     read_status(status);
     if (!status[1])
       fail("commits: COMMIT_ERROR not set by a COMMIT while BUSY");
     expect_reg(ADDR_INT_LEN, 32'hFFFF_FFFF, 3, "staged write during a commit");
 
-    // Then one after BUSY falls: taken at the next boundary
+    // Then one after BUSY falls: taken at the next boundary. COMMIT_ERROR stays set
+    // while the first commit completes, and the accepted one clears it.
     wait_not_busy(3000);
     s3 = s2;
     commit_staged(s3);
+    expect_reg(ADDR_STATUS, 32'h2, status_expected(0), "commits: STATUS after a commit accepted with COMMIT_ERROR set");
     wait_frames_of(s3.id, 1, 4000);
     if (!frames_by_set.exists(s1.id) || frames_by_set[s1.id] != 1)
       fail("commits: the set taken first did not run exactly one integration");
     else if (first_d0_by_set[s3.id] != first_d0_by_set[s1.id] + 1)
       fail("commits: the second commit was not taken at the next boundary");
 
-    // COMMIT_ERROR is write 1 to clear
-    reg_write(ADDR_STATUS, 0);
-    read_status(status);
-    if (!status[1])
-      fail("commits: COMMIT_ERROR cleared by writing 0");
-    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
-    read_status(status);
-    if (!status[1])
-      fail("commits: COMMIT_ERROR cleared by writing 1 to other bits");
-    reg_write(ADDR_STATUS, 2);
-    read_status(status);
-    if (status[1])
-      fail("commits: COMMIT_ERROR not cleared by writing 1");
-
     // COMMIT at each core cycle offset around a boundary. The last sample of the
     // integration is held back so that it lands a chosen number of cycles from
     // the cycle in which the write takes effect.
@@ -1375,10 +1389,14 @@
   bit commit_done = 1;
 
   // Resets in the phases of the commit handshake. outcome 0: the reset set
-  // (nothing runs), 1: the new set runs, 2: the old set runs on.
+  // (nothing runs), 1: the new set runs, 2: the old set runs on. COMMIT_ERROR goes
+  // into each reset as the commit left it: set by a refused commit in the request
+  // phase, cleared by the accepted commit in the acknowledge phase and by a
+  // clearing write in the fallen phase.
   task automatic reset_case(string phase, int kind, inout set_t running, inout set_t next, input int outcome);
     bit [31:0] status;
     string what;
+    set_t idle;
     commit_done = 1;
     what = $sformatf("resets %s %s", phase, (kind == 0) ? "core" : (kind == 1) ? "cfg" : "both");
     note(what);
@@ -1398,11 +1416,25 @@
     end
     wait_edges(rand_range(0, 100));
 
+    // COMMIT_ERROR is set first: a commit of the reset set waits while clk_core is
+    // stopped, and a second one is refused
+    if (phase == "acknowledge") begin
+      idle = make_set(0, 0, 0, 1, 0, 0, 0);
+      write_staged(idle);
+      clk_a_hold = 0;
+      clk_a_run = 0;
+      commit_staged(idle);
+      commit_refused();
+      clk_a_run = 1;
+      wait_not_busy(2000);
+    end
+
     write_staged(next);
     if (phase == "request") begin
-      // Integration open, the commit waits for its boundary
-      place_before_boundary(running, 200);
+      // Integration open, the commit waits for its boundary and a second is refused
+      place_before_boundary(running, 250);
       commit_staged(next);
+      commit_refused();
       #20;
     end else if (phase == "acknowledge") begin
       // Idle core takes the commit at once, and clk_cfg is held so the request stays high
@@ -1428,6 +1460,9 @@
         end
       join
       #60;
+      commit_refused();
+      reg_write(ADDR_STATUS, 2);
+      expect_reg(ADDR_STATUS, 32'h3, status_expected(1), {what, ": STATUS after writing 1 to COMMIT_ERROR"});
     end else
       wait_edges(rand_range(20, 300));
 
@@ -1469,9 +1504,7 @@
     if (outcome == 1 && kind != 1)
       expect_taken_after_reset(next);
     wait_not_busy(2000);
-    read_status(status);
-    if (status[1])
-      fail({what, ": COMMIT_ERROR set"});
+    expect_reg(ADDR_STATUS, 32'h3, status_expected(0), {what, ": STATUS after the reset"});
     if (kind != 0)
       check_staged_defaults(what);
 
@@ -1668,7 +1701,7 @@
     expect_reg(ADDR_COMMIT, 32'hFFFF_FFFF, 0, "COMMIT reads 0");
 
     // SETTLING and ACTIVE while the window runs
-    s = make_set(1, 0, 0, 4, 511, 200, 0);
+    s = make_set(1, 0, 0, 6, 511, 200, 0);
     commit_set(s);
     #350;
     read_status(status);
@@ -1681,29 +1714,34 @@
       fail($sformatf("regs: STATUS %h while running, expected SNAPSHOT ACTIVE", status));
 
     // BUSY, COMMIT_ERROR and its write 1 to clear
-    // The commit and the three accesses after it take about 250 core cycles, so the
-    // staged set is written first and the commit at least 400 cycles before the
+    // The commit and the eight accesses after it take about 900 core cycles, so the
+    // staged set is written first and the commit at least 1200 cycles before the
     // running integration ends.
     t = make_set(1, 0, 0, 1, 511, 200, 0);
     write_staged(t);
-    place_before_boundary(s, 400);
+    place_before_boundary(s, 1200);
     commit_staged(t);
     read_status(status);
     if (!status[0])
       fail("regs: BUSY 0 with a commit waiting for the boundary");
-    reg_write(ADDR_COMMIT, 0);
+    commit_refused();
     read_status(status);
     if (!status[1] || !status[0])
       fail($sformatf("regs: STATUS %h after a refused commit", status));
     reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
     expect_reg(ADDR_STATUS, 32'h2, 32'h2, "COMMIT_ERROR after writing 0 to it");
     reg_write(ADDR_STATUS, 32'h2);
-    expect_reg(ADDR_STATUS, 32'h2, 32'h0, "COMMIT_ERROR after writing 1 to it");
-    wait_frames_of(t.id, 1, 5000);
+    expect_reg(ADDR_STATUS, 32'h3, status_expected(1), "STATUS after writing 1 to COMMIT_ERROR while a commit is pending");
 
-    // SEQUENCE, FRAMES and OVERRUN once the slice is idle
+    // Refused again, the flag outlasts the pending commit and clears with the next accepted one
+    commit_refused();
+    wait_frames_of(t.id, 1, 5000);
+    expect_reg(ADDR_STATUS, 32'h3, status_expected(0), "STATUS once the pending commit is taken");
     off = make_set(0, 0, 0, 1, 511, 200, 0);
     commit_set(off);
+    expect_reg(ADDR_STATUS, 32'h2, status_expected(0), "STATUS after a commit accepted with COMMIT_ERROR set");
+
+    // SEQUENCE, FRAMES and OVERRUN once the slice is idle
     wait_not_busy(3000);
     wait_edges(600);
     wait_snapshot();
