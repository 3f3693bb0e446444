diff -ru a/constraints/cbg_chip.sdc b/constraints/cbg_chip.sdc
--- a/constraints/cbg_chip.sdc	2026-12-22 07:24:57.412425312 +0000
+++ b/constraints/cbg_chip.sdc	2026-12-22 07:24:57.711376200 +0000
@@ -82,9 +82,66 @@
   set_output_delay -clock SCK -max 20.0 [get_ports MISO]
   set_output_delay -clock SCK -min 0.0 [get_ports MISO]
 }
+# The input pins in the combinational fan-in of MISO, back to registers and ports
+proc miso_cone {} {
+  set cone [dict create]
+  set nets [get_nets MISO]
+  while {[llength $nets] > 0} {
+    set net [lindex $nets 0]
+    set nets [lrange $nets 1 end]
+    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
+      set cell [get_cells -of_objects $driver]
+      if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] > 0} {
+        continue
+      }
+      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
+        if {![dict exists $cone [get_full_name $input]]} {
+          dict set cone [get_full_name $input] 1
+          lappend nets [get_nets -of_objects $input]
+        }
+      }
+    }
+  }
+  return $cone
+}
+
+# The input pin where the core-ready bit meets the SCK-launched bits on the way to MISO
+# The walk follows the core ready register's output through cells with one input in that fan-in, such as buffers,
+# up to the first cell with more than one. A netlist where the route branches or meets nothing stops the read.
+proc miso_ready_join {} {
+  set cone [miso_cone]
+  set pin [get_pins {core_ready$_DFF_PN0_/Q}]
+  for {set step 0} {$step < 32} {incr step} {
+    set next {}
+    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
+      if {[dict exists $cone [get_full_name $load]]} {
+        lappend next $load
+      }
+    }
+    if {[llength $next] != 1} {
+      error "cbg_chip.sdc: the core-ready route to MISO has [llength $next] branches after [get_full_name $pin]"
+    }
+    set load [lindex $next 0]
+    set cell [get_cells -of_objects $load]
+    set inputs 0
+    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
+      if {[dict exists $cone [get_full_name $input]]} {
+        incr inputs
+      }
+    }
+    if {$inputs > 1} {
+      return $load
+    }
+    set pin [get_pins -of_objects $cell -filter "direction == output"]
+  }
+  error "cbg_chip.sdc: the core-ready route to MISO meets no other bit"
+}
+
 if {$chip_mode eq "func"} {
-  # Status bit 7 drives MISO from the core ready register before the first SCK edge, so that route is bounded up to the pad and not timed against the host.
-  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_pins u_pads.u_pad_miso/c2p]
+  # Status bit 7 drives MISO from the core ready register before the first SCK edge, so that route is bounded and not timed against the host.
+  # The bound ends at the input where that bit meets the SCK-launched bits: no SCK-launched path passes that pin, so those paths keep MISO's 20 ns budget.
+  # A bound to the port would have OpenSTA subtract MISO's output delay from it, and one to the pad's input would end every path there.
+  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [miso_ready_join]
 }
 if {$chip_mode eq "shift"} {
   # Shift mode gives the SPI pins no budget, so their routes through the pads are bounded like crossings.
