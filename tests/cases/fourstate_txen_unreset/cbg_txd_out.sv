// Branch transmit output, TxEN_N register without its reset

module cbg_txd_out (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] branch_index,
  input  logic [7:0] blank_holdoff,
  input  logic       rly_in_data,
  input  logic       rly_in_en,
  input  logic [3:0] rly_in_src,
  output logic       txd,
  output logic       txen_n,
  output logic       blank
);

  logic       relay_seen_idle;
  logic       drive;
  logic [7:0] holdoff_count;

  // wait for an idle relay after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relay_seen_idle <= 1'b0;
    end else if (!rly_in_en) begin
      relay_seen_idle <= 1'b1;
    end
  end

  // drive every branch but the source
  assign drive = rly_in_en && relay_seen_idle && (rly_in_src != branch_index);

  // pad registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txd <= 1'b1;
    end else begin
      txd <= drive ? rly_in_data : 1'b1;
      txen_n <= !drive;
    end
  end

  // count the blanking hold-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= 8'd0;
    end else if (!txen_n) begin
      holdoff_count <= blank_holdoff;
    end else if (holdoff_count != 8'd0) begin
      holdoff_count <= holdoff_count - 8'd1;
    end
  end

  assign blank = !txen_n || (holdoff_count != 8'd0);

endmodule
