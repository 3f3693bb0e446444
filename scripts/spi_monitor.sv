// SPI frame monitor at the chip pins

module cbg_spi_monitor (
  input logic sck,
  input logic cs_n,
  input logic mosi,
  input logic miso
);

  int rises;
  logic [7:0] status;
  logic [7:0] command;
  logic [15:0] address;
  logic [31:0] word;
  logic [31:0] words [$];

  always @(negedge cs_n) begin
    rises = 0;
    status = 8'h00;
    command = 8'h00;
    address = 16'h0000;
    words.delete();
  end

  // sample both data pins at every SCK rise, as host and chip do
  always @(posedge sck) begin
    if (!cs_n) begin
      if (rises < 8) begin
        status[7 - rises] = miso;
        command[7 - rises] = mosi;
      end else if (rises < 24) begin
        address[23 - rises] = mosi;
      end else if (command == 8'h02 || (command == 8'h03 && rises >= 32)) begin
        word[31 - (rises - (command == 8'h03 ? 32 : 24)) % 32] = (command == 8'h03) ? miso : mosi;
        if ((rises - (command == 8'h03 ? 32 : 24)) % 32 == 31) words.push_back(word);
      end
      rises++;
    end
  end

  // print one line a frame, skipping CS_N pulses without SCK
  always @(posedge cs_n) begin
    string text;
    if (rises > 0) begin
      text = "";
      foreach (words[i]) text = {text, $sformatf(" %08h", words[i])};
      $display("SPI [%10.3f us] status %02h command %02h address %04h rises %0d words %0d:%s", $realtime / 1000.0, status,
               command, address, rises, words.size(), text);
    end
  end

endmodule

bind cbg_chip_tb cbg_spi_monitor u_spi_monitor (
  .sck(SCK),
  .cs_n(CS_N),
  .mosi(MOSI),
  .miso(MISO)
);
