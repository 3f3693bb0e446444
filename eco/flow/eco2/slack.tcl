# Slack through the new nets and branches of CR-2

source flow/common/kit.tcl
source flow/chip/kit.tcl
read_db $::env(ODB_IN)
set chip_corners {slow}
source flow/chip/views.tcl
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

# Read the nets that the stage gave new wire
set nets {}
set input [open $::env(NETS_REPORT)]
foreach line [split [read $input] "\n"] {
  if {[string match "#*" $line] || [string match "net *" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend nets [lrange $line 0 2]
}
close $input
if {[llength $nets] == 0} {
  puts "ERROR: $::env(NETS_REPORT) lists no net"
  exit 1
}

# Report the worst setup path through each, at the slow corner in the functional mode
set output [open $::env(REPORT) w]
puts $output "# Slack through the nets with new wire, slow corner, mode func (written by flow/eco2/slack.tcl)"
puts $output "net change new_um setup_slack_ns"
foreach entry $nets {
  lassign $entry name change length
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength [get_pins -of_objects $net]] < 2} {
    puts $output "$name $change $length unloaded"
    continue
  }
  set setup [find_timing_paths -through $driver -path_delay max -group_path_count 1]
  set setup_slack [expr {[llength $setup] ? [format %.3f [get_property [lindex $setup 0] slack]] : "untimed"}]
  puts $output "$name $change $length $setup_slack"
  puts "slack: $name $change $length um, setup $setup_slack ns"
}
close $output
