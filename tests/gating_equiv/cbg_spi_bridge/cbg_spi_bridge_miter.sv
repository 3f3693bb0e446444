// SPI bridge equivalence miter

module cbg_spi_bridge_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        hold_rst_n,
  input logic        request,
  input logic        request_write,
  input logic [15:0] request_address,
  input logic [31:0] request_data,
  input logic [31:0] reg_read_data,
  input logic        sched_ack,
  input logic [31:0] sched_read_data,
  input logic [3:0]  part_active,
  input logic        resp_valid,
  input logic [1:0]  resp_part,
  input logic [31:0] resp_data,
  input logic        qwrite_valid,
  input logic [1:0]  qwrite_part,
  input logic [3:0]  qwrite_data,
  input logic [3:0]  qwrite_pending,
  input logic        standby_request,
  input logic        relay_active
);

  // Toggle the clock at every step and start with both resets asserted
  logic started = 1'b0;
  logic clk_previous = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_previous <= clk;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
      assume (!hold_rst_n);
    end else begin
      assume (clk != clk_previous);
    end
  end

  // Reference and gated bridge
  logic        ref_ack;
  logic [31:0] ref_ack_data;
  logic        ref_ack_refused;
  logic        ref_ack_refused_stopped;
  logic        ref_ack_refused_late;
  logic [3:0]  ref_part_open;
  logic        ref_core_ready;
  logic        ref_reg_read;
  logic        ref_reg_write;
  logic [7:0]  ref_reg_address;
  logic [15:0] ref_reg_write_data;
  logic        ref_sched_request;
  logic        ref_sched_write;
  logic [10:0] ref_sched_address;
  logic [31:0] ref_sched_write_data;
  logic [7:0]  ref_req_data;
  logic [3:0]  ref_req_valid;
  logic [3:0]  ref_read_outstanding;
  logic        ref_qwrite_done;
  logic        ref_core_quiet;

  logic        new_ack;
  logic [31:0] new_ack_data;
  logic        new_ack_refused;
  logic        new_ack_refused_stopped;
  logic        new_ack_refused_late;
  logic [3:0]  new_part_open;
  logic        new_core_ready;
  logic        new_reg_read;
  logic        new_reg_write;
  logic        new_reg_write_next;
  logic [7:0]  new_reg_address;
  logic [15:0] new_reg_write_data;
  logic        new_sched_request;
  logic        new_sched_write;
  logic [10:0] new_sched_address;
  logic [31:0] new_sched_write_data;
  logic [7:0]  new_req_data;
  logic [3:0]  new_req_valid;
  logic [3:0]  new_read_outstanding;
  logic        new_qwrite_done;
  logic        new_core_quiet;

  cbg_spi_bridge_ref u_ref (
    .clk(clk),
    .rst_n(rst_n),
    .hold_rst_n(hold_rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .ack(ref_ack),
    .ack_data(ref_ack_data),
    .ack_refused(ref_ack_refused),
    .ack_refused_stopped(ref_ack_refused_stopped),
    .ack_refused_late(ref_ack_refused_late),
    .part_open(ref_part_open),
    .core_ready(ref_core_ready),
    .reg_read(ref_reg_read),
    .reg_write(ref_reg_write),
    .reg_address(ref_reg_address),
    .reg_write_data(ref_reg_write_data),
    .reg_read_data(reg_read_data),
    .sched_request(ref_sched_request),
    .sched_write(ref_sched_write),
    .sched_address(ref_sched_address),
    .sched_write_data(ref_sched_write_data),
    .sched_ack(sched_ack),
    .sched_read_data(sched_read_data),
    .part_active(part_active),
    .req_data(ref_req_data),
    .req_valid(ref_req_valid),
    .read_outstanding(ref_read_outstanding),
    .resp_valid(resp_valid),
    .resp_part(resp_part),
    .resp_data(resp_data),
    .qwrite_valid(qwrite_valid),
    .qwrite_part(qwrite_part),
    .qwrite_data(qwrite_data),
    .qwrite_done(ref_qwrite_done),
    .qwrite_pending(qwrite_pending),
    .standby_request(standby_request),
    .relay_active(relay_active),
    .core_quiet(ref_core_quiet)
  );

  cbg_spi_bridge u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .hold_rst_n(hold_rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .ack(new_ack),
    .ack_data(new_ack_data),
    .ack_refused(new_ack_refused),
    .ack_refused_stopped(new_ack_refused_stopped),
    .ack_refused_late(new_ack_refused_late),
    .part_open(new_part_open),
    .core_ready(new_core_ready),
    .reg_read(new_reg_read),
    .reg_write(new_reg_write),
    .reg_write_next(new_reg_write_next),
    .reg_address(new_reg_address),
    .reg_write_data(new_reg_write_data),
    .reg_read_data(reg_read_data),
    .sched_request(new_sched_request),
    .sched_write(new_sched_write),
    .sched_address(new_sched_address),
    .sched_write_data(new_sched_write_data),
    .sched_ack(sched_ack),
    .sched_read_data(sched_read_data),
    .part_active(part_active),
    .req_data(new_req_data),
    .req_valid(new_req_valid),
    .read_outstanding(new_read_outstanding),
    .resp_valid(resp_valid),
    .resp_part(resp_part),
    .resp_data(resp_data),
    .qwrite_valid(qwrite_valid),
    .qwrite_part(qwrite_part),
    .qwrite_data(qwrite_data),
    .qwrite_done(new_qwrite_done),
    .qwrite_pending(qwrite_pending),
    .standby_request(standby_request),
    .relay_active(relay_active),
    .core_quiet(new_core_quiet)
  );

  // Compare every output in every step
  always @(*) begin
    assert (new_ack == ref_ack);
    assert (new_ack_data == ref_ack_data);
    assert (new_ack_refused == ref_ack_refused);
    assert (new_ack_refused_stopped == ref_ack_refused_stopped);
    assert (new_ack_refused_late == ref_ack_refused_late);
    assert (new_part_open == ref_part_open);
    assert (new_core_ready == ref_core_ready);
    assert (new_reg_read == ref_reg_read);
    assert (new_reg_write == ref_reg_write);
    assert (new_reg_address == ref_reg_address);
    assert (new_reg_write_data == ref_reg_write_data);
    assert (new_sched_request == ref_sched_request);
    assert (new_sched_write == ref_sched_write);
    assert (new_sched_address == ref_sched_address);
    assert (new_sched_write_data == ref_sched_write_data);
    assert (new_req_data == ref_req_data);
    assert (new_req_valid == ref_req_valid);
    assert (new_read_outstanding == ref_read_outstanding);
    assert (new_qwrite_done == ref_qwrite_done);
    assert (new_core_quiet == ref_core_quiet);
  end

  // The register file's proof assumes that reg_write follows the early write strobe by one cycle and that the
  // address does not change in that cycle, so check both here.
  logic       write_next_held;
  logic [7:0] address_held;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_next_held <= 1'b0;
      address_held <= 8'd0;
    end else begin
      write_next_held <= new_reg_write_next;
      address_held <= new_reg_address;
    end
  end

  always @(*) begin
    assert (new_reg_write == write_next_held);
    if (write_next_held) begin
      assert (new_reg_address == address_held);
    end
  end

endmodule
