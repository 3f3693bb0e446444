// Schedule memory and slot descriptors

module cbg_schedule
  import cbg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // timebase
  input  logic        slot_boundary,
  input  logic [1:0]  next_segment,
  input  logic [10:0] next_slot,
  input  logic [5:0]  next_cycle,
  input  logic        sync_locked,
  input  logic        guardian_enable,

  // descriptor broadcast
  output logic        slot_start,
  output logic [7:0]  slot_data,
  output logic        slot_valid,

  // next slot for the merge
  output logic [1:0]  announced_segment,
  output logic        announced_startup_mode,
  output logic [3:0]  announced_owner,
  output logic        announced_owner_valid,

  // host access
  input  logic        sched_request,
  input  logic        sched_write,
  input  logic [10:0] sched_address,
  input  logic [31:0] sched_write_data,
  output logic        sched_ack,
  output logic [31:0] sched_read_data
);

  // SRAM access

  logic             prefetch;
  logic             host_accept;
  logic [1:0]       host_stage;
  logic [1:0]       host_sram;
  logic [3:0]       sram_enable;
  logic             sram_write;
  logic [8:0]       sram_address;
  logic [3:0][31:0] sram_read_data;
  logic [3:0]       read_issued;
  logic [3:0][31:0] capture;

  // prefetch only slots that have an entry
  assign prefetch = slot_boundary && ((next_segment == SEG_STATIC) || (next_segment == SEG_DYNAMIC));

  // Hold the host off in every boundary cycle, because the prefetch must reach the SRAM first.
  assign host_accept = sched_request && !slot_boundary && (host_stage == 2'd0);

  assign sram_write = host_accept && sched_write;
  assign sram_address = host_accept ? sched_address[8:0] : next_slot[8:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sram_enable[i] = (prefetch && (next_slot[10:9] == 2'(i))) || (host_accept && (sched_address[10:9] == 2'(i)));
    end
  end

  // A deselected macro still draws power at each clock edge, so each macro is clocked only for its own accesses.
  for (genvar i = 0; i < 4; i++) begin : g_sram
    logic sram_clk;

    cbg_clock_gate u_sram_gate (
      .clk(clk),
      .enable(sram_enable[i]),
      .test_enable(scan_en),
      .gated_clk(sram_clk)
    );

    cbg_sram_512x32 u_sram (
      .clk(sram_clk),
      .enable(sram_enable[i]),
      .write(sram_write),
      .address(sram_address),
      .write_data(sched_write_data),
      .read_data(sram_read_data[i])
    );
  end

  // capture read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 4'd0;
    end else begin
      read_issued <= sram_enable & {4{!sram_write}};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_capture
    logic [31:0] word;
    logic        capture_clk;

    cbg_clock_gate u_capture_gate (
      .clk(clk),
      .enable(read_issued[i]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
      end else begin
        word <= sram_read_data[i];
      end
    end

    assign capture[i] = word;
  end

  // Host port

  logic host_answer;
  logic answer_clk;

  assign host_answer = host_stage == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage <= 2'd0;
      host_sram <= 2'd0;
      sched_ack <= 1'b0;
    end else begin
      sched_ack <= 1'b0;
      case (host_stage)
        2'd0: begin
          if (host_accept) begin
            host_stage <= 2'd1;
            host_sram <= sched_address[10:9];
          end
        end
        2'd1: begin
          host_stage <= 2'd2;
        end
        2'd2: begin
          host_stage <= 2'd3;
          sched_ack <= 1'b1;
        end
        default: begin
          host_stage <= 2'd0;
        end
      endcase
    end
  end

  // load the answer in the acknowledge cycle
  cbg_clock_gate u_answer_gate (
    .clk(clk),
    .enable(host_answer),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_read_data <= 32'd0;
    end else begin
      sched_read_data <= capture[host_sram];
    end
  end

  // Descriptor pipeline

  logic [5:0]  phase;
  logic [1:0]  pending_segment;
  logic [10:0] pending_slot;
  logic [5:0]  pending_cycle;
  logic        pending_startup_mode;
  logic        pending_guardian;
  logic        pending_entry;
  logic [1:0]  pending_sram;
  logic [22:0] selected_capture;
  logic [22:0] entry;
  logic [5:0]  filter_mask;
  logic        filter_pass;
  logic [3:0]  entry_owner;
  logic        entry_owner_valid;
  logic [6:0]  entry_length;
  logic        entry_sync;
  logic        entry_startup;

  // step through the beats after each boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 6'd0;
      slot_start <= 1'b0;
    end else begin
      phase <= {phase[4:0], slot_boundary};
      slot_start <= slot_boundary;
    end
  end

  // hold the next slot from the timebase
  logic boundary_clk;
  logic entry_clk;
  logic fields_clk;
  logic announce_clk;

  cbg_clock_gate u_boundary_gate (
    .clk(clk),
    .enable(slot_boundary),
    .test_enable(scan_en),
    .gated_clk(boundary_clk)
  );

  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_segment <= SEG_STATIC;
      pending_slot <= 11'd0;
      pending_cycle <= 6'd0;
      pending_startup_mode <= 1'b1;
      pending_guardian <= 1'b0;
      pending_entry <= 1'b0;
      pending_sram <= 2'd0;
    end else begin
      pending_segment <= next_segment;
      pending_slot <= next_slot;
      pending_cycle <= next_cycle;
      pending_startup_mode <= !sync_locked || !guardian_enable;
      pending_guardian <= guardian_enable;
      pending_entry <= prefetch;
      pending_sram <= next_slot[10:9];
    end
  end

  // select the prefetched entry
  assign selected_capture = 23'(capture[pending_sram]);

  cbg_clock_gate u_entry_gate (
    .clk(clk),
    .enable(phase[1]),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= 23'd0;
    end else begin
      entry <= pending_entry ? selected_capture : 23'd0;
    end
  end

  // apply the cycle filter
  assign filter_mask = ~(6'h3F << entry[7:5]);
  assign filter_pass = ((pending_cycle ^ entry[13:8]) & filter_mask) == 6'd0;

  cbg_clock_gate u_fields_gate (
    .clk(clk),
    .enable(phase[2]),
    .test_enable(scan_en),
    .gated_clk(fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_owner <= 4'd0;
      entry_owner_valid <= 1'b0;
      entry_length <= 7'd0;
      entry_sync <= 1'b0;
      entry_startup <= 1'b0;
    end else begin
      entry_owner <= entry[3:0];
      entry_owner_valid <= entry[4] && filter_pass && pending_guardian;
      entry_length <= entry[20:14];
      entry_sync <= entry[21];
      entry_startup <= entry[22];
    end
  end

  // send the beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_data <= 8'd0;
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= phase != 6'd0;
      if (phase[0]) begin
        slot_data <= {pending_segment, pending_startup_mode, 2'b00, pending_slot[10:8]};
      end else if (phase[1]) begin
        slot_data <= pending_slot[7:0];
      end else if (phase[2]) begin
        slot_data <= {2'b00, pending_cycle};
      end else if (phase[3]) begin
        slot_data <= {entry_owner_valid, 3'b000, entry_owner};
      end else if (phase[4]) begin
        slot_data <= {1'b0, entry_length};
      end else if (phase[5]) begin
        slot_data <= {6'd0, entry_sync, entry_startup};
      end else begin
        slot_data <= 8'd0;
      end
    end
  end

  // Next slot for the merge

  cbg_clock_gate u_announce_gate (
    .clk(clk),
    .enable(phase[4]),
    .test_enable(scan_en),
    .gated_clk(announce_clk)
  );

  always_ff @(posedge announce_clk or negedge rst_n) begin
    if (!rst_n) begin
      announced_segment <= SEG_NIT;
      announced_startup_mode <= 1'b1;
      announced_owner <= 4'd0;
      announced_owner_valid <= 1'b0;
    end else begin
      announced_segment <= pending_segment;
      announced_startup_mode <= pending_startup_mode;
      announced_owner <= entry_owner;
      announced_owner_valid <= entry_owner_valid;
    end
  end

endmodule
