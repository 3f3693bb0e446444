// Slot and cycle timebase

module cbg_timebase
  import cbg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  input  logic [9:0]  macrotick,
  input  logic [9:0]  static_slot,
  input  logic [10:0] static_slots,
  input  logic [5:0]  action_point,
  input  logic [5:0]  minislot,
  input  logic [10:0] minislots,
  input  logic [9:0]  symbol_window,
  input  logic [13:0] cycle_length,

  // relay activity
  input  logic        relay_active,

  // sync frames
  input  logic        sync_valid,
  input  logic        sync_startup,
  input  logic        sync_sync,
  input  logic [10:0] sync_frame_id,
  input  logic [5:0]  sync_cycle,
  input  logic [15:0] sync_age,

  // slot boundaries
  output logic        slot_boundary,
  output logic [1:0]  next_segment,
  output logic [10:0] next_slot,
  output logic [5:0]  next_cycle,
  output logic        cycle_start,
  output logic        sync_locked,

  // status
  output logic [1:0]  state,
  output logic [5:0]  cycle,
  output logic [10:0] slot,
  output logic [15:0] offset_corr,
  output logic [15:0] rate_corr,
  output logic [3:0]  offset_values,
  output logic [3:0]  rate_values
);

  localparam logic [1:0] STATE_UNSYNC = 2'd0;
  localparam logic [1:0] STATE_INTEGRATING = 2'd1;
  localparam logic [1:0] STATE_SYNC = 2'd2;

  // RxD to the first low rly_stream sample takes 4 cycles: two synchronizer stages, the vote history and the vote register.
  localparam logic [16:0] RECEIVE_DELAY = 17'd4;

  localparam logic [2:0] BOUNDARY_GAP = 3'd7;
  localparam logic [3:0] LIST_FULL = 4'd15;
  localparam logic signed [15:0] RATE_LIMIT = 16'sd2047;
  localparam logic [10:0] SLOT_MAX = 11'd2047;

  // Derived configuration

  logic [9:0]  macrotick_last;
  logic [9:0]  macrotick_second_last;
  logic [9:0]  static_slot_last;
  logic [9:0]  minislot_last;
  logic [10:0] minislots_last;
  logic [9:0]  symbol_last;
  logic [13:0] cycle_last;
  logic [11:0] window;
  logic [15:0] double_cycle;
  logic [1:0]  after_static_segment;
  logic [10:0] after_static_slot;
  logic [1:0]  after_dynamic_segment;

  // register the limits to keep subtractors off the counter paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macrotick_last <= 10'd119;
      macrotick_second_last <= 10'd118;
      static_slot_last <= 10'd49;
      minislot_last <= 10'd4;
      minislots_last <= 11'd199;
      symbol_last <= 10'd19;
      cycle_last <= 14'd4999;
      window <= 12'd240;
      double_cycle <= 16'd10000;
    end else begin
      macrotick_last <= macrotick - 10'd1;
      macrotick_second_last <= macrotick - 10'd2;
      static_slot_last <= static_slot - 10'd1;
      minislot_last <= {4'd0, minislot} - 10'd1;
      minislots_last <= minislots - 11'd1;
      symbol_last <= symbol_window - 10'd1;
      cycle_last <= cycle_length - 14'd1;
      window <= {1'b0, macrotick, 1'b0};
      double_cycle <= {1'b0, cycle_length, 1'b0};
    end
  end

  assign after_static_segment = (minislots != 11'd0) ? SEG_DYNAMIC : (symbol_window != 10'd0) ? SEG_SYMBOL : SEG_NIT;
  assign after_static_slot = (minislots != 11'd0) ? static_slots + 11'd1 : 11'd0;
  assign after_dynamic_segment = (symbol_window != 10'd0) ? SEG_SYMBOL : SEG_NIT;

  // Counters

  logic [9:0]  microtick_count;
  logic        hold_now;
  logic        skip_now;
  logic        tick;
  logic [13:0] macrotick_in_cycle;
  logic [9:0]  macrotick_in_slot;
  logic [1:0]  segment;
  logic [10:0] slot_id;
  logic [10:0] minislot_count;
  logic [5:0]  cycle_count;
  logic [13:0] macrotick_in_cycle_next;
  logic [9:0]  macrotick_in_slot_next;
  logic [1:0]  segment_next;
  logic [10:0] slot_next;
  logic [10:0] minislot_next;
  logic [5:0]  cycle_next;
  logic [10:0] slot_increment;
  logic        boundary_step;
  logic        cycle_step;
  logic        boundary_event;
  logic        cycle_event;
  logic        count_load;
  logic        count_clk;
  logic        load_apply;
  logic [10:0] load_frame_id;
  logic [5:0]  load_cycle;
  logic [13:0] load_product;
  logic [17:0] load_arrival;

  // A skip advances two microticks, a hold none.
  assign tick = skip_now ? (microtick_count >= macrotick_second_last) : (!hold_now && (microtick_count >= macrotick_last));

  assign slot_increment = (slot_id == SLOT_MAX) ? SLOT_MAX : slot_id + 11'd1;

  // Step slot, segment and cycle as a macrotick would. They load only at a macrotick or a load, so no hold is needed.
  always_comb begin
    macrotick_in_cycle_next = macrotick_in_cycle;
    macrotick_in_slot_next = macrotick_in_slot;
    segment_next = segment;
    slot_next = slot_id;
    minislot_next = minislot_count;
    cycle_next = cycle_count;
    boundary_step = 1'b0;
    cycle_step = 1'b0;

    if (macrotick_in_cycle >= cycle_last) begin
      macrotick_in_cycle_next = 14'd0;
      macrotick_in_slot_next = 10'd0;
      segment_next = SEG_STATIC;
      slot_next = 11'd1;
      minislot_next = 11'd0;
      cycle_next = cycle_count + 6'd1;
      boundary_step = 1'b1;
      cycle_step = 1'b1;
    end else begin
      macrotick_in_cycle_next = macrotick_in_cycle + 14'd1;
      macrotick_in_slot_next = macrotick_in_slot + 10'd1;
      case (segment)
        SEG_STATIC: begin
          if (macrotick_in_slot >= static_slot_last) begin
            macrotick_in_slot_next = 10'd0;
            boundary_step = 1'b1;
            if (slot_id >= static_slots) begin
              segment_next = after_static_segment;
              slot_next = after_static_slot;
            end else begin
              slot_next = slot_increment;
            end
          end
        end
        SEG_DYNAMIC: begin
          if (macrotick_in_slot >= minislot_last) begin
            macrotick_in_slot_next = 10'd0;
            minislot_next = minislot_count + 11'd1;
            if (minislot_count >= minislots_last) begin
              segment_next = after_dynamic_segment;
              slot_next = 11'd0;
              boundary_step = 1'b1;
            end else if (!relay_active) begin
              slot_next = slot_increment;
              boundary_step = 1'b1;
            end
          end
        end
        SEG_SYMBOL: begin
          if (macrotick_in_slot >= symbol_last) begin
            macrotick_in_slot_next = 10'd0;
            segment_next = SEG_NIT;
            slot_next = 11'd0;
            boundary_step = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign boundary_event = tick && boundary_step;
  assign cycle_event = tick && cycle_step;

  // count microticks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      microtick_count <= 10'd0;
      cycle_start <= 1'b0;
    end else if (load_apply) begin
      microtick_count <= 10'd0;
      cycle_start <= 1'b0;
    end else begin
      if (tick) begin
        microtick_count <= (skip_now && (microtick_count >= macrotick_last)) ? 10'd1 : 10'd0;
      end else if (skip_now) begin
        microtick_count <= microtick_count + 10'd2;
      end else if (!hold_now) begin
        microtick_count <= microtick_count + 10'd1;
      end
      cycle_start <= cycle_event;
    end
  end

  // load or step the slot and cycle counters
  assign count_load = tick || load_apply;

  cbg_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_load),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      macrotick_in_cycle <= 14'd0;
      macrotick_in_slot <= 10'd0;
      segment <= SEG_STATIC;
      slot_id <= 11'd1;
      minislot_count <= 11'd0;
      cycle_count <= 6'd0;
    end else if (load_apply) begin
      macrotick_in_cycle <= load_product + {8'd0, action_point};
      macrotick_in_slot <= {4'd0, action_point};
      segment <= SEG_STATIC;
      slot_id <= load_frame_id;
      minislot_count <= 11'd0;
      cycle_count <= load_cycle;
    end else begin
      macrotick_in_cycle <= macrotick_in_cycle_next;
      macrotick_in_slot <= macrotick_in_slot_next;
      segment <= segment_next;
      slot_id <= slot_next;
      minislot_count <= minislot_next;
      cycle_count <= cycle_next;
    end
  end

  assign cycle = cycle_count;
  assign slot = slot_id;

  // Slot boundary strobes

  logic        boundary_pending;
  logic [2:0]  since_boundary;
  logic        issue;
  logic        announced_match;
  logic [1:0]  announced_segment;
  logic [10:0] announced_slot;
  logic [5:0]  announced_cycle;
  logic [1:0]  predict_segment;
  logic [10:0] predict_slot;
  logic [5:0]  predict_cycle;

  // predict the slot after the current one
  always_comb begin
    predict_segment = SEG_STATIC;
    predict_slot = slot_increment;
    predict_cycle = cycle_count;
    case (segment)
      SEG_STATIC: begin
        if (slot_id >= static_slots) begin
          predict_segment = after_static_segment;
          predict_slot = after_static_slot;
        end
      end
      SEG_DYNAMIC: begin
        predict_segment = SEG_DYNAMIC;
        if (minislot_count >= minislots_last) begin
          predict_segment = after_dynamic_segment;
          predict_slot = 11'd0;
        end
      end
      SEG_SYMBOL: begin
        predict_segment = SEG_NIT;
        predict_slot = 11'd0;
      end
      default: begin
        predict_slot = 11'd1;
        predict_cycle = cycle_count + 6'd1;
      end
    endcase
  end

  assign issue = boundary_pending && (since_boundary >= BOUNDARY_GAP);
  assign announced_match = (announced_segment == segment) && (announced_slot == slot_id) && (announced_cycle == cycle_count);

  // Strobe an unannounced slot a second time 8 cycles later, where the partitions apply its own descriptor.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_boundary <= 1'b0;
      boundary_pending <= 1'b1;
      since_boundary <= BOUNDARY_GAP;
    end else begin
      slot_boundary <= issue;
      if (issue) begin
        since_boundary <= 3'd0;
        if (announced_match) begin
          boundary_pending <= boundary_event || load_apply;
        end else begin
          boundary_pending <= 1'b1;
        end
      end else begin
        if (since_boundary != BOUNDARY_GAP) begin
          since_boundary <= since_boundary + 3'd1;
        end
        boundary_pending <= boundary_pending || boundary_event || load_apply;
      end
    end
  end

  // announce the next slot at each strobe
  logic issue_clk;

  cbg_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      announced_segment <= SEG_STATIC;
      announced_slot <= 11'd1;
      announced_cycle <= 6'd0;
      next_segment <= SEG_STATIC;
      next_slot <= 11'd1;
      next_cycle <= 6'd0;
    end else if (announced_match) begin
      next_segment <= predict_segment;
      next_slot <= predict_slot;
      next_cycle <= predict_cycle;
      announced_segment <= predict_segment;
      announced_slot <= predict_slot;
      announced_cycle <= predict_cycle;
    end else begin
      next_segment <= segment;
      next_slot <= slot_id;
      next_cycle <= cycle_count;
      announced_segment <= segment;
      announced_slot <= slot_id;
      announced_cycle <= cycle_count;
    end
  end

  // Microtick adjustments

  logic signed [17:0] offset_owed;
  logic signed [7:0]  rate_owed;
  logic               catching_up;
  logic               offset_allowed;
  logic               use_offset;
  logic               use_rate;
  logic               adjust_late;
  logic [17:0]        timestamp;
  logic [17:0]        elapsed;
  logic               elapsed_ok;
  logic               spreading;
  logic [15:0]        rate_magnitude;
  logic [16:0]        rate_sum;
  logic [15:0]        rate_accumulator;
  logic               rate_event;
  logic               rate_negative;
  logic               rate_event_late;
  logic               rate_event_negative;
  logic signed [7:0]  rate_owed_step;
  logic               midpoint_offset_done;
  logic signed [12:0] midpoint;
  logic               lose_sync;

  // Offset corrections run in the NIT only, the catch-up after a load runs anywhere.
  assign offset_allowed = catching_up || (segment == SEG_NIT);
  assign use_offset = (offset_owed != 18'sd0) && offset_allowed;
  assign use_rate = !use_offset && (rate_owed != 8'sd0);
  assign adjust_late = use_offset ? offset_owed[17] : rate_owed[7];

  // spread the rate correction over the double cycle
  assign spreading = (state != STATE_UNSYNC) && !catching_up && (rate_corr != 16'd0);
  assign rate_sum = {1'b0, rate_accumulator} + {1'b0, rate_magnitude};
  assign rate_event = tick && spreading && (rate_sum >= {1'b0, double_cycle});

  // Register the magnitude and each spread event to shorten the path into rate_owed. The adjustment follows one cycle later.
  // The sign is registered with the magnitude and travels with the event, so an event takes the direction of the
  // RATE_CORR whose magnitude reached it, even when RATE_CORR is loaded in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_magnitude <= 16'd0;
      rate_negative <= 1'b0;
      rate_event_late <= 1'b0;
      rate_event_negative <= 1'b0;
    end else begin
      rate_magnitude <= rate_corr[15] ? 16'd0 - rate_corr : rate_corr;
      rate_negative <= rate_corr[15];
      rate_event_late <= rate_event;
      rate_event_negative <= rate_negative;
    end
  end

  always_comb begin
    rate_owed_step = 8'sd0;
    if (use_rate) begin
      rate_owed_step = rate_owed[7] ? 8'sd1 : -8'sd1;
    end
    if (rate_event_late) begin
      rate_owed_step = rate_owed_step + (rate_event_negative ? 8'sd1 : -8'sd1);
    end
  end

  // Keep message times without the receive delay and add it to the action point records instead.
  // Register the elapsed time one cycle ahead to keep the subtractor off the load fanout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= 18'd0;
    end else begin
      elapsed <= timestamp + 18'd2 + 18'(RECEIVE_DELAY) - load_arrival;
    end
  end

  assign elapsed_ok = !elapsed[17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= 18'd0;
      hold_now <= 1'b0;
      skip_now <= 1'b0;
      offset_owed <= 18'sd0;
      rate_owed <= 8'sd0;
      catching_up <= 1'b0;
    end else begin
      timestamp <= timestamp + 18'd1;
      if (load_apply) begin
        hold_now <= 1'b0;
        skip_now <= 1'b0;
        offset_owed <= signed'(elapsed);
        rate_owed <= 8'sd0;
        catching_up <= 1'b1;
      end else if (lose_sync) begin
        hold_now <= 1'b0;
        skip_now <= 1'b0;
        offset_owed <= 18'sd0;
        rate_owed <= 8'sd0;
        catching_up <= 1'b0;
      end else begin
        hold_now <= (use_offset || use_rate) && adjust_late;
        skip_now <= (use_offset || use_rate) && !adjust_late;
        if (midpoint_offset_done) begin
          offset_owed <= -18'(midpoint);
        end else if (cycle_start && !catching_up) begin
          offset_owed <= 18'sd0;
        end else if (use_offset) begin
          offset_owed <= offset_owed + (adjust_late ? 18'sd1 : -18'sd1);
        end
        rate_owed <= rate_owed + rate_owed_step;
        if (catching_up && (offset_owed == 18'sd0)) begin
          catching_up <= 1'b0;
        end
      end
    end
  end

  // accumulate the spread at each macrotick
  logic accumulate;
  logic accumulate_clk;

  assign accumulate = load_apply || lose_sync || (tick && spreading);

  cbg_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(accumulate),
    .test_enable(scan_en),
    .gated_clk(accumulate_clk)
  );

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_accumulator <= 16'd0;
    end else if (load_apply || lose_sync) begin
      rate_accumulator <= 16'd0;
    end else begin
      rate_accumulator <= rate_event ? 16'(rate_sum - {1'b0, double_cycle}) : rate_sum[15:0];
    end
  end

  // Action point records

  logic [1:0]       record_valid;
  logic [1:0][17:0] record_time;
  logic [1:0][10:0] record_slot;
  logic [1:0][5:0]  record_cycle;
  logic             record_now;
  logic             record_clear;
  logic             record_load;
  logic             record_clk;

  logic             macrotick_started;

  // Record where each static slot's action point fell, except during the catch-up, which runs at double speed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macrotick_started <= 1'b0;
    end else begin
      macrotick_started <= tick && !load_apply;
    end
  end

  assign record_now = macrotick_started && !catching_up && (segment == SEG_STATIC) && (macrotick_in_slot == {4'd0, action_point});
  assign record_clear = load_apply || lose_sync || catching_up;
  assign record_load = record_now && !record_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 2'b00;
    end else if (record_clear) begin
      record_valid <= 2'b00;
    end else if (record_now) begin
      record_valid <= {record_valid[0], 1'b1};
    end
  end

  cbg_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_load),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_time <= '0;
      record_slot <= '0;
      record_cycle <= '0;
    end else begin
      record_time <= {record_time[0], timestamp + 18'(RECEIVE_DELAY)};
      record_slot <= {record_slot[0], slot_id};
      record_cycle <= {record_cycle[0], cycle_count};
    end
  end

  // Sync frame deviations

  logic               message_startup;
  logic               message_sync;
  logic [10:0]        message_frame_id;
  logic [5:0]         message_cycle;
  logic [17:0]        message_arrival;
  logic               stage_a_valid;
  logic               stage_b_valid;
  logic               stage_b_hit_latest;
  logic               stage_b_hit_previous;
  logic               stage_c_valid;
  logic [17:0]        stage_c_difference;
  logic               inside_window;
  logic               deviation_valid;
  logic signed [11:0] deviation;
  logic               measuring;

  assign measuring = (state != STATE_UNSYNC) && !catching_up;

  // Hold the message fields once for the whole pipeline. SYNC messages arrive at least 9 cycles apart.
  logic message_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
    end else begin
      stage_a_valid <= sync_valid && (sync_age != 16'hFFFF);
    end
  end

  cbg_clock_gate u_message_gate (
    .clk(clk),
    .enable(sync_valid),
    .test_enable(scan_en),
    .gated_clk(message_clk)
  );

  always_ff @(posedge message_clk or negedge rst_n) begin
    if (!rst_n) begin
      message_startup <= 1'b0;
      message_sync <= 1'b0;
      message_frame_id <= 11'd0;
      message_cycle <= 6'd0;
      message_arrival <= 18'd0;
    end else begin
      message_startup <= sync_startup;
      message_sync <= sync_sync;
      message_frame_id <= sync_frame_id;
      message_cycle <= sync_cycle;
      message_arrival <= timestamp - {2'd0, sync_age};
    end
  end

  // find the matching action point and subtract it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_valid <= 1'b0;
      stage_b_hit_latest <= 1'b0;
      stage_b_hit_previous <= 1'b0;
      stage_c_valid <= 1'b0;
      stage_c_difference <= 18'd0;
    end else begin
      stage_b_valid <= stage_a_valid;
      stage_b_hit_latest <= record_valid[0] && (record_slot[0] == message_frame_id) && (record_cycle[0] == message_cycle);
      stage_b_hit_previous <= record_valid[1] && (record_slot[1] == message_frame_id) && (record_cycle[1] == message_cycle);
      stage_c_valid <= stage_b_valid && measuring && (stage_b_hit_latest || stage_b_hit_previous);
      stage_c_difference <= message_arrival - (stage_b_hit_latest ? record_time[0] : record_time[1]);
    end
  end

  // keep deviations inside two macroticks
  assign inside_window = (signed'(stage_c_difference) >= -signed'({6'd0, window})) && (signed'(stage_c_difference) <= signed'({6'd0, window}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deviation_valid <= 1'b0;
      deviation <= 12'sd0;
    end else begin
      deviation_valid <= stage_c_valid && measuring && inside_window;
      deviation <= signed'(stage_c_difference[11:0]);
    end
  end

  // Load from the first startup frame

  logic        load_request;
  logic        load_busy;
  logic [3:0]  load_count;
  logic [10:0] load_multiplier;
  logic [13:0] load_addend;
  logic        load_step;
  logic        load_advance;
  logic        load_add;
  logic        load_request_clk;
  logic        load_advance_clk;
  logic        load_add_clk;

  assign load_request = stage_a_valid && (state == STATE_UNSYNC) && message_startup && !load_busy && (message_frame_id != 11'd0) && (message_frame_id <= static_slots);

  // Multiply the slot number by the slot length over 11 cycles, which the catch-up then makes good.
  assign load_step = load_busy && (load_count != 4'd0);
  assign load_advance = load_request || load_step;
  assign load_add = load_request || (load_step && load_multiplier[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
    end else if (load_request) begin
      load_busy <= 1'b1;
    end else if (load_busy && (load_count == 4'd0)) begin
      load_busy <= 1'b0;
    end
  end

  cbg_clock_gate u_load_request_gate (
    .clk(clk),
    .enable(load_request),
    .test_enable(scan_en),
    .gated_clk(load_request_clk)
  );

  cbg_clock_gate u_load_advance_gate (
    .clk(clk),
    .enable(load_advance),
    .test_enable(scan_en),
    .gated_clk(load_advance_clk)
  );

  cbg_clock_gate u_load_add_gate (
    .clk(clk),
    .enable(load_add),
    .test_enable(scan_en),
    .gated_clk(load_add_clk)
  );

  always_ff @(posedge load_request_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_frame_id <= 11'd0;
      load_cycle <= 6'd0;
      load_arrival <= 18'd0;
    end else begin
      load_frame_id <= message_frame_id;
      load_cycle <= message_cycle;
      load_arrival <= message_arrival;
    end
  end

  always_ff @(posedge load_advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= 4'd0;
      load_multiplier <= 11'd0;
      load_addend <= 14'd0;
    end else if (load_request) begin
      load_count <= 4'd11;
      load_multiplier <= message_frame_id - 11'd1;
      load_addend <= {4'd0, static_slot};
    end else begin
      load_count <= load_count - 4'd1;
      load_multiplier <= {1'b0, load_multiplier[10:1]};
      load_addend <= {load_addend[12:0], 1'b0};
    end
  end

  always_ff @(posedge load_add_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_product <= 14'd0;
    end else if (load_request) begin
      load_product <= 14'd0;
    end else begin
      load_product <= load_product + load_addend;
    end
  end

  assign load_apply = load_busy && (load_count == 4'd0) && elapsed_ok && (state == STATE_UNSYNC);

  // Synchronization state

  logic [1:0] integration_phase;
  logic       integration_seen;
  logic       double_cycle_seen;
  logic       double_cycle_missed;

  // Decide at the registered cycle start. An even cycle count there means an odd cycle has just ended.
  always_comb begin
    lose_sync = 1'b0;
    if (cycle_start && !catching_up) begin
      if (state == STATE_INTEGRATING) begin
        lose_sync = (integration_phase != 2'd0) && !integration_seen;
      end else if (state == STATE_SYNC) begin
        lose_sync = !cycle_count[0] && !double_cycle_seen && double_cycle_missed;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_UNSYNC;
      integration_phase <= 2'd0;
      integration_seen <= 1'b0;
      double_cycle_seen <= 1'b0;
      double_cycle_missed <= 1'b0;
    end else if (load_apply) begin
      state <= STATE_INTEGRATING;
      integration_phase <= 2'd0;
      integration_seen <= 1'b0;
      double_cycle_seen <= 1'b0;
      double_cycle_missed <= 1'b0;
    end else if (lose_sync) begin
      state <= STATE_UNSYNC;
    end else if (cycle_start && !catching_up && (state == STATE_INTEGRATING)) begin
      integration_seen <= 1'b0;
      if (integration_phase == 2'd2) begin
        state <= STATE_SYNC;
      end else begin
        integration_phase <= integration_phase + 2'd1;
      end
    end else if (cycle_start && (state == STATE_SYNC) && !cycle_count[0]) begin
      double_cycle_seen <= 1'b0;
      double_cycle_missed <= !double_cycle_seen;
    end else begin
      if (deviation_valid && message_startup) begin
        integration_seen <= 1'b1;
      end
      if (deviation_valid && message_sync) begin
        double_cycle_seen <= 1'b1;
      end
    end
  end

  assign sync_locked = state == STATE_SYNC;

  // Deviation table per sync frame ID

  logic [14:0][10:0] entry_id;
  logic [14:0][11:0] entry_even;
  logic [14:0][11:0] entry_odd;
  logic [14:0]       entry_has_even;
  logic [14:0]       entry_has_odd;
  logic [3:0]        entry_count;
  logic [3:0]        odd_count;
  logic [3:0]        pair_count;
  logic              table_write;
  logic              clear_table;
  logic [14:0]       id_match;
  logic [14:0]       lowest_match;
  logic              lookup_found;
  logic              lookup_new;
  logic              lookup_pairs;
  logic [14:0]       lookup_select;
  logic              store_new;
  logic              store_pairs;
  logic [14:0]       store_select;
  logic              store_odd;
  logic signed [11:0] store_deviation;
  logic              engine_idle;

  assign table_write = deviation_valid && message_sync && engine_idle;
  assign clear_table = (cycle_start && !cycle_count[0]) || load_apply || lose_sync;

  // look up the frame ID
  always_comb begin
    for (int e = 0; e < 15; e++) begin
      id_match[e] = (4'(e) < entry_count) && (entry_id[e] == message_frame_id);
    end
    lowest_match = id_match & (~id_match + 15'd1);
  end

  // An even value opens an entry, an odd value fills its entry or opens one of its own.
  // Choose the entry at the lookup, so that every table write enable comes from a register. No other store falls
  // between the lookup and the write, because SYNC messages arrive at least 9 cycles apart.
  assign lookup_found = id_match != 15'd0;
  assign lookup_new = table_write && !clear_table && !lookup_found && (entry_count != LIST_FULL);
  assign lookup_pairs = table_write && !clear_table && lookup_found && message_cycle[0] && ((lowest_match & entry_has_odd) == 15'd0);

  always_comb begin
    lookup_select = 15'd0;
    if (lookup_new) begin
      lookup_select[entry_count] = 1'b1;
    end else if (lookup_pairs) begin
      lookup_select = lowest_match;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_new <= 1'b0;
      store_pairs <= 1'b0;
      store_select <= 15'd0;
      store_odd <= 1'b0;
      store_deviation <= 12'sd0;
    end else begin
      store_new <= lookup_new;
      store_pairs <= lookup_pairs;
      store_select <= lookup_select;
      store_odd <= message_cycle[0];
      store_deviation <= deviation;
    end
  end

  // Leave the clear off the entry values, so that its late decode reaches only the flags and counters.
  // A cleared entry is never read before a later store writes its ID and value again.
  for (genvar e = 0; e < 15; e++) begin : g_entry
    logic [10:0] id;
    logic [11:0] even_value;
    logic [11:0] odd_value;
    logic        id_write;
    logic        even_write;
    logic        odd_write;
    logic        id_clk;
    logic        even_clk;
    logic        odd_clk;

    assign id_write = store_select[e] && store_new;
    assign even_write = store_select[e] && !store_odd;
    assign odd_write = store_select[e] && store_odd;

    cbg_clock_gate u_id_gate (
      .clk(clk),
      .enable(id_write),
      .test_enable(scan_en),
      .gated_clk(id_clk)
    );

    cbg_clock_gate u_even_gate (
      .clk(clk),
      .enable(even_write),
      .test_enable(scan_en),
      .gated_clk(even_clk)
    );

    cbg_clock_gate u_odd_gate (
      .clk(clk),
      .enable(odd_write),
      .test_enable(scan_en),
      .gated_clk(odd_clk)
    );

    always_ff @(posedge id_clk or negedge rst_n) begin
      if (!rst_n) begin
        id <= 11'd0;
      end else begin
        id <= message_frame_id;
      end
    end

    always_ff @(posedge even_clk or negedge rst_n) begin
      if (!rst_n) begin
        even_value <= 12'd0;
      end else begin
        even_value <= store_deviation;
      end
    end

    always_ff @(posedge odd_clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_value <= 12'd0;
      end else begin
        odd_value <= store_deviation;
      end
    end

    assign entry_id[e] = id;
    assign entry_even[e] = even_value;
    assign entry_odd[e] = odd_value;
  end

  // track which entries hold values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_has_even <= 15'd0;
      entry_has_odd <= 15'd0;
      entry_count <= 4'd0;
      odd_count <= 4'd0;
      pair_count <= 4'd0;
    end else if (clear_table) begin
      entry_has_even <= 15'd0;
      entry_has_odd <= 15'd0;
      entry_count <= 4'd0;
      odd_count <= 4'd0;
      pair_count <= 4'd0;
    end else begin
      for (int e = 0; e < 15; e++) begin
        if (store_select[e] && store_new) begin
          entry_has_even[e] <= !store_odd;
          entry_has_odd[e] <= store_odd;
        end
        if (store_select[e] && store_odd) begin
          entry_has_odd[e] <= 1'b1;
        end
      end
      if (store_new) begin
        entry_count <= entry_count + 4'd1;
      end
      if ((store_new || store_pairs) && store_odd) begin
        odd_count <= odd_count + 4'd1;
      end
      if (store_pairs) begin
        pair_count <= pair_count + 4'd1;
      end
    end
  end

  // Fault-tolerant midpoint

  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_WAIT_READ,
    ENGINE_WAIT_VALUE,
    ENGINE_TAKE_I,
    ENGINE_STREAM_J,
    ENGINE_DRAIN_J,
    ENGINE_RESULT,
    ENGINE_ROUND,
    ENGINE_FINISH
  } engine_state_t;

  engine_state_t      engine_state;
  logic               engine_rate;
  logic [3:0]         engine_count;
  logic [3:0]         engine_k;
  logic [3:0]         engine_high_rank;
  logic [3:0]         last_index;
  logic [3:0]         index_i;
  logic [3:0]         read_pointer;
  logic               issue_j;
  logic [11:0]        read_odd;
  logic [11:0]        read_even;
  logic               read_has_odd;
  logic               read_has_even;
  logic [3:0]         read_tag;
  logic               read_j;
  logic signed [12:0] stage_value;
  logic               stage_valid;
  logic [3:0]         stage_tag;
  logic               stage_j;
  logic [3:0]         rank;
  logic signed [12:0] value_i;
  logic signed [12:0] low_value;
  logic signed [12:0] high_value;
  logic               less;
  logic signed [13:0] midpoint_sum;
  logic               start_midpoint;
  logic               midpoint_rate_done;
  logic signed [15:0] rate_updated;
  logic               last_i;
  logic               engine_abort;
  logic               take_value;
  logic               values_clear;
  logic               low_load;
  logic               high_load;
  logic               value_clk;
  logic               low_clk;
  logic               high_clk;

  // start in the NIT of every odd cycle
  assign start_midpoint = tick && (segment != SEG_NIT) && (segment_next == SEG_NIT) && cycle_count[0] && measuring && engine_idle;
  assign engine_idle = engine_state == ENGINE_IDLE;

  // Read the table through a registered pointer and two register stages to give the wide muxes and the subtractor a cycle each.
  assign issue_j = engine_state == ENGINE_STREAM_J;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_odd <= 12'd0;
      read_even <= 12'd0;
      read_has_odd <= 1'b0;
      read_has_even <= 1'b0;
      read_tag <= 4'd0;
      read_j <= 1'b0;
      stage_value <= 13'sd0;
      stage_valid <= 1'b0;
      stage_tag <= 4'd0;
      stage_j <= 1'b0;
    end else begin
      read_odd <= entry_odd[read_pointer];
      read_even <= entry_even[read_pointer];
      read_has_odd <= entry_has_odd[read_pointer];
      read_has_even <= entry_has_even[read_pointer];
      read_tag <= read_pointer;
      read_j <= issue_j;
      stage_value <= engine_rate ? 13'(signed'(read_odd)) - 13'(signed'(read_even)) : 13'(signed'(read_odd));
      stage_valid <= read_has_odd && (!engine_rate || read_has_even);
      stage_tag <= read_tag;
      stage_j <= read_j;
    end
  end

  // Rank equal values by table position to make the ranks a permutation.
  assign less = stage_valid && ((stage_value < value_i) || ((stage_value == value_i) && (stage_tag < index_i)));
  assign last_index = entry_count - 4'd1;
  assign last_i = index_i == last_index;

  // discard k values at each end
  assign engine_k = (engine_count <= 4'd2) ? 4'd0 : (engine_count <= 4'd7) ? 4'd1 : 4'd2;
  assign engine_high_rank = engine_count - 4'd1 - engine_k;

  // Halve the sum rounding toward zero to keep positive and negative corrections symmetric.
  assign midpoint_sum = 14'(low_value) + 14'(high_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      midpoint <= 13'sd0;
    end else begin
      midpoint <= 13'((midpoint_sum + {13'd0, midpoint_sum[13]}) >>> 1);
    end
  end

  assign midpoint_offset_done = (engine_state == ENGINE_FINISH) && !engine_rate;
  assign midpoint_rate_done = (engine_state == ENGINE_FINISH) && engine_rate;

  assign engine_abort = load_apply || lose_sync || (cycle_start && !engine_idle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_rate <= 1'b0;
      engine_count <= 4'd0;
      index_i <= 4'd0;
      read_pointer <= 4'd0;
      rank <= 4'd0;
    end else if (engine_abort) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      if (stage_j) begin
        rank <= rank + {3'd0, less};
      end
      case (engine_state)
        ENGINE_IDLE: begin
          if (start_midpoint) begin
            engine_rate <= 1'b0;
            engine_count <= odd_count;
            index_i <= 4'd0;
            read_pointer <= 4'd0;
            if (odd_count == 4'd0) begin
              engine_state <= ENGINE_ROUND;
            end else begin
              engine_state <= ENGINE_WAIT_READ;
            end
          end
        end
        ENGINE_WAIT_READ: begin
          engine_state <= ENGINE_WAIT_VALUE;
        end
        ENGINE_WAIT_VALUE: begin
          engine_state <= ENGINE_TAKE_I;
        end
        ENGINE_TAKE_I: begin
          rank <= 4'd0;
          if (stage_valid) begin
            read_pointer <= 4'd0;
            engine_state <= ENGINE_STREAM_J;
          end else if (last_i) begin
            engine_state <= ENGINE_ROUND;
          end else begin
            index_i <= index_i + 4'd1;
            read_pointer <= index_i + 4'd1;
            engine_state <= ENGINE_WAIT_READ;
          end
        end
        ENGINE_STREAM_J: begin
          if (read_pointer == last_index) begin
            engine_state <= ENGINE_DRAIN_J;
          end else begin
            read_pointer <= read_pointer + 4'd1;
          end
        end
        ENGINE_DRAIN_J: begin
          if (stage_j && (stage_tag == last_index)) begin
            engine_state <= ENGINE_RESULT;
          end
        end
        ENGINE_RESULT: begin
          if (last_i) begin
            engine_state <= ENGINE_ROUND;
          end else begin
            index_i <= index_i + 4'd1;
            read_pointer <= index_i + 4'd1;
            engine_state <= ENGINE_WAIT_READ;
          end
        end
        ENGINE_ROUND: begin
          engine_state <= ENGINE_FINISH;
        end
        default: begin
          if (engine_rate) begin
            engine_state <= ENGINE_IDLE;
          end else begin
            engine_rate <= 1'b1;
            engine_count <= pair_count;
            index_i <= 4'd0;
            read_pointer <= 4'd0;
            if (pair_count == 4'd0) begin
              engine_state <= ENGINE_ROUND;
            end else begin
              engine_state <= ENGINE_WAIT_READ;
            end
          end
        end
      endcase
    end
  end

  // take the value under test and the two values at the discard ranks
  assign take_value = !engine_abort && (engine_state == ENGINE_TAKE_I);
  assign values_clear = start_midpoint || ((engine_state == ENGINE_FINISH) && !engine_rate);
  assign low_load = !engine_abort && (values_clear || ((engine_state == ENGINE_RESULT) && (rank == engine_k)));
  assign high_load = !engine_abort && (values_clear || ((engine_state == ENGINE_RESULT) && (rank == engine_high_rank)));

  cbg_clock_gate u_value_gate (
    .clk(clk),
    .enable(take_value),
    .test_enable(scan_en),
    .gated_clk(value_clk)
  );

  cbg_clock_gate u_low_gate (
    .clk(clk),
    .enable(low_load),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  cbg_clock_gate u_high_gate (
    .clk(clk),
    .enable(high_load),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_i <= 13'sd0;
    end else begin
      value_i <= stage_value;
    end
  end

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_value <= 13'sd0;
    end else begin
      low_value <= (engine_state == ENGINE_RESULT) ? value_i : 13'sd0;
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_value <= 13'sd0;
    end else begin
      high_value <= (engine_state == ENGINE_RESULT) ? value_i : 13'sd0;
    end
  end

  // apply the results
  logic result_clear;
  logic offset_load;
  logic rate_count_load;
  logic rate_load;
  logic offset_clk;
  logic rate_count_clk;
  logic rate_clk;

  assign rate_updated = signed'(rate_corr) + 16'(midpoint) + 16'(midpoint);
  assign result_clear = lose_sync || load_apply;
  assign offset_load = midpoint_offset_done && !result_clear;
  assign rate_count_load = midpoint_rate_done && !result_clear;
  assign rate_load = result_clear || (midpoint_rate_done && (engine_count != 4'd0));

  cbg_clock_gate u_offset_gate (
    .clk(clk),
    .enable(offset_load),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  cbg_clock_gate u_rate_count_gate (
    .clk(clk),
    .enable(rate_count_load),
    .test_enable(scan_en),
    .gated_clk(rate_count_clk)
  );

  cbg_clock_gate u_rate_gate (
    .clk(clk),
    .enable(rate_load),
    .test_enable(scan_en),
    .gated_clk(rate_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_corr <= 16'd0;
      offset_values <= 4'd0;
    end else begin
      offset_corr <= 16'(midpoint);
      offset_values <= engine_count;
    end
  end

  always_ff @(posedge rate_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_values <= 4'd0;
    end else begin
      rate_values <= engine_count;
    end
  end

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_corr <= 16'd0;
    end else if (result_clear) begin
      rate_corr <= 16'd0;
    end else if (rate_updated > RATE_LIMIT) begin
      rate_corr <= RATE_LIMIT;
    end else if (rate_updated < -RATE_LIMIT) begin
      rate_corr <= -RATE_LIMIT;
    end else begin
      rate_corr <= rate_updated;
    end
  end

endmodule
