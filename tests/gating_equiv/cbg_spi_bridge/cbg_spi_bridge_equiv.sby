# SPI bridge against its revision 3 source

[options]
mode prove
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_slang --top cbg_spi_bridge ref_cbg_pkg.sv ref_cbg_sync.sv ref_cbg_spi_bridge.sv
flatten
rename cbg_spi_bridge cbg_spi_bridge_ref
hierarchy -top cbg_spi_bridge_ref
read_slang -U SYNTHESIS --top cbg_spi_bridge cbg_pkg.sv cbg_sync.sv sg13g2_slgcp_1.sv cbg_clock_gate.sv cbg_spi_bridge.sv
read_verilog -formal -sv cbg_spi_bridge_miter.sv
prep -flatten -top cbg_spi_bridge_miter

[files]
ref_cbg_pkg.sv
ref_cbg_sync.sv
ref_cbg_spi_bridge.sv
cbg_pkg.sv
cbg_sync.sv
sg13g2_slgcp_1.sv
cbg_clock_gate.sv
cbg_spi_bridge.sv
cbg_spi_bridge_miter.sv
