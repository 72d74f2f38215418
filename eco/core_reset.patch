--- a/rtl/drw_apb_regs.sv
+++ b/rtl/drw_apb_regs.sv
@@ -61,6 +61,7 @@
   logic        transfer_done;
   logic        clear_request;
   logic        clear_now;
+  logic        clear_commit;
   logic        clear_refused;
   logic [31:0] read_value;
 
@@ -121,11 +122,16 @@
   assign clear_now = clear_request & ~ack_q;
   assign clear_pending_next = clear_request & ack_q;
 
+  // COMMIT and LOADS are 0 while CORE_READY is 0, so a commit made before a core
+  // reset or during it never reaches a picture after it, and a transfer that a core
+  // reset cuts short is never counted. The APB reset clears them the same way.
+  assign clear_commit = clear_now | ~core_ready_sync;
+
   // commit flag and transfer count
   always_comb begin
     commit_next = commit_q;
     loads_next = loads_q;
-    if (clear_now) begin
+    if (clear_commit) begin
       commit_next = 1'b0;
       loads_next = 8'd0;
     end else if (transfer_done) begin
--- a/tb/drw_tb.sv
+++ b/tb/drw_tb.sv
@@ -823,10 +823,13 @@
     if (offset == drw_pkg::REG_CTRL) begin
       if (error || value[31:1] != 0)
         fail($sformatf("CTRL read %h, error %0d", value, error));
+      else if (value[0] && core_ready_low())
+        fail($sformatf("CTRL.COMMIT reads 1 %0.1f ns into a core reset", $realtime - core_fall_time));
     end else if (offset == drw_pkg::REG_STATUS) begin
       if (error || (value & ~STATUS_FIELDS) != 0)
         fail($sformatf("STATUS read %h, error %0d", value, error));
       check_core_ready(value[0]);
+      check_status_cleared(value);
     end else if (index < 0) begin
       if (!error)
         fail($sformatf("a read of %h completed without apb_pslverr", offset));
@@ -838,11 +841,16 @@
     end
   endtask
 
+  // a read that completes now must find CORE_READY at 0
+  function bit core_ready_low();
+    return !rst_n && core_fall_time > core_rise_time && $realtime - core_fall_time >= 2 * clk_period + 4 * APB_PERIOD;
+  endfunction
+
   // CORE_READY: 0 once a core reset has crossed, 1 once its end has
   function void check_core_ready(bit ready);
     real now;
     now = $realtime;
-    if (!rst_n && core_fall_time > core_rise_time && now - core_fall_time >= 2 * clk_period + 4 * APB_PERIOD) begin
+    if (core_ready_low()) begin
       core_ready_low_reads++;
       if (ready)
         fail($sformatf("STATUS.CORE_READY reads 1 %0.1f ns into a core reset", now - core_fall_time));
@@ -856,10 +864,50 @@
     end
   endfunction
 
+  // COMMIT and LOADS read 0 whenever CORE_READY does, reported once for each reset
+  int status_reported_resets = -1;
+
+  function void check_status_cleared(bit [31:0] value);
+    if (value[0] || (!value[1] && value[15:8] == 0))
+      return;
+    if (status_reported_resets == core_reset_count + apb_reset_count)
+      return;
+    status_reported_resets = core_reset_count + apb_reset_count;
+    fail($sformatf("STATUS reads %h, COMMIT or LOADS set while CORE_READY reads 0", value));
+  endfunction
+
   task automatic read_status(output bit [31:0] value, output bit aborted);
     reg_read(drw_pkg::REG_STATUS, value, aborted);
   endtask
 
