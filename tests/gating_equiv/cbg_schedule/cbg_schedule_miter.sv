// Schedule equivalence miter

module cbg_schedule_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         slot_boundary,
  input logic [1:0]   next_segment,
  input logic [10:0]  next_slot,
  input logic [5:0]   next_cycle,
  input logic         sync_locked,
  input logic         guardian_enable,
  input logic         sched_request,
  input logic         sched_write,
  input logic [10:0]  sched_address,
  input logic [31:0]  sched_write_data,
  input logic [127:0] sram_read_data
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

  // SRAM inputs, driven by the proof script
  logic [3:0] ref_sram_enable;
  logic       ref_sram_write;
  logic [8:0] ref_sram_address;
  logic [3:0] new_sram_enable;
  logic       new_sram_write;
  logic [8:0] new_sram_address;

  // Reference and gated schedule
  logic        ref_slot_start;
  logic [7:0]  ref_slot_data;
  logic        ref_slot_valid;
  logic [1:0]  ref_announced_segment;
  logic        ref_announced_startup_mode;
  logic [3:0]  ref_announced_owner;
  logic        ref_announced_owner_valid;
  logic        ref_sched_ack;
  logic [31:0] ref_sched_read_data;

  logic        new_slot_start;
  logic [7:0]  new_slot_data;
  logic        new_slot_valid;
  logic [1:0]  new_announced_segment;
  logic        new_announced_startup_mode;
  logic [3:0]  new_announced_owner;
  logic        new_announced_owner_valid;
  logic        new_sched_ack;
  logic [31:0] new_sched_read_data;

  cbg_schedule_ref u_ref (
    .clk(clk),
    .rst_n(rst_n),
    .slot_boundary(slot_boundary),
    .next_segment(next_segment),
    .next_slot(next_slot),
    .next_cycle(next_cycle),
    .sync_locked(sync_locked),
    .guardian_enable(guardian_enable),
    .slot_start(ref_slot_start),
    .slot_data(ref_slot_data),
    .slot_valid(ref_slot_valid),
    .announced_segment(ref_announced_segment),
    .announced_startup_mode(ref_announced_startup_mode),
    .announced_owner(ref_announced_owner),
    .announced_owner_valid(ref_announced_owner_valid),
    .sched_request(sched_request),
    .sched_write(sched_write),
    .sched_address(sched_address),
    .sched_write_data(sched_write_data),
    .sched_ack(ref_sched_ack),
    .sched_read_data(ref_sched_read_data)
  );

  cbg_schedule u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .slot_boundary(slot_boundary),
    .next_segment(next_segment),
    .next_slot(next_slot),
    .next_cycle(next_cycle),
    .sync_locked(sync_locked),
    .guardian_enable(guardian_enable),
    .slot_start(new_slot_start),
    .slot_data(new_slot_data),
    .slot_valid(new_slot_valid),
    .announced_segment(new_announced_segment),
    .announced_startup_mode(new_announced_startup_mode),
    .announced_owner(new_announced_owner),
    .announced_owner_valid(new_announced_owner_valid),
    .sched_request(sched_request),
    .sched_write(sched_write),
    .sched_address(sched_address),
    .sched_write_data(sched_write_data),
    .sched_ack(new_sched_ack),
    .sched_read_data(new_sched_read_data)
  );

  // Compare every output and every SRAM input in every step
  always @(*) begin
    assert (new_slot_start == ref_slot_start);
    assert (new_slot_data == ref_slot_data);
    assert (new_slot_valid == ref_slot_valid);
    assert (new_announced_segment == ref_announced_segment);
    assert (new_announced_startup_mode == ref_announced_startup_mode);
    assert (new_announced_owner == ref_announced_owner);
    assert (new_announced_owner_valid == ref_announced_owner_valid);
    assert (new_sched_ack == ref_sched_ack);
    assert (new_sched_read_data == ref_sched_read_data);
    assert (new_sram_enable == ref_sram_enable);
    assert (new_sram_write == ref_sram_write);
    assert (new_sram_address == ref_sram_address);
  end

endmodule
