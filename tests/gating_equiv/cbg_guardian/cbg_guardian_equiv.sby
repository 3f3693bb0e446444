# Guardian against its revision 3 source

[options]
mode prove
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_slang --top cbg_guardian ref_cbg_pkg.sv ref_cbg_guardian.sv
flatten
rename cbg_guardian cbg_guardian_ref
hierarchy -top cbg_guardian_ref
read_slang -U SYNTHESIS --top cbg_guardian cbg_pkg.sv sg13g2_slgcp_1.sv cbg_clock_gate.sv cbg_guardian.sv
read_verilog -formal -sv cbg_guardian_miter.sv
prep -flatten -top cbg_guardian_miter

[files]
ref_cbg_pkg.sv
ref_cbg_guardian.sv
cbg_pkg.sv
sg13g2_slgcp_1.sv
cbg_clock_gate.sv
cbg_guardian.sv
cbg_guardian_miter.sv
