// Fault log gating miter

module cbg_fault_log_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        fault_valid,
  input logic        fault_origin,
  input logic [2:0]  fault_class,
  input logic [10:0] slot_id,
  input logic [5:0]  cycle,
  input logic        clear
);

  localparam int DEPTH = cbg_pkg::FAULT_LOG_DEPTH;

  logic [DEPTH-1:0][20:0] ref_entries;
  logic [3:0]             ref_fault_count;
  logic                   ref_overflow;

  logic [DEPTH-1:0][20:0] new_entries;
  logic [3:0]             new_fault_count;
  logic                   new_overflow;

  // Revision 3 and gated logs on the same inputs
  cbg_fault_log_ref u_ref (
    .clk(clk),
    .rst_n(rst_n),
    .fault_valid(fault_valid),
    .fault_origin(fault_origin),
    .fault_class(fault_class),
    .slot_id(slot_id),
    .cycle(cycle),
    .clear(clear),
    .entries(ref_entries),
    .fault_count(ref_fault_count),
    .overflow(ref_overflow)
  );

  cbg_fault_log u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .fault_valid(fault_valid),
    .fault_origin(fault_origin),
    .fault_class(fault_class),
    .slot_id(slot_id),
    .cycle(cycle),
    .clear(clear),
    .entries(new_entries),
    .fault_count(new_fault_count),
    .overflow(new_overflow)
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
    assert (new_entries == ref_entries);
    assert (new_fault_count == ref_fault_count);
    assert (new_overflow == ref_overflow);
  end

endmodule
