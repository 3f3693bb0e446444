// Capture gating miter

module cbg_capture_miter (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       frame_start,
  input logic [1:0]       byte_valid,
  input logic [1:0][7:0]  byte_data,
  input logic [1:0]       frame_end_good,
  input logic [1:0]       frame_abort,
  input logic [1:0]       host_lock,
  input logic             host_request,
  input logic             host_write,
  input logic [8:0]       host_address,
  input logic [31:0]      host_write_data,
  input logic [31:0]      sram_read_data
);

  logic [1:0]       ref_readable_slot;
  logic [1:0]       ref_handed_over;
  logic [1:0][15:0] ref_handover_count;
  logic             ref_host_read_valid;
  logic [31:0]      ref_host_read_data;

  logic [1:0]       new_readable_slot;
  logic [1:0]       new_handed_over;
  logic [1:0][15:0] new_handover_count;
  logic             new_host_read_valid;
  logic [31:0]      new_host_read_data;

  logic             ref_sram_clk;
  logic             ref_sram_enable;
  logic             ref_sram_write;
  logic [8:0]       ref_sram_address;
  logic [31:0]      ref_sram_write_data;

  logic             new_sram_clk;
  logic             new_sram_enable;
  logic             new_sram_write;
  logic [8:0]       new_sram_address;
  logic [31:0]      new_sram_write_data;

  // Both macros are cut out at their pins. Their read data is one free input, which covers any
  // memory as long as both copies make the same accesses, and that is asserted below.
  cbg_capture_ref u_ref (
    .clk(clk),
    .rst_n(rst_n),
    .frame_start(frame_start),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .frame_end_good(frame_end_good),
    .frame_abort(frame_abort),
    .host_lock(host_lock),
    .readable_slot(ref_readable_slot),
    .handed_over(ref_handed_over),
    .handover_count(ref_handover_count),
    .host_request(host_request),
    .host_write(host_write),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_read_valid(ref_host_read_valid),
    .host_read_data(ref_host_read_data),
    .\u_sram.u_macro_A_CLK (ref_sram_clk),
    .\u_sram.u_macro_A_MEN (ref_sram_enable),
    .\u_sram.u_macro_A_WEN (ref_sram_write),
    .\u_sram.u_macro_A_ADDR (ref_sram_address),
    .\u_sram.u_macro_A_DIN (ref_sram_write_data),
    .\u_sram.u_macro_A_DOUT (sram_read_data)
  );

  cbg_capture u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .frame_start(frame_start),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .frame_end_good(frame_end_good),
    .frame_abort(frame_abort),
    .host_lock(host_lock),
    .readable_slot(new_readable_slot),
    .handed_over(new_handed_over),
    .handover_count(new_handover_count),
    .host_request(host_request),
    .host_write(host_write),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_read_valid(new_host_read_valid),
    .host_read_data(new_host_read_data),
    .\u_sram.u_macro_A_CLK (new_sram_clk),
    .\u_sram.u_macro_A_MEN (new_sram_enable),
    .\u_sram.u_macro_A_WEN (new_sram_write),
    .\u_sram.u_macro_A_ADDR (new_sram_address),
    .\u_sram.u_macro_A_DIN (new_sram_write_data),
    .\u_sram.u_macro_A_DOUT (sram_read_data)
  );

  // Start in reset and toggle the clock every step
  reg started = 1'b0;
  reg clk_last = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_last <= clk;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (clk != clk_last);
    end
  end

  // Sample the macro pins before each clock edge
  reg        ref_sram_clk_last = 1'b0;
  reg        ref_sram_enable_last;
  reg        ref_sram_write_last;
  reg [8:0]  ref_sram_address_last;
  reg [31:0] ref_sram_write_data_last;
  reg        new_sram_clk_last = 1'b0;
  reg        new_sram_enable_last;
  reg        new_sram_write_last;
  reg [8:0]  new_sram_address_last;
  reg [31:0] new_sram_write_data_last;

  always @($global_clock) begin
    ref_sram_clk_last <= ref_sram_clk;
    ref_sram_enable_last <= ref_sram_enable;
    ref_sram_write_last <= ref_sram_write;
    ref_sram_address_last <= ref_sram_address;
    ref_sram_write_data_last <= ref_sram_write_data;
    new_sram_clk_last <= new_sram_clk;
    new_sram_enable_last <= new_sram_enable;
    new_sram_write_last <= new_sram_write;
    new_sram_address_last <= new_sram_address;
    new_sram_write_data_last <= new_sram_write_data;
  end

  wire ref_access = ref_sram_clk && !ref_sram_clk_last && ref_sram_enable_last;
  wire new_access = new_sram_clk && !new_sram_clk_last && new_sram_enable_last;

  // Compare the accesses of both macros
  always @(*) begin
    if (started) begin
      assert (new_access == ref_access);
      if (ref_access) begin
        assert (new_sram_write_last == ref_sram_write_last);
        assert (new_sram_address_last == ref_sram_address_last);
        assert (new_sram_write_data_last == ref_sram_write_data_last);
      end
    end
  end

  // Compare every output in every step
  always @(*) begin
    assert (new_readable_slot == ref_readable_slot);
    assert (new_handed_over == ref_handed_over);
    assert (new_handover_count == ref_handover_count);
    assert (new_host_read_valid == ref_host_read_valid);
    assert (new_host_read_data == ref_host_read_data);
  end

endmodule
