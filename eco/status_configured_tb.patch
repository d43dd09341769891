--- a/tb/pending
+++ b/tb/pending
@@ -1,16 +0,0 @@
-reset_clock_stop asap7 seed 1: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 5560, 10667 and 15625
-reset_clock_stop asap7 seed 2: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 5716, 10905 and 16135
-reset_clock_stop asap7 seed 3: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 5725, 11011 and 15966
-reset_clock_stop asap7 seed 4: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 5679, 10866 and 16162
-reset_clock_stop sg13g2 seed 1: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 3717, 7206 and 10777
-reset_clock_stop sg13g2 seed 2: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 4084, 7830 and 11354
-reset_clock_stop sg13g2 seed 3: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 4023, 7633 and 11250
-reset_clock_stop sg13g2 seed 4: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 4550, 8131 and 11833
-reset_minimum asap7 seed 1: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 5598 and 14538
-reset_minimum asap7 seed 2: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 5750 and 14155
-reset_minimum asap7 seed 3: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 5845 and 14673
-reset_minimum asap7 seed 4: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 5716 and 14329
-reset_minimum sg13g2 seed 1: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 3862 and 10078
-reset_minimum sg13g2 seed 2: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 4210 and 10133
-reset_minimum sg13g2 seed 3: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 3899 and 9488
-reset_minimum sg13g2 seed 4: STATUS reads 00000003 after apb_rst_n before the resend has been acknowledged, expected 00000001, in the first STATUS read after each apb_rst_n alone, at cycles 4294 and 10166
--- a/tb/tisc_tb.sv
+++ b/tb/tisc_tb.sv
@@ -226,6 +226,9 @@
   // write. A clk reset leaves transfers answered without a load, so nothing is judged until the
   // window closes after it.
   bit clk_reset_open = 1'b0;
+  bit write_transfer_open = 1'b0;         // a legal write served since STATUS last read idle
+  bit clk_resend_watch = 1'b0;            // rst_n alone with no write's transfer in flight or served since
+  bit configured_low_seen = 1'b0;         // STATUS read with CONFIGURED low since the last reset
 
   function automatic void require_loaded(int write_index);
     tisc_model kept[$];
@@ -254,6 +257,8 @@
     resend_index = 0;
     resend_watch = 1'b0;
     clk_reset_open = 1'b0;
+    clk_resend_watch = 1'b0;
+    write_transfer_open = 1'b0;
     foreach (models[index]) models[index].queue_index = 0;
   endfunction
 
@@ -622,6 +627,8 @@
 
   function automatic void clk_reset_event();
     clk_reset_open = 1'b1;
+    clk_resend_watch = !write_transfer_open;
+    configured_low_seen = 1'b0;
     queue_resend(image_config());
     clk_access_may_fail = 1'b1;
     transfer_idle = 1'b0;
@@ -634,6 +641,8 @@
     apb_resets++;
     apb_reset_time = $realtime;
     resend_watch = 1'b1;
+    write_transfer_open = 1'b0;
+    configured_low_seen = 1'b0;
     stream_off = 1'b1;
     foreach (load_queue[index]) load_queue[index].barred = 1'b1;
     image_defaults();
@@ -694,6 +703,39 @@
     return !model.in_reset && load_queue[resend_index].content == model.cfg;
   endfunction
 