+  // resets after which software has read CORE_READY = 1
+  int ready_core_resets = 0;
+  int ready_apb_resets = 0;
+
+  // poll STATUS after a reset until CORE_READY reads 1
+  task automatic await_core_ready();
+    bit [31:0] status;
+    bit aborted;
+    int core_resets;
+    int apb_resets;
+    while (ready_core_resets != core_reset_count || ready_apb_resets != apb_reset_count) begin
+      core_resets = core_reset_count;
+      apb_resets = apb_reset_count;
+      while (!rst_n || !apb_presetn)
+        @(posedge apb_pclk);
+
+      // A core reset shorter than four clk cycles plus four apb_pclk cycles can reach the APB side only after
+      // rst_n rises, so the first read waits that long after the fall. An earlier one could show the old CORE_READY.
+      while ($realtime < core_fall_time + 4 * clk_period + 4 * APB_PERIOD)
+        @(posedge apb_pclk);
+      read_status(status, aborted);
+      if (!aborted && status[0] && core_resets == core_reset_count && apb_resets == apb_reset_count) begin
+        ready_core_resets = core_resets;
+        ready_apb_resets = apb_resets;
+      end
+    end
+  endtask
+
   // poll STATUS until COMMIT is clear
   task automatic wait_commit_clear();
     bit [31:0] status;
@@ -882,10 +930,33 @@
     return decoder_picture.beats() - decoder_beat > 16;
   endfunction
 
+  // Write CTRL.COMMIT once CORE_READY reads 1. The picture counts as committed only if no core reset began
+  // during the write, and done tells that software need not program it again.
+  task automatic commit_picture(picture p, input int epoch, output bit done);
+    bit accepted;
+    bit aborted;
+    int core_resets;
+    done = 1'b0;
+    await_core_ready();
+    if (epoch != apb_reset_epoch)
+      return;
+    core_resets = core_reset_count;
+    p.programs++;
+    reg_write(drw_pkg::REG_CTRL, 32'h1 | (rng.next() & 32'hffff_fffe), EXPECT_OK, accepted, aborted);
+    if (aborted || (epoch != apb_reset_epoch && transfer_impossible(p)))
+      return;
+    done = 1'b1;
+    p.commit_epoch = epoch;
+    p.commit_core_resets = core_resets;
+    if (core_resets == core_reset_count)
+      p.committed = 1'b1;
+  endtask
+
   // write the registers that change, then COMMIT
   task automatic program_picture(picture p);
     bit accepted;
     bit aborted;
+    bit done;
     int epoch;
     forever begin
       wait_commit_clear();
@@ -900,16 +971,9 @@
         end
       end
       if (epoch == apb_reset_epoch) begin
-        int core_resets;
-        core_resets = core_reset_count;
-        p.programs++;
-        reg_write(drw_pkg::REG_CTRL, 32'h1 | (rng.next() & 32'hffff_fffe), EXPECT_OK, accepted, aborted);
-        if (!aborted && (epoch == apb_reset_epoch || !transfer_impossible(p))) begin
-          p.committed = 1'b1;
-          p.commit_epoch = epoch;
-          p.commit_core_resets = core_resets;
+        commit_picture(p, epoch, done);
+        if (done)
           return;
-        end
       end
     end
   endtask
@@ -935,23 +999,14 @@
           program_picture(p);
         end
       end else if (core_reset_count != p.commit_core_resets) begin
-        int core_resets;
-        core_resets = core_reset_count;
+        bit done;
 
-        // a core reset may have cut the transfer short, with COMMIT already cleared
-        while (!rst_n)
-          @(posedge apb_pclk);
-        repeat (8)
-          @(posedge apb_pclk);
-        read_status(status, aborted);
-        repeat (4)
-          @(posedge clk);
-        if (core_resets == core_reset_count && !aborted) begin
-          if (!p.started && !status[1]) begin
-            $display("%0.3f ns: committing picture %0d again after the core reset", $realtime, p.id);
-            program_picture(p);
-          end else
-            p.commit_core_resets = core_resets;
+        // A core reset clears COMMIT, and the registers keep this picture's values, so commit it alone
+        // once CORE_READY reads 1. It cannot start before that.
+        await_core_ready();
+        if (!p.started && apb_reset_epoch == p.commit_epoch) begin
+          $display("%0.3f ns: committing picture %0d again after the core reset", $realtime, p.id);
+          commit_picture(p, p.commit_epoch, done);
         end
       end else
         @(posedge apb_pclk);
