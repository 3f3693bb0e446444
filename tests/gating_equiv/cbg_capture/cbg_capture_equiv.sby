# Capture with gated packing, queue, handover, host request and SRAM clock against revision 3

[options]
mode prove
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_verilog -lib sram_box.v
read_slang --top cbg_capture ref_cbg_pkg.sv ref_cbg_sram_512x32.sv ref_cbg_capture.sv
flatten
rename cbg_capture cbg_capture_ref
hierarchy -top cbg_capture_ref
read_verilog -sv sg13g2_slgcp_1.sv
read_slang --no-synthesis-define --top cbg_capture cbg_pkg.sv cbg_clock_gate.sv cbg_sram_512x32.sv cbg_capture.sv
flatten cbg_capture
expose -evert -sep _ t:RM_IHPSG13_1P_512x32_c2_bm_bist
read_verilog -formal -sv cbg_capture_miter.sv
prep -top cbg_capture_miter

[files]
sram_box.v
ref_cbg_pkg.sv
ref_cbg_sram_512x32.sv
ref_cbg_capture.sv
sg13g2_slgcp_1.sv
cbg_pkg.sv
cbg_clock_gate.sv
cbg_sram_512x32.sv
cbg_capture.sv
cbg_capture_miter.sv
