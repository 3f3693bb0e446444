diff -ru a/rtl/cbg_chip.sv b/rtl/cbg_chip.sv
--- a/rtl/cbg_chip.sv	2026-12-22 03:33:23.896934281 +0000
+++ b/rtl/cbg_chip.sv	2026-12-22 03:33:35.577495002 +0000
@@ -259,6 +259,7 @@
   logic [3:0]       offset_values;
   logic [3:0]       rate_values;
   logic [15:0]      quarantine;
+  logic             quarantine_rise;
   logic [15:0][3:0] orig_faults;
 
   cbg_regs u_regs (
@@ -268,6 +269,7 @@
     .reg_write(reg_write),
     .reg_address(reg_address),
     .reg_write_data(reg_write_data),
+    .write_data_bit16(sched_write_data[16]),
     .reg_read_data(reg_read_data),
     .standby_request(standby_request),
     .part_run(part_run),
@@ -293,6 +295,7 @@
     .offset_values(offset_values),
     .rate_values(rate_values),
     .quarantine(quarantine),
+    .quarantine_rise(quarantine_rise),
     .orig_faults(orig_faults)
   );
 
@@ -445,6 +448,7 @@
     .qwrite_pending(qwrite_pending),
     .fu_window(fu_window),
     .quarantine(quarantine),
+    .quarantine_rise(quarantine_rise),
     .orig_faults(orig_faults)
   );
 
diff -ru a/rtl/cbg_guardian.sv b/rtl/cbg_guardian.sv
--- a/rtl/cbg_guardian.sv	2026-12-22 03:33:23.897300154 +0000
+++ b/rtl/cbg_guardian.sv	2026-12-22 03:33:24.108990778 +0000
@@ -33,6 +33,7 @@
   // outputs
   output logic             fu_window,
   output logic [15:0]      quarantine,
+  output logic             quarantine_rise,
   output logic [15:0][3:0] orig_faults
 );
 
@@ -122,6 +123,8 @@
     end
   end
 
+  assign quarantine_rise = |(quarantine & ~quarantine_previous);
+
   always_comb begin
     for (int p = 0; p < 4; p++) begin
       part_changed[p] = quarantine[4*p +: 4] != quarantine_previous[4*p +: 4];
diff -ru a/rtl/cbg_pkg.sv b/rtl/cbg_pkg.sv
--- a/rtl/cbg_pkg.sv	2026-12-22 03:33:23.897581956 +0000
+++ b/rtl/cbg_pkg.sv	2026-12-22 03:33:24.108275026 +0000
@@ -82,7 +82,7 @@
   parameter logic [15:0] REG_SCHEDULE = 16'h1000;
   parameter logic [15:0] REG_PARTITION = 16'h8000;
 
-  parameter logic [31:0] CHIP_ID_VALUE = 32'hCB60_0001;
+  parameter logic [31:0] CHIP_ID_VALUE = 32'hCB60_0002;
 
   // SPI commands and status byte bits
   parameter logic [7:0] SPI_CMD_READ = 8'h03;
diff -ru a/rtl/cbg_regs.sv b/rtl/cbg_regs.sv
--- a/rtl/cbg_regs.sv	2026-12-22 03:33:23.897626492 +0000
+++ b/rtl/cbg_regs.sv	2026-12-22 03:33:24.110107242 +0000
@@ -11,6 +11,7 @@
   input  logic             reg_write,
   input  logic [7:0]       reg_address,
   input  logic [15:0]      reg_write_data,
+  input  logic             write_data_bit16,
   output logic [31:0]      reg_read_data,
 
   // control
@@ -42,6 +43,7 @@
   input  logic [3:0]       offset_values,
   input  logic [3:0]       rate_values,
   input  logic [15:0]      quarantine,
+  input  logic             quarantine_rise,
   input  logic [15:0][3:0] orig_faults
 );
 
@@ -96,6 +98,20 @@
     end
   end
 
+  // quarantine event
+  // A new quarantine wins over a clear in the same cycle, so that no event is lost.
+  logic qevent;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      qevent <= 1'b0;
+    end else if (quarantine_rise) begin
+      qevent <= 1'b1;
+    end else if (reg_write && (word_address == REG_QUARANTINE_RELEASE) && write_data_bit16) begin
+      qevent <= 1'b0;
+    end
+  end
+
   // select read data
   logic [31:0] read_value;
 
@@ -104,7 +120,7 @@
     case (word_address)
       REG_CHIP_ID: read_value = CHIP_ID_VALUE;
       REG_CONTROL: read_value = {23'd0, guardian_enable, part_run, 4'd0};
-      REG_STATUS: read_value = {5'd0, slot, 2'd0, cycle, 2'd0, timebase_state, part_ready};
+      REG_STATUS: read_value = {5'd0, slot, 1'b0, qevent, cycle, 2'd0, timebase_state, part_ready};
       REG_QUARANTINE: read_value = {16'd0, quarantine};
       REG_FAULT_THRESHOLD: read_value = {28'd0, fault_threshold};
       REG_FU_WINDOW: read_value = {28'd0, fu_window_cycles};