@@ -1014,6 +1069,62 @@
                      write ? "write" : "read", offset, value));
   endtask
 
+  // STATUS with CORE_READY 1 and nothing committed since the last reset
+  function bit [31:0] status_after_reset();
+    return {29'd0, expected_refused.value, 2'b01};
+  endfunction
+
+  // The driver of a core reset: STATUS polled back to back until CORE_READY reads 1 after the reset, then read
+  // again after the given number of apb_pclk cycles, and the picture that the decoder offers next committed.
+  task automatic drive_through_core_reset(picture p, int delay);
+    bit [31:0] status;
+    bit aborted;
+    bit done;
+    int low_reads;
+    low_reads = 0;
+    while (rst_n)
+      @(posedge apb_pclk);
+    forever begin
+      read_status(status, aborted);
+      if (!status[0])
+        low_reads++;
+      else if (low_reads > 0)
+        break;
+    end
+    $display("%0.3f ns: %0d STATUS reads with CORE_READY 0, then %h", $realtime, low_reads, status);
+    if (status != status_after_reset())
+      fail($sformatf("STATUS reads %h at the first CORE_READY = 1 after the core reset, expected %h", status,
+                     status_after_reset()));
+    if (delay > 0) begin
+      repeat (delay)
+        @(posedge apb_pclk);
+      read_status(status, aborted);
+      $display("%0.3f ns: STATUS reads %h %0d apb_pclk cycles later", $realtime, status, delay);
+      if (status != status_after_reset())
+        fail($sformatf("STATUS reads %h %0d apb_pclk cycles after CORE_READY read 1, expected %h", status, delay,
+                       status_after_reset()));
+    end
+
+    // The driver cannot see whether the picture has started. On a correct block it cannot start before this commit.
+    ready_core_resets = core_reset_count;
+    ready_apb_resets = apb_reset_count;
+    $display("%0.3f ns: committing picture %0d after the core reset", $realtime, p.id);
+    commit_picture(p, apb_reset_epoch, done);
+  endtask
+
+  // a CTRL.COMMIT write, not started before the given time, and a STATUS read whose setup cycle follows at once
+  real commit_done_time = 0.0;
+
+  task automatic commit_then_status(input real start, input bit [31:0] value, output bit [31:0] status);
+    bit accepted;
+    bit aborted;
+    while ($realtime < start)
+      @(posedge apb_pclk);
+    reg_write(drw_pkg::REG_CTRL, value, EXPECT_OK, accepted, aborted);
+    commit_done_time = $realtime;
+    read_status(status, aborted);
+  endtask
+
   // a refused read from the calling process, for tests that run beside the register software
   task automatic refused_read(input bit [11:0] offset, output longint done_cycle);
     bit [31:0] value;
@@ -1064,6 +1175,12 @@
     core_rise_time = $realtime;
     $display("%0.3f ns: core reset %0d released", $realtime, core_reset_count);
 
+    // The APB side clears COMMIT and LOADS when it sees the reset, so every waiting picture needs a new commit.
+    loads_count = 0;
+    foreach (all_pictures[i])
+      if (all_pictures[i].committed && !all_pictures[i].started)
+        all_pictures[i].committed = 1'b0;
+
     // offer a beat in the first cycle after the reset
     if (decoder_picture != null)
       decoder_gap = 0;
@@ -1071,6 +1188,47 @@
 
   bit refuse_after_reset = 1'b0;
 
