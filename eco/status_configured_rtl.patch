--- a/rtl/tisc_apb_registers.sv
+++ b/rtl/tisc_apb_registers.sv
@@ -126,6 +126,7 @@
   logic read_refused;
   logic read_start;
   logic busy;
+  logic status_configured;
 
   // The synchronizer's output falls as soon as apb_rst_n is asserted, a cycle
   // before the region's reset register, so no access is acted on in reset.
@@ -137,6 +138,11 @@
   assign busy = !transfer_idle || resend_due;
 
   assign read_refused = !configured_sync || resend_owed || resend_in_flight;
+
+  // The clk side keeps its flag through an APB reset, so CONFIGURED also waits for the resend of
+  // the defaults to be acknowledged.
+  assign status_configured = !read_refused;
+
   assign read_start = access && !apb_pwrite && hit_accumulator && !read_request
                    && !read_refused && !read_acknowledge_sync;
 
@@ -260,7 +266,7 @@
       register_data[2:0] = {reg_skew_en, reg_offset_en, reg_run};
     end
     if (hit_status) begin
-      register_data[1:0] = {configured_sync, busy};
+      register_data[1:0] = {status_configured, busy};
     end
     if (hit_seed) begin
       register_data[30:0] = reg_seed;
