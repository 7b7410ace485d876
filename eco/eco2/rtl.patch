--- a/rtl/top/saf_sequencer.sv
+++ b/rtl/top/saf_sequencer.sv
@@ -15,7 +15,7 @@
   input  logic                      access_request,
   input  logic                      access_write,
   input  logic [15:2]               access_address,
-  input  logic [4:0]                access_write_data,
+  input  logic [7:0]                access_write_data,
   input  logic                      access_byte_strobe,
   output logic                      access_start,
   output logic                      access_done,
@@ -63,6 +63,7 @@
   logic [EVENT_BITS-1:0] start_register;
   logic                 ready;
   logic                 overrun;
+  logic                 unaligned;
   logic                 frame_error_flag;
   logic                 loading;
   logic                 pending;
@@ -155,7 +156,7 @@
     case (register_index)
       2'd0: register_value = 32'(event_count);
       2'd1: register_value = 32'(start_register);
-      2'd2: register_value = 32'({pending, loading, swapping, locked, frame_error_flag, overrun, ready});
+      2'd2: register_value = 32'({unaligned, pending, loading, swapping, locked, frame_error_flag, overrun, ready});
       default: register_value = 32'({active_loaded, shadow_event, active_event});
     endcase
   end
@@ -169,8 +170,10 @@
     end
   end
 
-  assign trigger_accept = trig_q && ready;
-  assign trigger_refuse = trig_q && !ready;
+  // A trigger is accepted only with READY and LOCKED both set at the edge
+  // that decides it (release 2.1); before frame alignment it is refused
+  assign trigger_accept = trig_q && ready && locked;
+  assign trigger_refuse = trig_q && !(ready && locked);
   assign swap_accept = trigger_accept;
 
   // Count the swap through the tiles
@@ -243,6 +246,7 @@
     if (!reset_n) begin
       ready <= 1'b0;
       overrun <= 1'b0;
+      unaligned <= 1'b0;
       frame_error_flag <= 1'b0;
       event_count <= 5'(EVENTS);
       start_register <= '0;
@@ -259,6 +263,12 @@
         overrun <= 1'b0;
       end
 
+      if (trig_q && !locked) begin
+        unaligned <= 1'b1;
+      end else if (status_write && access_write_data[7]) begin
+        unaligned <= 1'b0;
+      end
+
       if (frame_error) begin
         frame_error_flag <= 1'b1;
       end else if (status_write && access_write_data[2]) begin
--- a/rtl/top/saf_top.sv
+++ b/rtl/top/saf_top.sv
@@ -240,7 +240,7 @@
     .access_request    (access_request),
     .access_write      (access_write),
     .access_address    (access_address),
-    .access_write_data (access_write_data[4:0]),
+    .access_write_data (access_write_data[7:0]),
     .access_byte_strobe (access_strobes[0]),
     .access_start      (access_start),
     .access_done       (access_done),
