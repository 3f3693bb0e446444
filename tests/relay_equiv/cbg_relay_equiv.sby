# Relay merge against its version before the registered controls

[options]
mode prove
timeout 1200

[engines]
abc pdr

[script]
read_slang --top cbg_relay cbg_pkg_old.sv cbg_relay_old.sv
rename cbg_relay cbg_relay_old
read_liberty -ignore_miss_func kit_cells.lib
read_slang --top cbg_relay cbg_pkg.sv cbg_flop.sv cbg_relay.sv
read_verilog -formal -sv cbg_relay_miter.sv
prep -top cbg_relay_miter

[files]
cbg_pkg_old.sv
cbg_relay_old.sv
kit_cells.lib
cbg_pkg.sv
cbg_flop.sv
cbg_relay.sv
cbg_relay_miter.sv
