// Guardian equivalence miter

module cbg_guardian_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  part_active,
  input logic        sync_locked,
  input logic        cycle_start,
  input logic        guardian_enable,
  input logic [3:0]  fault_threshold,
  input logic [3:0]  fu_window_cycles,
  input logic        fault_valid,
  input logic [3:0]  fault_branch,
  input logic        fault_origin,
  input logic        release_valid,
  input logic [15:0] release_mask,
  input logic        qwrite_done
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

  // Reference and gated guardian
  logic        ref_qwrite_valid;
  logic [1:0]  ref_qwrite_part;
  logic [3:0]  ref_qwrite_data;
  logic [3:0]  ref_qwrite_pending;
  logic        ref_fu_window;
  logic [15:0] ref_quarantine;
  logic        ref_quarantine_rise;
  logic [63:0] ref_orig_faults;

  logic        new_qwrite_valid;
  logic [1:0]  new_qwrite_part;
  logic [3:0]  new_qwrite_data;
  logic [3:0]  new_qwrite_pending;
  logic        new_fu_window;
  logic [15:0] new_quarantine;
  logic        new_quarantine_rise;
  logic [63:0] new_orig_faults;

  cbg_guardian_ref u_ref (
    .clk(clk),
    .rst_n(rst_n),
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
    .qwrite_valid(ref_qwrite_valid),
    .qwrite_part(ref_qwrite_part),
    .qwrite_data(ref_qwrite_data),
    .qwrite_done(qwrite_done),
    .qwrite_pending(ref_qwrite_pending),
    .fu_window(ref_fu_window),
    .quarantine(ref_quarantine),
    .quarantine_rise(ref_quarantine_rise),
    .orig_faults(ref_orig_faults)
  );

  cbg_guardian u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .qwrite_valid(new_qwrite_valid),
    .qwrite_part(new_qwrite_part),
    .qwrite_data(new_qwrite_data),
    .qwrite_done(qwrite_done),
    .qwrite_pending(new_qwrite_pending),
    .fu_window(new_fu_window),
    .quarantine(new_quarantine),
    .quarantine_rise(new_quarantine_rise),
    .orig_faults(new_orig_faults)
  );

  // Compare every output in every step
  always @(*) begin
    assert (new_qwrite_valid == ref_qwrite_valid);
    assert (new_qwrite_part == ref_qwrite_part);
    assert (new_qwrite_data == ref_qwrite_data);
    assert (new_qwrite_pending == ref_qwrite_pending);
    assert (new_fu_window == ref_fu_window);
    assert (new_quarantine == ref_quarantine);
    assert (new_quarantine_rise == ref_quarantine_rise);
    assert (new_orig_faults == ref_orig_faults);
  end

endmodule
