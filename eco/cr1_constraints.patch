diff -ru a/constraints/cbg_chip.sdc b/constraints/cbg_chip.sdc
--- a/constraints/cbg_chip.sdc	2026-12-22 03:44:59.279963646 +0000
+++ b/constraints/cbg_chip.sdc	2026-12-22 03:44:59.516635342 +0000
@@ -83,8 +83,9 @@
   set_output_delay -clock SCK -min 0.0 [get_ports MISO]
 }
 if {$chip_mode eq "func"} {
-  # Status bit 7 drives MISO from the core ready register before the first SCK edge, so that route is bounded up to the pad and not timed against the host.
-  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_pins u_pads.u_pad_miso/c2p]
+  # Status bit 7 drives MISO from the core ready register before the first SCK edge, so that route is bounded to the pin and not timed against the host.
+  # The bound names the port, not the pad input, since an internal endpoint would also end the SCK-launched path there and leave it without its budget.
+  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_ports MISO]
 }
 if {$chip_mode eq "shift"} {
   # Shift mode gives the SPI pins no budget, so their routes through the pads are bounded like crossings.
