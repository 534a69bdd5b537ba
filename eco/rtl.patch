--- rtl/fdb_mgmt_core.sv
+++ rtl/fdb_mgmt_core.sv
@@ -19,6 +19,7 @@
 
   // TABLE STATE AND COUNTERS
   input  logic             table_ready,
+  input  logic             uncorrectable_report,  // some pipe's uncorrectable read this cycle (PIPE_COUNT k = 1)
   output logic [4:0]       counter_select,
   input  logic [31:0]      counter_value,
 
@@ -37,7 +38,7 @@
   input  logic [1:0]       command_result
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4644_4201;
+  localparam logic [31:0] ID_VALUE = 32'h4644_4202;   // low byte: the block's revision
 
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
   localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
@@ -97,6 +98,24 @@
     counter_select = access_address[5] ? {3'b100, access_address[1:0]} : {1'b0, access_address[3:0]};
   end
 
+  // UNCORRECTABLE SEEN
+  // Set by any pipe's uncorrectable report. A STATUS read that the core performs returns the flag and
+  // clears it in the same cycle; a report in that cycle sets it again, so no report is lost between two
+  // performed reads. A write to STATUS leaves it as it is. The core reset clears it synchronously, since
+  // its register has no reset pin; a management reset alone does not reach it.
+  logic status_read;
+  logic uncorrectable_seen;
+
+  assign status_read = (state == STATE_ACCESS) && !access_write && (access_address == ADDRESS_STATUS);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      uncorrectable_seen <= 1'b0;
+    end else begin
+      uncorrectable_seen <= uncorrectable_report || (uncorrectable_seen && !status_read);
+    end
+  end
+
   // READ MULTIPLEXER
   logic [31:0] read_data;
 
@@ -107,7 +126,7 @@
     end else begin
       case (access_address)
         ADDRESS_ID: read_data = ID_VALUE;
-        ADDRESS_STATUS: read_data = {28'd0, command_result, command_busy, table_ready};
+        ADDRESS_STATUS: read_data = {27'd0, uncorrectable_seen, command_result, command_busy, table_ready};
         ADDRESS_KEY_LOW: read_data = key[31:0];
         ADDRESS_KEY_HIGH: read_data = {6'd0, key[57:48], key[47:32]};
         ADDRESS_ENTRY: read_data = {15'd0, entry_static, 7'd0, entry_dest};
--- rtl/fdb_spine.sv
+++ rtl/fdb_spine.sv
@@ -251,6 +251,11 @@
 
   assign counter_value = (counter_select < 5'd20) ? counter[counter_select] : 32'd0;
 
+  // Any pipe's uncorrectable report, the events that counters 4N+1 count, for STATUS bit 4.
+  logic uncorrectable_report;
+
+  assign uncorrectable_report = events[0][1] || events[1][1] || events[2][1] || events[3][1];
+
   // CONTROL COMMANDS
   logic command_start;
   logic command_insert;
@@ -350,6 +355,7 @@
     .response_data      (response_data),
     .response_error     (response_error),
     .table_ready        (all_ready),
+    .uncorrectable_report (uncorrectable_report),
     .counter_select     (counter_select),
     .counter_value      (counter_value),
     .command_start      (command_start),
