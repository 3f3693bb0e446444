// Partition register gating miter

module cbg_part_regs_miter (
  input logic                                           clk,
  input logic                                           rst_n,
  input logic [1:0]                                     part_id,
  input logic [7:0]                                     req_data,
  input logic                                           req_valid,
  input logic [7:0]                                     slot_data,
  input logic                                           slot_valid,
  input logic                                           slot_start,
  input logic [3:0]                                     rly_ok,
  input logic [3:0]                                     fault_valid,
  input logic [3:0][2:0]                                fault_class,
  input logic [3:0]                                     fault_origin,
  input logic [3:0]                                     sync_valid,
  input logic [3:0][10:0]                               sync_frame_id,
  input logic [3:0][5:0]                                sync_cycle,
  input logic [3:0]                                     sync_startup,
  input logic [3:0]                                     sync_sync,
  input logic [3:0][15:0]                               sync_stamp,
  input logic [3:0][cbg_pkg::FAULT_LOG_DEPTH-1:0][20:0] fault_entries,
  input logic [3:0][3:0]                                fault_count,
  input logic [3:0]                                     fault_overflow,
  input logic [3:0]                                     readable_slot,
  input logic [3:0]                                     handed_over,
  input logic [3:0][15:0]                               handover_count,
  input logic [1:0]                                     sram_read_valid,
  input logic [1:0][31:0]                               sram_read_data,
  input logic                                           up_grant
);

  logic                                           ref_desc_slot_start;
  logic [1:0]                                     ref_desc_segment;
  logic                                           ref_desc_startup_mode;
  logic [10:0]                                    ref_desc_slot_id;
  logic [5:0]                                     ref_desc_cycle;
  logic                                           ref_desc_owner_valid;
  logic [3:0]                                     ref_desc_owner;
  logic [6:0]                                     ref_desc_length;
  logic                                           ref_desc_sync;
  logic                                           ref_desc_startup;
  logic                                           ref_armed;
  logic [15:0]                                    ref_timestamp;
  logic [7:0]                                     ref_blank_holdoff;
  logic [3:0]                                     ref_quarantine;
  logic [3:0]                                     ref_host_lock;
  logic [3:0]                                     ref_fault_clear;
  logic [1:0]                                     ref_sram_request;
  logic                                           ref_sram_write;
  logic [8:0]                                     ref_sram_address;
  logic [31:0]                                    ref_sram_write_data;
  logic [7:0]                                     ref_up_data;
  logic                                           ref_up_valid;
  logic                                           ref_up_request;

  logic                                           new_desc_slot_start;
  logic [1:0]                                     new_desc_segment;
  logic                                           new_desc_startup_mode;
  logic [10:0]                                    new_desc_slot_id;
  logic [5:0]                                     new_desc_cycle;
  logic                                           new_desc_owner_valid;
  logic [3:0]                                     new_desc_owner;
  logic [6:0]                                     new_desc_length;
  logic                                           new_desc_sync;
  logic                                           new_desc_startup;
  logic                                           new_armed;
  logic [15:0]                                    new_timestamp;
  logic [7:0]                                     new_blank_holdoff;
  logic [3:0]                                     new_quarantine;
  logic [3:0]                                     new_host_lock;
  logic [3:0]                                     new_fault_clear;
  logic [1:0]                                     new_sram_request;
  logic                                           new_sram_write;
  logic [8:0]                                     new_sram_address;
  logic [31:0]                                    new_sram_write_data;
  logic [7:0]                                     new_up_data;
  logic                                           new_up_valid;
  logic                                           new_up_request;

  // internal registers, made ports of both copies by expose in the script
  logic [2:0]       ref_request_beat;
  logic [1:0]       ref_request_opcode;
  logic [11:0]      ref_request_address;
  logic [31:0]      ref_request_data;
  logic             ref_read_command;
  logic             ref_write_command;
  logic             ref_overflow_flag;
  logic             ref_quarantine_written;
  logic             ref_descriptor_applied;
  logic             ref_response_valid;
  logic [31:0]      ref_response_data;
  logic             ref_descriptor_receiving;
  logic [2:0]       ref_descriptor_beat;
  logic [1:0]       ref_next_segment;
  logic             ref_next_startup_mode;
  logic [10:0]      ref_next_slot_id;
  logic [5:0]       ref_next_cycle;
  logic             ref_next_owner_valid;
  logic [3:0]       ref_next_owner;
  logic [6:0]       ref_next_length;
  logic             ref_next_sync;
  logic             ref_next_startup;
  logic [7:0]       ref_holder_valid;
  logic [3:0]       ref_fault_held_origin;
  logic [3:0][2:0]  ref_fault_held_class;
  logic [3:0][10:0] ref_fault_held_slot;
  logic [3:0][5:0]  ref_fault_held_cycle;
  logic [3:0]       ref_sync_held_startup;
  logic [3:0]       ref_sync_held_sync;
  logic [3:0][10:0] ref_sync_held_frame_id;
  logic [3:0][5:0]  ref_sync_held_cycle;
  logic [3:0][15:0] ref_sync_held_stamp;
  logic [3:0]       ref_sync_held_stale;
  logic [63:0]      ref_older;
  logic             ref_grant_seen;
  logic             ref_sending;
  logic [2:0]       ref_beats_left;
  logic [39:0]      ref_message_rest;
  logic             ref_age_pending;
  logic [15:0]      ref_age_stamp;
  logic             ref_age_stale;

  logic [2:0]       new_request_beat;
  logic [1:0]       new_request_opcode;
  logic [11:0]      new_request_address;
  logic [31:0]      new_request_data;
  logic             new_read_command;
  logic             new_write_command;
  logic             new_overflow_flag;
  logic             new_quarantine_written;
  logic             new_descriptor_applied;
  logic             new_response_valid;
  logic [31:0]      new_response_data;
  logic             new_descriptor_receiving;
  logic [2:0]       new_descriptor_beat;
  logic [1:0]       new_next_segment;
  logic             new_next_startup_mode;
  logic [10:0]      new_next_slot_id;
  logic [5:0]       new_next_cycle;
  logic             new_next_owner_valid;
  logic [3:0]       new_next_owner;
  logic [6:0]       new_next_length;
  logic             new_next_sync;
  logic             new_next_startup;
  logic [7:0]       new_holder_valid;
  logic [3:0]       new_fault_held_origin;
  logic [3:0][2:0]  new_fault_held_class;
  logic [3:0][10:0] new_fault_held_slot;
  logic [3:0][5:0]  new_fault_held_cycle;
  logic [3:0]       new_sync_held_startup;
  logic [3:0]       new_sync_held_sync;
  logic [3:0][10:0] new_sync_held_frame_id;
  logic [3:0][5:0]  new_sync_held_cycle;
  logic [3:0][15:0] new_sync_held_stamp;
  logic [3:0]       new_sync_held_stale;
  logic [63:0]      new_older;
  logic             new_grant_seen;
  logic             new_sending;
  logic [2:0]       new_beats_left;
  logic [39:0]      new_message_rest;
  logic             new_age_pending;
  logic [15:0]      new_age_stamp;
  logic             new_age_stale;

  // Revision 3 and gated copies on the same inputs
  cbg_part_regs_ref u_ref (
    .clk(clk),
    .rst_n(rst_n),
    .part_id(part_id),
    .req_data(req_data),
    .req_valid(req_valid),
    .slot_data(slot_data),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .desc_slot_start(ref_desc_slot_start),
    .desc_segment(ref_desc_segment),
    .desc_startup_mode(ref_desc_startup_mode),
    .desc_slot_id(ref_desc_slot_id),
    .desc_cycle(ref_desc_cycle),
    .desc_owner_valid(ref_desc_owner_valid),
    .desc_owner(ref_desc_owner),
    .desc_length(ref_desc_length),
    .desc_sync(ref_desc_sync),
    .desc_startup(ref_desc_startup),
    .armed(ref_armed),
    .timestamp(ref_timestamp),
    .blank_holdoff(ref_blank_holdoff),
    .quarantine(ref_quarantine),
    .host_lock(ref_host_lock),
    .rly_ok(rly_ok),
    .fault_valid(fault_valid),
    .fault_class(fault_class),
    .fault_origin(fault_origin),
    .sync_valid(sync_valid),
    .sync_frame_id(sync_frame_id),
    .sync_cycle(sync_cycle),
    .sync_startup(sync_startup),
    .sync_sync(sync_sync),
    .sync_stamp(sync_stamp),
    .fault_entries(fault_entries),
    .fault_count(fault_count),
    .fault_overflow(fault_overflow),
    .fault_clear(ref_fault_clear),
    .readable_slot(readable_slot),
    .handed_over(handed_over),
    .handover_count(handover_count),
    .sram_request(ref_sram_request),
    .sram_write(ref_sram_write),
    .sram_address(ref_sram_address),
    .sram_write_data(ref_sram_write_data),
    .sram_read_valid(sram_read_valid),
    .sram_read_data(sram_read_data),
    .up_data(ref_up_data),
    .up_valid(ref_up_valid),
    .up_request(ref_up_request),
    .up_grant(up_grant),
    .request_beat(ref_request_beat),
    .request_opcode(ref_request_opcode),
    .request_address(ref_request_address),
    .request_data(ref_request_data),
    .read_command(ref_read_command),
    .write_command(ref_write_command),
    .overflow_flag(ref_overflow_flag),
    .quarantine_written(ref_quarantine_written),
    .descriptor_applied(ref_descriptor_applied),
    .response_valid(ref_response_valid),
    .response_data(ref_response_data),
    .descriptor_receiving(ref_descriptor_receiving),
    .descriptor_beat(ref_descriptor_beat),
    .next_segment(ref_next_segment),
    .next_startup_mode(ref_next_startup_mode),
    .next_slot_id(ref_next_slot_id),
    .next_cycle(ref_next_cycle),
    .next_owner_valid(ref_next_owner_valid),
    .next_owner(ref_next_owner),
    .next_length(ref_next_length),
    .next_sync(ref_next_sync),
    .next_startup(ref_next_startup),
    .holder_valid(ref_holder_valid),
    .fault_held_origin(ref_fault_held_origin),
    .fault_held_class(ref_fault_held_class),
    .fault_held_slot(ref_fault_held_slot),
    .fault_held_cycle(ref_fault_held_cycle),
    .sync_held_startup(ref_sync_held_startup),
    .sync_held_sync(ref_sync_held_sync),
    .sync_held_frame_id(ref_sync_held_frame_id),
    .sync_held_cycle(ref_sync_held_cycle),
    .sync_held_stamp(ref_sync_held_stamp),
    .sync_held_stale(ref_sync_held_stale),
    .older(ref_older),
    .grant_seen(ref_grant_seen),
    .sending(ref_sending),
    .beats_left(ref_beats_left),
    .message_rest(ref_message_rest),
    .age_pending(ref_age_pending),
    .age_stamp(ref_age_stamp),
    .age_stale(ref_age_stale)
  );

  cbg_part_regs u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .part_id(part_id),
    .req_data(req_data),
    .req_valid(req_valid),
    .slot_data(slot_data),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .desc_slot_start(new_desc_slot_start),
    .desc_segment(new_desc_segment),
    .desc_startup_mode(new_desc_startup_mode),
    .desc_slot_id(new_desc_slot_id),
    .desc_cycle(new_desc_cycle),
    .desc_owner_valid(new_desc_owner_valid),
    .desc_owner(new_desc_owner),
    .desc_length(new_desc_length),
    .desc_sync(new_desc_sync),
    .desc_startup(new_desc_startup),
    .armed(new_armed),
    .timestamp(new_timestamp),
    .blank_holdoff(new_blank_holdoff),
    .quarantine(new_quarantine),
    .host_lock(new_host_lock),
    .rly_ok(rly_ok),
    .fault_valid(fault_valid),
    .fault_class(fault_class),
    .fault_origin(fault_origin),
    .sync_valid(sync_valid),
    .sync_frame_id(sync_frame_id),
    .sync_cycle(sync_cycle),
    .sync_startup(sync_startup),
    .sync_sync(sync_sync),
    .sync_stamp(sync_stamp),
    .fault_entries(fault_entries),
    .fault_count(fault_count),
    .fault_overflow(fault_overflow),
    .fault_clear(new_fault_clear),
    .readable_slot(readable_slot),
    .handed_over(handed_over),
    .handover_count(handover_count),
    .sram_request(new_sram_request),
    .sram_write(new_sram_write),
    .sram_address(new_sram_address),
    .sram_write_data(new_sram_write_data),
    .sram_read_valid(sram_read_valid),
    .sram_read_data(sram_read_data),
    .up_data(new_up_data),
    .up_valid(new_up_valid),
    .up_request(new_up_request),
    .up_grant(up_grant),
    .request_beat(new_request_beat),
    .request_opcode(new_request_opcode),
    .request_address(new_request_address),
    .request_data(new_request_data),
    .read_command(new_read_command),
    .write_command(new_write_command),
    .overflow_flag(new_overflow_flag),
    .quarantine_written(new_quarantine_written),
    .descriptor_applied(new_descriptor_applied),
    .response_valid(new_response_valid),
    .response_data(new_response_data),
    .descriptor_receiving(new_descriptor_receiving),
    .descriptor_beat(new_descriptor_beat),
    .next_segment(new_next_segment),
    .next_startup_mode(new_next_startup_mode),
    .next_slot_id(new_next_slot_id),
    .next_cycle(new_next_cycle),
    .next_owner_valid(new_next_owner_valid),
    .next_owner(new_next_owner),
    .next_length(new_next_length),
    .next_sync(new_next_sync),
    .next_startup(new_next_startup),
    .holder_valid(new_holder_valid),
    .fault_held_origin(new_fault_held_origin),
    .fault_held_class(new_fault_held_class),
    .fault_held_slot(new_fault_held_slot),
    .fault_held_cycle(new_fault_held_cycle),
    .sync_held_startup(new_sync_held_startup),
    .sync_held_sync(new_sync_held_sync),
    .sync_held_frame_id(new_sync_held_frame_id),
    .sync_held_cycle(new_sync_held_cycle),
    .sync_held_stamp(new_sync_held_stamp),
    .sync_held_stale(new_sync_held_stale),
    .older(new_older),
    .grant_seen(new_grant_seen),
    .sending(new_sending),
    .beats_left(new_beats_left),
    .message_rest(new_message_rest),
    .age_pending(new_age_pending),
    .age_stamp(new_age_stamp),
    .age_stale(new_age_stale)
  );

  // Start in reset and toggle the clock every step
  reg started = 1'b0;
  reg clk_last = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_last <= clk;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (clk != clk_last);
    end
  end

  // Hold the internal registers equal too, which makes the output comparison inductive
  always @(*) begin
    assert (new_request_beat == ref_request_beat);
    assert (new_request_opcode == ref_request_opcode);
    assert (new_request_address == ref_request_address);
    assert (new_request_data == ref_request_data);
    assert (new_read_command == ref_read_command);
    assert (new_write_command == ref_write_command);
    assert (new_overflow_flag == ref_overflow_flag);
    assert (new_quarantine_written == ref_quarantine_written);
    assert (new_descriptor_applied == ref_descriptor_applied);
    assert (new_response_valid == ref_response_valid);
    assert (new_response_data == ref_response_data);
    assert (new_descriptor_receiving == ref_descriptor_receiving);
    assert (new_descriptor_beat == ref_descriptor_beat);
    assert (new_next_segment == ref_next_segment);
    assert (new_next_startup_mode == ref_next_startup_mode);
    assert (new_next_slot_id == ref_next_slot_id);
    assert (new_next_cycle == ref_next_cycle);
    assert (new_next_owner_valid == ref_next_owner_valid);
    assert (new_next_owner == ref_next_owner);
    assert (new_next_length == ref_next_length);
    assert (new_next_sync == ref_next_sync);
    assert (new_next_startup == ref_next_startup);
    assert (new_holder_valid == ref_holder_valid);
    assert (new_fault_held_origin == ref_fault_held_origin);
    assert (new_fault_held_class == ref_fault_held_class);
    assert (new_fault_held_slot == ref_fault_held_slot);
    assert (new_fault_held_cycle == ref_fault_held_cycle);
    assert (new_sync_held_startup == ref_sync_held_startup);
    assert (new_sync_held_sync == ref_sync_held_sync);
    assert (new_sync_held_frame_id == ref_sync_held_frame_id);
    assert (new_sync_held_cycle == ref_sync_held_cycle);
    assert (new_sync_held_stamp == ref_sync_held_stamp);
    assert (new_sync_held_stale == ref_sync_held_stale);
    assert (new_grant_seen == ref_grant_seen);
    assert (new_sending == ref_sending);
    assert (new_beats_left == ref_beats_left);
    assert (new_message_rest == ref_message_rest);
    assert (new_age_pending == ref_age_pending);
    assert (new_age_stamp == ref_age_stamp);
    assert (new_age_stale == ref_age_stale);
  end

  // Bit 8i+j of older is used only for i < j, and the other bits are constant.
  for (genvar i = 0; i < 8; i++) begin : g_older_row
    for (genvar j = i + 1; j < 8; j++) begin : g_older_bit
      always @(*) begin
        assert (new_older[8*i+j] == ref_older[8*i+j]);
      end
    end
  end

  // Compare every output in every step
  always @(*) begin
    assert (new_desc_slot_start == ref_desc_slot_start);
    assert (new_desc_segment == ref_desc_segment);
    assert (new_desc_startup_mode == ref_desc_startup_mode);
    assert (new_desc_slot_id == ref_desc_slot_id);
    assert (new_desc_cycle == ref_desc_cycle);
    assert (new_desc_owner_valid == ref_desc_owner_valid);
    assert (new_desc_owner == ref_desc_owner);
    assert (new_desc_length == ref_desc_length);
    assert (new_desc_sync == ref_desc_sync);
    assert (new_desc_startup == ref_desc_startup);
    assert (new_armed == ref_armed);
    assert (new_timestamp == ref_timestamp);
    assert (new_blank_holdoff == ref_blank_holdoff);
    assert (new_quarantine == ref_quarantine);
    assert (new_host_lock == ref_host_lock);
    assert (new_fault_clear == ref_fault_clear);
    assert (new_sram_request == ref_sram_request);
    assert (new_sram_write == ref_sram_write);
    assert (new_sram_address == ref_sram_address);
    assert (new_sram_write_data == ref_sram_write_data);
    assert (new_up_data == ref_up_data);
    assert (new_up_valid == ref_up_valid);
    assert (new_up_request == ref_up_request);
  end

endmodule