+  // apb_pclk edges before a CTRL.COMMIT write that replaces the first access after an APB reset, or -1
+  int commit_after_reset = -1;
+  int commit_after_reset_edge = 0;
+  bit commit_after_reset_kept = 1'b0;
+  bit commit_after_reset_done = 1'b0;
+
+  // edge after the rise of apb_presetn at which the last access of a slot completed
+  function int edge_after_apb_reset(int slot);
+    return int'(apb_result_cycle[slot] - apb_rise_cycle) + 1;
+  endfunction
+
+  // A CTRL.COMMIT write that completes before the APB side sees CORE_READY = 1 again has no effect. The STATUS read
+  // right after it finds CORE_READY at 1, so its COMMIT shows whether the write took effect.
+  task automatic commit_right_after_reset();
+    bit [31:0] value;
+    bit error;
+    int waits;
+    bit aborted;
+    repeat (commit_after_reset)
+      @(posedge apb_pclk);
+    apb_request(1, 1'b1, scatter(drw_pkg::REG_CTRL), 32'h1 | (rng.next() & 32'hffff_fffc), value, error, waits,
+                aborted);
+    commit_after_reset_edge = edge_after_apb_reset(1);
+    if (!aborted)
+      apb_request(1, 1'b0, scatter(drw_pkg::REG_STATUS), rng.next(), value, error, waits, aborted);
+    commit_after_reset_done = 1'b1;
+    if (aborted) begin
+      fail("a commit right after the APB reset was aborted");
+      return;
+    end
+    commit_after_reset_kept = value[1];
+    $display("%0.3f ns: CTRL.COMMIT written at edge %0d after the APB reset, STATUS then reads %h at edge %0d",
+             $realtime, commit_after_reset_edge, value, edge_after_apb_reset(1));
+    if (error || !value[0])
+      fail($sformatf("STATUS read %h (error %0d) at edge %0d after the APB reset, expected CORE_READY 1", value, error,
+                     edge_after_apb_reset(1)));
+    if (value[1] != (commit_after_reset_edge >= 6))
+      fail($sformatf("STATUS.COMMIT reads %0d after a commit written at edge %0d after the APB reset, expected %0d",
+                     value[1], commit_after_reset_edge, commit_after_reset_edge >= 6));
+  endtask
+
   // the access in the first cycle after an APB reset, refused if the test asks for it
   task automatic first_access_after_reset();
     bit [31:0] value;
@@ -1078,6 +1236,10 @@
     int waits;
     bit aborted;
     bit [31:0] refused;
+    if (commit_after_reset >= 0) begin
+      commit_right_after_reset();
+      return;
+    end
     refused = 32'h0;
     if (refuse_after_reset) begin
       apb_request(1, 1'b1, scatter(12'h070), rng.next(), value, error, waits, aborted);
@@ -1095,6 +1257,9 @@
       fail($sformatf("STATUS read %h (error %0d) right after the APB reset, expected CORE_READY and REFUSED %0d", value,
                      error, refused[2]));
     check_core_ready(value[0]);
+    if (value[0] && edge_after_apb_reset(1) < 7)
+      fail($sformatf("STATUS.CORE_READY reads 1 in a read that completed at edge %0d after the APB reset",
+                     edge_after_apb_reset(1)));
     $display("%0.3f ns: %s access after the APB reset waited %0d cycles", $realtime,
              refuse_after_reset ? "the STATUS read right after the first" : "first", waits);
   endtask
@@ -1194,6 +1359,9 @@
   localparam int REFUSED_READ_THEN_STATUS = 10;
   localparam int REFUSED_WRITE_THEN_STATUS = 11;
   localparam int CLEAR_THEN_STATUS = 12;
+  localparam int AWAIT_READY = 13;
+  localparam int DRIVE_CORE_RESET = 14;
+  localparam int COMMIT_THEN_STATUS = 15;
 
   operation software_queue[$];
   operation reset_queue[$];
@@ -1217,6 +1385,9 @@
         REFUSED_READ_THEN_STATUS: access_then_status(1'b0, work.offset, work.value, 1'b1);
         REFUSED_WRITE_THEN_STATUS: access_then_status(1'b1, work.offset, work.value, 1'b1);
         CLEAR_THEN_STATUS: access_then_status(1'b1, drw_pkg::REG_CTRL, work.value, 1'b0);
+        AWAIT_READY: await_core_ready();
+        DRIVE_CORE_RESET: drive_through_core_reset(work.target, work.value);
+        COMMIT_THEN_STATUS: commit_then_status(work.low_ns, work.value, work.read_data);
         default: fail("unknown software request");
       endcase
       work.done = 1'b1;
@@ -1683,7 +1854,6 @@
   task automatic run_core_reset();
     picture list[$];
     picture p;
-    bring_up();
     polling = 1'b1;
 
     // in the middle of a block; the decoder sends the rest
@@ -1787,7 +1957,8 @@
       end
     join
 
-    // across the commit and the transfer, where software must commit again
+    // Across the commit and the transfer. The reset clears the commit, and software commits again once CORE_READY
+    // reads 1. The resets of 4 to 7 apb_pclk cycles include some shorter than the interface's minimum.
     for (int step = 0; step < 10; step++) begin
       real offset;
       list.delete();
@@ -1804,7 +1975,7 @@
         complete(post_sequence(list));
         begin
           #(offset);
-          complete(post_reset(CORE_RESET, clk_period * rng.range(8, 14) + 0.5, 1'b1));
+          complete(post_reset(CORE_RESET, APB_PERIOD * rng.range(4, 7) + 0.5, 1'b1));
         end
       join
       wait_finished(list);
@@ -1821,6 +1992,218 @@
                      core_ready_high_reads));
   endtask
 
+  // The sequence of the problem report: configuration A committed with no beat offered, a core reset with P's
+  // first beat offered while it holds, STATUS polled back to back, P committed once CORE_READY reads 1, then Q
+  // programmed with B once COMMIT reads 0. P must be written with A and Q with B.
+  task automatic reset_commit_report(int low_cycles, int delay);
+    picture list[$];
+    picture p;
+    picture q;
+    operation driver;
+    operation reset;
+    bit [31:0] value;
+    bit [31:0] expected;
+    p = new_picture(1, 1, FRAME);
+    q = new_picture(1, 1, FRAME);
+    list.push_back(p);
+    list.push_back(q);
+    $display("%0.3f ns: report case, pictures %0d and %0d, core reset of %0d apb_pclk cycles, driver %0d cycles late",
+             $realtime, p.id, q.id, low_cycles, delay);
+
+    // configuration A and its commit, with no first beat offered
+    complete(post_picture(PROGRAM, p));
+    read_register(drw_pkg::REG_STATUS, value);
+    expected = {16'd0, 8'(loads_count), 5'd0, expected_refused.value, 2'b11};
+    if (value != expected)
+      fail($sformatf("STATUS reads %h after the commit, expected %h", value, expected));
+
+    // the core reset, with P's first beat offered while it holds
+    driver = new(DRIVE_CORE_RESET);
+    driver.target = p;
+    driver.value = delay;
+    software_queue.push_back(driver);
+    reset = post_reset(CORE_RESET, APB_PERIOD * low_cycles + 0.5, 1'b1);
+    while (rst_n)
+      @(posedge clk);
+    repeat (3)
+      @(posedge clk);
+    queue_picture(p);
+    complete(reset);
+    complete(driver);
+
+    // Q programmed with B once COMMIT reads 0, and offered once P is written
+    while (!p.started)
+      @(posedge clk);
+    fork
+      complete(post_picture(PROGRAM, q));
+      begin
+        while (!p.done && !p.abandoned)
+          @(posedge clk);
+        queue_picture(q);
+      end
+    join
+    wait_finished(list);
+    $display("%0.3f ns: report case done, %0d errors so far", $realtime, reporter::errors);
+  endtask
+
+  // A CTRL.COMMIT write while a core reset holds and one right after it ends, each followed at once by a STATUS
+  // read. A write whose STATUS read finds CORE_READY at 0 must have no effect.
+  task automatic commit_while_not_ready(int step, inout int dropped_in_reset, inout int dropped_after_reset);
+    picture list[$];
+    picture p;
+    operation reset;
+    operation in_reset;
+    operation after_reset;
+    bit [31:0] value;
+    bit dropped;
+    p = new_picture(1, 1, step % 3);
+    list.push_back(p);
+    complete(post_picture(PROGRAM_ONLY, p));
+    reset = post_reset(CORE_RESET, APB_PERIOD * (14 + 2 * (step % 4)) + 0.5, 1'b1);
+    while (rst_n)
+      @(posedge apb_pclk);
+
+    // In the reset once CORE_READY reads 0, then one that completes 10 to 30 ns after rst_n rises. The APB side
+    // sees the end of the reset at least 34 ns after the rise, so the STATUS read after that write can still find
+    // CORE_READY at 0.
+    value = 32'h1;
+    while (value[0] && !rst_n)
+      read_register(drw_pkg::REG_STATUS, value);
+    if (value[0])
+      fail("CORE_READY never read 0 during a core reset of at least fourteen apb_pclk cycles");
+    in_reset = post(COMMIT_THEN_STATUS, 0, 32'h1 | (rng.next() & 32'hffff_fffc));
+    after_reset = post(COMMIT_THEN_STATUS, 0, 32'h1 | (rng.next() & 32'hffff_fffc));
+    after_reset.low_ns = core_fall_time + reset.low_ns - 1.5 * APB_PERIOD;
+    complete(in_reset);
+    complete(reset);
+    complete(after_reset);
+    dropped = !value[0] && !in_reset.read_data[0] && !after_reset.read_data[0];
+    if (!value[0] && !in_reset.read_data[0])
+      dropped_in_reset++;
+    if (!after_reset.read_data[0] && commit_done_time > core_rise_time)
+      dropped_after_reset++;
+    read_register(drw_pkg::REG_CTRL, value);
+    if (value[0] && dropped)
+      fail("CTRL.COMMIT reads 1 after writes while CORE_READY read 0");
+
+    // COMMIT after CORE_READY reads 1, and the picture waits for a commit if there is none
+    complete(post(AWAIT_READY));
+    read_register(drw_pkg::REG_STATUS, value);
+    $display("%0.3f ns: commit step %0d, STATUS reads %h after the reset, %0s", $realtime, step, value,
+             dropped ? "both commits were written while CORE_READY read 0" : "a commit may have met CORE_READY at 1");
+    if (value[1] && dropped)
+      fail($sformatf("STATUS reads %h after the core reset, with every commit written while CORE_READY read 0",
+                     value));
+    queue_picture(p);
+    if (value[1])
+      p.committed = 1'b1;
+    else begin
+      repeat (150)
+        @(posedge clk);
+      if (p.started)
+        fail($sformatf("picture %0d started on a commit written while CORE_READY read 0", p.id));
+      complete(post_picture(PROGRAM, p));
+    end
+    wait_finished(list);
+  endtask
+
+  // core reset and APB reset against the commit
+  task automatic run_reset_commit();
+    picture list[$];
+    bit [31:0] value;
+    int dropped_in_reset;
+    int dropped_after_reset;
+    int dropped_at_edge_5;
+    int taken_at_edge_6;
+    int abandoned;
+    int committed_again;
+
+    // the problem report's case and its variant with a short reset and a slow driver
+    reset_commit_report(16, 0);
+    reset_commit_report(6, 20);
+
+    // commits written while CORE_READY reads 0, during and right after a core reset
+    dropped_in_reset = 0;
+    dropped_after_reset = 0;
+    for (int step = 0; step < 8; step++)
+      commit_while_not_ready(step, dropped_in_reset, dropped_after_reset);
+    $display("%0.3f ns: %0d commits dropped in a core reset, %0d right after one", $realtime, dropped_in_reset,
+             dropped_after_reset);
+    if (dropped_in_reset == 0 || dropped_after_reset == 0)
+      fail($sformatf("only %0d commits met CORE_READY at 0 in a core reset and %0d right after one", dropped_in_reset,
+                     dropped_after_reset));
+    complete(post(CHECK_LOADS));
+
+    // A commit written after the APB reset is dropped at the fifth edge and taken from the sixth. A core reset then
+    // clears the one taken last.
+    dropped_at_edge_5 = 0;
+    taken_at_edge_6 = 0;
+    for (int edges = 0; edges < 6; edges++) begin
+      commit_after_reset = edges;
+      commit_after_reset_done = 1'b0;
+      apb_reset(APB_PERIOD * rng.range(3, 5) + 0.5);
+      while (!commit_after_reset_done)
+        @(posedge apb_pclk);
+      if (commit_after_reset_edge == 5 && !commit_after_reset_kept)
+        dropped_at_edge_5++;
+      if (commit_after_reset_edge == 6 && commit_after_reset_kept)
+        taken_at_edge_6++;
+    end
+    commit_after_reset = -1;
+    if (dropped_at_edge_5 == 0 || taken_at_edge_6 == 0)
+      fail($sformatf("%0d commits dropped at the fifth edge after the APB reset and %0d taken at the sixth",
+                     dropped_at_edge_5, taken_at_edge_6));
+    core_reset(APB_PERIOD * 5 + 0.5);
+    complete(post(AWAIT_READY));
+    read_register(drw_pkg::REG_STATUS, value);
+    if (value[1])
+      fail($sformatf("STATUS reads %h after a core reset that followed a commit", value));
+    complete(post(CHECK_LOADS));
+
+    // Core reset swept in clk steps from the offer of a committed first beat across its acknowledge, load and
+    // transfer. Each picture is checked against its own values.
+    polling = 1'b1;
+    abandoned = 0;
+    committed_again = 0;
+    for (int step = 0; step < 28; step++) begin
+      picture p;
+      operation work;
+      operation reset;
+      list.delete();
+      p = new_picture(1, 1, step % 3);
+      list.push_back(p);
+      list.push_back(new_picture(1, 1, (step + 1) % 3));
+      complete(post_picture(PROGRAM_ONLY, p));
+      work = post_sequence(list);
+      while (!p.committed)
+        @(posedge clk);
+      @(posedge apb_pclk);
+      repeat (step % 5 + 1)
+        @(posedge clk);
+      queue_picture(list[0]);
+      queue_picture(list[1]);
+      repeat (step)
+        @(posedge clk);
+      #(DRIVE_DELAY);
+      reset = post_reset(CORE_RESET, APB_PERIOD * rng.range(4, 6) + 0.5, 1'b1);
+      complete(reset);
+      complete(work);
+      wait_finished(list);
+      if (p.abandoned)
+        abandoned++;
+      else if (p.programs > 1)
+        committed_again++;
+      $display("%0.3f ns: transfer sweep step %0d, reset %0d clk edges after the offer, picture %0d %0s", $realtime,
+               step, step, p.id, p.abandoned ? "abandoned" : $sformatf("done after %0d commits", p.programs));
+    end
+    polling = 1'b0;
+    $display("%0.3f ns: transfer sweep, %0d pictures abandoned, %0d committed again", $realtime, abandoned,
+             committed_again);
+    if (abandoned == 0 || committed_again == 0)
+      fail($sformatf("the transfer sweep abandoned %0d pictures and committed %0d again", abandoned, committed_again));
+    complete(post(CHECK_LOADS));
+  endtask
+
   // APB reset alone, in mid-traffic and across the transfer window
   task automatic run_apb_reset();
     picture list[$];
@@ -2333,7 +2716,15 @@
       "pitches": run_pitches();
       "stalls": run_stalls();
       "gaps": run_gaps();
-      "core_reset": run_core_reset();
+      "core_reset": begin
+        bring_up();
+        run_reset_commit();
+        run_core_reset();
+      end
+      "reset_commit": begin
+        bring_up();
+        run_reset_commit();
+      end
       "apb_reset": run_apb_reset();
       "config": run_config();
       "workload": run_workload();
