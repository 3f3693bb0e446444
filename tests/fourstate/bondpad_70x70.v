// Bond pad for netlist simulation

`timescale 1ns / 1ps

// The kit gives the bond pad as a layout cell only. Its one pin sits on the pad cell's pad net and carries no logic.
module bondpad_70x70 (pad);
  inout pad;
endmodule
