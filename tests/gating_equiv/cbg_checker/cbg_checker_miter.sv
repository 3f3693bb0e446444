// Checker gating miter

module cbg_checker_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  part_id,
  input logic        armed,
  input logic        quarantined,
  input logic        blank,
  input logic        fu_window,
  input logic [15:0] timestamp,
  input logic        slot_start,
  input logic [1:0]  desc_segment,
  input logic        desc_startup_mode,
  input logic [10:0] desc_slot_id,
  input logic [5:0]  desc_cycle,
  input logic        desc_owner_valid,
  input logic [3:0]  desc_owner,
  input logic [6:0]  desc_length,
  input logic        desc_sync,
  input logic        desc_startup,
  input logic        stream_falling,
  input logic        channel_idle,
  input logic        tss_seen,
  input logic        transmission_end,
  input logic        coding_error,
  input logic        symbol_valid,
  input logic        frame_start,
  input logic        frame_end_good,
  input logic        frame_crc_error,
  input logic        header_valid,
  input logic        header_crc_ok,
  input logic        header_sync,
  input logic        header_startup,
  input logic [10:0] header_frame_id,
  input logic [6:0]  header_length,
  input logic [5:0]  header_cycle
);

  logic        ref_rly_ok;
  logic        ref_fault_valid;
  logic [2:0]  ref_fault_class;
  logic        ref_fault_origin;
  logic        ref_sync_valid;
  logic [10:0] ref_sync_frame_id;
  logic [5:0]  ref_sync_cycle;
  logic        ref_sync_startup;
  logic        ref_sync_sync;
  logic [15:0] ref_sync_stamp;

  logic        new_rly_ok;
  logic        new_fault_valid;
  logic [2:0]  new_fault_class;
  logic        new_fault_origin;
  logic        new_sync_valid;
  logic [10:0] new_sync_frame_id;
  logic [5:0]  new_sync_cycle;
  logic        new_sync_startup;
  logic        new_sync_sync;
  logic [15:0] new_sync_stamp;

  // The branch index only meets desc_owner in the owner compare, so the default BRANCH 0 of both copies
  // covers the other three with desc_owner renamed.
  cbg_checker_ref u_ref (
    .clk(clk),
    .rst_n(rst_n),
    .part_id(part_id),
    .armed(armed),
    .quarantined(quarantined),
    .blank(blank),
    .fu_window(fu_window),
    .timestamp(timestamp),
    .slot_start(slot_start),
    .desc_segment(desc_segment),
    .desc_startup_mode(desc_startup_mode),
    .desc_slot_id(desc_slot_id),
    .desc_cycle(desc_cycle),
    .desc_owner_valid(desc_owner_valid),
    .desc_owner(desc_owner),
    .desc_length(desc_length),
    .desc_sync(desc_sync),
    .desc_startup(desc_startup),
    .stream_falling(stream_falling),
    .channel_idle(channel_idle),
    .tss_seen(tss_seen),
    .transmission_end(transmission_end),
    .coding_error(coding_error),
    .symbol_valid(symbol_valid),
    .frame_start(frame_start),
    .frame_end_good(frame_end_good),
    .frame_crc_error(frame_crc_error),
    .header_valid(header_valid),
    .header_crc_ok(header_crc_ok),
    .header_sync(header_sync),
    .header_startup(header_startup),
    .header_frame_id(header_frame_id),
    .header_length(header_length),
    .header_cycle(header_cycle),
    .rly_ok(ref_rly_ok),
    .fault_valid(ref_fault_valid),
    .fault_class(ref_fault_class),
    .fault_origin(ref_fault_origin),
    .sync_valid(ref_sync_valid),
    .sync_frame_id(ref_sync_frame_id),
    .sync_cycle(ref_sync_cycle),
    .sync_startup(ref_sync_startup),
    .sync_sync(ref_sync_sync),
    .sync_stamp(ref_sync_stamp)
  );

  cbg_checker u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .part_id(part_id),
    .armed(armed),
    .quarantined(quarantined),
    .blank(blank),
    .fu_window(fu_window),
    .timestamp(timestamp),
    .slot_start(slot_start),
    .desc_segment(desc_segment),
    .desc_startup_mode(desc_startup_mode),
    .desc_slot_id(desc_slot_id),
    .desc_cycle(desc_cycle),
    .desc_owner_valid(desc_owner_valid),
    .desc_owner(desc_owner),
    .desc_length(desc_length),
    .desc_sync(desc_sync),
    .desc_startup(desc_startup),
    .stream_falling(stream_falling),
    .channel_idle(channel_idle),
    .tss_seen(tss_seen),
    .transmission_end(transmission_end),
    .coding_error(coding_error),
    .symbol_valid(symbol_valid),
    .frame_start(frame_start),
    .frame_end_good(frame_end_good),
    .frame_crc_error(frame_crc_error),
    .header_valid(header_valid),
    .header_crc_ok(header_crc_ok),
    .header_sync(header_sync),
    .header_startup(header_startup),
    .header_frame_id(header_frame_id),
    .header_length(header_length),
    .header_cycle(header_cycle),
    .rly_ok(new_rly_ok),
    .fault_valid(new_fault_valid),
    .fault_class(new_fault_class),
    .fault_origin(new_fault_origin),
    .sync_valid(new_sync_valid),
    .sync_frame_id(new_sync_frame_id),
    .sync_cycle(new_sync_cycle),
    .sync_startup(new_sync_startup),
    .sync_sync(new_sync_sync),
    .sync_stamp(new_sync_stamp)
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

  // Compare every output in every step
  always @(*) begin
    assert (new_rly_ok == ref_rly_ok);
    assert (new_fault_valid == ref_fault_valid);
    assert (new_fault_class == ref_fault_class);
    assert (new_fault_origin == ref_fault_origin);
    assert (new_sync_valid == ref_sync_valid);
    assert (new_sync_frame_id == ref_sync_frame_id);
    assert (new_sync_cycle == ref_sync_cycle);
    assert (new_sync_startup == ref_sync_startup);
    assert (new_sync_sync == ref_sync_sync);
    assert (new_sync_stamp == ref_sync_stamp);
  end

endmodule
