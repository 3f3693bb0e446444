# Chip extraction

source flow/common/kit.tcl
source flow/chip/kit.tcl
set_thread_count $::env(THREADS)

read_db $::env(ODB_IN)
set build_dir $::env(CHIP_BUILD)
set stage $::env(STAGE)

# Extract at nominal
# Extraction drops the router's patches, so this session writes nothing but the parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $build_dir/${stage}_typ.spef

# Scale the capacitance for the slow and fast corners
# The kit gives one set of rules, at nominal, so the slow corner reads 12% more capacitance and the fast corner 12% less,
# as in the partition's flow.
set input [open $build_dir/${stage}_typ.spef]
set nominal [read $input]
close $input
foreach {corner scale} {slow 1.12 fast 0.88} {
  set output [open $build_dir/${stage}_$corner.spef w]
  puts -nonewline $output [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $output
}
puts "extract: wrote ${stage}_typ, _slow and _fast.spef"
