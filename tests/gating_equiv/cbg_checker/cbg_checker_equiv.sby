# Checker with gated slot context and sync report against revision 3

[options]
mode prove
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_slang --top cbg_checker ref_cbg_pkg.sv ref_cbg_checker.sv
flatten
rename cbg_checker cbg_checker_ref
hierarchy -top cbg_checker_ref
read_verilog -sv sg13g2_slgcp_1.sv
read_slang --no-synthesis-define --top cbg_checker cbg_pkg.sv cbg_clock_gate.sv cbg_checker.sv
read_verilog -formal -sv cbg_checker_miter.sv
prep -top cbg_checker_miter

[files]
ref_cbg_pkg.sv
ref_cbg_checker.sv
sg13g2_slgcp_1.sv
cbg_pkg.sv
cbg_clock_gate.sv
cbg_checker.sv
cbg_checker_miter.sv
