// Two registers into one output pad, as the core-ready bit and the SCK-launched shift data reach MISO
// Read by miso_bound.tcl, which shows where a bound on the core-ready route may end.
module miso_bound (input clk_core, input sck, input d, output miso);
  wire ready, shift, join_out, pad_in;
  sg13g2_dfrbpq_1 ready_reg (.CLK(clk_core), .D(d), .RESET_B(1'b1), .Q(ready));
  sg13g2_dfrbpq_1 shift_reg (.CLK(sck), .D(d), .RESET_B(1'b1), .Q(shift));
  sg13g2_and2_1 join_gate (.A(ready), .B(shift), .X(join_out));
  sg13g2_buf_1 pad_buffer (.A(join_out), .X(pad_in));
  sg13g2_IOPadOut30mA u_pad_miso (.c2p(pad_in), .pad(miso));
endmodule
