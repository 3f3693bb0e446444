// Partition registers and up bus

module cbg_part_regs
  import cbg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [1:0]                            part_id,

  // register requests
  input  logic [7:0]                            req_data,
  input  logic                                  req_valid,

  // slot descriptor
  input  logic [7:0]                            slot_data,
  input  logic                                  slot_valid,
  input  logic                                  slot_start,

  // applied descriptor and arming
  output logic                                  desc_slot_start,
  output logic [1:0]                            desc_segment,
  output logic                                  desc_startup_mode,
  output logic [10:0]                           desc_slot_id,
  output logic [5:0]                            desc_cycle,
  output logic                                  desc_owner_valid,
  output logic [3:0]                            desc_owner,
  output logic [6:0]                            desc_length,
  output logic                                  desc_sync,
  output logic                                  desc_startup,
  output logic                                  armed,
  output logic [15:0]                           timestamp,

  // control registers
  output logic [7:0]                            blank_holdoff,
  output logic [3:0]                            quarantine,
  output logic [3:0]                            host_lock,

  // branch reports
  input  logic [3:0]                            rly_ok,
  input  logic [3:0]                            fault_valid,
  input  logic [3:0][2:0]                       fault_class,
  input  logic [3:0]                            fault_origin,
  input  logic [3:0]                            sync_valid,
  input  logic [3:0][10:0]                      sync_frame_id,
  input  logic [3:0][5:0]                       sync_cycle,
  input  logic [3:0]                            sync_startup,
  input  logic [3:0]                            sync_sync,
  input  logic [3:0][15:0]                      sync_stamp,

  // fault logs
  input  logic [3:0][FAULT_LOG_DEPTH-1:0][20:0] fault_entries,
  input  logic [3:0][3:0]                       fault_count,
  input  logic [3:0]                            fault_overflow,
  output logic [3:0]                            fault_clear,

  // capture units
  input  logic [3:0]                            readable_slot,
  input  logic [3:0]                            handed_over,
  input  logic [3:0][15:0]                      handover_count,
  output logic [1:0]                            sram_request,
  output logic                                  sram_write,
  output logic [8:0]                            sram_address,
  output logic [31:0]                           sram_write_data,
  input  logic [1:0]                            sram_read_valid,
  input  logic [1:0][31:0]                      sram_read_data,

  // up bus
  output logic [7:0]                            up_data,
  output logic                                  up_valid,
  output logic                                  up_request,
  input  logic                                  up_grant
);

  // Timestamp for sync frame ages

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= 16'd0;
    end else begin
      timestamp <= timestamp + 16'd1;
    end
  end

  // Request beats

  logic [2:0]  request_beat;
  logic [1:0]  request_opcode;
  logic [3:0]  request_address_high;
  logic [7:0]  request_address_low;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        read_command;
  logic        write_command;
  logic        opcode_load;
  logic        address_load;
  logic        data_load;
  logic        opcode_clk;
  logic        address_clk;
  logic        data_clk;

  // count request beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_beat <= 3'd0;
      read_command <= 1'b0;
      write_command <= 1'b0;
    end else begin
      read_command <= 1'b0;
      write_command <= 1'b0;
      if (!req_valid) begin
        request_beat <= 3'd0;
      end else begin
        case (request_beat)
          3'd0: begin
            request_beat <= 3'd1;
          end
          3'd1: begin
            if (request_opcode == REQ_WRITE) begin
              request_beat <= 3'd2;
            end else begin
              read_command <= request_opcode == REQ_READ;
              request_beat <= 3'd0;
            end
          end
          3'd5: begin
            write_command <= 1'b1;
            request_beat <= 3'd0;
          end
          default: begin
            request_beat <= request_beat + 3'd1;
          end
        endcase
      end
    end
  end

  // collect the opcode and address beats, then the data beats
  assign opcode_load = req_valid && request_beat == 3'd0;
  assign address_load = req_valid && request_beat == 3'd1;
  assign data_load = req_valid && request_beat >= 3'd2;

  cbg_clock_gate u_opcode_gate (
    .clk(clk),
    .enable(opcode_load),
    .test_enable(scan_en),
    .gated_clk(opcode_clk)
  );

  cbg_clock_gate u_address_gate (
    .clk(clk),
    .enable(address_load),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  cbg_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge opcode_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_opcode <= 2'd0;
      request_address_high <= 4'd0;
    end else begin
      request_opcode <= req_data[7:6];
      request_address_high <= req_data[3:0];
    end
  end

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_address_low <= 8'd0;
    end else begin
      request_address_low <= req_data;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_data <= 32'd0;
    end else begin
      request_data <= {request_data[23:0], req_data};
    end
  end

  assign request_address = {request_address_high, request_address_low};

  // Address decode

  logic       address_sram;
  logic       address_fault_entry;
  logic [1:0] entry_branch;
  logic [2:0] entry_index;

  assign address_sram = request_address[11:10] == 2'b01;
  assign address_fault_entry = request_address[11:6] == 6'd0 && (request_address[5:4] == 2'b01 || request_address[5:4] == 2'b10);
  assign entry_branch = 2'(request_address[5:3] - 3'd2);
  assign entry_index = request_address[2:0];

  // Control registers

  logic overflow_flag;
  logic overflow_event;
  logic quarantine_written;
  logic descriptor_applied;
  logic write_next;
  logic holdoff_write;
  logic quarantine_write;
  logic host_lock_write;
  logic holdoff_clk;
  logic quarantine_clk;
  logic host_lock_clk;

  // The address holds from its second beat to the command, so the writes are decoded a cycle
  // ahead, in the last data beat, and each write enable leaves a register.
  assign write_next = req_valid && request_beat == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_write <= 1'b0;
      quarantine_write <= 1'b0;
      host_lock_write <= 1'b0;
      fault_clear <= 4'd0;
    end else begin
      holdoff_write <= write_next && request_address == PREG_BLANK_HOLDOFF;
      quarantine_write <= write_next && request_address == PREG_QUARANTINE;
      host_lock_write <= write_next && request_address == PREG_HOST_LOCK;

      // clear a fault log on any write to its count
      for (int b = 0; b < 4; b++) begin
        fault_clear[b] <= write_next && request_address == PREG_FAULT_COUNT + 12'(b);
      end
    end
  end

