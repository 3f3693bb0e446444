// Branch partition

module cbg_part
  import cbg_pkg::*;
(
  // clock and reset
  input  logic       clk,
  input  logic       clk_en,
  input  logic       rst_n,
  input  logic [1:0] part_id,
  output logic       part_ready,

  // branch pads
  input  logic [3:0] rxd,
  output logic [3:0] txd,
  output logic [3:0] txen_n,

  // relay
  output logic [3:0] rly_stream,
  output logic [3:0] rly_ok,
  input  logic       rly_in_data,
  input  logic       rly_in_en,
  input  logic [3:0] rly_in_src,

  // slot descriptor
  input  logic [7:0] slot_data,
  input  logic       slot_valid,
  input  logic       slot_start,

  // register requests
  input  logic [7:0] req_data,
  input  logic       req_valid,

  // up bus
  output logic [7:0] up_data,
  output logic       up_valid,
  output logic       up_request,
  input  logic       up_grant,

  // guardian
  input  logic       fu_window,

  // scan
  input  logic       scan_in,
  output logic       scan_out,
  input  logic       scan_en,
  input  logic       test_mode
);

  logic        gated_clk;
  logic        part_rst_n;

  logic [3:0]  blank;

  logic        desc_slot_start;
  logic [1:0]  desc_segment;
  logic        desc_startup_mode;
  logic [10:0] desc_slot_id;
  logic [5:0]  desc_cycle;
  logic        desc_owner_valid;
  logic [3:0]  desc_owner;
  logic [6:0]  desc_length;
  logic        desc_sync;
  logic        desc_startup;
  logic        armed;
  logic [15:0] timestamp;
  logic [7:0]  blank_holdoff;
  logic [3:0]  quarantine;
  logic [3:0]  host_lock;

  logic [3:0]       frame_start;
  logic [3:0]       byte_valid;
  logic [3:0][7:0]  byte_data;
  logic [3:0]       frame_end_good;
  logic [3:0]       frame_abort;

  logic [3:0]       fault_valid;
  logic [3:0][2:0]  fault_class;
  logic [3:0]       fault_origin;
  logic [3:0]       sync_valid;
  logic [3:0][10:0] sync_frame_id;
  logic [3:0][5:0]  sync_cycle;
  logic [3:0]       sync_startup;
  logic [3:0]       sync_sync;
  logic [3:0][15:0] sync_stamp;

  logic [3:0][FAULT_LOG_DEPTH-1:0][20:0] fault_entries;
  logic [3:0][3:0]  fault_count;
  logic [3:0]       fault_overflow;
  logic [3:0]       fault_clear;

  logic [3:0]       readable_slot;
  logic [3:0]       handed_over;
  logic [3:0][15:0] handover_count;
  logic [1:0]       sram_request;
  logic             sram_write;
  logic [8:0]       sram_address;
  logic [31:0]      sram_write_data;
  logic [1:0]       sram_read_valid;
  logic [1:0][31:0] sram_read_data;

  // Clock gate and reset

  cbg_part_clkrst u_clkrst (
    .clk(clk),
    .clk_en(clk_en),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .gated_clk(gated_clk),
    .part_rst_n(part_rst_n),
    .part_ready(part_ready)
  );

  // Branches

  for (genvar b = 0; b < 4; b++) begin : g_branch
    logic        resync_enable;
    logic        stream_falling;
    logic        bit_strobe;
    logic        bit_value;
    logic        channel_idle;
    logic        tss_seen;
    logic        transmission_end;
    logic        coding_error;
    logic        symbol_valid;
    logic        frame_crc_error;
    logic        header_valid;
    logic        header_crc_ok;
    logic        header_sync;
    logic        header_startup;
    logic [10:0] header_frame_id;
    logic [6:0]  header_length;
    logic [5:0]  header_cycle;

    cbg_txd_out u_txd_out (
      .clk(gated_clk),
      .rst_n(part_rst_n),
      .branch_index({part_id, 2'(b)}),
      .blank_holdoff(blank_holdoff),
      .rly_in_data(rly_in_data),
      .rly_in_en(rly_in_en),
      .rly_in_src(rly_in_src),
      .txd(txd[b]),
      .txen_n(txen_n[b]),
      .blank(blank[b])
    );

    cbg_rx_front u_rx_front (
      .clk(gated_clk),
      .rst_n(part_rst_n),
      .rxd(rxd[b]),
      .blank(blank[b]),
      .echo(!txen_n[b]),
      .resync_enable(resync_enable),
      .rly_stream(rly_stream[b]),
      .stream_falling(stream_falling),
      .sample_value(),
      .bit_strobe(bit_strobe),
      .bit_value(bit_value)
    );

    cbg_decoder u_decoder (
      .clk(gated_clk),
      .rst_n(part_rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .blank(blank[b]),
      .bit_strobe(bit_strobe),
      .bit_value(bit_value),
      .resync_enable(resync_enable),
      .channel_idle(channel_idle),
      .tss_seen(tss_seen),
      .transmission_end(transmission_end),
      .coding_error(coding_error),
      .symbol_valid(symbol_valid),
      .symbol_wakeup(),
      .frame_start(frame_start[b]),
      .byte_valid(byte_valid[b]),
      .byte_data(byte_data[b]),
      .frame_end_good(frame_end_good[b]),
      .frame_abort(frame_abort[b]),
      .frame_crc_error(frame_crc_error),
      .header_valid(header_valid),
      .header_crc_ok(header_crc_ok),
      .header_sync(header_sync),
      .header_startup(header_startup),
      .header_frame_id(header_frame_id),
      .header_length(header_length),
      .header_cycle(header_cycle)
    );

    cbg_checker #(
      .BRANCH(b)
    ) u_checker (
      .clk(gated_clk),
      .rst_n(part_rst_n),
      .scan_en(scan_en),
      .part_id(part_id),
      .armed(armed),
      .quarantined(quarantine[b]),
      .blank(blank[b]),
      .fu_window(fu_window),
      .timestamp(timestamp),
      .slot_start(desc_slot_start),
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
      .frame_start(frame_start[b]),
      .frame_end_good(frame_end_good[b]),
      .frame_crc_error(frame_crc_error),
      .header_valid(header_valid),
      .header_crc_ok(header_crc_ok),
      .header_sync(header_sync),
      .header_startup(header_startup),
      .header_frame_id(header_frame_id),
      .header_length(header_length),
      .header_cycle(header_cycle),
      .rly_ok(rly_ok[b]),
      .fault_valid(fault_valid[b]),
      .fault_class(fault_class[b]),
      .fault_origin(fault_origin[b]),
      .sync_valid(sync_valid[b]),
      .sync_frame_id(sync_frame_id[b]),
      .sync_cycle(sync_cycle[b]),
      .sync_startup(sync_startup[b]),
      .sync_sync(sync_sync[b]),
      .sync_stamp(sync_stamp[b])
    );

    cbg_fault_log u_fault_log (
      .clk(gated_clk),
      .rst_n(part_rst_n),
      .scan_en(scan_en),
      .fault_valid(fault_valid[b]),
      .fault_origin(fault_origin[b]),
      .fault_class(fault_class[b]),
      .slot_id(desc_slot_id),
      .cycle(desc_cycle),
      .clear(fault_clear[b]),
      .entries(fault_entries[b]),
      .fault_count(fault_count[b]),
      .overflow(fault_overflow[b])
    );
  end

  // Frame capture

  for (genvar s = 0; s < 2; s++) begin : g_capture
    cbg_capture u_capture (
      .clk(gated_clk),
      .rst_n(part_rst_n),
      .scan_en(scan_en),
      .frame_start(frame_start[2*s+1:2*s]),
      .byte_valid(byte_valid[2*s+1:2*s]),
      .byte_data(byte_data[2*s+1:2*s]),
      .frame_end_good(frame_end_good[2*s+1:2*s]),
      .frame_abort(frame_abort[2*s+1:2*s]),
      .host_lock(host_lock[2*s+1:2*s]),
      .readable_slot(readable_slot[2*s+1:2*s]),
      .handed_over(handed_over[2*s+1:2*s]),
      .handover_count(handover_count[2*s+1:2*s]),
      .host_request(sram_request[s]),
      .host_write(sram_write),
      .host_address(sram_address),
      .host_write_data(sram_write_data),
      .host_read_valid(sram_read_valid[s]),
      .host_read_data(sram_read_data[s])
    );
  end

  // Registers and up bus

  cbg_part_regs u_regs (
    .clk(gated_clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .part_id(part_id),
    .req_data(req_data),
    .req_valid(req_valid),
    .slot_data(slot_data),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .desc_slot_start(desc_slot_start),
    .desc_segment(desc_segment),
    .desc_startup_mode(desc_startup_mode),
    .desc_slot_id(desc_slot_id),
    .desc_cycle(desc_cycle),
    .desc_owner_valid(desc_owner_valid),
    .desc_owner(desc_owner),
    .desc_length(desc_length),
    .desc_sync(desc_sync),
    .desc_startup(desc_startup),
    .armed(armed),
    .timestamp(timestamp),
    .blank_holdoff(blank_holdoff),
    .quarantine(quarantine),
    .host_lock(host_lock),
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
    .fault_clear(fault_clear),
    .readable_slot(readable_slot),
    .handed_over(handed_over),
    .handover_count(handover_count),
    .sram_request(sram_request),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_valid(sram_read_valid),
    .sram_read_data(sram_read_data),
    .up_data(up_data),
    .up_valid(up_valid),
    .up_request(up_request),
    .up_grant(up_grant)
  );

  // Scan chains are stitched in the flow
  assign scan_out = 1'b0;

endmodule
