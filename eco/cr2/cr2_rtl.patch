diff -ru a/rtl/cbg_pkg.sv b/rtl/cbg_pkg.sv
--- a/rtl/cbg_pkg.sv	2026-12-22 22:27:14.526745687 +0000
+++ b/rtl/cbg_pkg.sv	2026-12-22 22:27:18.900376044 +0000
@@ -82,7 +82,7 @@
   parameter logic [15:0] REG_SCHEDULE = 16'h1000;
   parameter logic [15:0] REG_PARTITION = 16'h8000;
 
-  parameter logic [31:0] CHIP_ID_VALUE = 32'hCB60_0002;
+  parameter logic [31:0] CHIP_ID_VALUE = 32'hCB60_0003;
 
   // SPI commands and status byte bits
   parameter logic [7:0] SPI_CMD_READ = 8'h03;
diff -ru a/rtl/cbg_regs.sv b/rtl/cbg_regs.sv
--- a/rtl/cbg_regs.sv	2026-12-22 22:27:14.526671799 +0000
+++ b/rtl/cbg_regs.sv	2026-12-22 22:27:18.900211575 +0000
@@ -107,7 +107,8 @@
       qevent <= 1'b0;
     end else if (quarantine_rise) begin
       qevent <= 1'b1;
-    end else if (reg_write && (word_address == REG_QUARANTINE_RELEASE) && write_data_bit16) begin
+    end else if (reg_write && (((word_address == REG_QUARANTINE_RELEASE) && write_data_bit16) ||
+                               ((word_address == REG_STATUS) && reg_write_data[14]))) begin
       qevent <= 1'b0;
     end
   end
