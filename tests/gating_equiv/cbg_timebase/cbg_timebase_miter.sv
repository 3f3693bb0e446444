// Timebase equivalence miter

module cbg_timebase_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [9:0]  macrotick,
  input logic [9:0]  static_slot,
  input logic [10:0] static_slots,
  input logic [5:0]  action_point,
  input logic [5:0]  minislot,
  input logic [10:0] minislots,
  input logic [9:0]  symbol_window,
  input logic [13:0] cycle_length,
  input logic        relay_active,
  input logic        sync_valid,
  input logic        sync_startup,
  input logic        sync_sync,
  input logic [10:0] sync_frame_id,
  input logic [5:0]  sync_cycle,
  input logic [15:0] sync_age
);

  // Toggle the clock at every step and start in reset
  logic started = 1'b0;
  logic clk_previous = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_previous <= clk;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (clk != clk_previous);
    end
  end

  // Reference and gated timebase
  logic        ref_slot_boundary;
  logic [1:0]  ref_next_segment;
  logic [10:0] ref_next_slot;
  logic [5:0]  ref_next_cycle;
  logic        ref_cycle_start;
  logic        ref_sync_locked;
  logic [1:0]  ref_state;
  logic [5:0]  ref_cycle;
  logic [10:0] ref_slot;
  logic [15:0] ref_offset_corr;
  logic [15:0] ref_rate_corr;
  logic [3:0]  ref_offset_values;
  logic [3:0]  ref_rate_values;

  logic        new_slot_boundary;
  logic [1:0]  new_next_segment;
  logic [10:0] new_next_slot;
  logic [5:0]  new_next_cycle;
  logic        new_cycle_start;
  logic        new_sync_locked;
  logic [1:0]  new_state;
  logic [5:0]  new_cycle;
  logic [10:0] new_slot;
  logic [15:0] new_offset_corr;
  logic [15:0] new_rate_corr;
  logic [3:0]  new_offset_values;
  logic [3:0]  new_rate_values;

  cbg_timebase_ref u_ref (
    .clk(clk),
    .rst_n(rst_n),
    .macrotick(macrotick),
    .static_slot(static_slot),
    .static_slots(static_slots),
    .action_point(action_point),
    .minislot(minislot),
    .minislots(minislots),
    .symbol_window(symbol_window),
    .cycle_length(cycle_length),
    .relay_active(relay_active),
    .sync_valid(sync_valid),
    .sync_startup(sync_startup),
    .sync_sync(sync_sync),
    .sync_frame_id(sync_frame_id),
    .sync_cycle(sync_cycle),
    .sync_age(sync_age),
    .slot_boundary(ref_slot_boundary),
    .next_segment(ref_next_segment),
    .next_slot(ref_next_slot),
    .next_cycle(ref_next_cycle),
    .cycle_start(ref_cycle_start),
    .sync_locked(ref_sync_locked),
    .state(ref_state),
    .cycle(ref_cycle),
    .slot(ref_slot),
    .offset_corr(ref_offset_corr),
    .rate_corr(ref_rate_corr),
    .offset_values(ref_offset_values),
    .rate_values(ref_rate_values)
  );

  cbg_timebase u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .macrotick(macrotick),
    .static_slot(static_slot),
    .static_slots(static_slots),
    .action_point(action_point),
    .minislot(minislot),
    .minislots(minislots),
    .symbol_window(symbol_window),
    .cycle_length(cycle_length),
    .relay_active(relay_active),
    .sync_valid(sync_valid),
    .sync_startup(sync_startup),
    .sync_sync(sync_sync),
    .sync_frame_id(sync_frame_id),
    .sync_cycle(sync_cycle),
    .sync_age(sync_age),
    .slot_boundary(new_slot_boundary),
    .next_segment(new_next_segment),
    .next_slot(new_next_slot),
    .next_cycle(new_next_cycle),
    .cycle_start(new_cycle_start),
    .sync_locked(new_sync_locked),
    .state(new_state),
    .cycle(new_cycle),
    .slot(new_slot),
    .offset_corr(new_offset_corr),
    .rate_corr(new_rate_corr),
    .offset_values(new_offset_values),
    .rate_values(new_rate_values)
  );

  // Compare every output in every step
  always @(*) begin
    assert (new_slot_boundary == ref_slot_boundary);
    assert (new_next_segment == ref_next_segment);
    assert (new_next_slot == ref_next_slot);
    assert (new_next_cycle == ref_next_cycle);
    assert (new_cycle_start == ref_cycle_start);
    assert (new_sync_locked == ref_sync_locked);
    assert (new_state == ref_state);
    assert (new_cycle == ref_cycle);
    assert (new_slot == ref_slot);
    assert (new_offset_corr == ref_offset_corr);
    assert (new_rate_corr == ref_rate_corr);
    assert (new_offset_values == ref_offset_values);
    assert (new_rate_values == ref_rate_values);
  end

  // Every register of the reference, and its counterpart, driven by the proof script
  logic [5:0]   ref_announced_cycle;
  logic [1:0]   ref_announced_segment;
  logic [10:0]  ref_announced_slot;
  logic         ref_boundary_pending;
  logic         ref_catching_up;
  logic [5:0]   ref_cycle_count;
  logic [13:0]  ref_cycle_last;
  logic [11:0]  ref_deviation;
  logic         ref_deviation_valid;
  logic [15:0]  ref_double_cycle;
  logic         ref_double_cycle_missed;
  logic         ref_double_cycle_seen;
  logic [17:0]  ref_elapsed;
  logic [3:0]   ref_engine_count;
  logic         ref_engine_rate;
  logic [3:0]   ref_engine_state;
  logic [3:0]   ref_entry_count;
  logic [179:0] ref_entry_even;
  logic [14:0]  ref_entry_has_even;
  logic [14:0]  ref_entry_has_odd;
  logic [164:0] ref_entry_id;
  logic [179:0] ref_entry_odd;
  logic [12:0]  ref_high_value;
  logic         ref_hold_now;
  logic [3:0]   ref_index_i;
  logic [1:0]   ref_integration_phase;
  logic         ref_integration_seen;
  logic [13:0]  ref_load_addend;
  logic [17:0]  ref_load_arrival;
  logic         ref_load_busy;
  logic [3:0]   ref_load_count;
  logic [5:0]   ref_load_cycle;
  logic [10:0]  ref_load_frame_id;
  logic [10:0]  ref_load_multiplier;
  logic [13:0]  ref_load_product;
  logic [12:0]  ref_low_value;
  logic [13:0]  ref_macrotick_in_cycle;
  logic [9:0]   ref_macrotick_in_slot;
  logic [9:0]   ref_macrotick_last;
  logic [9:0]   ref_macrotick_second_last;
  logic         ref_macrotick_started;
  logic [17:0]  ref_message_arrival;
  logic [5:0]   ref_message_cycle;
  logic [10:0]  ref_message_frame_id;
  logic         ref_message_startup;
  logic         ref_message_sync;
  logic [9:0]   ref_microtick_count;
  logic [12:0]  ref_midpoint;
  logic [10:0]  ref_minislot_count;
  logic [9:0]   ref_minislot_last;
  logic [10:0]  ref_minislots_last;
  logic [3:0]   ref_odd_count;
  logic [17:0]  ref_offset_owed;
  logic [3:0]   ref_pair_count;
  logic [3:0]   ref_rank;
  logic [15:0]  ref_rate_accumulator;
  logic         ref_rate_event_late;
  logic         ref_rate_event_negative;
  logic [15:0]  ref_rate_magnitude;
  logic         ref_rate_negative;
  logic [7:0]   ref_rate_owed;
  logic [11:0]  ref_read_even;
  logic         ref_read_has_even;
  logic         ref_read_has_odd;
  logic         ref_read_j;
  logic [11:0]  ref_read_odd;
  logic [3:0]   ref_read_pointer;
  logic [3:0]   ref_read_tag;
  logic [11:0]  ref_record_cycle;
  logic [21:0]  ref_record_slot;
  logic [35:0]  ref_record_time;
  logic [1:0]   ref_record_valid;
  logic [1:0]   ref_segment;
  logic [2:0]   ref_since_boundary;
  logic         ref_skip_now;
  logic [10:0]  ref_slot_id;
  logic         ref_stage_a_valid;
  logic         ref_stage_b_hit_latest;
  logic         ref_stage_b_hit_previous;
  logic         ref_stage_b_valid;
  logic [17:0]  ref_stage_c_difference;
  logic         ref_stage_c_valid;
  logic         ref_stage_j;
  logic [3:0]   ref_stage_tag;
  logic         ref_stage_valid;
  logic [12:0]  ref_stage_value;
  logic [9:0]   ref_static_slot_last;
  logic [11:0]  ref_store_deviation;
  logic         ref_store_new;
  logic         ref_store_odd;
  logic         ref_store_pairs;
  logic [14:0]  ref_store_select;
  logic [9:0]   ref_symbol_last;
  logic [17:0]  ref_timestamp;
  logic [12:0]  ref_value_i;
  logic [11:0]  ref_window;

  logic [5:0]   new_announced_cycle;
  logic [1:0]   new_announced_segment;
  logic [10:0]  new_announced_slot;
  logic         new_boundary_pending;
  logic         new_catching_up;
  logic [5:0]   new_cycle_count;
  logic [13:0]  new_cycle_last;
  logic [11:0]  new_deviation;
  logic         new_deviation_valid;
  logic [15:0]  new_double_cycle;
  logic         new_double_cycle_missed;
  logic         new_double_cycle_seen;
  logic [17:0]  new_elapsed;
  logic [3:0]   new_engine_count;
  logic         new_engine_rate;
  logic [3:0]   new_engine_state;
  logic [3:0]   new_entry_count;
  logic [179:0] new_entry_even;
  logic [14:0]  new_entry_has_even;
  logic [14:0]  new_entry_has_odd;
  logic [164:0] new_entry_id;
  logic [179:0] new_entry_odd;
  logic [12:0]  new_high_value;
  logic         new_hold_now;
  logic [3:0]   new_index_i;
  logic [1:0]   new_integration_phase;
  logic         new_integration_seen;
  logic [13:0]  new_load_addend;
  logic [17:0]  new_load_arrival;
  logic         new_load_busy;
  logic [3:0]   new_load_count;
  logic [5:0]   new_load_cycle;
  logic [10:0]  new_load_frame_id;
  logic [10:0]  new_load_multiplier;
  logic [13:0]  new_load_product;
  logic [12:0]  new_low_value;
  logic [13:0]  new_macrotick_in_cycle;
  logic [9:0]   new_macrotick_in_slot;
  logic [9:0]   new_macrotick_last;
  logic [9:0]   new_macrotick_second_last;
  logic         new_macrotick_started;
  logic [17:0]  new_message_arrival;
  logic [5:0]   new_message_cycle;
  logic [10:0]  new_message_frame_id;
  logic         new_message_startup;
  logic         new_message_sync;
  logic [9:0]   new_microtick_count;
  logic [12:0]  new_midpoint;
  logic [10:0]  new_minislot_count;
  logic [9:0]   new_minislot_last;
  logic [10:0]  new_minislots_last;
  logic [3:0]   new_odd_count;
  logic [17:0]  new_offset_owed;
  logic [3:0]   new_pair_count;
  logic [3:0]   new_rank;
  logic [15:0]  new_rate_accumulator;
  logic         new_rate_event_late;
  logic         new_rate_event_negative;
  logic [15:0]  new_rate_magnitude;
  logic         new_rate_negative;
  logic [7:0]   new_rate_owed;
  logic [11:0]  new_read_even;
  logic         new_read_has_even;
  logic         new_read_has_odd;
  logic         new_read_j;
  logic [11:0]  new_read_odd;
  logic [3:0]   new_read_pointer;
  logic [3:0]   new_read_tag;
  logic [11:0]  new_record_cycle;
  logic [21:0]  new_record_slot;
  logic [35:0]  new_record_time;
  logic [1:0]   new_record_valid;
  logic [1:0]   new_segment;
  logic [2:0]   new_since_boundary;
  logic         new_skip_now;
  logic [10:0]  new_slot_id;
  logic         new_stage_a_valid;
  logic         new_stage_b_hit_latest;
  logic         new_stage_b_hit_previous;
  logic         new_stage_b_valid;
  logic [17:0]  new_stage_c_difference;
  logic         new_stage_c_valid;
  logic         new_stage_j;
  logic [3:0]   new_stage_tag;
  logic         new_stage_valid;
  logic [12:0]  new_stage_value;
  logic [9:0]   new_static_slot_last;
  logic [11:0]  new_store_deviation;
  logic         new_store_new;
  logic         new_store_odd;
  logic         new_store_pairs;
  logic [14:0]  new_store_select;
  logic [9:0]   new_symbol_last;
  logic [17:0]  new_timestamp;
  logic [12:0]  new_value_i;
  logic [11:0]  new_window;

  // Compare every register in every step, which makes the comparison inductive
  always @(*) begin
    assert (new_announced_cycle == ref_announced_cycle);
    assert (new_announced_segment == ref_announced_segment);
    assert (new_announced_slot == ref_announced_slot);
    assert (new_boundary_pending == ref_boundary_pending);
    assert (new_catching_up == ref_catching_up);
    assert (new_cycle_count == ref_cycle_count);
    assert (new_cycle_last == ref_cycle_last);
    assert (new_deviation == ref_deviation);
    assert (new_deviation_valid == ref_deviation_valid);
    assert (new_double_cycle == ref_double_cycle);
    assert (new_double_cycle_missed == ref_double_cycle_missed);
    assert (new_double_cycle_seen == ref_double_cycle_seen);
    assert (new_elapsed == ref_elapsed);
    assert (new_engine_count == ref_engine_count);
    assert (new_engine_rate == ref_engine_rate);
    assert (new_engine_state == ref_engine_state);
    assert (new_entry_count == ref_entry_count);
    assert (new_entry_even == ref_entry_even);
    assert (new_entry_has_even == ref_entry_has_even);
    assert (new_entry_has_odd == ref_entry_has_odd);
    assert (new_entry_id == ref_entry_id);
    assert (new_entry_odd == ref_entry_odd);
    assert (new_high_value == ref_high_value);
    assert (new_hold_now == ref_hold_now);
    assert (new_index_i == ref_index_i);
    assert (new_integration_phase == ref_integration_phase);
    assert (new_integration_seen == ref_integration_seen);
    assert (new_load_addend == ref_load_addend);
    assert (new_load_arrival == ref_load_arrival);
    assert (new_load_busy == ref_load_busy);
    assert (new_load_count == ref_load_count);
    assert (new_load_cycle == ref_load_cycle);
    assert (new_load_frame_id == ref_load_frame_id);
    assert (new_load_multiplier == ref_load_multiplier);
    assert (new_load_product == ref_load_product);
    assert (new_low_value == ref_low_value);
    assert (new_macrotick_in_cycle == ref_macrotick_in_cycle);
    assert (new_macrotick_in_slot == ref_macrotick_in_slot);
    assert (new_macrotick_last == ref_macrotick_last);
    assert (new_macrotick_second_last == ref_macrotick_second_last);
    assert (new_macrotick_started == ref_macrotick_started);
    assert (new_message_arrival == ref_message_arrival);
    assert (new_message_cycle == ref_message_cycle);
    assert (new_message_frame_id == ref_message_frame_id);
    assert (new_message_startup == ref_message_startup);
    assert (new_message_sync == ref_message_sync);
    assert (new_microtick_count == ref_microtick_count);
    assert (new_midpoint == ref_midpoint);
    assert (new_minislot_count == ref_minislot_count);
    assert (new_minislot_last == ref_minislot_last);
    assert (new_minislots_last == ref_minislots_last);
    assert (new_odd_count == ref_odd_count);
    assert (new_offset_owed == ref_offset_owed);
    assert (new_pair_count == ref_pair_count);
    assert (new_rank == ref_rank);
    assert (new_rate_accumulator == ref_rate_accumulator);
    assert (new_rate_event_late == ref_rate_event_late);
    assert (new_rate_event_negative == ref_rate_event_negative);
    assert (new_rate_magnitude == ref_rate_magnitude);
    assert (new_rate_negative == ref_rate_negative);
    assert (new_rate_owed == ref_rate_owed);
    assert (new_read_even == ref_read_even);
    assert (new_read_has_even == ref_read_has_even);
    assert (new_read_has_odd == ref_read_has_odd);
    assert (new_read_j == ref_read_j);
    assert (new_read_odd == ref_read_odd);
    assert (new_read_pointer == ref_read_pointer);
    assert (new_read_tag == ref_read_tag);
    assert (new_record_cycle == ref_record_cycle);
    assert (new_record_slot == ref_record_slot);
    assert (new_record_time == ref_record_time);
    assert (new_record_valid == ref_record_valid);
    assert (new_segment == ref_segment);
    assert (new_since_boundary == ref_since_boundary);
    assert (new_skip_now == ref_skip_now);
    assert (new_slot_id == ref_slot_id);
    assert (new_stage_a_valid == ref_stage_a_valid);
    assert (new_stage_b_hit_latest == ref_stage_b_hit_latest);
    assert (new_stage_b_hit_previous == ref_stage_b_hit_previous);
    assert (new_stage_b_valid == ref_stage_b_valid);
    assert (new_stage_c_difference == ref_stage_c_difference);
    assert (new_stage_c_valid == ref_stage_c_valid);
    assert (new_stage_j == ref_stage_j);
    assert (new_stage_tag == ref_stage_tag);
    assert (new_stage_valid == ref_stage_valid);
    assert (new_stage_value == ref_stage_value);
    assert (new_static_slot_last == ref_static_slot_last);
    assert (new_store_deviation == ref_store_deviation);
    assert (new_store_new == ref_store_new);
    assert (new_store_odd == ref_store_odd);
    assert (new_store_pairs == ref_store_pairs);
    assert (new_store_select == ref_store_select);
    assert (new_symbol_last == ref_symbol_last);
    assert (new_timestamp == ref_timestamp);
    assert (new_value_i == ref_value_i);
    assert (new_window == ref_window);
  end

endmodule
