// Decoder gating miter

module cbg_decoder_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        blank,
  input logic        bit_strobe,
  input logic        bit_value
);

  logic        ref_resync_enable;
  logic        ref_channel_idle;
  logic        ref_tss_seen;
  logic        ref_transmission_end;
  logic        ref_coding_error;
  logic        ref_symbol_valid;
  logic        ref_symbol_wakeup;
  logic        ref_frame_start;
  logic        ref_byte_valid;
  logic [7:0]  ref_byte_data;
  logic        ref_frame_end_good;
  logic        ref_frame_abort;
  logic        ref_frame_crc_error;
  logic        ref_header_valid;
  logic        ref_header_crc_ok;
  logic        ref_header_sync;
  logic        ref_header_startup;
  logic [10:0] ref_header_frame_id;
  logic [6:0]  ref_header_length;
  logic [5:0]  ref_header_cycle;

  logic        new_resync_enable;
  logic        new_channel_idle;
  logic        new_tss_seen;
  logic        new_transmission_end;
  logic        new_coding_error;
  logic        new_symbol_valid;
  logic        new_symbol_wakeup;
  logic        new_frame_start;
  logic        new_byte_valid;
  logic [7:0]  new_byte_data;
  logic        new_frame_end_good;
  logic        new_frame_abort;
  logic        new_frame_crc_error;
  logic        new_header_valid;
  logic        new_header_crc_ok;
  logic        new_header_sync;
  logic        new_header_startup;
  logic [10:0] new_header_frame_id;
  logic [6:0]  new_header_length;
  logic [5:0]  new_header_cycle;

  // internal registers, made ports of both copies by expose in the script
  logic [3:0]  ref_state;
  logic [3:0]  ref_recessive_count;
  logic [7:0]  ref_low_count;
  logic [2:0]  ref_bit_count;
  logic [8:0]  ref_byte_count;
  logic        ref_frame_active;
  logic [10:0] ref_header_crc;
  logic [23:0] ref_frame_crc;

  logic [3:0]  new_state;
  logic [3:0]  new_recessive_count;
  logic [7:0]  new_low_count;
  logic [2:0]  new_bit_count;
  logic [8:0]  new_byte_count;
  logic        new_frame_active;
  logic [10:0] new_header_crc;
  logic [23:0] new_frame_crc;

  // Revision 3 and gated copies on the same inputs
  cbg_decoder_ref u_ref (
    .clk(clk),
    .rst_n(rst_n),
    .blank(blank),
    .bit_strobe(bit_strobe),
    .bit_value(bit_value),
    .resync_enable(ref_resync_enable),
    .channel_idle(ref_channel_idle),
    .tss_seen(ref_tss_seen),
    .transmission_end(ref_transmission_end),
    .coding_error(ref_coding_error),
    .symbol_valid(ref_symbol_valid),
    .symbol_wakeup(ref_symbol_wakeup),
    .frame_start(ref_frame_start),
    .byte_valid(ref_byte_valid),
    .byte_data(ref_byte_data),
    .frame_end_good(ref_frame_end_good),
    .frame_abort(ref_frame_abort),
    .frame_crc_error(ref_frame_crc_error),
    .header_valid(ref_header_valid),
    .header_crc_ok(ref_header_crc_ok),
    .header_sync(ref_header_sync),
    .header_startup(ref_header_startup),
    .header_frame_id(ref_header_frame_id),
    .header_length(ref_header_length),
    .header_cycle(ref_header_cycle),
    .state(ref_state),
    .recessive_count(ref_recessive_count),
    .low_count(ref_low_count),
    .bit_count(ref_bit_count),
    .byte_count(ref_byte_count),
    .frame_active(ref_frame_active),
    .header_crc(ref_header_crc),
    .frame_crc(ref_frame_crc)
  );

  cbg_decoder u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .blank(blank),
    .bit_strobe(bit_strobe),
    .bit_value(bit_value),
    .resync_enable(new_resync_enable),
    .channel_idle(new_channel_idle),
    .tss_seen(new_tss_seen),
    .transmission_end(new_transmission_end),
    .coding_error(new_coding_error),
    .symbol_valid(new_symbol_valid),
    .symbol_wakeup(new_symbol_wakeup),
    .frame_start(new_frame_start),
    .byte_valid(new_byte_valid),
    .byte_data(new_byte_data),
    .frame_end_good(new_frame_end_good),
    .frame_abort(new_frame_abort),
    .frame_crc_error(new_frame_crc_error),
    .header_valid(new_header_valid),
    .header_crc_ok(new_header_crc_ok),
    .header_sync(new_header_sync),
    .header_startup(new_header_startup),
    .header_frame_id(new_header_frame_id),
    .header_length(new_header_length),
    .header_cycle(new_header_cycle),
    .state(new_state),
    .recessive_count(new_recessive_count),
    .low_count(new_low_count),
    .bit_count(new_bit_count),
    .byte_count(new_byte_count),
    .frame_active(new_frame_active),
    .header_crc(new_header_crc),
    .frame_crc(new_frame_crc)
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
    assert (new_state == ref_state);
    assert (new_recessive_count == ref_recessive_count);
    assert (new_low_count == ref_low_count);
    assert (new_bit_count == ref_bit_count);
    assert (new_byte_count == ref_byte_count);
    assert (new_frame_active == ref_frame_active);
    assert (new_header_crc == ref_header_crc);
    assert (new_frame_crc == ref_frame_crc);
  end

  // Compare every output in every step
  always @(*) begin
    assert (new_resync_enable == ref_resync_enable);
    assert (new_channel_idle == ref_channel_idle);
    assert (new_tss_seen == ref_tss_seen);
    assert (new_transmission_end == ref_transmission_end);
    assert (new_coding_error == ref_coding_error);
    assert (new_symbol_valid == ref_symbol_valid);
    assert (new_symbol_wakeup == ref_symbol_wakeup);
    assert (new_frame_start == ref_frame_start);
    assert (new_byte_valid == ref_byte_valid);
    assert (new_byte_data == ref_byte_data);
    assert (new_frame_end_good == ref_frame_end_good);
    assert (new_frame_abort == ref_frame_abort);
    assert (new_frame_crc_error == ref_frame_crc_error);
    assert (new_header_valid == ref_header_valid);
    assert (new_header_crc_ok == ref_header_crc_ok);
    assert (new_header_sync == ref_header_sync);
    assert (new_header_startup == ref_header_startup);
    assert (new_header_frame_id == ref_header_frame_id);
    assert (new_header_length == ref_header_length);
    assert (new_header_cycle == ref_header_cycle);
  end

endmodule
