# Decoder with gated bit registers and header fields against revision 3

[options]
mode prove
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_slang --top cbg_decoder ref_cbg_pkg.sv ref_cbg_decoder.sv
flatten
rename cbg_decoder cbg_decoder_ref
hierarchy -top cbg_decoder_ref
read_verilog -sv sg13g2_slgcp_1.sv
read_slang --no-synthesis-define --top cbg_decoder cbg_pkg.sv cbg_clock_gate.sv cbg_decoder.sv
# keep the internal registers as ports of both copies for the miter to compare
expose cbg_decoder*/state cbg_decoder*/recessive_count cbg_decoder*/low_count cbg_decoder*/bit_count
expose cbg_decoder*/byte_count cbg_decoder*/frame_active cbg_decoder*/header_crc cbg_decoder*/frame_crc
read_verilog -formal -sv cbg_pkg.sv cbg_decoder_miter.sv
prep -top cbg_decoder_miter

[files]
ref_cbg_pkg.sv
ref_cbg_decoder.sv
sg13g2_slgcp_1.sv
cbg_pkg.sv
cbg_clock_gate.sv
cbg_decoder.sv
cbg_decoder_miter.sv
