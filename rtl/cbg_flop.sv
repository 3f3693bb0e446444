// Register kept through synthesis

module cbg_flop (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  sg13g2_dfrbpq_1 u_cell (
    .CLK(clk),
    .D(d),
    .RESET_B(rst_n),
    .Q(q)
  );

endmodule