+  // STATUS RULES
+  // CONFIGURED is low exactly while an accumulator read would be refused, that is while a resend is
+  // owed or in flight, so BUSY is then set as well. STATUS can therefore read 0x3 only during a
+  // write's transfer. After rst_n alone CONFIGURED may still read high until the fall has crossed,
+  // so the resend is judged there only once STATUS has shown it.
+  function automatic bit resend_unfinished(real first_access);
+    if (models.size() == 0 || resend_index >= load_queue.size()) return 1'b0;
+    if (resend_watch ? first_access <= apb_reset_time : !(clk_resend_watch && configured_low_seen)) return 1'b0;
+    foreach (models[index])
+      if (resend_allows(models[index], first_access)) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic void check_status(logic [31:0] data);
+    if (data[31:2] !== 0) begin
+      fail($sformatf("STATUS read %08h, unused bits set", data));
+      return;
+    end
+    if ($isunknown(data[1:0]))
+      fail($sformatf("STATUS reads %08h, BUSY or CONFIGURED unknown", data));
+    else if (data[1:0] == 2'b00)
+      fail("STATUS reads 00000000, CONFIGURED low without BUSY");
+    else if (data[1:0] == 2'b11 && !write_transfer_open)
+      fail("STATUS reads 00000003 with no write's transfer in flight, expected 00000001 during a resend");
+    else if (data != 32'h1 && resend_unfinished(access_time))
+      fail($sformatf("STATUS reads %08h before the resend can have ended, expected 00000001", data));
+    else if (!clk_access_may_fail && transfer_idle && data != 32'h2)
+      fail($sformatf("STATUS reads %08h when configured and idle, expected 00000002", data));
+    else if (!clk_access_may_fail && !data[1])
+      fail($sformatf("STATUS reads %08h while the clk side is configured, expected CONFIGURED set", data));
+    if (data[1] === 1'b0) configured_low_seen = 1'b1;
+  endfunction
+
   // APB SERVER
   // Runs post one request at a time and wait for its reply. The server drives the bus, keeps the
   // register image, the load queue and the read window, and checks every reply.
@@ -774,6 +816,10 @@
       write_in_flight = 1'b1;
     end
     apb_transfer(1'b1, request_address, request_data, request_strobe);
+    if (legal) begin
+      write_transfer_open = 1'b1;
+      clk_resend_watch = 1'b0;
+    end
     if (legal && reply_error === 1'b0 && !reply_after_reset && !clk_reset_open) require_loaded(write_entry);
     if (reply_error !== !legal)
       fail($sformatf("write of %08h to %03h with strobes %h: apb_pslverr %0d, expected %0d",
@@ -839,7 +885,7 @@
     if (reply_waits != 1 && !reply_fresh)
       fail($sformatf("read of %03h took %0d wait states, expected 1", request_address, reply_waits));
     if (index == 1) begin
-      if (reply_data[31:2] !== 0) fail($sformatf("STATUS read %08h, unused bits set", reply_data));
+      check_status(reply_data);
     end else if (reply_data !== reply_expected) begin
       fail($sformatf("read of %03h returned %08h, expected %08h", request_address, reply_data, reply_expected));
     end
@@ -1115,6 +1161,15 @@
       stream_off = 1'b0;
     endtask
 
+    // After rst_n alone STATUS reads 0x2 until the APB side has seen CONFIGURED fall, then 0x1 until
+    // the resend has been acknowledged.
+    task status_after_clk_reset();
+      logic [31:0] data;
+      read_register(STATUS, data);
+      if (data !== 32'h1 && data !== 32'h2)
+        fail($sformatf("STATUS reads %08h after rst_n alone, expected 00000001 or 00000002", data));
+    endtask
+
     // CHECKS AFTER A RESET
     // The first access is set up in the first apb_clk cycle after the release. After both resets RUN
     // is clear, so nothing moves the accumulators from their reset values.
@@ -1130,6 +1185,7 @@
               data));
       end else begin
         read_accumulator(1'b1, int'($urandom_range(12)), data, error);
+        status_after_clk_reset();
       end
       read_registers();
       read_register(12'h0FC, data);
@@ -1610,10 +1666,12 @@
         apb(APB_PLAIN, 1'b0, ACC_SKEW + 12'(4 * $urandom_range(12)), '0, '0);
         if (reply_error !== 1'b1) fail("accumulator read right after apb_rst_n ended without apb_pslverr");
         read_register(STATUS, data);
-        if (data[0] !== 1'b1) fail($sformatf("STATUS reads %08h while the resend of the defaults is in flight", data));
+        if (data !== 32'h1)
+          fail($sformatf("STATUS reads %08h while the resend of the defaults is in flight, expected 00000001", data));
         read_register(CTRL, data);
       end else begin
         read_accumulator(1'b1, int'($urandom_range(12)), data, error);
+        status_after_clk_reset();
         read_register(CTRL, data);
       end
     endtask
@@ -2184,7 +2242,7 @@
         write_register(OVERRIDE + 12'(4 * 2), {2'b01, 22'b0, 8'($urandom)});
         if (reply_waits < 2) fail($sformatf("write during a transfer took %0d wait states, expected more", reply_waits));
         read_register(STATUS, data);
-        if (data[0] !== 1'b1) fail("STATUS shows no transfer right after a write");
+        if (data !== 32'h3) fail($sformatf("STATUS reads %08h right after a write, expected 00000003", data));
         read_accumulator(1'b1, int'($urandom_range(12)), data, error);
         if (error) fail("accumulator read during a configuration transfer ended with apb_pslverr");
         settle();
