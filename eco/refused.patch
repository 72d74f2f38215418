--- a/rtl/drw_apb_regs.sv
+++ b/rtl/drw_apb_regs.sv
@@ -38,6 +38,8 @@
   logic        pslverr_q;
   logic        pslverr_next;
   logic [31:0] prdata_q;
+  logic        refused_flag_q;
+  logic        refused_flag_next;
 
   logic        select_ctrl;
   logic        select_status;
@@ -59,6 +61,7 @@
   logic        transfer_done;
   logic        clear_request;
   logic        clear_now;
+  logic        clear_refused;
   logic [31:0] read_value;
 
   // coefficient registers as 24-bit words, horizontal then vertical per set
@@ -133,6 +136,10 @@
     end
   end
 
+  // refused access flag
+  assign clear_refused = write_done & select_ctrl & apb_pwdata[1];
+  assign refused_flag_next = (refused_flag_q | pslverr_q) & ~clear_refused;
+
   // configuration writes
   always_comb begin
     config_next = config_q;
@@ -179,7 +186,7 @@
     if (select_status) begin
       read_value[0] = core_ready_sync;
       read_value[1] = commit_next;
-      read_value[2] = ack_next;
+      read_value[2] = refused_flag_q;
       read_value[15:8] = loads_next;
     end
     if (select_pic_size) begin
@@ -245,6 +252,15 @@
     end
   end
 
+  // refused flag, cleared with the read data
+  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      refused_flag_q <= 1'b0;
+    end else begin
+      refused_flag_q <= refused_flag_next;
+    end
+  end
+
   assign apb_prdata = prdata_q;
   assign apb_pready = pready_q;
   assign apb_pslverr = pslverr_q;
--- a/tb/drw_tb.sv
+++ b/tb/drw_tb.sv
@@ -593,7 +593,12 @@
   bit apb_result_error[2];
   int apb_result_waits[2];
   bit apb_result_aborted[2];
+  longint apb_result_cycle[2];
   int waited_writes = 0;
+  int waited_clears = 0;
+
+  // REFUSED as the accesses at the port leave it
+  refused_flag expected_refused = new();
 
   initial begin : apb_loop
     forever begin
@@ -664,6 +669,7 @@
         apb_result_error[apb_slot] = s_pslverr;
         apb_result_waits[apb_slot] = apb_waits;
         apb_result_aborted[apb_slot] = 1'b0;
+        apb_result_cycle[apb_slot] = apb_cycle;
         apb_done[apb_slot] = 1'b1;
         apb_state = 0;
         if ($test$plusargs("trace_apb"))
@@ -672,9 +678,21 @@
                    apb_request_write[apb_slot] ? apb_request_data[apb_slot] : s_prdata, s_pslverr, apb_waits);
         if (!apb_request_write[apb_slot] && s_pslverr && s_prdata != 0)
           fail($sformatf("refused read of %h returned %h", apb_request_address[apb_slot], s_prdata));
+
+        // check every STATUS read against the model, then follow the access
+        if (!apb_request_write[apb_slot] && !s_pslverr &&
+            apb_request_address[apb_slot][11:2] == drw_pkg::REG_STATUS[11:2] && s_prdata[2] != expected_refused.value)
+          fail($sformatf("STATUS.REFUSED reads %0d, expected %0d from the accesses before", s_prdata[2],
+                         expected_refused.value));
+        expected_refused.complete(apb_request_write[apb_slot], apb_request_address[apb_slot],
+                                  apb_request_data[apb_slot], s_pslverr);
       end else
         apb_waits++;
     end
+
+    // The APB reset clears REFUSED at its third edge and holds it until the third edge after the pin rises.
+    if (window)
+      expected_refused.reset();
   endfunction
 
   function void apb_drive();
@@ -806,7 +824,7 @@
       if (error || value[31:1] != 0)
         fail($sformatf("CTRL read %h, error %0d", value, error));
     end else if (offset == drw_pkg::REG_STATUS) begin
