// Schedule SRAM wrapper cut for the proof

// Both copies of the schedule get this empty wrapper. The proof script drives every read_data from one common free
// input and the miter compares the wrapper inputs, so the macro and its wrapper stay out of the proof. The gated copy
// clocks each wrapper only while it is enabled, which leaves the macro as it was, because a deselected edge neither
// reads nor writes.
module cbg_sram_512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

endmodule
