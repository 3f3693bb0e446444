// Chip registers

module cbg_regs
  import cbg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // access from the SPI bridge
  input  logic             reg_read,
  input  logic             reg_write,
  input  logic [7:0]       reg_address,
  input  logic [15:0]      reg_write_data,
  input  logic             write_data_bit16,
  output logic [31:0]      reg_read_data,

  // control
  output logic             standby_request,
  output logic [3:0]       part_run,
  output logic             guardian_enable,
  output logic             release_valid,
  output logic [15:0]      release_mask,
  output logic [3:0]       fault_threshold,
  output logic [3:0]       fu_window_cycles,

  // timebase configuration
  output logic [9:0]       macrotick,
  output logic [9:0]       static_slot,
  output logic [10:0]      static_slots,
  output logic [5:0]       action_point,
  output logic [5:0]       minislot,
  output logic [10:0]      minislots,
  output logic [9:0]       symbol_window,
  output logic [13:0]      cycle_length,

  // status
  input  logic [3:0]       part_ready,
  input  logic [1:0]       timebase_state,
  input  logic [5:0]       cycle,
  input  logic [10:0]      slot,
  input  logic [15:0]      offset_corr,
  input  logic [15:0]      rate_corr,
  input  logic [3:0]       offset_values,
  input  logic [3:0]       rate_values,
  input  logic [15:0]      quarantine,
  input  logic             quarantine_rise,
  input  logic [15:0][3:0] orig_faults
);

  logic [15:0] word_address;

  assign word_address = {8'd0, reg_address};

  // The bridge holds the write data until it answers, so the mask needs no register of its own.
  assign release_mask = reg_write_data;

  // write control and configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      standby_request <= 1'b0;
      part_run <= 4'hF;
      guardian_enable <= 1'b1;
      release_valid <= 1'b0;
      fault_threshold <= 4'd3;
      fu_window_cycles <= 4'd2;
      macrotick <= 10'd120;
      static_slot <= 10'd50;
      static_slots <= 11'd60;
      action_point <= 6'd3;
      minislot <= 6'd5;
      minislots <= 11'd200;
      symbol_window <= 10'd20;
      cycle_length <= 14'd5000;
    end else begin
      release_valid <= 1'b0;
      if (reg_write) begin
        case (word_address)
          REG_CONTROL: begin
            standby_request <= standby_request | reg_write_data[0];
            part_run <= reg_write_data[7:4];
            guardian_enable <= reg_write_data[8];
          end
          REG_QUARANTINE_RELEASE: release_valid <= 1'b1;
          REG_FAULT_THRESHOLD: fault_threshold <= reg_write_data[3:0];
          REG_FU_WINDOW: fu_window_cycles <= reg_write_data[3:0];
          REG_MACROTICK: macrotick <= reg_write_data[9:0];
          REG_STATIC_SLOT: static_slot <= reg_write_data[9:0];
          REG_STATIC_SLOTS: static_slots <= reg_write_data[10:0];
          REG_ACTION_POINT: action_point <= reg_write_data[5:0];
          REG_MINISLOT: minislot <= reg_write_data[5:0];
          REG_MINISLOTS: minislots <= reg_write_data[10:0];
          REG_SYMBOL_WINDOW: symbol_window <= reg_write_data[9:0];
          REG_CYCLE_LENGTH: cycle_length <= reg_write_data[13:0];
          default: begin
          end
        endcase
      end
    end
  end

  // quarantine event
  // A new quarantine wins over a clear in the same cycle, so that no event is lost.
  logic qevent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qevent <= 1'b0;
    end else if (quarantine_rise) begin
      qevent <= 1'b1;
    end else if (reg_write && (((word_address == REG_QUARANTINE_RELEASE) && write_data_bit16) ||
                               ((word_address == REG_STATUS) && reg_write_data[14]))) begin
      qevent <= 1'b0;
    end
  end

  // select read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (word_address)
      REG_CHIP_ID: read_value = CHIP_ID_VALUE;
      REG_CONTROL: read_value = {23'd0, guardian_enable, part_run, 4'd0};
      REG_STATUS: read_value = {5'd0, slot, 1'b0, qevent, cycle, 2'd0, timebase_state, part_ready};
      REG_QUARANTINE: read_value = {16'd0, quarantine};
      REG_FAULT_THRESHOLD: read_value = {28'd0, fault_threshold};
      REG_FU_WINDOW: read_value = {28'd0, fu_window_cycles};
      REG_MACROTICK: read_value = {22'd0, macrotick};
      REG_STATIC_SLOT: read_value = {22'd0, static_slot};
      REG_STATIC_SLOTS: read_value = {21'd0, static_slots};
      REG_ACTION_POINT: read_value = {26'd0, action_point};
      REG_MINISLOT: read_value = {26'd0, minislot};
      REG_MINISLOTS: read_value = {21'd0, minislots};
      REG_SYMBOL_WINDOW: read_value = {22'd0, symbol_window};
      REG_CYCLE_LENGTH: read_value = {18'd0, cycle_length};
      REG_OFFSET_CORR: read_value = {{16{offset_corr[15]}}, offset_corr};
      REG_RATE_CORR: read_value = {{16{rate_corr[15]}}, rate_corr};
      REG_SYNC_VALUES: read_value = {20'd0, rate_values, 4'd0, offset_values};
      default: begin
        if (word_address[15:4] == REG_ORIG_FAULTS[15:4]) begin
          read_value = {28'd0, orig_faults[word_address[3:0]]};
        end
      end
    endcase
  end

  // register read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_data <= 32'd0;
    end else if (reg_read) begin
      reg_read_data <= read_value;
    end
  end

endmodule
