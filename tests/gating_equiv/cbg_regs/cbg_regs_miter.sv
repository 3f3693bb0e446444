// Register file equivalence miter

module cbg_regs_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        reg_read,
  input logic        reg_write_next,
  input logic [7:0]  reg_address,
  input logic [15:0] reg_write_data,
  input logic        write_data_bit16,
  input logic [3:0]  part_ready,
  input logic [1:0]  timebase_state,
  input logic [5:0]  cycle,
  input logic [10:0] slot,
  input logic [15:0] offset_corr,
  input logic [15:0] rate_corr,
  input logic [3:0]  offset_values,
  input logic [3:0]  rate_values,
  input logic [15:0] quarantine,
  input logic        quarantine_rise,
  input logic [63:0] orig_faults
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

  // Drive the write strobe as the bridge does, a cycle after its early copy, and hold the address in that cycle.
  // The bridge's own proof asserts both.
  logic       reg_write;
  logic [7:0] address_held;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      address_held <= 8'd0;
    end else begin
      reg_write <= reg_write_next;
      address_held <= reg_address;
    end
  end

  always @(*) begin
    if (reg_write) begin
      assume (reg_address == address_held);
    end
  end

  // Reference and gated register file
  logic [31:0] ref_reg_read_data;
  logic        ref_standby_request;
  logic [3:0]  ref_part_run;
  logic        ref_guardian_enable;
  logic        ref_release_valid;
  logic [15:0] ref_release_mask;
  logic [3:0]  ref_fault_threshold;
  logic [3:0]  ref_fu_window_cycles;
  logic [9:0]  ref_macrotick;
  logic [9:0]  ref_static_slot;
  logic [10:0] ref_static_slots;
  logic [5:0]  ref_action_point;
  logic [5:0]  ref_minislot;
  logic [10:0] ref_minislots;
  logic [9:0]  ref_symbol_window;
  logic [13:0] ref_cycle_length;

  logic [31:0] new_reg_read_data;
  logic        new_standby_request;
  logic [3:0]  new_part_run;
  logic        new_guardian_enable;
  logic        new_release_valid;
  logic [15:0] new_release_mask;
  logic [3:0]  new_fault_threshold;
  logic [3:0]  new_fu_window_cycles;
  logic [9:0]  new_macrotick;
  logic [9:0]  new_static_slot;
  logic [10:0] new_static_slots;
  logic [5:0]  new_action_point;
  logic [5:0]  new_minislot;
  logic [10:0] new_minislots;
  logic [9:0]  new_symbol_window;
  logic [13:0] new_cycle_length;

  cbg_regs_ref u_ref (
    .clk(clk),
    .rst_n(rst_n),
    .reg_read(reg_read),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .write_data_bit16(write_data_bit16),
    .reg_read_data(ref_reg_read_data),
    .standby_request(ref_standby_request),
    .part_run(ref_part_run),
    .guardian_enable(ref_guardian_enable),
    .release_valid(ref_release_valid),
    .release_mask(ref_release_mask),
    .fault_threshold(ref_fault_threshold),
    .fu_window_cycles(ref_fu_window_cycles),
    .macrotick(ref_macrotick),
    .static_slot(ref_static_slot),
    .static_slots(ref_static_slots),
    .action_point(ref_action_point),
    .minislot(ref_minislot),
    .minislots(ref_minislots),
    .symbol_window(ref_symbol_window),
    .cycle_length(ref_cycle_length),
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

  cbg_regs u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .reg_read(reg_read),
    .reg_write(reg_write),
    .reg_write_next(reg_write_next),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .write_data_bit16(write_data_bit16),
    .reg_read_data(new_reg_read_data),
    .standby_request(new_standby_request),
    .part_run(new_part_run),
    .guardian_enable(new_guardian_enable),
    .release_valid(new_release_valid),
    .release_mask(new_release_mask),
    .fault_threshold(new_fault_threshold),
    .fu_window_cycles(new_fu_window_cycles),
    .macrotick(new_macrotick),
    .static_slot(new_static_slot),
    .static_slots(new_static_slots),
    .action_point(new_action_point),
    .minislot(new_minislot),
    .minislots(new_minislots),
    .symbol_window(new_symbol_window),
    .cycle_length(new_cycle_length),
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

  // Compare every output in every step
  always @(*) begin
    assert (new_reg_read_data == ref_reg_read_data);
    assert (new_standby_request == ref_standby_request);
    assert (new_part_run == ref_part_run);
    assert (new_guardian_enable == ref_guardian_enable);
    assert (new_release_valid == ref_release_valid);
    assert (new_release_mask == ref_release_mask);
    assert (new_fault_threshold == ref_fault_threshold);
    assert (new_fu_window_cycles == ref_fu_window_cycles);
    assert (new_macrotick == ref_macrotick);
    assert (new_static_slot == ref_static_slot);
    assert (new_static_slots == ref_static_slots);
    assert (new_action_point == ref_action_point);
    assert (new_minislot == ref_minislot);
    assert (new_minislots == ref_minislots);
    assert (new_symbol_window == ref_symbol_window);
    assert (new_cycle_length == ref_cycle_length);
  end

endmodule
