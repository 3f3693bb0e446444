// Bus guardian fault counting and quarantine

module cbg_guardian
  import cbg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       part_active,

  // timebase and control
  input  logic             sync_locked,
  input  logic             cycle_start,
  input  logic             guardian_enable,
  input  logic [3:0]       fault_threshold,
  input  logic [3:0]       fu_window_cycles,

  // fault reports
  input  logic             fault_valid,
  input  logic [3:0]       fault_branch,
  input  logic             fault_origin,

  // host release
  input  logic             release_valid,
  input  logic [15:0]      release_mask,

  // quarantine register writes
  output logic             qwrite_valid,
  output logic [1:0]       qwrite_part,
  output logic [3:0]       qwrite_data,
  input  logic             qwrite_done,
  output logic [3:0]       qwrite_pending,

  // outputs
  output logic             fu_window,
  output logic [15:0]      quarantine,
  output logic             quarantine_rise,
  output logic [15:0][3:0] orig_faults
);

  logic             counting;
  logic             original;
  logic [15:0]      fault_hit;
  logic [15:0]      released;
  logic [15:0][3:0] count_base;
  logic [15:0][3:0] count_next;
  logic [15:0]      quarantine_next;
  logic [15:0]      opener;
  logic [15:0]      window_hit;
  logic [3:0]       window_remaining;
  logic             open_window;

  // Count faults only while the schedule is enforced.
  assign counting = sync_locked && guardian_enable;

  // A follow-up fault still counts when its branch opened the window.
  assign original = !fault_origin || (fu_window && opener[fault_branch]);

  // update counters and quarantine per branch
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      fault_hit[b] = fault_valid && counting && original && (fault_branch == 4'(b));
      released[b] = release_valid && release_mask[b];
      count_base[b] = released[b] ? 4'd0 : orig_faults[b];
      count_next[b] = (fault_hit[b] && (count_base[b] != 4'hF)) ? count_base[b] + 4'd1 : count_base[b];
      quarantine_next[b] = !released[b] && (quarantine[b] || (fault_hit[b] && (fault_threshold != 4'd0) && (count_next[b] >= fault_threshold)));
    end
  end

  // Clock the counters and quarantine bits only for a counted fault or a release, the only cycles in which they change.
  logic count_update;
  logic count_clk;

  assign count_update = (fault_valid && counting && original) || release_valid;

  cbg_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_update),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      orig_faults <= '0;
      quarantine <= 16'd0;
    end else begin
      orig_faults <= count_next;
      quarantine <= quarantine_next;
    end
  end

  // open and close the follow-up window
  logic window_step;
  logic window_change;
  logic window_step_clk;
  logic window_change_clk;

  // Only a counted fault of a branch that is not quarantined opens the window.
  assign window_hit = fault_hit & ~quarantine;
  assign open_window = (window_hit != 16'd0) && (fu_window_cycles != 4'd0);
  assign window_step = open_window || (cycle_start && (window_remaining != 4'd0));
  assign window_change = open_window || (cycle_start && (window_remaining == 4'd1));

  cbg_clock_gate u_window_step_gate (
    .clk(clk),
    .enable(window_step),
    .test_enable(scan_en),
    .gated_clk(window_step_clk)
  );

  cbg_clock_gate u_window_change_gate (
    .clk(clk),
    .enable(window_change),
    .test_enable(scan_en),
    .gated_clk(window_change_clk)
  );

  always_ff @(posedge window_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_remaining <= 4'd0;
    end else if (open_window) begin
      window_remaining <= fu_window_cycles;
    end else begin
      window_remaining <= window_remaining - 4'd1;
    end
  end

  always_ff @(posedge window_change_clk or negedge rst_n) begin
    if (!rst_n) begin
      opener <= 16'd0;
      fu_window <= 1'b0;
    end else if (open_window) begin
      opener <= (fu_window ? opener : 16'd0) | window_hit;
      fu_window <= 1'b1;
    end else begin
      opener <= 16'd0;
      fu_window <= 1'b0;
    end
  end

  // Partition QUARANTINE writes

  logic [3:0]  part_active_previous;
  logic [3:0]  part_rise;
  logic [15:0] quarantine_previous;
  logic [3:0]  part_changed;
  logic [3:0]  pending;
  logic [3:0]  ready;
  logic        start;
  logic [1:0]  start_part;
  logic [3:0]  busy_part;

  assign part_rise = part_active & ~part_active_previous;

  // Compare a partition's bits with their value a cycle ago
  // The write request then starts from registers, a cycle after the update, which keeps the fault counting and
  // the release off its path. qwrite_pending covers that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarantine_previous <= 16'd0;
    end else begin
      quarantine_previous <= quarantine;
    end
  end

  assign quarantine_rise = |(quarantine & ~quarantine_previous);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      part_changed[p] = quarantine[4*p +: 4] != quarantine_previous[4*p +: 4];
    end
  end

  // pick the lowest partition waiting for a write
  assign ready = pending & part_active;
  assign start = !qwrite_valid && (ready != 4'd0);

  always_comb begin
    start_part = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (ready[p]) begin
        start_part = 2'(p);
      end
    end
  end

  // hold each write until the bridge reports it done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_active_previous <= 4'd0;
      pending <= 4'd0;
      qwrite_valid <= 1'b0;
    end else begin
      part_active_previous <= part_active;
      for (int p = 0; p < 4; p++) begin
        if (part_rise[p] || part_changed[p]) begin
          pending[p] <= part_active[p];
        end else if (!part_active[p] || (start && (start_part == 2'(p)))) begin
          pending[p] <= 1'b0;
        end
      end
      if (start) begin
        qwrite_valid <= 1'b1;
      end else if (qwrite_done) begin
        qwrite_valid <= 1'b0;
      end
    end
  end

  // load the write's partition and bits at its start
  logic start_clk;

  cbg_clock_gate u_start_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      qwrite_part <= 2'd0;
      qwrite_data <= 4'd0;
    end else begin
      qwrite_part <= start_part;
      qwrite_data <= quarantine[4*start_part +: 4];
    end
  end

  // Include the rise to keep the bridge off a partition in the cycle in which it becomes ready.
  always_comb begin
    busy_part = 4'd0;
    busy_part[qwrite_part] = qwrite_valid;
  end

  assign qwrite_pending = pending | busy_part | part_rise | part_changed;

endmodule
