# Fault log with gated entries against revision 3

[options]
mode prove
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_slang --top cbg_fault_log ref_cbg_pkg.sv ref_cbg_fault_log.sv
flatten
rename cbg_fault_log cbg_fault_log_ref
hierarchy -top cbg_fault_log_ref
read_verilog -sv sg13g2_slgcp_1.sv
read_slang --no-synthesis-define --top cbg_fault_log cbg_pkg.sv cbg_clock_gate.sv cbg_fault_log.sv
read_verilog -formal -sv cbg_pkg.sv cbg_fault_log_miter.sv
prep -top cbg_fault_log_miter

[files]
ref_cbg_pkg.sv
ref_cbg_fault_log.sv
sg13g2_slgcp_1.sv
cbg_pkg.sv
cbg_clock_gate.sv
cbg_fault_log.sv
cbg_fault_log_miter.sv
