// Branch frame checker and relay enable

module cbg_checker
  import cbg_pkg::*;
#(
  parameter int BRANCH = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // partition context
  input  logic [1:0]  part_id,
  input  logic        armed,
  input  logic        quarantined,
  input  logic        blank,
  input  logic        fu_window,
  input  logic [15:0] timestamp,

  // applied descriptor
  input  logic        slot_start,
  input  logic [1:0]  desc_segment,
  input  logic        desc_startup_mode,
  input  logic [10:0] desc_slot_id,
  input  logic [5:0]  desc_cycle,
  input  logic        desc_owner_valid,
  input  logic [3:0]  desc_owner,
  input  logic [6:0]  desc_length,
  input  logic        desc_sync,
  input  logic        desc_startup,

  // front end
  input  logic        stream_falling,

  // decoder
  input  logic        channel_idle,
  input  logic        tss_seen,
  input  logic        transmission_end,
  input  logic        coding_error,
  input  logic        symbol_valid,
  input  logic        frame_start,
  input  logic        frame_end_good,
  input  logic        frame_crc_error,
  input  logic        header_valid,
  input  logic        header_crc_ok,
  input  logic        header_sync,
  input  logic        header_startup,
  input  logic [10:0] header_frame_id,
  input  logic [6:0]  header_length,
  input  logic [5:0]  header_cycle,

  // relay enable
  output logic        rly_ok,

  // fault report
  output logic        fault_valid,
  output logic [2:0]  fault_class,
  output logic        fault_origin,

  // sync frame report
  output logic        sync_valid,
  output logic [10:0] sync_frame_id,
  output logic [5:0]  sync_cycle,
  output logic        sync_startup,
  output logic        sync_sync,
  output logic [15:0] sync_stamp
);

  // Withdraw a rise that the decoder has not followed within 16 cycles.
  // A real TSS leaves channel idle about 8 cycles after the rise.
  localparam logic [3:0] START_TIMEOUT = 4'd15;

  localparam logic [1:0] BRANCH_INDEX = 2'(BRANCH);

  logic        tss_first;
  logic        frame_armed;
  logic        tss_start;
  logic [15:0] tss_stamp;
  logic [3:0]  start_count;
  logic        reported;

  // descriptor of the slot in which the transmission started
  logic [1:0]  frame_segment;
  logic        frame_startup_mode;
  logic        frame_owner;
  logic [10:0] frame_slot_id;
  logic [5:0]  frame_cycle;
  logic [6:0]  frame_length;
  logic        frame_sync;
  logic        frame_startup;

  logic        active;
  logic        scheduled;
  logic        slot_segment;
  logic        owner_now;
  logic        rise;
  logic        babbling_now;
  logic        owner_header;
  logic        id_mismatch;
  logic        cycle_mismatch;
  logic        length_mismatch;
  logic        flags_mismatch;
  logic        header_failure;
  logic        detect;
  logic [2:0]  detect_class;
  logic        drop;
  logic        sync_report;
  logic        context_clk;
  logic        sync_clk;

  // Note the first low cycle of a TSS after idle
  assign tss_start = stream_falling & channel_idle;
  assign owner_now = desc_owner_valid && (desc_owner == {part_id, BRANCH_INDEX});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tss_first <= 1'b0;
    end else begin
      tss_first <= tss_start;
    end
  end

  // Keep the slot context of the transmission
  cbg_clock_gate u_context_gate (
    .clk(clk),
    .enable(tss_first),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      tss_stamp <= 16'd0;
      frame_armed <= 1'b0;
      frame_segment <= SEG_STATIC;
      frame_startup_mode <= 1'b1;
      frame_owner <= 1'b0;
      frame_slot_id <= 11'd0;
      frame_cycle <= 6'd0;
      frame_length <= 7'd0;
      frame_sync <= 1'b0;
      frame_startup <= 1'b0;
    end else begin
      tss_stamp <= timestamp;
      frame_armed <= armed;
      frame_segment <= desc_segment;
      frame_startup_mode <= desc_startup_mode;
      frame_owner <= owner_now;
      frame_slot_id <= desc_slot_id;
      frame_cycle <= desc_cycle;
      frame_length <= desc_length;
      frame_sync <= desc_sync;
      frame_startup <= desc_startup;
    end
  end

  // Check only transmissions that started while armed
  assign active = frame_armed & armed & ~blank;
  assign scheduled = active & ~frame_startup_mode;
  assign slot_segment = (frame_segment == SEG_STATIC) || (frame_segment == SEG_DYNAMIC);

  // Find babbling at the point where each case becomes certain
  always_comb begin
    babbling_now = 1'b0;
    if (tss_seen && slot_segment && !frame_owner) begin
      babbling_now = 1'b1;
    end
    if (tss_seen && frame_segment == SEG_NIT) begin
      babbling_now = 1'b1;
    end
    if (frame_start && frame_segment == SEG_SYMBOL) begin
      babbling_now = 1'b1;
    end
    if (symbol_valid && slot_segment && frame_owner) begin
      babbling_now = 1'b1;
    end
  end

  // Compare the owner's header with the descriptor
  assign owner_header = scheduled && header_valid && slot_segment && frame_owner;
  assign id_mismatch = (header_frame_id != frame_slot_id);
  assign cycle_mismatch = (header_cycle != frame_cycle);
  assign length_mismatch = (frame_segment == SEG_STATIC) && (header_length != frame_length);
  assign flags_mismatch = ({header_sync, header_startup} != {frame_sync, frame_startup});

  // Drop the relay at every fault that ends it, whichever fault is reported
  assign header_failure = (header_valid && !header_crc_ok)
                        || (scheduled && babbling_now)
                        || (owner_header && (id_mismatch || length_mismatch || flags_mismatch));

  // Pick the first fault of this cycle
  always_comb begin
    detect = 1'b1;
    detect_class = FAULT_CODING;
    if (coding_error) begin
      detect_class = FAULT_CODING;
    end else if (header_valid && !header_crc_ok) begin
      detect_class = FAULT_HEADER_CRC;
    end else if (scheduled && babbling_now) begin
      detect_class = FAULT_BABBLING;
    end else if (owner_header && id_mismatch) begin
      detect_class = FAULT_MASQUERADE;
    end else if (owner_header && cycle_mismatch) begin
      detect_class = FAULT_CYCLE;
    end else if (owner_header && length_mismatch) begin
      detect_class = FAULT_LENGTH;
    end else if (owner_header && flags_mismatch) begin
      detect_class = FAULT_FLAGS;
    end else if (frame_crc_error) begin
      detect_class = FAULT_FRAME_CRC;
    end else begin
      detect = 1'b0;
    end
  end

  // Report one fault per transmission
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reported <= 1'b0;
      fault_valid <= 1'b0;
      fault_class <= FAULT_CODING;
      fault_origin <= 1'b0;
    end else begin
      fault_valid <= 1'b0;
      if (tss_first) begin
        reported <= 1'b0;
      end else if (active && detect && !reported) begin
        reported <= 1'b1;
        fault_valid <= 1'b1;
        fault_class <= detect_class;
        fault_origin <= fu_window;
      end
    end
  end

  // Raise rly_ok with the first low relay sample after idle
  assign rise = tss_start & armed & ~blank & ~quarantined;
  assign drop = blank
              | quarantined
              | ~armed
              | transmission_end
              | coding_error
              | (active & header_failure)
              | (start_count == START_TIMEOUT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rly_ok <= 1'b0;
      start_count <= 4'd0;
    end else begin
      if (rise) begin
        rly_ok <= 1'b1;
      end else if (drop) begin
        rly_ok <= 1'b0;
      end

      // Drop a rise that the decoder never followed
      if (rise || !rly_ok || !channel_idle) begin
        start_count <= 4'd0;
      end else begin
        start_count <= start_count + 4'd1;
      end
    end
  end

  // Report a good sync or startup frame
  assign sync_report = active && frame_end_good && !reported && (header_sync || header_startup);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_valid <= 1'b0;
    end else begin
      sync_valid <= sync_report;
    end
  end

  cbg_clock_gate u_sync_gate (
    .clk(clk),
    .enable(sync_report),
    .test_enable(scan_en),
    .gated_clk(sync_clk)
  );

  always_ff @(posedge sync_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_frame_id <= 11'd0;
      sync_cycle <= 6'd0;
      sync_startup <= 1'b0;
      sync_sync <= 1'b0;
      sync_stamp <= 16'd0;
    end else begin
      sync_frame_id <= header_frame_id;
      sync_cycle <= header_cycle;
      sync_startup <= header_startup;
      sync_sync <= header_sync;
      sync_stamp <= tss_stamp;
    end
  end

endmodule
