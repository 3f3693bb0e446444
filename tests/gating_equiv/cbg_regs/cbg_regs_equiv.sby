# Register file against its revision 3 source

[options]
mode prove
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_slang --top cbg_regs ref_cbg_pkg.sv ref_cbg_regs.sv
flatten
rename cbg_regs cbg_regs_ref
hierarchy -top cbg_regs_ref
read_slang -U SYNTHESIS --top cbg_regs cbg_pkg.sv sg13g2_slgcp_1.sv cbg_clock_gate.sv cbg_regs.sv
read_verilog -formal -sv cbg_regs_miter.sv
prep -flatten -top cbg_regs_miter

[files]
ref_cbg_pkg.sv
ref_cbg_regs.sv
cbg_pkg.sv
sg13g2_slgcp_1.sv
cbg_clock_gate.sv
cbg_regs.sv
cbg_regs_miter.sv
