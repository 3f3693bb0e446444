// Chip registers

module cbg_regs
  import cbg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // access from the SPI bridge
  input  logic             reg_read,
  input  logic             reg_write,
  input  logic             reg_write_next,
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

  // Write strobes

  localparam int WRITE_CONTROL = 0;
  localparam int WRITE_FAULT_THRESHOLD = 1;
  localparam int WRITE_FU_WINDOW = 2;
  localparam int WRITE_MACROTICK = 3;
  localparam int WRITE_STATIC_SLOT = 4;
  localparam int WRITE_STATIC_SLOTS = 5;
  localparam int WRITE_ACTION_POINT = 6;
  localparam int WRITE_MINISLOT = 7;
  localparam int WRITE_MINISLOTS = 8;
  localparam int WRITE_SYMBOL_WINDOW = 9;
  localparam int WRITE_CYCLE_LENGTH = 10;
  localparam int WRITES = 11;

  logic [WRITES-1:0] write_select_next;
  logic [WRITES-1:0] write_select;
  logic [WRITES-1:0] write_clk;

  function automatic logic [WRITES-1:0] write_decode(input logic write, input logic [15:0] address);
    write_decode = '0;
    if (write) begin
      case (address)
        REG_CONTROL: write_decode[WRITE_CONTROL] = 1'b1;
        REG_FAULT_THRESHOLD: write_decode[WRITE_FAULT_THRESHOLD] = 1'b1;
        REG_FU_WINDOW: write_decode[WRITE_FU_WINDOW] = 1'b1;
        REG_MACROTICK: write_decode[WRITE_MACROTICK] = 1'b1;
        REG_STATIC_SLOT: write_decode[WRITE_STATIC_SLOT] = 1'b1;
        REG_STATIC_SLOTS: write_decode[WRITE_STATIC_SLOTS] = 1'b1;
        REG_ACTION_POINT: write_decode[WRITE_ACTION_POINT] = 1'b1;
        REG_MINISLOT: write_decode[WRITE_MINISLOT] = 1'b1;
        REG_MINISLOTS: write_decode[WRITE_MINISLOTS] = 1'b1;
        REG_SYMBOL_WINDOW: write_decode[WRITE_SYMBOL_WINDOW] = 1'b1;
        REG_CYCLE_LENGTH: write_decode[WRITE_CYCLE_LENGTH] = 1'b1;
        default: begin
        end
      endcase
    end
  endfunction

  // The reg_address decode has no room for a clock gate's enable, so each register's write strobe is decoded a
  // cycle ahead. The bridge holds the address from its decode cycle on, so the coming write's address is already there.
  assign write_select_next = write_decode(reg_write_next, word_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      write_select <= write_select_next;
    end
  end

`ifndef SYNTHESIS
  // check each early strobe against the write it stands for
  // In test mode the chains load any state and the reset may never come, so only functional operation is checked.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) write_select == write_decode(reg_write, word_address));
`endif

  for (genvar w = 0; w < WRITES; w++) begin : g_write
    cbg_clock_gate u_write_gate (
      .clk(clk),
      .enable(write_select[w]),
      .test_enable(scan_en),
      .gated_clk(write_clk[w])
    );
  end

  // pulse the quarantine release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= reg_write && (word_address == REG_QUARANTINE_RELEASE);
    end
  end

  // write control and configuration
  always_ff @(posedge write_clk[WRITE_CONTROL] or negedge rst_n) begin
    if (!rst_n) begin
      standby_request <= 1'b0;
      part_run <= 4'hF;
      guardian_enable <= 1'b1;
    end else begin
      standby_request <= standby_request | reg_write_data[0];
      part_run <= reg_write_data[7:4];
      guardian_enable <= reg_write_data[8];
    end
  end

  always_ff @(posedge write_clk[WRITE_FAULT_THRESHOLD] or negedge rst_n) begin
    if (!rst_n) begin
      fault_threshold <= 4'd3;
    end else begin
      fault_threshold <= reg_write_data[3:0];
    end
  end

  always_ff @(posedge write_clk[WRITE_FU_WINDOW] or negedge rst_n) begin
    if (!rst_n) begin
      fu_window_cycles <= 4'd2;
    end else begin
      fu_window_cycles <= reg_write_data[3:0];
    end
  end

  always_ff @(posedge write_clk[WRITE_MACROTICK] or negedge rst_n) begin
    if (!rst_n) begin
      macrotick <= 10'd120;
    end else begin
      macrotick <= reg_write_data[9:0];
    end
  end

  always_ff @(posedge write_clk[WRITE_STATIC_SLOT] or negedge rst_n) begin
    if (!rst_n) begin
      static_slot <= 10'd50;
    end else begin
      static_slot <= reg_write_data[9:0];
    end
  end

  always_ff @(posedge write_clk[WRITE_STATIC_SLOTS] or negedge rst_n) begin
    if (!rst_n) begin
      static_slots <= 11'd60;
    end else begin
      static_slots <= reg_write_data[10:0];
    end
  end

  always_ff @(posedge write_clk[WRITE_ACTION_POINT] or negedge rst_n) begin
    if (!rst_n) begin
      action_point <= 6'd3;
    end else begin
      action_point <= reg_write_data[5:0];
    end
  end

  always_ff @(posedge write_clk[WRITE_MINISLOT] or negedge rst_n) begin
    if (!rst_n) begin
      minislot <= 6'd5;
    end else begin
      minislot <= reg_write_data[5:0];
    end
  end

  always_ff @(posedge write_clk[WRITE_MINISLOTS] or negedge rst_n) begin
    if (!rst_n) begin
      minislots <= 11'd200;
    end else begin
      minislots <= reg_write_data[10:0];
    end
  end

  always_ff @(posedge write_clk[WRITE_SYMBOL_WINDOW] or negedge rst_n) begin
    if (!rst_n) begin
      symbol_window <= 10'd20;
    end else begin
      symbol_window <= reg_write_data[9:0];
    end
  end

  always_ff @(posedge write_clk[WRITE_CYCLE_LENGTH] or negedge rst_n) begin
    if (!rst_n) begin
      cycle_length <= 14'd5000;
    end else begin
      cycle_length <= reg_write_data[13:0];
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
  logic read_clk;

  cbg_clock_gate u_read_gate (
    .clk(clk),
    .enable(reg_read),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_data <= 32'd0;
    end else begin
      reg_read_data <= read_value;
    end
  end

endmodule
