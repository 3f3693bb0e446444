# Timebase against its revision 3 source, register by register

# The miter compares every register of the two copies as well as the outputs, so the comparison is inductive
# at a few steps where output equality alone leaves the solver to find those equalities itself.

[options]
mode prove
depth 4
multiclock on
timeout 1800

[engines]
smtbmc yices

[script]
read_slang --top cbg_timebase ref_cbg_pkg.sv ref_cbg_timebase.sv
flatten
rename cbg_timebase cbg_timebase_ref
hierarchy -top cbg_timebase_ref
read_slang -U SYNTHESIS --top cbg_timebase cbg_pkg.sv sg13g2_slgcp_1.sv cbg_clock_gate.sv cbg_timebase.sv
read_verilog -formal -sv cbg_timebase_miter.sv
hierarchy -top cbg_timebase_miter
proc
flatten
cd cbg_timebase_miter

# Bring out every register of both copies
connect -set ref_announced_cycle u_ref.announced_cycle
connect -set new_announced_cycle u_new.announced_cycle
connect -set ref_announced_segment u_ref.announced_segment
connect -set new_announced_segment u_new.announced_segment
connect -set ref_announced_slot u_ref.announced_slot
connect -set new_announced_slot u_new.announced_slot
connect -set ref_boundary_pending u_ref.boundary_pending
connect -set new_boundary_pending u_new.boundary_pending
connect -set ref_catching_up u_ref.catching_up
connect -set new_catching_up u_new.catching_up
connect -set ref_cycle_count u_ref.cycle_count
connect -set new_cycle_count u_new.cycle_count
connect -set ref_cycle_last u_ref.cycle_last
connect -set new_cycle_last u_new.cycle_last
connect -set ref_deviation u_ref.deviation
connect -set new_deviation u_new.deviation
connect -set ref_deviation_valid u_ref.deviation_valid
connect -set new_deviation_valid u_new.deviation_valid
connect -set ref_double_cycle u_ref.double_cycle
connect -set new_double_cycle u_new.double_cycle
connect -set ref_double_cycle_missed u_ref.double_cycle_missed
connect -set new_double_cycle_missed u_new.double_cycle_missed
connect -set ref_double_cycle_seen u_ref.double_cycle_seen
connect -set new_double_cycle_seen u_new.double_cycle_seen
connect -set ref_elapsed u_ref.elapsed
connect -set new_elapsed u_new.elapsed
connect -set ref_engine_count u_ref.engine_count
connect -set new_engine_count u_new.engine_count
connect -set ref_engine_rate u_ref.engine_rate
connect -set new_engine_rate u_new.engine_rate
connect -set ref_engine_state u_ref.engine_state
connect -set new_engine_state u_new.engine_state
connect -set ref_entry_count u_ref.entry_count
connect -set new_entry_count u_new.entry_count
connect -set ref_entry_even u_ref.entry_even
connect -set new_entry_even u_new.entry_even
connect -set ref_entry_has_even u_ref.entry_has_even
connect -set new_entry_has_even u_new.entry_has_even
connect -set ref_entry_has_odd u_ref.entry_has_odd
connect -set new_entry_has_odd u_new.entry_has_odd
connect -set ref_entry_id u_ref.entry_id
connect -set new_entry_id u_new.entry_id
connect -set ref_entry_odd u_ref.entry_odd
connect -set new_entry_odd u_new.entry_odd
connect -set ref_high_value u_ref.high_value
connect -set new_high_value u_new.high_value
connect -set ref_hold_now u_ref.hold_now
connect -set new_hold_now u_new.hold_now
connect -set ref_index_i u_ref.index_i
connect -set new_index_i u_new.index_i
connect -set ref_integration_phase u_ref.integration_phase
connect -set new_integration_phase u_new.integration_phase
connect -set ref_integration_seen u_ref.integration_seen
connect -set new_integration_seen u_new.integration_seen
connect -set ref_load_addend u_ref.load_addend
connect -set new_load_addend u_new.load_addend
connect -set ref_load_arrival u_ref.load_arrival
connect -set new_load_arrival u_new.load_arrival
connect -set ref_load_busy u_ref.load_busy
connect -set new_load_busy u_new.load_busy
connect -set ref_load_count u_ref.load_count
connect -set new_load_count u_new.load_count
connect -set ref_load_cycle u_ref.load_cycle
connect -set new_load_cycle u_new.load_cycle
connect -set ref_load_frame_id u_ref.load_frame_id
connect -set new_load_frame_id u_new.load_frame_id
connect -set ref_load_multiplier u_ref.load_multiplier
connect -set new_load_multiplier u_new.load_multiplier
connect -set ref_load_product u_ref.load_product
connect -set new_load_product u_new.load_product
connect -set ref_low_value u_ref.low_value
connect -set new_low_value u_new.low_value
connect -set ref_macrotick_in_cycle u_ref.macrotick_in_cycle
connect -set new_macrotick_in_cycle u_new.macrotick_in_cycle
connect -set ref_macrotick_in_slot u_ref.macrotick_in_slot
connect -set new_macrotick_in_slot u_new.macrotick_in_slot
connect -set ref_macrotick_last u_ref.macrotick_last
connect -set new_macrotick_last u_new.macrotick_last
connect -set ref_macrotick_second_last u_ref.macrotick_second_last
connect -set new_macrotick_second_last u_new.macrotick_second_last
connect -set ref_macrotick_started u_ref.macrotick_started
connect -set new_macrotick_started u_new.macrotick_started
connect -set ref_message_arrival u_ref.message_arrival
connect -set new_message_arrival u_new.message_arrival
connect -set ref_message_cycle u_ref.message_cycle
connect -set new_message_cycle u_new.message_cycle
connect -set ref_message_frame_id u_ref.message_frame_id
connect -set new_message_frame_id u_new.message_frame_id
connect -set ref_message_startup u_ref.message_startup
connect -set new_message_startup u_new.message_startup
connect -set ref_message_sync u_ref.message_sync
connect -set new_message_sync u_new.message_sync
connect -set ref_microtick_count u_ref.microtick_count
connect -set new_microtick_count u_new.microtick_count
connect -set ref_midpoint u_ref.midpoint
connect -set new_midpoint u_new.midpoint
connect -set ref_minislot_count u_ref.minislot_count
connect -set new_minislot_count u_new.minislot_count
connect -set ref_minislot_last u_ref.minislot_last
connect -set new_minislot_last u_new.minislot_last
connect -set ref_minislots_last u_ref.minislots_last
connect -set new_minislots_last u_new.minislots_last
connect -set ref_odd_count u_ref.odd_count
connect -set new_odd_count u_new.odd_count
connect -set ref_offset_owed u_ref.offset_owed
connect -set new_offset_owed u_new.offset_owed
connect -set ref_pair_count u_ref.pair_count
connect -set new_pair_count u_new.pair_count
connect -set ref_rank u_ref.rank
connect -set new_rank u_new.rank
connect -set ref_rate_accumulator u_ref.rate_accumulator
connect -set new_rate_accumulator u_new.rate_accumulator
connect -set ref_rate_event_late u_ref.rate_event_late
connect -set new_rate_event_late u_new.rate_event_late
connect -set ref_rate_event_negative u_ref.rate_event_negative
connect -set new_rate_event_negative u_new.rate_event_negative
connect -set ref_rate_magnitude u_ref.rate_magnitude
connect -set new_rate_magnitude u_new.rate_magnitude
connect -set ref_rate_negative u_ref.rate_negative
connect -set new_rate_negative u_new.rate_negative
connect -set ref_rate_owed u_ref.rate_owed
connect -set new_rate_owed u_new.rate_owed
connect -set ref_read_even u_ref.read_even
connect -set new_read_even u_new.read_even
connect -set ref_read_has_even u_ref.read_has_even
connect -set new_read_has_even u_new.read_has_even
connect -set ref_read_has_odd u_ref.read_has_odd
connect -set new_read_has_odd u_new.read_has_odd
connect -set ref_read_j u_ref.read_j
connect -set new_read_j u_new.read_j
connect -set ref_read_odd u_ref.read_odd
connect -set new_read_odd u_new.read_odd
connect -set ref_read_pointer u_ref.read_pointer
connect -set new_read_pointer u_new.read_pointer
connect -set ref_read_tag u_ref.read_tag
connect -set new_read_tag u_new.read_tag
connect -set ref_record_cycle u_ref.record_cycle
connect -set new_record_cycle u_new.record_cycle
connect -set ref_record_slot u_ref.record_slot
connect -set new_record_slot u_new.record_slot
connect -set ref_record_time u_ref.record_time
connect -set new_record_time u_new.record_time
connect -set ref_record_valid u_ref.record_valid
connect -set new_record_valid u_new.record_valid
connect -set ref_segment u_ref.segment
connect -set new_segment u_new.segment
connect -set ref_since_boundary u_ref.since_boundary
connect -set new_since_boundary u_new.since_boundary
connect -set ref_skip_now u_ref.skip_now
connect -set new_skip_now u_new.skip_now
connect -set ref_slot_id u_ref.slot_id
connect -set new_slot_id u_new.slot_id
connect -set ref_stage_a_valid u_ref.stage_a_valid
connect -set new_stage_a_valid u_new.stage_a_valid
connect -set ref_stage_b_hit_latest u_ref.stage_b_hit_latest
connect -set new_stage_b_hit_latest u_new.stage_b_hit_latest
connect -set ref_stage_b_hit_previous u_ref.stage_b_hit_previous
connect -set new_stage_b_hit_previous u_new.stage_b_hit_previous
connect -set ref_stage_b_valid u_ref.stage_b_valid
connect -set new_stage_b_valid u_new.stage_b_valid
connect -set ref_stage_c_difference u_ref.stage_c_difference
connect -set new_stage_c_difference u_new.stage_c_difference
connect -set ref_stage_c_valid u_ref.stage_c_valid
connect -set new_stage_c_valid u_new.stage_c_valid
connect -set ref_stage_j u_ref.stage_j
connect -set new_stage_j u_new.stage_j
connect -set ref_stage_tag u_ref.stage_tag
connect -set new_stage_tag u_new.stage_tag
connect -set ref_stage_valid u_ref.stage_valid
connect -set new_stage_valid u_new.stage_valid
connect -set ref_stage_value u_ref.stage_value
connect -set new_stage_value u_new.stage_value
connect -set ref_static_slot_last u_ref.static_slot_last
connect -set new_static_slot_last u_new.static_slot_last
connect -set ref_store_deviation u_ref.store_deviation
connect -set new_store_deviation u_new.store_deviation
connect -set ref_store_new u_ref.store_new
connect -set new_store_new u_new.store_new
connect -set ref_store_odd u_ref.store_odd
connect -set new_store_odd u_new.store_odd
connect -set ref_store_pairs u_ref.store_pairs
connect -set new_store_pairs u_new.store_pairs
connect -set ref_store_select u_ref.store_select
connect -set new_store_select u_new.store_select
connect -set ref_symbol_last u_ref.symbol_last
connect -set new_symbol_last u_new.symbol_last
connect -set ref_timestamp u_ref.timestamp
connect -set new_timestamp u_new.timestamp
connect -set ref_value_i u_ref.value_i
connect -set new_value_i u_new.value_i
connect -set ref_window u_ref.window
connect -set new_window u_new.window
cd ..

# The deviation table's read multiplexers have 15 entries for a 4-bit pointer, and the RTL leaves entry 15
# undefined. Read it as 0 in both copies, so that an induction start with the pointer at 15 sees one value.
setundef -zero t:$bmux
prep -top cbg_timebase_miter

[files]
ref_cbg_pkg.sv
ref_cbg_timebase.sv
cbg_pkg.sv
sg13g2_slgcp_1.sv
cbg_clock_gate.sv
cbg_timebase.sv
cbg_timebase_miter.sv