-      if (error || (value & ~32'h0000_ff03) != 0)
+      if (error || (value & ~STATUS_FIELDS) != 0)
         fail($sformatf("STATUS read %h, error %0d", value, error));
       check_core_ready(value[0]);
     end else if (index < 0) begin
@@ -959,6 +977,55 @@
       fail($sformatf("STATUS.LOADS reads %0d after %0d transfers", status[15:8], loads_count));
   endtask
 
+  // STATUS.REFUSED against the value that the test expects
+  task automatic expect_refused(input bit expected, input string after);
+    bit [31:0] value;
+    read_register(drw_pkg::REG_STATUS, value);
+    if (value[2] != expected)
+      fail($sformatf("STATUS.REFUSED reads %0d after %s, expected %0d", value[2], after, expected));
+  endtask
+
+  // write CLEAR_REFUSED with COMMIT at 0 and the other bits at random, then read CTRL
+  task automatic clear_refused();
+    bit [31:0] value;
+    write_register(drw_pkg::REG_CTRL, 32'h2 | (rng.next() & 32'hffff_fffc), EXPECT_OK);
+    read_register(drw_pkg::REG_CTRL, value);
+  endtask
+
+  // an access, refused or a clear, and a STATUS read whose setup cycle follows at once
+  task automatic access_then_status(input bit write, input bit [11:0] offset, input bit [31:0] value,
+                                    input bit refused);
+    bit [31:0] read_data;
+    bit [31:0] status;
+    bit error;
+    int waits;
+    bit aborted;
+    longint first_cycle;
+    apb_access(write, scatter(offset), value, read_data, error, waits, aborted);
+    first_cycle = apb_result_cycle[0];
+    read_status(status, aborted);
+    if (error != refused)
+      fail($sformatf("a %s of %h completed with apb_pslverr %0d", write ? "write" : "read", offset, error));
+    if (apb_result_cycle[0] != first_cycle + 2)
+      fail($sformatf("the STATUS read completed %0d apb_pclk edges after the access before it, expected 2",
+                     apb_result_cycle[0] - first_cycle));
+    if (status[2] != refused)
+      fail($sformatf("STATUS.REFUSED reads %0d right after a %s of %h with data %h", status[2],
+                     write ? "write" : "read", offset, value));
+  endtask
+
+  // a refused read from the calling process, for tests that run beside the register software
+  task automatic refused_read(input bit [11:0] offset, output longint done_cycle);
+    bit [31:0] value;
+    bit error;
+    int waits;
+    bit aborted;
+    apb_access(1'b0, scatter(offset), rng.next(), value, error, waits, aborted);
+    done_cycle = aborted ? -1 : apb_result_cycle[0];
+    if (!aborted && !error)
+      fail($sformatf("a read of %h completed without apb_pslverr", offset));
+  endtask
+
   // =====================================================================
   // resets
   // =====================================================================
@@ -1002,19 +1069,34 @@
       decoder_gap = 0;
   endtask
 
-  // the access in the first cycle after an APB reset
+  bit refuse_after_reset = 1'b0;
+
+  // the access in the first cycle after an APB reset, refused if the test asks for it
   task automatic first_access_after_reset();
     bit [31:0] value;
     bit error;
     int waits;
     bit aborted;
+    bit [31:0] refused;
+    refused = 32'h0;
+    if (refuse_after_reset) begin
+      apb_request(1, 1'b1, scatter(12'h070), rng.next(), value, error, waits, aborted);
+      if (aborted)
+        return;
+      if (!error)
+        fail("a write to 070 in the first cycle after the APB reset completed without apb_pslverr");
+      $display("%0.3f ns: first access after the APB reset, a refused write, waited %0d cycles", $realtime, waits);
+      refused = 32'h4;
+    end
     apb_request(1, 1'b0, scatter(drw_pkg::REG_STATUS), rng.next(), value, error, waits, aborted);
     if (aborted)
       return;
-    if (error || (value & ~32'h1) != 0)
-      fail($sformatf("STATUS read %h (error %0d) right after the APB reset, expected only CORE_READY", value, error));
+    if (error || (value & ~32'h1) != refused)
+      fail($sformatf("STATUS read %h (error %0d) right after the APB reset, expected CORE_READY and REFUSED %0d", value,
+                     error, refused[2]));
     check_core_ready(value[0]);
-    $display("%0.3f ns: first access after the APB reset waited %0d cycles", $realtime, waits);
+    $display("%0.3f ns: %s access after the APB reset waited %0d cycles", $realtime,
+             refuse_after_reset ? "the STATUS read right after the first" : "first", waits);
   endtask
 
   task automatic apb_reset_pulse(input real low_ns);
@@ -1109,6 +1191,9 @@
   localparam int CHECK_LOADS = 7;
   localparam int CORE_RESET = 8;
   localparam int APB_RESET = 9;
+  localparam int REFUSED_READ_THEN_STATUS = 10;
+  localparam int REFUSED_WRITE_THEN_STATUS = 11;
+  localparam int CLEAR_THEN_STATUS = 12;
 
   operation software_queue[$];
   operation reset_queue[$];
@@ -1129,6 +1214,9 @@
         SEQUENCE: software_sequence(work.list);
         READ_ALL: read_all_registers();
         CHECK_LOADS: check_loads();
+        REFUSED_READ_THEN_STATUS: access_then_status(1'b0, work.offset, work.value, 1'b1);
+        REFUSED_WRITE_THEN_STATUS: access_then_status(1'b1, work.offset, work.value, 1'b1);
+        CLEAR_THEN_STATUS: access_then_status(1'b1, drw_pkg::REG_CTRL, work.value, 1'b0);
         default: fail("unknown software request");
       endcase
       work.done = 1'b1;
@@ -1737,6 +1825,7 @@
   task automatic run_apb_reset();
     picture list[$];
     int sweep_again;
+    longint done_cycle;
     sweep_again = 0;
     bring_up();
     polling = 1'b1;
@@ -1757,6 +1846,57 @@
       end
     join
 
+    // REFUSED in mid-traffic, cleared by the APB reset alone, and set by the first access after it
+    list.delete();
+    list.push_back(new_picture(4, 2, FRAME));
+    list.push_back(new_picture(2, 2, TOP_FIELD));
+    fork
+      play(list);
+      begin
+        while (!list[1].committed)
+          @(posedge apb_pclk);
+        wait_beats(list[0], rng.range(40, 200));
+        refused_read(12'h020, done_cycle);
+        $display("%0.3f ns: REFUSED set in mid-picture", $realtime);
+        apb_reset(APB_PERIOD * rng.range(3, 8) + 0.61);
+        wait_beats(list[1], rng.range(20, 150));
+        refuse_after_reset = 1'b1;
+        apb_reset(APB_PERIOD * rng.range(3, 8) + 0.27);
+        repeat (10)
+          @(posedge apb_pclk);
+        refuse_after_reset = 1'b0;
+      end
+    join
+
+    // A refused read held across the fall of the reset pin is forgotten if it completes up to the second edge,
+    // and sets REFUSED if it waits until the reset ends.
+    polling = 1'b0;
+    apb_hold_in_reset = 1'b1;
+    for (int step = 0; step < 24; step++) begin
+      bit late;
+      fork
+        begin
+          repeat (2)
+            @(posedge apb_pclk);
+          refused_read(12'h070, done_cycle);
+        end
+        begin
+          @(posedge apb_pclk);
+          #(2.5 * step + 0.7);
+          apb_reset(APB_PERIOD * 2 + 0.5);
+        end
+      join
+      late = done_cycle > apb_rise_cycle;
+      if (late)
+        $display("%0.3f ns: reset step %0d, the refused read completed after the APB reset", $realtime, step);
+      else
+        $display("%0.3f ns: reset step %0d, the refused read completed at edge %0d of the APB reset", $realtime, step,
+                 done_cycle - apb_fall_cycle + 1);
+      expect_refused(late, $sformatf("a refused read and the APB reset, step %0d", step));
+    end
+    apb_hold_in_reset = 1'b0;
+    polling = 1'b1;
+
     // reads held through the reset, which must wait until it ends
     list.delete();
     list.push_back(new_picture(4, 2, BOTTOM_FIELD));
@@ -1844,6 +1984,89 @@
       fail("no reset of the acknowledge sweep met a transfer");
   endtask
 
+  // REFUSED: set by every refusal, kept by successful accesses, cleared only by CLEAR_REFUSED
+  task automatic run_refused_registers();
+    picture list[$];
+    picture p;
+    bit [31:0] value;
+    bit [11:0] unlisted[2];
+    unlisted = '{12'h020, 12'h070};
+    $display("%0.3f ns: REFUSED after the APB reset and successful accesses", $realtime);
+    expect_refused(1'b0, "the APB reset");
+    clear_refused();
+    expect_refused(1'b0, "a clear with REFUSED at 0");
+    complete(post(READ_ALL));
+    for (int i = 0; i < CONFIG_WORDS; i++)
+      write_register(config_offset(i), rng.next(), EXPECT_OK);
+    write_register(drw_pkg::REG_CTRL, rng.next() & 32'hffff_fffc, EXPECT_OK);
+    expect_refused(1'b0, "successful reads and writes");
+
+    // unlisted offsets and STATUS
+    $display("%0.3f ns: REFUSED set by refused accesses and cleared by CLEAR_REFUSED", $realtime);
+    foreach (unlisted[i]) begin
+      read_register(unlisted[i], value);
+      expect_refused(1'b1, $sformatf("a read of %h", unlisted[i]));
+      clear_refused();
+      expect_refused(1'b0, "a clear");
+      write_register(unlisted[i], rng.next(), EXPECT_REFUSED);
+      expect_refused(1'b1, $sformatf("a write to %h", unlisted[i]));
+      clear_refused();
+      expect_refused(1'b0, "a clear");
+    end
+    write_register(drw_pkg::REG_STATUS, rng.next(), EXPECT_REFUSED);
+    expect_refused(1'b1, "a write to STATUS");
+
+    // held through successful accesses and writes of CLEAR_REFUSED = 0
+    $display("%0.3f ns: REFUSED held through successful accesses", $realtime);
+    complete(post(READ_ALL));
+    for (int i = 0; i < CONFIG_WORDS; i++)
+      write_register(config_offset(i), rng.next(), EXPECT_OK);
+    write_register(drw_pkg::REG_CTRL, rng.next() & 32'hffff_fffc, EXPECT_OK);
+    write_register(drw_pkg::REG_CTRL, 32'h0, EXPECT_OK);
+    expect_refused(1'b1, "successful accesses and writes of CLEAR_REFUSED = 0");
+    clear_refused();
+    expect_refused(1'b0, "a clear");
+
+    // STATUS read in the setup cycle right after a refused access or a clear
+    $display("%0.3f ns: STATUS read right after a refused access and right after a clear", $realtime);
+    complete(post(REFUSED_READ_THEN_STATUS, 12'h020, rng.next()));
+    complete(post(CLEAR_THEN_STATUS, 0, 32'h2 | (rng.next() & 32'hffff_fffc)));
+    complete(post(REFUSED_WRITE_THEN_STATUS, 12'h070, rng.next()));
+    complete(post(CLEAR_THEN_STATUS, 0, 32'h2 | (rng.next() & 32'hffff_fffc)));
+    complete(post(REFUSED_WRITE_THEN_STATUS, drw_pkg::REG_STATUS, rng.next()));
+    complete(post(CLEAR_THEN_STATUS, 0, 32'h2 | (rng.next() & 32'hffff_fffc)));
+
+    // a clear and a commit in one write
+    $display("%0.3f ns: CLEAR_REFUSED and COMMIT in one write, then refusals with COMMIT set", $realtime);
+    p = new_picture(1, 2, FRAME);
+    list.push_back(p);
+    complete(post_picture(PROGRAM_ONLY, p));
+    read_register(12'h020, value);
+    write_register(drw_pkg::REG_CTRL, 32'h3 | (rng.next() & 32'hffff_fffc), EXPECT_OK);
+    p.committed = 1'b1;
+    read_register(drw_pkg::REG_STATUS, value);
+    if (value[2:1] != 2'b01)
+      fail($sformatf("STATUS reads %h after COMMIT and CLEAR_REFUSED were written together, expected COMMIT 1, REFUSED 0",
+                     value));
+
+    // each configuration register with COMMIT set
+    for (int i = 0; i < CONFIG_WORDS; i++) begin
+      write_register(config_offset(i), rng.next(), EXPECT_REFUSED);
+      expect_refused(1'b1, $sformatf("a write to %h with COMMIT set", config_offset(i)));
+      clear_refused();
+      expect_refused(1'b0, "a clear with COMMIT set");
+    end
+    complete(post(REFUSED_WRITE_THEN_STATUS, config_offset(rng.range(0, CONFIG_WORDS - 1)), rng.next()));
+    complete(post(CLEAR_THEN_STATUS, 0, 32'h2 | (rng.next() & 32'hffff_fffc)));
+    read_register(drw_pkg::REG_CTRL, value);
+    if (value != 1)
+      fail($sformatf("CTRL reads %h after writes of CLEAR_REFUSED with a commit pending", value));
+    queue_picture(p);
+    wait_finished(list);
+    complete(post(CHECK_LOADS));
+    expect_refused(1'b0, "the transfer");
+  endtask
+
   // registers: reset values, masks, refusals, waits and LOADS
   task automatic run_config();
     picture list[$];
@@ -1854,6 +2077,7 @@
 
     // reset values
     complete(post(READ_ALL));
+    run_refused_registers();
 
     // unlisted offsets and STATUS are refused, reads return 0
     unlisted = '{12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034, 12'h038, 12'h03c, 12'h070, 12'h074,
@@ -1889,8 +2113,8 @@
     if (value != 1)
       fail($sformatf("CTRL reads %h with a commit pending", value));
     read_register(drw_pkg::REG_STATUS, value);
-    if (value[2:0] != 3'b011 || value[15:8] != 0)
-      fail($sformatf("STATUS reads %h with a commit pending and no transfer yet", value));
+    if (value[2:0] != 3'b111 || value[15:8] != 8'(loads_count))
+      fail($sformatf("STATUS reads %h with a commit pending, refused writes and no transfer yet", value));
     complete(post(READ_ALL));
     queue_picture(p);
     wait_finished(list);
@@ -1945,6 +2169,36 @@
     if (waited_writes == 0)
       fail("no configuration write met a transfer");
 
+    // clears of REFUSED that meet the transfer wait, then clear it
+    for (int step = 0; step < 8; step++) begin
+      operation work;
+      list.delete();
+      p = new_picture(1, 1, step % 3);
+      list.push_back(p);
+      queue_picture(p);
+      complete(post_picture(PROGRAM_ONLY, p));
+      complete(post(READ, 12'h070));
+      while (decoder_picture != p || (board_picture != null && board_picture != p))
+        @(posedge clk);
+      repeat (12)
+        @(posedge clk);
+      write_register(drw_pkg::REG_CTRL, 32'h1, EXPECT_OK);
+      p.committed = 1'b1;
+      repeat (step % 4)
+        @(posedge apb_pclk);
+      work = post(RAW_WRITE, drw_pkg::REG_CTRL, 32'h2 | (rng.next() & 32'hffff_fffc));
+      complete(work);
+      if (work.error)
+        fail($sformatf("a write to CTRL that waited %0d cycles was refused", work.waits));
+      if (work.waits > 0)
+        waited_clears++;
+      $display("%0.3f ns: a clear %0d apb_pclk cycles after COMMIT waited %0d cycles", $realtime, step % 4, work.waits);
+      expect_refused(1'b0, $sformatf("a clear that waited %0d cycles", work.waits));
+      wait_finished(list);
+    end
+    if (waited_clears == 0)
+      fail("no clear of REFUSED met a transfer");
+
     // LOADS counts past 256
     list.delete();
     for (int i = 0; i < 250; i++) begin
@@ -1958,12 +2212,14 @@
     complete(post(CHECK_LOADS));
     complete(post(READ_ALL));
 
-    // STATUS during and just after a core reset, which keeps the registers
+    // STATUS during and just after a core reset, which keeps the registers and REFUSED
+    complete(post(READ, 12'h020));
     polling = 1'b1;
     core_reset(clk_period * 40 + 0.61);
     repeat (30)
       @(posedge apb_pclk);
     polling = 1'b0;
+    expect_refused(1'b1, "a core reset alone");
     if (core_ready_low_reads == 0 || core_ready_high_reads == 0)
       fail($sformatf("CORE_READY was read %0d times in a core reset and %0d times just after", core_ready_low_reads,
                      core_ready_high_reads));
--- a/tb/drw_tb_model.sv
+++ b/tb/drw_tb_model.sv
@@ -412,6 +412,26 @@
     endfunction
   endclass
 
+  // STATUS fields, REFUSED included
+  localparam bit [31:0] STATUS_FIELDS = 32'h0000_ff07;
+
+  // STATUS.REFUSED from the accesses seen at the APB port
+  class refused_flag;
+    bit value = 1'b0;
+
+    // an access completed at this edge
+    function void complete(bit write, bit [11:0] offset, bit [31:0] data, bit error);
+      if (error)
+        value = 1'b1;
+      else if (write && offset[11:2] == 10'd0 && data[1])
+        value = 1'b0;
+    endfunction
+
+    function void reset();
+      value = 1'b0;
+    endfunction
+  endclass
+
   // a request to the register software or the reset driver, with its results
   class operation;
     int kind;
