// Relay merge equivalence miter

module cbg_relay_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  active_next,
  input logic [15:0] rly_stream,
  input logic [15:0] rly_ok,
  input logic        slot_start,
  input logic [1:0]  announced_segment,
  input logic        announced_startup_mode,
  input logic [3:0]  announced_owner,
  input logic        announced_owner_valid,
  input logic [3:0]  up_request,
  input logic [31:0] up_data,
  input logic [3:0]  up_valid,
  input logic [3:0]  read_outstanding
);

  // Partition active flags of cbg_clkrst, from any next value
  reg [3:0] part_active;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_active <= 4'd0;
    end else begin
      part_active <= active_next;
    end
  end

  // Current slot registers of cbg_schedule at dbf537d, reset to the NIT in startup mode
  reg [1:0] current_segment;
  reg       current_startup_mode;
  reg [3:0] current_owner;
  reg       current_owner_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_segment <= 2'd3;
      current_startup_mode <= 1'b1;
      current_owner <= 4'd0;
      current_owner_valid <= 1'b0;
    end else if (slot_start) begin
      current_segment <= announced_segment;
      current_startup_mode <= announced_startup_mode;
      current_owner <= announced_owner;
      current_owner_valid <= announced_owner_valid;
    end
  end

  // Reference and new merge
  wire        old_rly_in_data;
  wire        old_rly_in_en;
  wire [3:0]  old_rly_in_src;
  wire [3:0]  old_up_grant;
  wire        old_resp_valid;
  wire [1:0]  old_resp_part;
  wire [31:0] old_resp_data;
  wire        old_fault_valid;
  wire [3:0]  old_fault_branch;
  wire        old_fault_origin;
  wire        old_sync_valid;
  wire        old_sync_startup;
  wire        old_sync_sync;
  wire [10:0] old_sync_frame_id;
  wire [5:0]  old_sync_cycle;
  wire [15:0] old_sync_age;

  wire        new_rly_in_data;
  wire        new_rly_in_en;
  wire [3:0]  new_rly_in_src;
  wire [3:0]  new_up_grant;
  wire        new_resp_valid;
  wire [1:0]  new_resp_part;
  wire [31:0] new_resp_data;
  wire        new_fault_valid;
  wire [3:0]  new_fault_branch;
  wire        new_fault_origin;
  wire        new_sync_valid;
  wire        new_sync_startup;
  wire        new_sync_sync;
  wire [10:0] new_sync_frame_id;
  wire [5:0]  new_sync_cycle;
  wire [15:0] new_sync_age;

  cbg_relay_old u_old (
    .clk(clk),
    .rst_n(rst_n),
    .part_active(part_active),
    .rly_stream(rly_stream),
    .rly_ok(rly_ok),
    .current_segment(current_segment),
    .current_startup_mode(current_startup_mode),
    .current_owner(current_owner),
    .current_owner_valid(current_owner_valid),
    .rly_in_data(old_rly_in_data),
    .rly_in_en(old_rly_in_en),
    .rly_in_src(old_rly_in_src),
    .up_request(up_request),
    .up_grant(old_up_grant),
    .up_data(up_data),
    .up_valid(up_valid),
    .read_outstanding(read_outstanding),
    .resp_valid(old_resp_valid),
    .resp_part(old_resp_part),
    .resp_data(old_resp_data),
    .fault_valid(old_fault_valid),
    .fault_branch(old_fault_branch),
    .fault_origin(old_fault_origin),
    .sync_valid(old_sync_valid),
    .sync_startup(old_sync_startup),
    .sync_sync(old_sync_sync),
    .sync_frame_id(old_sync_frame_id),
    .sync_cycle(old_sync_cycle),
    .sync_age(old_sync_age)
  );

  cbg_relay u_new (
    .clk(clk),
    .rst_n(rst_n),
    .part_active(part_active),
    .part_active_next(active_next),
    .rly_stream(rly_stream),
    .rly_ok(rly_ok),
    .slot_start(slot_start),
    .announced_segment(announced_segment),
    .announced_startup_mode(announced_startup_mode),
    .announced_owner(announced_owner),
    .announced_owner_valid(announced_owner_valid),
    .rly_in_data(new_rly_in_data),
    .rly_in_en(new_rly_in_en),
    .rly_in_src(new_rly_in_src),
    .up_request(up_request),
    .up_grant(new_up_grant),
    .up_data(up_data),
    .up_valid(up_valid),
    .read_outstanding(read_outstanding),
    .resp_valid(new_resp_valid),
    .resp_part(new_resp_part),
    .resp_data(new_resp_data),
    .fault_valid(new_fault_valid),
    .fault_branch(new_fault_branch),
    .fault_origin(new_fault_origin),
    .sync_valid(new_sync_valid),
    .sync_startup(new_sync_startup),
    .sync_sync(new_sync_sync),
    .sync_frame_id(new_sync_frame_id),
    .sync_cycle(new_sync_cycle),
    .sync_age(new_sync_age)
  );

  // Start from reset
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Compare every output in every cycle
  always @(*) begin
    assert (new_rly_in_data == old_rly_in_data);
    assert (new_rly_in_en == old_rly_in_en);
    assert (new_rly_in_src == old_rly_in_src);
    assert (new_up_grant == old_up_grant);
    assert (new_resp_valid == old_resp_valid);
    assert (new_resp_part == old_resp_part);
    assert (new_resp_data == old_resp_data);
    assert (new_fault_valid == old_fault_valid);
    assert (new_fault_branch == old_fault_branch);
    assert (new_fault_origin == old_fault_origin);
    assert (new_sync_valid == old_sync_valid);
    assert (new_sync_startup == old_sync_startup);
    assert (new_sync_sync == old_sync_sync);
    assert (new_sync_frame_id == old_sync_frame_id);
    assert (new_sync_cycle == old_sync_cycle);
    assert (new_sync_age == old_sync_age);
  end

endmodule
