// Ilvaite-CBG chip top with pad ring

module cbg_chip (
  // host, oscillator and reset (north)
  input  logic        OSC_IN,
  input  logic        CLK_WAKE,
  input  logic        RST_N,
  output logic        OSC_EN,
  input  logic        SCK,
  input  logic        CS_N,
  input  logic        MOSI,
  output logic        MISO,

  // branches
  input  logic [15:0] RxD,
  output logic [15:0] TxD,
  output logic [15:0] TxEN_N,

  // test (south)
  input  logic        SCAN_CLK,
  input  logic        SCAN_EN,
  input  logic        TEST_MODE
);

  // pad ring
  logic        osc_in;
  logic        clk_wake_pad;
  logic        rst_n_pad;
  logic        osc_en;
  logic        sck;
  logic        cs_n;
  logic        mosi;
  logic        miso;
  logic [15:0] rxd;
  logic [15:0] txd;
  logic [15:0] txen_n;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  part_scan_out;

  cbg_pads u_pads (
    .OSC_IN(OSC_IN),
    .CLK_WAKE(CLK_WAKE),
    .RST_N(RST_N),
    .OSC_EN(OSC_EN),
    .SCK(SCK),
    .CS_N(CS_N),
    .MOSI(MOSI),
    .MISO(MISO),
    .RxD(RxD),
    .TxD(TxD),
    .TxEN_N(TxEN_N),
    .SCAN_CLK(SCAN_CLK),
    .SCAN_EN(SCAN_EN),
    .TEST_MODE(TEST_MODE),
    .osc_in(osc_in),
    .clk_wake(clk_wake_pad),
    .rst_n(rst_n_pad),
    .osc_en(osc_en),
    .sck(sck),
    .cs_n(cs_n),
    .mosi(mosi),
    .miso(miso),
    .rxd(rxd),
    .txd(txd),
    .txen_n(txen_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .part_scan_out(part_scan_out),
    .core_scan_out(1'b0),
    .wake_scan_out(1'b0)
  );

  // clocks and resets
  logic       clk_core;
  logic       clk_spi;
  logic       clk_wake;
  logic       core_rst_n;
  logic       core_hold_rst_n;
  logic       spi_rst_n;
  logic       spi_frame_rst_n;
  logic       wake_rst_n;
  logic       core_run;
  logic       gate_open;
  logic [3:0] part_run;
  logic [3:0] part_ready;
  logic [3:0] part_clk_en;
  logic [3:0] part_rst_n;
  logic [3:0] part_active;
  logic [3:0] part_active_next;

  cbg_clkrst u_clkrst (
    .osc_in(osc_in),
    .sck(sck),
    .clk_wake(clk_wake_pad),
    .scan_clk(scan_clk),
    .rst_n(rst_n_pad),
    .cs_n(cs_n),
    .test_mode(test_mode),
    .core_run(core_run),
    .gate_open(gate_open),
    .part_run(part_run),
    .part_ready(part_ready),
    .clk_core(clk_core),
    .clk_spi(clk_spi),
    .clk_wake_out(clk_wake),
    .core_rst_n(core_rst_n),
    .core_hold_rst_n(core_hold_rst_n),
    .spi_rst_n(spi_rst_n),
    .spi_frame_rst_n(spi_frame_rst_n),
    .wake_rst_n(wake_rst_n),
    .part_clk_en(part_clk_en),
    .part_rst_n(part_rst_n),
    .part_active(part_active),
    .part_active_next(part_active_next)
  );

  // wakeup and standby
  logic standby_request;
  logic core_quiet;
  logic frame_toggle;

  cbg_wake u_wake (
    .clk(clk_wake),
    .rst_n(wake_rst_n),
    .rxd(rxd),
    .frame_toggle(frame_toggle),
    .osc_en(osc_en),
    .standby_request(standby_request),
    .core_quiet(core_quiet),
    .core_run(core_run),
    .gate_open(gate_open)
  );

  // SPI target and its bridge
  logic        spi_request;
  logic        spi_request_write;
  logic [15:0] spi_request_address;
  logic [31:0] spi_request_data;
  logic        spi_ack;
  logic [31:0] spi_ack_data;
  logic        spi_ack_refused;
  logic        spi_ack_refused_stopped;
  logic        spi_ack_refused_late;
  logic [3:0]  part_open;
  logic        core_ready;

  cbg_spi u_spi (
    .clk(clk_spi),
    .frame_rst_n(spi_frame_rst_n),
    .rst_n(spi_rst_n),
    .cs_n(cs_n),
    .mosi(mosi),
    .miso(miso),
    .core_ready(core_ready),
    .part_open(part_open),
    .request(spi_request),
    .request_write(spi_request_write),
    .request_address(spi_request_address),
    .request_data(spi_request_data),
    .ack(spi_ack),
    .ack_data(spi_ack_data),
    .ack_refused(spi_ack_refused),
    .ack_refused_stopped(spi_ack_refused_stopped),
    .ack_refused_late(spi_ack_refused_late),
    .frame_toggle(frame_toggle)
  );

  logic        reg_read;
  logic        reg_write;
  logic        reg_write_next;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        sched_request;
  logic        sched_write;
  logic [10:0] sched_address;
  logic [31:0] sched_write_data;
  logic        sched_ack;
  logic [31:0] sched_read_data;
  logic [7:0]  req_data;
  logic [3:0]  req_valid;
  logic [3:0]  read_outstanding;
  logic        resp_valid;
  logic [1:0]  resp_part;
  logic [31:0] resp_data;
  logic        qwrite_valid;
  logic [1:0]  qwrite_part;
  logic [3:0]  qwrite_data;
  logic        qwrite_done;
  logic [3:0]  qwrite_pending;
  logic        rly_in_data;
  logic        rly_in_en;
  logic [3:0]  rly_in_src;

  cbg_spi_bridge u_spi_bridge (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .hold_rst_n(core_hold_rst_n),
    .scan_en(scan_en),
    .request(spi_request),
    .request_write(spi_request_write),
    .request_address(spi_request_address),
    .request_data(spi_request_data),
    .ack(spi_ack),
    .ack_data(spi_ack_data),
    .ack_refused(spi_ack_refused),
    .ack_refused_stopped(spi_ack_refused_stopped),
    .ack_refused_late(spi_ack_refused_late),
    .part_open(part_open),
    .core_ready(core_ready),
    .reg_read(reg_read),
    .reg_write(reg_write),
    .reg_write_next(reg_write_next),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .sched_request(sched_request),
    .sched_write(sched_write),
    .sched_address(sched_address),
    .sched_write_data(sched_write_data),
    .sched_ack(sched_ack),
    .sched_read_data(sched_read_data),
    .part_active(part_active),
    .req_data(req_data),
    .req_valid(req_valid),
    .read_outstanding(read_outstanding),
    .resp_valid(resp_valid),
    .resp_part(resp_part),
    .resp_data(resp_data),
    .qwrite_valid(qwrite_valid),
    .qwrite_part(qwrite_part),
    .qwrite_data(qwrite_data),
    .qwrite_done(qwrite_done),
    .qwrite_pending(qwrite_pending),
    .standby_request(standby_request),
    .relay_active(rly_in_en),
    .core_quiet(core_quiet)
  );

  // chip registers
  logic             guardian_enable;
  logic             release_valid;
  logic [15:0]      release_mask;
  logic [3:0]       fault_threshold;
  logic [3:0]       fu_window_cycles;
  logic [9:0]       macrotick;
  logic [9:0]       static_slot;
  logic [10:0]      static_slots;
  logic [5:0]       action_point;
  logic [5:0]       minislot;
  logic [10:0]      minislots;
  logic [9:0]       symbol_window;
  logic [13:0]      cycle_length;
  logic [1:0]       timebase_state;
  logic [5:0]       cycle;
  logic [10:0]      slot;
  logic [15:0]      offset_corr;
  logic [15:0]      rate_corr;
  logic [3:0]       offset_values;
  logic [3:0]       rate_values;
  logic [15:0]      quarantine;
  logic             quarantine_rise;
  logic [15:0][3:0] orig_faults;

  cbg_regs u_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .reg_read(reg_read),
    .reg_write(reg_write),
    .reg_write_next(reg_write_next),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .write_data_bit16(sched_write_data[16]),
    .reg_read_data(reg_read_data),
    .standby_request(standby_request),
    .part_run(part_run),
    .guardian_enable(guardian_enable),
    .release_valid(release_valid),
    .release_mask(release_mask),
    .fault_threshold(fault_threshold),
    .fu_window_cycles(fu_window_cycles),
    .macrotick(macrotick),
    .static_slot(static_slot),
    .static_slots(static_slots),
    .action_point(action_point),
    .minislot(minislot),
    .minislots(minislots),
    .symbol_window(symbol_window),
    .cycle_length(cycle_length),
    .part_ready(part_ready),
    .timebase_state(timebase_state),
    .cycle(cycle),
    .slot(slot),
    .offset_corr(offset_corr),
    .rate_corr(rate_corr),
    .offset_values(offset_values),
    .rate_values(rate_values),
    .quarantine(quarantine),
    .quarantine_rise(quarantine_rise),
    .orig_faults(orig_faults)
  );

  // timebase
  logic        sync_valid;
  logic        sync_startup;
  logic        sync_sync;
  logic [10:0] sync_frame_id;
  logic [5:0]  sync_cycle;
  logic [15:0] sync_age;
  logic        slot_boundary;
  logic [1:0]  next_segment;
  logic [10:0] next_slot;
  logic [5:0]  next_cycle;
  logic        cycle_start;
  logic        sync_locked;

  cbg_timebase u_timebase (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .macrotick(macrotick),
    .static_slot(static_slot),
    .static_slots(static_slots),
    .action_point(action_point),
    .minislot(minislot),
    .minislots(minislots),
    .symbol_window(symbol_window),
    .cycle_length(cycle_length),
    .relay_active(rly_in_en),
    .sync_valid(sync_valid),
    .sync_startup(sync_startup),
    .sync_sync(sync_sync),
    .sync_frame_id(sync_frame_id),
    .sync_cycle(sync_cycle),
    .sync_age(sync_age),
    .slot_boundary(slot_boundary),
    .next_segment(next_segment),
    .next_slot(next_slot),
    .next_cycle(next_cycle),
    .cycle_start(cycle_start),
    .sync_locked(sync_locked),
    .state(timebase_state),
    .cycle(cycle),
    .slot(slot),
    .offset_corr(offset_corr),
    .rate_corr(rate_corr),
    .offset_values(offset_values),
    .rate_values(rate_values)
  );

  // schedule
  logic       slot_start;
  logic [7:0] slot_data;
  logic       slot_valid;
  logic [1:0] announced_segment;
  logic       announced_startup_mode;
  logic [3:0] announced_owner;
  logic       announced_owner_valid;

  cbg_schedule u_schedule (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_boundary(slot_boundary),
    .next_segment(next_segment),
    .next_slot(next_slot),
    .next_cycle(next_cycle),
    .sync_locked(sync_locked),
    .guardian_enable(guardian_enable),
    .slot_start(slot_start),
    .slot_data(slot_data),
    .slot_valid(slot_valid),
    .announced_segment(announced_segment),
    .announced_startup_mode(announced_startup_mode),
    .announced_owner(announced_owner),
    .announced_owner_valid(announced_owner_valid),
    .sched_request(sched_request),
    .sched_write(sched_write),
    .sched_address(sched_address),
    .sched_write_data(sched_write_data),
    .sched_ack(sched_ack),
    .sched_read_data(sched_read_data)
  );

  // relay merge and up bus
  logic [15:0]     rly_stream;
  logic [15:0]     rly_ok;
  logic [3:0]      up_request;
  logic [3:0]      up_grant;
  logic [3:0][7:0] up_data;
  logic [3:0]      up_valid;
  logic            fault_valid;
  logic [3:0]      fault_branch;
  logic            fault_origin;

  cbg_relay u_relay (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .part_active(part_active),
    .part_active_next(part_active_next),
    .rly_stream(rly_stream),
    .rly_ok(rly_ok),
    .slot_start(slot_start),
    .announced_segment(announced_segment),
    .announced_startup_mode(announced_startup_mode),
    .announced_owner(announced_owner),
    .announced_owner_valid(announced_owner_valid),
    .rly_in_data(rly_in_data),
    .rly_in_en(rly_in_en),
    .rly_in_src(rly_in_src),
    .up_request(up_request),
    .up_grant(up_grant),
    .up_data(up_data),
    .up_valid(up_valid),
    .read_outstanding(read_outstanding),
    .resp_valid(resp_valid),
    .resp_part(resp_part),
    .resp_data(resp_data),
    .fault_valid(fault_valid),
    .fault_branch(fault_branch),
    .fault_origin(fault_origin),
    .sync_valid(sync_valid),
    .sync_startup(sync_startup),
    .sync_sync(sync_sync),
    .sync_frame_id(sync_frame_id),
    .sync_cycle(sync_cycle),
    .sync_age(sync_age)
  );

  // guardian
  logic fu_window;

  cbg_guardian u_guardian (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .part_active(part_active),
    .sync_locked(sync_locked),
    .cycle_start(cycle_start),
    .guardian_enable(guardian_enable),
    .fault_threshold(fault_threshold),
    .fu_window_cycles(fu_window_cycles),
    .fault_valid(fault_valid),
    .fault_branch(fault_branch),
    .fault_origin(fault_origin),
    .release_valid(release_valid),
    .release_mask(release_mask),
    .qwrite_valid(qwrite_valid),
    .qwrite_part(qwrite_part),
    .qwrite_data(qwrite_data),
    .qwrite_done(qwrite_done),
    .qwrite_pending(qwrite_pending),
    .fu_window(fu_window),
    .quarantine(quarantine),
    .quarantine_rise(quarantine_rise),
    .orig_faults(orig_faults)
  );

  // partitions
  logic [3:0] slot_start_part;
  logic [3:0] slot_valid_part;

  // Descriptors go only to active partitions. The merged stream goes to all, because a partition waits for a relay gap itself.
  assign slot_start_part = {4{slot_start}} & part_active;
  assign slot_valid_part = {4{slot_valid}} & part_active;

  cbg_part u_part0 (
    .clk(clk_core),
    .clk_en(part_clk_en[0]),
    .rst_n(part_rst_n[0]),
    .part_id(2'd0),
    .part_ready(part_ready[0]),
    .rxd(rxd[3:0]),
    .txd(txd[3:0]),
    .txen_n(txen_n[3:0]),
    .rly_stream(rly_stream[3:0]),
    .rly_ok(rly_ok[3:0]),
    .rly_in_data(rly_in_data),
    .rly_in_en(rly_in_en),
    .rly_in_src(rly_in_src),
    .slot_data(slot_data),
    .slot_valid(slot_valid_part[0]),
    .slot_start(slot_start_part[0]),
    .req_data(req_data),
    .req_valid(req_valid[0]),
    .up_data(up_data[0]),
    .up_valid(up_valid[0]),
    .up_request(up_request[0]),
    .up_grant(up_grant[0]),
    .fu_window(fu_window),
    .scan_in(rxd[0]),
    .scan_out(part_scan_out[0]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  cbg_part u_part1 (
    .clk(clk_core),
    .clk_en(part_clk_en[1]),
    .rst_n(part_rst_n[1]),
    .part_id(2'd1),
    .part_ready(part_ready[1]),
    .rxd(rxd[7:4]),
    .txd(txd[7:4]),
    .txen_n(txen_n[7:4]),
    .rly_stream(rly_stream[7:4]),
    .rly_ok(rly_ok[7:4]),
    .rly_in_data(rly_in_data),
    .rly_in_en(rly_in_en),
    .rly_in_src(rly_in_src),
    .slot_data(slot_data),
    .slot_valid(slot_valid_part[1]),
    .slot_start(slot_start_part[1]),
    .req_data(req_data),
    .req_valid(req_valid[1]),
    .up_data(up_data[1]),
    .up_valid(up_valid[1]),
    .up_request(up_request[1]),
    .up_grant(up_grant[1]),
    .fu_window(fu_window),
    .scan_in(rxd[4]),
    .scan_out(part_scan_out[1]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  cbg_part u_part2 (
    .clk(clk_core),
    .clk_en(part_clk_en[2]),
    .rst_n(part_rst_n[2]),
    .part_id(2'd2),
    .part_ready(part_ready[2]),
    .rxd(rxd[11:8]),
    .txd(txd[11:8]),
    .txen_n(txen_n[11:8]),
    .rly_stream(rly_stream[11:8]),
    .rly_ok(rly_ok[11:8]),
    .rly_in_data(rly_in_data),
    .rly_in_en(rly_in_en),
    .rly_in_src(rly_in_src),
    .slot_data(slot_data),
    .slot_valid(slot_valid_part[2]),
    .slot_start(slot_start_part[2]),
    .req_data(req_data),
    .req_valid(req_valid[2]),
    .up_data(up_data[2]),
    .up_valid(up_valid[2]),
    .up_request(up_request[2]),
    .up_grant(up_grant[2]),
    .fu_window(fu_window),
    .scan_in(rxd[8]),
    .scan_out(part_scan_out[2]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  cbg_part u_part3 (
    .clk(clk_core),
    .clk_en(part_clk_en[3]),
    .rst_n(part_rst_n[3]),
    .part_id(2'd3),
    .part_ready(part_ready[3]),
    .rxd(rxd[15:12]),
    .txd(txd[15:12]),
    .txen_n(txen_n[15:12]),
    .rly_stream(rly_stream[15:12]),
    .rly_ok(rly_ok[15:12]),
    .rly_in_data(rly_in_data),
    .rly_in_en(rly_in_en),
    .rly_in_src(rly_in_src),
    .slot_data(slot_data),
    .slot_valid(slot_valid_part[3]),
    .slot_start(slot_start_part[3]),
    .req_data(req_data),
    .req_valid(req_valid[3]),
    .up_data(up_data[3]),
    .up_valid(up_valid[3]),
    .up_request(up_request[3]),
    .up_grant(up_grant[3]),
    .fu_window(fu_window),
    .scan_in(rxd[12]),
    .scan_out(part_scan_out[3]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

endmodule
