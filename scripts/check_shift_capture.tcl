# Shift-mode capture at functional data pins

# Hold is left off the functional crossings in shift mode on the grounds that every register they reach has SCE high.
# This check loads the routed chip in the given mode (shift by default) and fails unless the SCE pin of every
# register whose D pin the shift constraints name is held at logic 1 by the mode's case analysis.

source flow/common/kit.tcl
source flow/chip/kit.tcl
source flow/common/checks.tcl

proc fail {message} {
  puts "check_shift_capture: FAIL ($message)"
  exit 1
}

set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  fail "$database is missing"
}
if {![info exists ::env(CHIP_MODE)]} {
  set ::env(CHIP_MODE) shift
}
set constraints constraints/cbg_chip.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set constraints $::env(CHECK_SDC)
}
if {![file exists $constraints]} {
  fail "$constraints is missing"
}
read_db $database
source flow/chip/views.tcl
set ::clock_tree_built 1
read_constraints $constraints
puts "check_shift_capture: read $database in mode $::env(CHIP_MODE) with $constraints"

# Walk the three trees as the constraints do
set total 0
set held 0
set missed {}
foreach {domain mux} {core u_clkrst.u_core_clock_mux.u_cell spi u_clkrst.u_spi_clock_mux.u_cell wake u_clkrst.u_wake_clock_mux.u_cell} {
  set registers [clock_tree_registers $mux/X]
  set pins [scan_data_pins $registers]
  set count 0
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
    incr total
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      incr held
      incr count
    } else {
      lappend missed [get_full_name $enable]
    }
  }
  puts [format "check_shift_capture: %-4s tree %5d registers, %5d D pins, %5d with SCE at 1" $domain [llength $registers] [llength $pins] $count]
}

# Judge
if {$total == 0} {
  fail "no scan register found on the three trees"
}
if {[llength $missed] > 0} {
  fail "[llength $missed] of $total SCE pins not held at 1, first [lrange $missed 0 4]"
}
puts "check_shift_capture: PASS ($held of $total SCE pins held at 1)"
