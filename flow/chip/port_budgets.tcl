# Partition port budgets seen from the chip

source flow/common/kit.tcl
source flow/chip/kit.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)
read_db $::env(ODB_IN)
set chip_corners {slow}
source flow/chip/views.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -max -digits 3

# Find the partition registers' clock arrival from the clk pins and the view's internal latency
set view [open $part_lib(slow)]
set view_text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view_text -> internal]} {
  error "port_budgets: no max_clock_tree_path arc in $part_lib(slow)"
}
set period [get_property [get_clocks CLK_CORE] period]

# Report each top-side port of each copy
# An input's budget used is its latest arrival after the partition registers' clock edge. An output's budget used
# is how much of the next cycle, counted back from that edge, the chip needs behind the pin.
set report [open $::env(REPORT_DIR)/port_budgets.rpt w]
puts $report [format "%-10s %-16s %-6s %8s" partition port dir used_ns]
foreach part {u_part0 u_part1 u_part2 u_part3} {
  set edge [expr {[get_property [get_pins $part/clk] arrival_max_rise] + $internal}]
  foreach pattern {clk_en rst_n part_ready slot_* req_* up_* fu_window rly_*} {
    foreach pin [get_pins $part/$pattern] {
      set port [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set arrival [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {$fall ne "" && ($arrival eq "" || $fall > $arrival)} {
          set arrival $fall
        }
        if {$arrival eq ""} {
          error "port_budgets: no arrival at $part/$port"
        }
        set used [expr {$arrival - $edge}]
      } else {
        set slack [get_property $pin slack_max]
        set arrival [get_property $pin arrival_max_rise]
        if {$slack eq "" || $arrival eq ""} {
          error "port_budgets: no timing at $part/$port"
        }
        set used [expr {$edge + $period - ($arrival + $slack)}]
      }
      puts $report [format "%-10s %-16s %-6s %8.3f" $part $port $direction $used]
    }
  }
}
close $report
puts "port_budgets: wrote $::env(REPORT_DIR)/port_budgets.rpt"
