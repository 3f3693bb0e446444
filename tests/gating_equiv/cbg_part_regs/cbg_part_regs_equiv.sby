# Partition registers with gated request, control, descriptor, holder and sender registers against revision 3

[options]
mode prove
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_slang --top cbg_part_regs ref_cbg_pkg.sv ref_cbg_part_regs.sv
flatten
rename cbg_part_regs cbg_part_regs_ref
hierarchy -top cbg_part_regs_ref
read_verilog -sv sg13g2_slgcp_1.sv
read_slang --no-synthesis-define --top cbg_part_regs cbg_pkg.sv cbg_clock_gate.sv cbg_part_regs.sv
# keep the internal registers as ports of both copies for the miter to compare
expose cbg_part_regs*/request_beat cbg_part_regs*/request_opcode cbg_part_regs*/request_address cbg_part_regs*/request_data
expose cbg_part_regs*/read_command cbg_part_regs*/write_command cbg_part_regs*/overflow_flag cbg_part_regs*/quarantine_written
expose cbg_part_regs*/descriptor_applied cbg_part_regs*/response_valid cbg_part_regs*/response_data cbg_part_regs*/descriptor_receiving
expose cbg_part_regs*/descriptor_beat cbg_part_regs*/next_segment cbg_part_regs*/next_startup_mode cbg_part_regs*/next_slot_id
expose cbg_part_regs*/next_cycle cbg_part_regs*/next_owner_valid cbg_part_regs*/next_owner cbg_part_regs*/next_length
expose cbg_part_regs*/next_sync cbg_part_regs*/next_startup cbg_part_regs*/holder_valid cbg_part_regs*/fault_held_origin
expose cbg_part_regs*/fault_held_class cbg_part_regs*/fault_held_slot cbg_part_regs*/fault_held_cycle cbg_part_regs*/sync_held_startup
expose cbg_part_regs*/sync_held_sync cbg_part_regs*/sync_held_frame_id cbg_part_regs*/sync_held_cycle cbg_part_regs*/sync_held_stamp
expose cbg_part_regs*/sync_held_stale cbg_part_regs*/older cbg_part_regs*/grant_seen cbg_part_regs*/sending
expose cbg_part_regs*/beats_left cbg_part_regs*/message_rest cbg_part_regs*/age_pending cbg_part_regs*/age_stamp
expose cbg_part_regs*/age_stale
read_verilog -formal -sv cbg_pkg.sv cbg_part_regs_miter.sv
prep -top cbg_part_regs_miter

[files]
ref_cbg_pkg.sv
ref_cbg_part_regs.sv
sg13g2_slgcp_1.sv
cbg_pkg.sv
cbg_clock_gate.sv
cbg_part_regs.sv
cbg_part_regs_miter.sv
