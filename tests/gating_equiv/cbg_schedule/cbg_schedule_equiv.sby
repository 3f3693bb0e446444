# Schedule against its revision 3 source, with the SRAM wrappers cut

[options]
mode prove
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_slang --top cbg_schedule ref_cbg_pkg.sv sram_cut.sv ref_cbg_schedule.sv
flatten
rename cbg_schedule cbg_schedule_ref
hierarchy -top cbg_schedule_ref
read_slang -U SYNTHESIS --top cbg_schedule cbg_pkg.sv sg13g2_slgcp_1.sv cbg_clock_gate.sv sram_cut.sv cbg_schedule.sv
read_verilog -formal -sv cbg_schedule_miter.sv
hierarchy -top cbg_schedule_miter
proc
flatten
cd cbg_schedule_miter

# Feed both copies of each SRAM the same read data
connect -set u_ref.g_sram[0].u_sram.read_data sram_read_data[31:0]
connect -set u_ref.g_sram[1].u_sram.read_data sram_read_data[63:32]
connect -set u_ref.g_sram[2].u_sram.read_data sram_read_data[95:64]
connect -set u_ref.g_sram[3].u_sram.read_data sram_read_data[127:96]
connect -set u_new.g_sram[0].u_sram.read_data sram_read_data[31:0]
connect -set u_new.g_sram[1].u_sram.read_data sram_read_data[63:32]
connect -set u_new.g_sram[2].u_sram.read_data sram_read_data[95:64]
connect -set u_new.g_sram[3].u_sram.read_data sram_read_data[127:96]

# Bring out the SRAM inputs of both copies
connect -set ref_sram_enable u_ref.sram_enable
connect -set ref_sram_write u_ref.sram_write
connect -set ref_sram_address u_ref.sram_address
connect -set new_sram_enable u_new.sram_enable
connect -set new_sram_write u_new.sram_write
connect -set new_sram_address u_new.sram_address
cd ..
prep -top cbg_schedule_miter

[files]
ref_cbg_pkg.sv
ref_cbg_schedule.sv
cbg_pkg.sv
sg13g2_slgcp_1.sv
cbg_clock_gate.sv
cbg_schedule.sv
sram_cut.sv
cbg_schedule_miter.sv
