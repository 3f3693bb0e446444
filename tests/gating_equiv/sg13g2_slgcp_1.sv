// Clock gate cell from its Liberty function

// The kit's statetable: int_GATE follows GATE | SCE while CLK is low and holds
// while CLK is high, and GCLK is CLK * int_GATE.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg int_gate;

  always @(*) begin
    if (!CLK) begin
      int_gate = GATE | SCE;
    end
  end

  assign GCLK = CLK & int_gate;

endmodule