`ifndef SYNTHESIS
  // In test mode the chains load any state and the reset may never come, so only functional operation is checked.
  holdoff_write_matches: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    holdoff_write == (write_command && request_address == PREG_BLANK_HOLDOFF));
  quarantine_write_matches: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    quarantine_write == (write_command && request_address == PREG_QUARANTINE));
  host_lock_write_matches: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    host_lock_write == (write_command && request_address == PREG_HOST_LOCK));
  fault_clear_matches: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    fault_clear == {write_command && request_address == PREG_FAULT_COUNT + 12'd3,
                    write_command && request_address == PREG_FAULT_COUNT + 12'd2,
                    write_command && request_address == PREG_FAULT_COUNT + 12'd1,
                    write_command && request_address == PREG_FAULT_COUNT});
`endif

  // write control registers
  cbg_clock_gate u_holdoff_gate (
    .clk(clk),
    .enable(holdoff_write),
    .test_enable(scan_en),
    .gated_clk(holdoff_clk)
  );

  cbg_clock_gate u_quarantine_gate (
    .clk(clk),
    .enable(quarantine_write),
    .test_enable(scan_en),
    .gated_clk(quarantine_clk)
  );

  cbg_clock_gate u_host_lock_gate (
    .clk(clk),
    .enable(host_lock_write),
    .test_enable(scan_en),
    .gated_clk(host_lock_clk)
  );

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_holdoff <= 8'(BLANK_HOLDOFF_RESET);
    end else begin
      blank_holdoff <= request_data[7:0];
    end
  end

  always_ff @(posedge quarantine_clk or negedge rst_n) begin
    if (!rst_n) begin
      quarantine <= 4'd0;
      quarantine_written <= 1'b0;
    end else begin
      quarantine <= request_data[3:0];
      quarantine_written <= 1'b1;
    end
  end

  always_ff @(posedge host_lock_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_lock <= 4'd0;
    end else begin
      host_lock <= request_data[3:0];
    end
  end

  // Clear the overflow flag by writing 1 to STATUS[3], never by a read, because a burst
  // read fetches one word beyond its end. A new overflow in the cycle of the write wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_flag <= 1'b0;
    end else if (overflow_event) begin
      overflow_flag <= 1'b1;
    end else if (write_command && request_address == PREG_STATUS && request_data[3]) begin
      overflow_flag <= 1'b0;
    end
  end

  // Register read

  logic [31:0]                      register_value;
  logic [1:0]                       register_branch;
  logic [FAULT_LOG_DEPTH-1:0][20:0] entry_row;
  logic [20:0]                      entry_value;

  assign register_branch = request_address[1:0];
  assign entry_row = fault_entries[entry_branch];

  always_comb begin
    entry_value = 21'd0;
    if (32'(entry_index) < FAULT_LOG_DEPTH) begin
      entry_value = entry_row[entry_index];
    end
  end

  // select the register word
  always_comb begin
    case (request_address)
      PREG_INFO: begin
        register_value = {16'hCB01, 6'd0, part_id, 4'd0, 4'(FAULT_LOG_DEPTH)};
      end
      PREG_STATUS: begin
        register_value = {24'd0, rly_ok, overflow_flag, descriptor_applied, quarantine_written, armed};
      end
      PREG_BLANK_HOLDOFF: begin
        register_value = {24'd0, blank_holdoff};
      end
      PREG_QUARANTINE: begin
        register_value = {28'd0, quarantine};
      end
      PREG_HOST_LOCK: begin
        register_value = {28'd0, host_lock};
      end
      PREG_CAPTURE_STATUS, PREG_CAPTURE_STATUS + 12'd1, PREG_CAPTURE_STATUS + 12'd2, PREG_CAPTURE_STATUS + 12'd3: begin
        register_value = {handed_over[register_branch], readable_slot[register_branch], 14'd0, handover_count[register_branch]};
      end
      PREG_FAULT_COUNT, PREG_FAULT_COUNT + 12'd1, PREG_FAULT_COUNT + 12'd2, PREG_FAULT_COUNT + 12'd3: begin
        register_value = {27'd0, fault_overflow[register_branch], fault_count[register_branch]};
      end
      default: begin
        register_value = address_fault_entry ? {11'd0, entry_value} : 32'd0;
      end
    endcase
  end

  // SRAM access

  always_comb begin
    sram_request[0] = (read_command || write_command) && address_sram && !request_address[9];
    sram_request[1] = (read_command || write_command) && address_sram && request_address[9];
    sram_write = write_command;
    sram_address = request_address[8:0];
    sram_write_data = request_data;
  end

  // Read response

  logic        response_valid;
  logic [31:0] response_data;
  logic        load_response;
  logic        register_read;
  logic        response_load;
  logic        response_clk;

  // hold the answer until it is sent
  assign register_read = read_command && !address_sram;
  assign response_load = register_read || sram_read_valid[0] || sram_read_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (response_load) begin
      response_valid <= 1'b1;
    end else if (load_response) begin
      response_valid <= 1'b0;
    end
  end

  cbg_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= 32'd0;
    end else if (register_read) begin
      response_data <= register_value;
    end else if (sram_read_valid[0]) begin
      response_data <= sram_read_data[0];
    end else begin
      response_data <= sram_read_data[1];
    end
  end

  // Descriptor beats

  logic        descriptor_receiving;
  logic [2:0]  descriptor_beat;
  logic [1:0]  next_segment;
  logic        next_startup_mode;
  logic [2:0]  next_slot_high;
  logic [7:0]  next_slot_low;
  logic [10:0] next_slot_id;
  logic [5:0]  next_cycle;
  logic        next_owner_valid;
  logic [3:0]  next_owner;
  logic [6:0]  next_length;
  logic        next_sync;
  logic        next_startup;
  logic        descriptor_take;
  logic [4:0]  descriptor_clk;
  logic        slot_clk;

  // count the next slot's beats
  assign descriptor_take = !slot_start && slot_valid && descriptor_receiving && descriptor_beat != 3'(DESC_BEATS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_receiving <= 1'b0;
      descriptor_beat <= 3'd0;
      next_sync <= 1'b0;
      next_startup <= 1'b0;
    end else if (slot_start) begin
      descriptor_receiving <= 1'b1;
      descriptor_beat <= 3'd0;
    end else if (descriptor_take) begin
      descriptor_beat <= descriptor_beat + 3'd1;
      if (descriptor_beat > 3'd4) begin
        next_sync <= slot_data[1];
        next_startup <= slot_data[0];
      end
    end
  end

  // collect beats 0 to 4, each on its own gated clock
  for (genvar k = 0; k < 5; k++) begin : g_descriptor
    cbg_clock_gate u_gate (
      .clk(clk),
      .enable(descriptor_take && descriptor_beat == 3'(k)),
      .test_enable(scan_en),
      .gated_clk(descriptor_clk[k])
    );
  end

  always_ff @(posedge descriptor_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      next_segment <= 2'd0;
      next_startup_mode <= 1'b0;
      next_slot_high <= 3'd0;
    end else begin
      next_segment <= slot_data[7:6];
      next_startup_mode <= slot_data[5];
      next_slot_high <= slot_data[2:0];
    end
  end

  always_ff @(posedge descriptor_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      next_slot_low <= 8'd0;
    end else begin
      next_slot_low <= slot_data;
    end
  end

  assign next_slot_id = {next_slot_high, next_slot_low};

  always_ff @(posedge descriptor_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      next_cycle <= 6'd0;
    end else begin
      next_cycle <= slot_data[5:0];
    end
  end

  always_ff @(posedge descriptor_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      next_owner_valid <= 1'b0;
      next_owner <= 4'd0;
    end else begin
      next_owner_valid <= slot_data[7];
      next_owner <= slot_data[3:0];
    end
  end

  always_ff @(posedge descriptor_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      next_length <= 7'd0;
    end else begin
      next_length <= slot_data[6:0];
    end
  end

  // A slot whose descriptor arrived incomplete (after a reset in mid-slot) disarms the partition
  // for that slot, so no transmission is checked against a stale entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_slot_start <= 1'b0;
    end else begin
      desc_slot_start <= slot_start;
    end
  end

  cbg_clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_start),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_applied <= 1'b0;
      desc_segment <= 2'd0;
      desc_startup_mode <= 1'b0;
      desc_slot_id <= 11'd0;
      desc_cycle <= 6'd0;
      desc_owner_valid <= 1'b0;
      desc_owner <= 4'd0;
      desc_length <= 7'd0;
      desc_sync <= 1'b0;
      desc_startup <= 1'b0;
    end else begin
      descriptor_applied <= descriptor_receiving && descriptor_beat == 3'(DESC_BEATS);
      desc_segment <= next_segment;
      desc_startup_mode <= next_startup_mode;
      desc_slot_id <= next_slot_id;
      desc_cycle <= next_cycle;
      desc_owner_valid <= next_owner_valid;
      desc_owner <= next_owner;
      desc_length <= next_length;
      desc_sync <= next_sync;
      desc_startup <= next_startup;
    end
  end

  assign armed = quarantine_written && descriptor_applied;

  // Message holders

  // Holders 0 to 3 take the fault reports of branches 0 to 3, holders 4 to 7 their sync reports.
  logic [7:0]       holder_valid;
  logic [7:0]       holder_new;
  logic [7:0]       holder_taken;
  logic [7:0]       holder_oldest;
  logic [3:0]       fault_held_origin;
  logic [3:0][2:0]  fault_held_class;
  logic [3:0][10:0] fault_held_slot;
  logic [3:0][5:0]  fault_held_cycle;
  logic [3:0]       sync_held_startup;
  logic [3:0]       sync_held_sync;
  logic [3:0][10:0] sync_held_frame_id;
  logic [3:0][5:0]  sync_held_cycle;
  logic [3:0][15:0] sync_held_stamp;
  logic [3:0]       sync_held_stale;

  // accept a report when its holder is free or being sent
  assign holder_new[3:0] = fault_valid & (~holder_valid[3:0] | holder_taken[3:0]);
  assign holder_new[7:4] = sync_valid & (~holder_valid[7:4] | holder_taken[7:4]);
  assign overflow_event = |({sync_valid, fault_valid} & ~holder_new);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holder_valid <= 8'd0;
    end else begin
      holder_valid <= holder_new | (holder_valid & ~holder_taken);
    end
  end

  // Store each report on its holder's gated clock. The enable passes the oldest-message search, about five
  // gates after the registers, and cannot be registered ahead because the report arrives in its own cycle.
  for (genvar b = 0; b < 4; b++) begin : g_holder
    logic        fault_origin_kept;
    logic [2:0]  fault_class_kept;
    logic [10:0] fault_slot_kept;
    logic [5:0]  fault_cycle_kept;
    logic        sync_startup_kept;
    logic        sync_sync_kept;
    logic [10:0] sync_frame_id_kept;
    logic [5:0]  sync_cycle_kept;
    logic [15:0] sync_stamp_kept;
    logic        fault_clk;
    logic        sync_clk;

    cbg_clock_gate u_fault_gate (
      .clk(clk),
      .enable(holder_new[b]),
      .test_enable(scan_en),
      .gated_clk(fault_clk)
    );

    always_ff @(posedge fault_clk or negedge rst_n) begin
      if (!rst_n) begin
        fault_origin_kept <= 1'b0;
        fault_class_kept <= 3'd0;
        fault_slot_kept <= 11'd0;
        fault_cycle_kept <= 6'd0;
      end else begin
        fault_origin_kept <= fault_origin[b];
        fault_class_kept <= fault_class[b];
        fault_slot_kept <= desc_slot_id;
        fault_cycle_kept <= desc_cycle;
      end
    end

    cbg_clock_gate u_sync_gate (
      .clk(clk),
      .enable(holder_new[4 + b]),
      .test_enable(scan_en),
      .gated_clk(sync_clk)
    );

    always_ff @(posedge sync_clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_startup_kept <= 1'b0;
        sync_sync_kept <= 1'b0;
        sync_frame_id_kept <= 11'd0;
        sync_cycle_kept <= 6'd0;
        sync_stamp_kept <= 16'd0;
      end else begin
        sync_startup_kept <= sync_startup[b];
        sync_sync_kept <= sync_sync[b];
        sync_frame_id_kept <= sync_frame_id[b];
        sync_cycle_kept <= sync_cycle[b];
        sync_stamp_kept <= sync_stamp[b];
      end
    end

    assign fault_held_origin[b] = fault_origin_kept;
    assign fault_held_class[b] = fault_class_kept;
    assign fault_held_slot[b] = fault_slot_kept;
    assign fault_held_cycle[b] = fault_cycle_kept;
    assign sync_held_startup[b] = sync_startup_kept;
    assign sync_held_sync[b] = sync_sync_kept;
    assign sync_held_frame_id[b] = sync_frame_id_kept;
    assign sync_held_cycle[b] = sync_cycle_kept;
    assign sync_held_stamp[b] = sync_stamp_kept;
  end

  // The timestamp meets a waiting stamp again only after 65,536 cycles, which marks the age as saturated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_held_stale <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (holder_new[4 + b]) begin
          sync_held_stale[b] <= 1'b0;
        end else if (holder_valid[4 + b] && timestamp == sync_held_stamp[b]) begin
          sync_held_stale[b] <= 1'b1;
        end
      end
    end
  end

  // Message order

  // Bit 8i+j of older, for i < j, is set while holder i was filled before holder j.
  // Reports of the same cycle go out in holder order.
  logic [63:0] older;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (j > i && holder_new[j]) begin
            older[8*i+j] <= 1'b1;
          end else if (j > i && holder_new[i]) begin
            older[8*i+j] <= 1'b0;
          end
        end
      end
    end
  end

  // find the oldest waiting message
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      holder_oldest[i] = holder_valid[i];
      for (int j = 0; j < 8; j++) begin
        if (j < i && holder_valid[j] && older[8*j+i]) begin
          holder_oldest[i] = 1'b0;
        end
        if (j > i && holder_valid[j] && !older[8*i+j]) begin
          holder_oldest[i] = 1'b0;
        end
      end
    end
  end

  // Sender

  logic        grant_seen;
  logic        sending;
  logic        busy;
  logic        load_message;
  logic [2:0]  beats_left;
  logic [39:0] message_rest;
  logic        age_pending;
  logic [15:0] age_stamp;
  logic        age_stale;
  logic [15:0] age;
  logic [7:0]  load_header;
  logic [39:0] load_rest;
  logic [2:0]  load_beats;
  logic        load_sync;
  logic [15:0] load_stamp;
  logic        load_stale;
  logic        message_load;
  logic        message_clk;
  logic        age_clk;

  // take the grant one cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_seen <= 1'b0;
      up_request <= 1'b0;
    end else begin
      grant_seen <= up_grant;
      up_request <= response_valid || (holder_valid != 8'd0);
    end
  end

  // A new grant can be taken while the last beat of the previous message is on the bus.
  assign busy = sending && beats_left != 3'd0;
  assign load_message = grant_seen && !busy && (response_valid || holder_valid != 8'd0);
  assign load_response = load_message && response_valid;
  assign holder_taken = (load_message && !response_valid) ? holder_oldest : 8'd0;

  // build the message to send
  always_comb begin
    load_header = 8'd0;
    load_rest = 40'd0;
    load_beats = 3'd0;
    load_stamp = 16'd0;
    load_stale = 1'b0;
    for (int b = 0; b < 4; b++) begin
      load_header |= {8{holder_oldest[b]}} & {UP_FAULT, 2'(b), fault_held_origin[b], 2'b00};
      load_rest |= {40{holder_oldest[b]}} & {fault_held_class[b], fault_held_slot[b], fault_held_cycle[b], 4'd0, 16'd0};
      load_header |= {8{holder_oldest[4 + b]}} & {UP_SYNC, 2'(b), sync_held_startup[b], sync_held_sync[b], 1'b0};
      load_rest |= {40{holder_oldest[4 + b]}} & {5'd0, sync_held_frame_id[b], 2'd0, sync_held_cycle[b], 16'd0};
      load_stamp |= {16{holder_oldest[4 + b]}} & sync_held_stamp[b];
      load_stale |= holder_oldest[4 + b] & sync_held_stale[b];
    end
    load_sync = holder_oldest[7:4] != 4'd0;
    if (holder_oldest[3:0] != 4'd0) begin
      load_beats = 3'(UP_FAULT_BYTES - 1);
    end
    if (load_sync) begin
      load_beats = 3'(UP_SYNC_BYTES - 1);
    end
    if (response_valid) begin
      load_header = {UP_READ_RESP, 5'd0};
      load_rest = {response_data, 8'd0};
      load_beats = 3'(UP_READ_RESP_BYTES - 1);
      load_sync = 1'b0;
    end
  end

  // The age is taken in the cycle the header is on up_data and goes into the last two beats.
  assign age = age_stale ? 16'hFFFF : timestamp - age_stamp;

  // send one beat a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      up_data <= 8'd0;
      up_valid <= 1'b0;
    end else if (load_message) begin
      sending <= 1'b1;
      up_data <= load_header;
      up_valid <= 1'b1;
    end else if (busy) begin
      up_data <= message_rest[39:32];
    end else begin
      sending <= 1'b0;
      up_data <= 8'd0;
      up_valid <= 1'b0;
    end
  end

  // shift the rest of the message while it is sent
  assign message_load = load_message || busy;

  cbg_clock_gate u_message_gate (
    .clk(clk),
    .enable(message_load),
    .test_enable(scan_en),
    .gated_clk(message_clk)
  );

  always_ff @(posedge message_clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= 3'd0;
      message_rest <= 40'd0;
      age_pending <= 1'b0;
    end else if (load_message) begin
      beats_left <= load_beats;
      message_rest <= load_rest;
      age_pending <= load_sync;
    end else begin
      beats_left <= beats_left - 3'd1;
      age_pending <= 1'b0;
      if (age_pending) begin
        message_rest <= {message_rest[31:16], age, 8'd0};
      end else begin
        message_rest <= {message_rest[31:0], 8'd0};
      end
    end
  end

  // keep the stamp of a sync message for its age
  cbg_clock_gate u_age_gate (
    .clk(clk),
    .enable(load_message),
    .test_enable(scan_en),
    .gated_clk(age_clk)
  );

  always_ff @(posedge age_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_stamp <= 16'd0;
      age_stale <= 1'b0;
    end else begin
      age_stamp <= load_stamp;
      age_stale <= load_stale;
    end
  end

endmodule
