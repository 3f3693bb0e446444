// Branch fault log

module cbg_fault_log
  import cbg_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             fault_valid,
  input  logic                             fault_origin,
  input  logic [2:0]                       fault_class,
  input  logic [10:0]                      slot_id,
  input  logic [5:0]                       cycle,
  input  logic                             clear,
  output logic [FAULT_LOG_DEPTH-1:0][20:0] entries,
  output logic [3:0]                       fault_count,
  output logic                             overflow
);

  logic [20:0] new_entry;
  logic [3:0]  base_count;
  logic        log_full;
  logic        count_load;
  logic        count_clk;

  assign new_entry = {fault_origin, fault_class, slot_id, cycle};

  // A fault in the same cycle as a clear is kept as the first entry of the new log.
  assign base_count = clear ? 4'd0 : fault_count;
  assign log_full = base_count >= 4'(FAULT_LOG_DEPTH);

  // store the first faults, each entry on its own gated clock
  for (genvar i = 0; i < FAULT_LOG_DEPTH; i++) begin : g_entry
    logic [20:0] entry;
    logic        entry_write;
    logic        entry_clk;

    assign entry_write = fault_valid && !log_full && base_count == 4'(i);

    cbg_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write || clear),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 21'd0;
      end else begin
        entry <= entry_write ? new_entry : 21'd0;
      end
    end

    assign entries[i] = entry;
  end

  // count faults and flag overflow on a fault or a clear
  assign count_load = fault_valid || clear;

  cbg_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_load),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_count <= 4'd0;
      overflow <= 1'b0;
    end else begin
      if (fault_valid && base_count != 4'd15) begin
        fault_count <= base_count + 4'd1;
      end else begin
        fault_count <= base_count;
      end
      overflow <= (!clear && overflow) || (fault_valid && log_full);
    end
  end

endmodule
