// Relay merge and up bus concentrator

module cbg_relay
  import cbg_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      part_active,
  input  logic [3:0]      part_active_next,

  // branch streams
  input  logic [15:0]     rly_stream,
  input  logic [15:0]     rly_ok,

  // next slot, taken at slot_start
  input  logic            slot_start,
  input  logic [1:0]      announced_segment,
  input  logic            announced_startup_mode,
  input  logic [3:0]      announced_owner,
  input  logic            announced_owner_valid,

  // merged stream
  output logic            rly_in_data,
  output logic            rly_in_en,
  output logic [3:0]      rly_in_src,

  // up bus
  input  logic [3:0]      up_request,
  output logic [3:0]      up_grant,
  input  logic [3:0][7:0] up_data,
  input  logic [3:0]      up_valid,
  input  logic [3:0]      read_outstanding,

  // read responses
  output logic            resp_valid,
  output logic [1:0]      resp_part,
  output logic [31:0]     resp_data,

  // fault reports
  output logic            fault_valid,
  output logic [3:0]      fault_branch,
  output logic            fault_origin,

  // sync frames
  output logic            sync_valid,
  output logic            sync_startup,
  output logic            sync_sync,
  output logic [10:0]     sync_frame_id,
  output logic [5:0]      sync_cycle,
  output logic [15:0]     sync_age
);

  // Cycles from the header beat on up_data to the sync_valid cycle
  localparam logic [15:0] SYNC_DISPATCH_DELAY = 16'd7;
  localparam logic [2:0] GRANT_TIMEOUT = 3'd7;

  // Merge

  logic        announced_open;
  logic        announced_owned;
  logic [15:0] merge_allowed;
  logic [3:0]  merge_active;
  logic [15:0] branch_active;
  logic [15:0] ok;
  logic [15:0] ok_previous;
  logic [15:0] candidates;
  logic [15:0] start_pick;
  logic [3:0]  start_source;
  logic [15:0] merge_source;
  logic        source_ok;
  logic        start_data;
  logic        source_data;
  logic        start;
  logic        keep_relay;

  // decode the branches that may start in the next slot
  assign announced_open = announced_startup_mode || (announced_segment == SEG_SYMBOL);
  assign announced_owned = ((announced_segment == SEG_STATIC) || (announced_segment == SEG_DYNAMIC)) && announced_owner_valid;

  // The mask resets to all branches, because the first slot after reset is in startup mode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_allowed <= 16'hFFFF;
    end else if (slot_start) begin
      if (announced_open) begin
        merge_allowed <= 16'hFFFF;
      end else if (announced_owned) begin
        merge_allowed <= 16'd1 << announced_owner;
      end else begin
        merge_allowed <= 16'd0;
      end
    end
  end

  // Copy the partition active flags beside the merge, from the same next value and reset as in cbg_clkrst.
  // Each copy is a kit cell, because synthesis merges a register with the same input and reset into the first.
  for (genvar p = 0; p < 4; p++) begin : merge_copy
    cbg_flop u_active (
      .clk(clk),
      .rst_n(rst_n),
      .d(part_active_next[p]),
      .q(merge_active[p])
    );
  end

  // mask branches of inactive partitions
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      branch_active[4*p +: 4] = {4{merge_active[p]}};
    end
  end

  assign ok = rly_ok & branch_active;

  // detect rises of rly_ok
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ok_previous <= 16'd0;
    end else begin
      ok_previous <= ok;
    end
  end

  // select rises that may start a relay
  assign candidates = ok & ~ok_previous & merge_allowed;

  // pick the lowest candidate, each bit against the OR of all lower bits
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      start_pick[b] = candidates[b] && ((candidates & ((16'd1 << b) - 16'd1)) == 16'd0);
    end
  end

  // encode the pick for the partitions
  always_comb begin
    start_source = 4'd0;
    for (int b = 0; b < 16; b++) begin
      start_source = start_source | (start_pick[b] ? 4'(b) : 4'd0);
    end
  end

  // Select by AND-OR with the one-hot pick and source. Both have rly_ok high in an active partition whenever
  // their stream is used, so the stream needs no mask of its own.
  assign start_data = (rly_stream & start_pick) != 16'd0;
  assign source_data = (rly_stream & merge_source) != 16'd0;
  assign source_ok = (ok & merge_source) != 16'd0;

  // Allow a new relay in the cycle in which the current source drops rly_ok.
  assign keep_relay = rly_in_en && source_ok;
  assign start = !keep_relay && (candidates != 16'd0);

  // Register the merged stream, high while idle. The one-hot source always matches rly_in_src.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rly_in_en <= 1'b0;
      rly_in_src <= 4'd0;
      rly_in_data <= 1'b1;
      merge_source <= 16'd1;
    end else begin
      rly_in_en <= keep_relay || (candidates != 16'd0);
      rly_in_data <= keep_relay ? source_data : (start_data || (candidates == 16'd0));
      if (start) begin
        rly_in_src <= start_source;
        merge_source <= start_pick;
      end
    end
  end

  // Up bus concentrator

  logic [3:0]  requesting;
  logic [3:0]  urgent;
  logic [3:0]  eligible;
  logic        pick;
  logic [1:0]  pick_part;
  logic [1:0]  last_part;
  logic        busy;
  logic        receiving;
  logic [1:0]  granted_part;
  logic [2:0]  wait_count;
  logic [2:0]  beat_count;
  logic [2:0]  message_bytes;
  logic [7:1]  header;
  logic [26:0] message;
  logic [7:0]  beat_data;
  logic        beat_valid;
  logic        last_beat;
  logic [34:0] full_message;
  logic [2:0]  header_bytes;
  logic [15:0] age;
  logic [16:0] age_sum;

  // arbitrate, read responses first
  assign requesting = up_request & part_active;
  assign urgent = requesting & read_outstanding;
  assign eligible = (urgent != 4'd0) ? urgent : requesting;

  // rotate priority from the partition after the last grant
  always_comb begin
    pick = 1'b0;
    pick_part = 2'd0;
    for (int i = 4; i >= 1; i--) begin
      if (eligible[2'(last_part + 2'(i))]) begin
        pick = 1'b1;
        pick_part = 2'(last_part + 2'(i));
      end
    end
  end

  // decode message length from the header
  always_comb begin
    case (beat_data[7:5])
      UP_READ_RESP: header_bytes = 3'(UP_READ_RESP_BYTES);
      UP_FAULT:     header_bytes = 3'(UP_FAULT_BYTES);
      UP_SYNC:      header_bytes = 3'(UP_SYNC_BYTES);
      default:      header_bytes = 3'd0;
    endcase
  end

  assign last_beat = busy && receiving && beat_valid && (beat_count == message_bytes - 3'd1);
  assign full_message = {message, beat_data};

  // grant and track the message
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_grant <= 4'd0;
      last_part <= 2'd3;
      busy <= 1'b0;
      receiving <= 1'b0;
      granted_part <= 2'd0;
      wait_count <= 3'd0;
      beat_count <= 3'd0;
      message_bytes <= 3'd0;
      header <= 7'd0;
      message <= 27'd0;
    end else begin
      up_grant <= 4'd0;
      if (!busy) begin
        if (pick) begin
          up_grant[pick_part] <= 1'b1;
          last_part <= pick_part;
          granted_part <= pick_part;
          busy <= 1'b1;
          receiving <= 1'b0;
          wait_count <= 3'd0;
        end
      end else if (!receiving) begin
        if (beat_valid) begin
          header <= beat_data[7:1];
          message <= {19'd0, beat_data};
          message_bytes <= header_bytes;
          beat_count <= 3'd1;
          receiving <= (header_bytes != 3'd0);
          busy <= (header_bytes != 3'd0);
        end else if (wait_count == GRANT_TIMEOUT) begin
          busy <= 1'b0;
        end else begin
          wait_count <= wait_count + 3'd1;
        end
      end else begin
        // drop a message that breaks off
        if (!beat_valid || last_beat) begin
          busy <= 1'b0;
          receiving <= 1'b0;
        end else begin
          message <= {message[18:0], beat_data};
          beat_count <= beat_count + 3'd1;
        end
      end
    end
  end

  // register the granted partition's beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= 8'd0;
      beat_valid <= 1'b0;
    end else begin
      beat_data <= up_data[granted_part];
      beat_valid <= busy && up_valid[granted_part] && part_active[granted_part];
    end
  end

  // age at the dispatch cycle
  assign age = {full_message[15:8], full_message[7:0]};
  assign age_sum = {1'b0, age} + {1'b0, SYNC_DISPATCH_DELAY};

  // dispatch complete messages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_part <= 2'd0;
      resp_data <= 32'd0;
      fault_valid <= 1'b0;
      fault_branch <= 4'd0;
      fault_origin <= 1'b0;
      sync_valid <= 1'b0;
      sync_startup <= 1'b0;
      sync_sync <= 1'b0;
      sync_frame_id <= 11'd0;
      sync_cycle <= 6'd0;
      sync_age <= 16'd0;
    end else begin
      resp_valid <= 1'b0;
      fault_valid <= 1'b0;
      sync_valid <= 1'b0;
      if (last_beat) begin
        case (header[7:5])
          UP_READ_RESP: begin
            resp_valid <= 1'b1;
            resp_part <= granted_part;
            resp_data <= full_message[31:0];
          end
          UP_FAULT: begin
            fault_valid <= 1'b1;
            fault_branch <= {granted_part, header[4:3]};
            fault_origin <= header[2];
          end
          UP_SYNC: begin
            sync_valid <= 1'b1;
            sync_startup <= header[2];
            sync_sync <= header[1];
            sync_frame_id <= {full_message[34:32], full_message[31:24]};
            sync_cycle <= full_message[21:16];
            sync_age <= (age == 16'hFFFF || age_sum[16]) ? 16'hFFFF : age_sum[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
