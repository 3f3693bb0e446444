// Branch frame and symbol decoder

module cbg_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        blank,

  // bit stream from the front end
  input  logic        bit_strobe,
  input  logic        bit_value,
  output logic        resync_enable,

  // channel state
  output logic        channel_idle,
  output logic        tss_seen,
  output logic        transmission_end,
  output logic        coding_error,

  // symbols
  output logic        symbol_valid,
  output logic        symbol_wakeup,

  // frame bytes to capture
  output logic        frame_start,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        frame_end_good,
  output logic        frame_abort,
  output logic        frame_crc_error,

  // header to the checker
  output logic        header_valid,
  output logic        header_crc_ok,
  output logic        header_sync,
  output logic        header_startup,
  output logic [10:0] header_frame_id,
  output logic [6:0]  header_length,
  output logic [5:0]  header_cycle
);

  // bit counts
  localparam logic [3:0] IDLE_BITS = 4'd11;
  localparam logic [7:0] TSS_MIN_BITS = 8'd3;
  localparam logic [7:0] TSS_MAX_BITS = 8'd15;
  localparam logic [7:0] WUS_MIN_BITS = 8'd48;
  localparam logic [7:0] SYMBOL_MAX_BITS = 8'd75;
  localparam logic [7:0] DTS_MAX_BITS = 8'd255;

  // header CRC runs over header bits 36 to 6, at wire positions 3 to 33
  localparam logic [5:0] HEADER_CRC_FIRST = 6'd3;
  localparam logic [5:0] HEADER_CRC_LAST = 6'd33;
  localparam logic [10:0] HEADER_CRC_INIT = 11'h01A;
  localparam logic [10:0] HEADER_CRC_POLY = 11'h385;
  localparam logic [23:0] FRAME_CRC_INIT = 24'hFEDCBA;
  localparam logic [23:0] FRAME_CRC_POLY = 24'h5D6DCB;

  typedef enum logic [3:0] {
    WAIT_IDLE,
    IDLE,
    LOW_PHASE,
    BSS_HIGH,
    BSS_LOW,
    DATA,
    FES_LOW,
    FES_HIGH,
    BODY_END,
    DTS,
    TAIL
  } state_t;

  state_t      state;
  logic [3:0]  recessive_count;
  logic        blank_credit;
  logic        blank_low;
  logic [7:0]  low_count;
  logic [2:0]  bit_count;
  logic [8:0]  byte_count;
  logic [7:0]  shift;
  logic        frame_active;
  logic [10:0] header_crc;
  logic [23:0] frame_crc;

  logic [7:0]  new_byte;
  logic [5:0]  header_position;
  logic        header_crc_window;
  logic [8:0]  last_byte;
  logic [10:0] header_crc_next;
  logic [23:0] frame_crc_next;

  // values after a strobe
  state_t      state_step;
  logic [3:0]  recessive_step;
  logic [7:0]  low_count_step;
  logic [2:0]  bit_count_step;
  logic [8:0]  byte_count_step;
  logic [7:0]  shift_step;
  logic        frame_active_step;
  logic [10:0] header_crc_step;
  logic [23:0] frame_crc_step;
  logic        symbol_wakeup_step;
  logic        tss_step;
  logic        transmission_end_step;
  logic        coding_error_step;
  logic        symbol_step;
  logic        frame_start_step;
  logic        byte_step;
  logic        frame_end_good_step;
  logic        frame_abort_step;
  logic        frame_crc_error_step;
  logic        header_step;

  // registers after this cycle
  state_t      state_next;
  logic [2:0]  bit_count_next;
  logic [8:0]  byte_count_next;

  // clock gating
  logic        bit_enable;
  logic        bit_clk;
  logic [3:0]  field_select;
  logic [3:0]  field_select_next;
  logic [3:0]  field_clk;
  logic [2:0]  frame_id_high;
  logic [7:0]  frame_id_low;

  // Decode state levels
  assign channel_idle = (state == IDLE);
  assign resync_enable = (state == IDLE) || (state == BSS_LOW);

  // Assemble the current byte
  assign new_byte = {shift[6:0], bit_value};
  assign byte_data = shift;
  assign header_position = {byte_count[2:0], bit_count};
  assign header_crc_window = (byte_count < 9'd5) && (header_position >= HEADER_CRC_FIRST) && (header_position <= HEADER_CRC_LAST);
  assign last_byte = {1'b0, header_length, 1'b0} + 9'd7;

  // Step both CRCs by one bit. The received CRC bits also pass through
  // the register, so a good header or frame leaves it at zero.
  assign header_crc_next = {header_crc[9:0], 1'b0} ^ ({11{header_crc[10] ^ bit_value}} & HEADER_CRC_POLY);
  assign frame_crc_next = {frame_crc[22:0], 1'b0} ^ ({24{frame_crc[23] ^ bit_value}} & FRAME_CRC_POLY);

  // Decode one bit
  always_comb begin
    state_step = state;
    recessive_step = recessive_count;
    low_count_step = low_count;
    bit_count_step = bit_count;
    byte_count_step = byte_count;
    shift_step = shift;
    frame_active_step = frame_active;
    header_crc_step = header_crc;
    frame_crc_step = frame_crc;
    symbol_wakeup_step = symbol_wakeup;
    tss_step = 1'b0;
    transmission_end_step = 1'b0;
    coding_error_step = 1'b0;
    symbol_step = 1'b0;
    frame_start_step = 1'b0;
    byte_step = 1'b0;
    frame_end_good_step = 1'b0;
    frame_abort_step = 1'b0;
    frame_crc_error_step = 1'b0;
    header_step = 1'b0;

    // Count recessive bits
    if (!bit_value) begin
      recessive_step = 4'd0;
    end else if (recessive_count != IDLE_BITS) begin
      recessive_step = recessive_count + 4'd1;
    end

    case (state)

      // Wait for channel idle
      WAIT_IDLE: begin
        if (bit_value && recessive_count == IDLE_BITS - 4'd1) begin
          state_step = IDLE;
        end
      end

      // Start a low phase
      IDLE: begin
        if (!bit_value) begin
          state_step = LOW_PHASE;
          low_count_step = 8'd1;
          tss_step = 1'b1;
        end
      end

      // Classify the low phase at its first high bit
      LOW_PHASE: begin
        if (!bit_value) begin
          low_count_step = low_count + 8'd1;
          if (low_count == SYMBOL_MAX_BITS) begin
            state_step = WAIT_IDLE;
            coding_error_step = 1'b1;
          end
        end else if (low_count < TSS_MIN_BITS) begin
          state_step = WAIT_IDLE;
          coding_error_step = 1'b1;
        end else if (low_count <= TSS_MAX_BITS) begin
          state_step = BSS_HIGH;
          frame_start_step = 1'b1;
          frame_active_step = 1'b1;
          byte_count_step = 9'd0;
          header_crc_step = HEADER_CRC_INIT;
          frame_crc_step = FRAME_CRC_INIT;
        end else begin
          state_step = TAIL;
          symbol_step = 1'b1;
          symbol_wakeup_step = (low_count >= WUS_MIN_BITS);
        end
      end

      // Check the byte start sequence
      BSS_HIGH: begin
        if (bit_value) begin
          state_step = BSS_LOW;
        end else begin
          state_step = WAIT_IDLE;
          coding_error_step = 1'b1;
          frame_active_step = 1'b0;
          frame_abort_step = 1'b1;
        end
      end

      BSS_LOW: begin
        if (!bit_value) begin
          state_step = DATA;
          bit_count_step = 3'd0;
        end else begin
          state_step = WAIT_IDLE;
          coding_error_step = 1'b1;
          frame_active_step = 1'b0;
          frame_abort_step = 1'b1;
        end
      end

      // Shift in a data bit
      DATA: begin
        shift_step = new_byte;
        bit_count_step = bit_count + 3'd1;
        frame_crc_step = frame_crc_next;
        if (header_crc_window) begin
          header_crc_step = header_crc_next;
        end

        // Choose the next field at the byte end
        if (bit_count == 3'd7) begin
          byte_step = 1'b1;
          byte_count_step = byte_count + 9'd1;
          if (byte_count == 9'd4) begin
            header_step = 1'b1;
            if (header_crc == 11'd0) begin
              state_step = BSS_HIGH;
            end else begin
              state_step = WAIT_IDLE;
              frame_active_step = 1'b0;
              frame_abort_step = 1'b1;
            end
          end else if (byte_count == last_byte) begin
            state_step = FES_LOW;
          end else begin
            state_step = BSS_HIGH;
          end
        end
      end

      // Check the frame end sequence
      FES_LOW: begin
        if (!bit_value) begin
          state_step = FES_HIGH;
        end else begin
          state_step = WAIT_IDLE;
          coding_error_step = 1'b1;
          frame_active_step = 1'b0;
          frame_abort_step = 1'b1;
        end
      end

      FES_HIGH: begin
        frame_active_step = 1'b0;
        if (!bit_value) begin
          state_step = WAIT_IDLE;
          coding_error_step = 1'b1;
          frame_abort_step = 1'b1;
        end else if (frame_crc == 24'd0) begin
          state_step = BODY_END;
          frame_end_good_step = 1'b1;
        end else begin
          state_step = BODY_END;
          frame_abort_step = 1'b1;
          frame_crc_error_step = 1'b1;
        end
      end

      // End the transmission or follow the trailing sequence
      BODY_END: begin
        if (bit_value) begin
          state_step = WAIT_IDLE;
          transmission_end_step = 1'b1;
        end else begin
          state_step = DTS;
          low_count_step = 8'd1;
        end
      end

      DTS: begin
        if (bit_value) begin
          state_step = TAIL;
        end else if (low_count == DTS_MAX_BITS) begin
          state_step = WAIT_IDLE;
          coding_error_step = 1'b1;
        end else begin
          low_count_step = low_count + 8'd1;
        end
      end

      TAIL: begin
        state_step = WAIT_IDLE;
        if (bit_value) begin
          transmission_end_step = 1'b1;
        end else begin
          coding_error_step = 1'b1;
        end
      end

      default: begin
        state_step = WAIT_IDLE;
      end

    endcase
  end

  // Blanking drops everything, but its time counts toward channel idle, up to two bits short of it, so
  // the second recessive strobe after blanking gives idle. A low sample in the hold-off, or after blanking
  // before idle, restarts the count. Bits are taken only at strobes.
  assign bit_enable = bit_strobe && !blank;
  assign blank_low = (blank || blank_credit) && !bit_value;
  assign state_next = state_t'(blank ? WAIT_IDLE : (bit_strobe ? state_step : state));
  assign bit_count_next = bit_enable ? bit_count_step : bit_count;
  assign byte_count_next = bit_enable ? byte_count_step : byte_count;

  // Register the channel state and the pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_IDLE;
      recessive_count <= 4'd0;
      blank_credit <= 1'b0;
      frame_active <= 1'b0;
      tss_seen <= 1'b0;
      transmission_end <= 1'b0;
      coding_error <= 1'b0;
      symbol_valid <= 1'b0;
      frame_start <= 1'b0;
      byte_valid <= 1'b0;
      frame_end_good <= 1'b0;
      frame_abort <= 1'b0;
      frame_crc_error <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      state <= state_next;
      tss_seen <= bit_enable && tss_step;
      transmission_end <= bit_enable && transmission_end_step;
      coding_error <= bit_enable && coding_error_step;
      symbol_valid <= bit_enable && symbol_step;
      frame_start <= bit_enable && frame_start_step;
      byte_valid <= bit_enable && byte_step;
      frame_end_good <= bit_enable && frame_end_good_step;
      frame_crc_error <= bit_enable && frame_crc_error_step;
      header_valid <= bit_enable && header_step;
      if (blank) begin
        blank_credit <= 1'b1;
      end else if (!bit_value || state == IDLE) begin
        blank_credit <= 1'b0;
      end
      if (blank_low) begin
        recessive_count <= 4'd0;
      end else if (blank) begin
        if (bit_strobe) begin
          recessive_count <= (recessive_count >= IDLE_BITS - 4'd2) ? IDLE_BITS - 4'd2 : recessive_count + 4'd1;
        end
      end else if (bit_strobe) begin
        recessive_count <= recessive_step;
      end
      if (blank) begin
        frame_active <= 1'b0;
        frame_abort <= frame_active;
      end else begin
        if (bit_strobe) begin
          frame_active <= frame_active_step;
        end
        frame_abort <= bit_strobe && frame_abort_step;
      end
    end
  end

  // Register the counts, the byte and the CRCs at each strobe
  cbg_clock_gate u_bit_gate (
    .clk(clk),
    .enable(bit_enable),
    .test_enable(scan_en),
    .gated_clk(bit_clk)
  );

  always_ff @(posedge bit_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_count <= 8'd0;
      bit_count <= 3'd0;
      byte_count <= 9'd0;
      shift <= 8'd0;
      header_crc <= HEADER_CRC_INIT;
      frame_crc <= FRAME_CRC_INIT;
      symbol_wakeup <= 1'b0;
    end else begin
      low_count <= low_count_step;
      bit_count <= bit_count_step;
      byte_count <= byte_count_step;
      shift <= shift_step;
      header_crc <= header_crc_step;
      frame_crc <= frame_crc_step;
      symbol_wakeup <= symbol_wakeup_step;
    end
  end

  // The header fields load at the ends of bytes 0, 1, 2 and 4. That decode is registered a cycle
  // ahead from the next state, so each field gate's enable is one gate after the strobe.
  assign field_select_next[0] = state_next == DATA && bit_count_next == 3'd7 && byte_count_next == 9'd0;
  assign field_select_next[1] = state_next == DATA && bit_count_next == 3'd7 && byte_count_next == 9'd1;
  assign field_select_next[2] = state_next == DATA && bit_count_next == 3'd7 && byte_count_next == 9'd2;
  assign field_select_next[3] = state_next == DATA && bit_count_next == 3'd7 && byte_count_next == 9'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_select <= 4'd0;
    end else begin
      field_select <= field_select_next;
    end
  end

`ifndef SYNTHESIS
  // In test mode the chains load any state and the reset may never come, so only functional operation is checked.
  field_select_matches: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    field_select == {state == DATA && bit_count == 3'd7 && byte_count == 9'd4,
                     state == DATA && bit_count == 3'd7 && byte_count == 9'd2,
                     state == DATA && bit_count == 3'd7 && byte_count == 9'd1,
                     state == DATA && bit_count == 3'd7 && byte_count == 9'd0});
`endif

  for (genvar k = 0; k < 4; k++) begin : g_field
    cbg_clock_gate u_gate (
      .clk(clk),
      .enable(bit_enable && field_select[k]),
      .test_enable(scan_en),
      .gated_clk(field_clk[k])
    );
  end

  // Keep the header fields
  always_ff @(posedge field_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      header_sync <= 1'b0;
      header_startup <= 1'b0;
      frame_id_high <= 3'd0;
    end else begin
      header_sync <= new_byte[4];
      header_startup <= new_byte[3];
      frame_id_high <= new_byte[2:0];
    end
  end

  always_ff @(posedge field_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      frame_id_low <= 8'd0;
    end else begin
      frame_id_low <= new_byte;
    end
  end

  always_ff @(posedge field_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      header_length <= 7'd0;
    end else begin
      header_length <= new_byte[7:1];
    end
  end

  always_ff @(posedge field_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      header_cycle <= 6'd0;
      header_crc_ok <= 1'b0;
    end else begin
      header_cycle <= new_byte[5:0];
      header_crc_ok <= (header_crc == 11'd0);
    end
  end

  assign header_frame_id = {frame_id_high, frame_id_low};

endmodule
