--- a/rtl/top/saf_sequencer.sv
+++ b/rtl/top/saf_sequencer.sv
@@ -100,12 +100,16 @@
   logic                 status_write;
   logic                 register_fault;
   logic [31:0]          register_value;
+  logic                 refused_select;
+  logic                 refused_clear;
+  logic [7:0]           refused_count;
 
   // Decode the access
   assign memory_access = !access_address[15];
   assign word_valid = access_address[6:2] < 5'(ROW_WORDS);
   assign register_valid = access_address[14:4] == '0;
   assign register_index = access_address[3:2];
+  assign refused_select = access_address[14:2] == 13'd4;
   assign byte_write = access_write && access_byte_strobe;
 
   assign access_start = access_request && (!memory_access || !word_valid || (port_state == PORT_IDLE && !load_due));
@@ -128,10 +132,13 @@
   assign count_write = register_access && register_valid && register_index == 2'd0 && byte_write && count_ok;
   assign start_write = register_access && register_valid && register_index == 2'd1 && byte_write && start_ok;
   assign status_write = register_access && register_valid && register_index == 2'd2 && byte_write;
+  assign refused_clear = register_access && refused_select && byte_write;
 
   always_comb begin
     if (memory_access) begin
       register_fault = 1'b1;
+    end else if (refused_select) begin
+      register_fault = 1'b0;
     end else if (!register_valid) begin
       register_fault = 1'b1;
     end else if (byte_write && register_index == 2'd0) begin
@@ -268,6 +275,18 @@
     end
   end
 
+  // Count the refused triggers for REFUSED, saturating at 255. A trigger
+  // refused in the cycle of a clearing write leaves a count of one.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      refused_count <= '0;
+    end else if (refused_clear) begin
+      refused_count <= 8'(trigger_refuse);
+    end else if (trigger_refuse && refused_count != '1) begin
+      refused_count <= refused_count + 1'b1;
+    end
+  end
+
   // Run the memory port
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -353,7 +372,7 @@
 
   always_ff @(posedge clk) begin
     if (register_access) begin
-      access_read_data <= register_fault ? '0 : register_value;
+      access_read_data <= register_fault ? '0 : refused_select ? 32'(refused_count) : register_value;
     end else if (port_state == PORT_MERGE) begin
       access_read_data <= read_word;
     end
