// Frame capture for two branches

module cbg_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // decoded bytes
  input  logic [1:0]       frame_start,
  input  logic [1:0]       byte_valid,
  input  logic [1:0][7:0]  byte_data,
  input  logic [1:0]       frame_end_good,
  input  logic [1:0]       frame_abort,

  // slot state
  input  logic [1:0]       host_lock,
  output logic [1:0]       readable_slot,
  output logic [1:0]       handed_over,
  output logic [1:0][15:0] handover_count,

  // host access
  input  logic             host_request,
  input  logic             host_write,
  input  logic [8:0]       host_address,
  input  logic [31:0]      host_write_data,
  output logic             host_read_valid,
  output logic [31:0]      host_read_data
);

  logic [1:0]       writing;
  logic [1:0]       write_pending;
  logic [1:0][6:0]  write_word;
  logic [1:0][31:0] write_data;
  logic [1:0]       end_pending;
  logic [1:0]       grant_branch;

  logic        host_pending;
  logic        host_waited;
  logic        host_pending_write;
  logic [8:0]  host_pending_address;
  logic [31:0] host_pending_data;
  logic        grant_host;
  logic        read_issued;

  logic        host_clk;
  logic        sram_clk;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;

  for (genvar b = 0; b < 2; b++) begin : g_branch
    logic [1:0]  byte_index;
    logic [7:0]  word_index;
    logic [31:0] word_buffer;
    logic [6:0]  queued_word;
    logic [31:0] queued_data;
    logic        slot;
    logic        slot_handed;
    logic [15:0] slot_count;
    logic [31:0] buffer_next;
    logic        word_done;
    logic        byte_taken;
    logic        frame_closing;
    logic        last_word;
    logic        pack_load;
    logic        word_load;
    logic        queue_load;
    logic        handover;
    logic        pack_clk;
    logic        word_clk;
    logic        queue_clk;
    logic        handover_clk;

    // place the byte, first byte in the top lane
    assign byte_taken = writing[b] && byte_valid[b] && !word_index[7];
    always_comb begin
      buffer_next = word_buffer;
      case (byte_index)
        2'd0: buffer_next[31:24] = byte_data[b];
        2'd1: buffer_next[23:16] = byte_data[b];
        2'd2: buffer_next[15:8] = byte_data[b];
        default: buffer_next[7:0] = byte_data[b];
      endcase
    end
    assign word_done = byte_taken && (byte_index == 2'd3);

    // A frame end or abort in the cycle of a byte drops the byte.
    assign frame_closing = frame_end_good[b] || frame_abort[b];
    assign pack_load = frame_start[b] || (byte_taken && !frame_closing);
    assign word_load = frame_start[b] || (word_done && !frame_closing);

    // track the frame being written
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        writing[b] <= 1'b0;
      end else if (frame_start[b]) begin
        writing[b] <= 1'b1;
      end else if (frame_closing) begin
        writing[b] <= 1'b0;
      end
    end

    // pack bytes into words
    cbg_clock_gate u_pack_gate (
      .clk(clk),
      .enable(pack_load),
      .test_enable(scan_en),
      .gated_clk(pack_clk)
    );

    always_ff @(posedge pack_clk or negedge rst_n) begin
      if (!rst_n) begin
        byte_index <= 2'd0;
        word_buffer <= 32'd0;
      end else if (frame_start[b] || word_done) begin
        byte_index <= 2'd0;
        word_buffer <= 32'd0;
      end else begin
        byte_index <= byte_index + 2'd1;
        word_buffer <= buffer_next;
      end
    end

    // count the words of the frame
    cbg_clock_gate u_word_gate (
      .clk(clk),
      .enable(word_load),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_index <= 8'd0;
      end else if (frame_start[b]) begin
        word_index <= 8'd0;
      end else begin
        word_index <= word_index + 8'd1;
      end
    end

    // queue full words and the last partial word
    assign last_word = writing[b] && frame_end_good[b] && byte_index != 2'd0 && !word_index[7];
    assign queue_load = word_done || last_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pending[b] <= 1'b0;
      end else if (queue_load) begin
        write_pending[b] <= 1'b1;
      end else if (grant_branch[b]) begin
        write_pending[b] <= 1'b0;
      end
    end

    cbg_clock_gate u_queue_gate (
      .clk(clk),
      .enable(queue_load),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        queued_word <= 7'd0;
        queued_data <= 32'd0;
      end else begin
        queued_word <= word_index[6:0];
        queued_data <= word_done ? buffer_next : word_buffer;
      end
    end

    assign write_word[b] = queued_word;
    assign write_data[b] = queued_data;

    // hand the slot over once its last word is written
    assign handover = !(writing[b] && frame_end_good[b]) && end_pending[b] && !write_pending[b] && !host_lock[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        end_pending[b] <= 1'b0;
      end else if (writing[b] && frame_end_good[b]) begin
        end_pending[b] <= 1'b1;
      end else if (end_pending[b] && !write_pending[b]) begin
        end_pending[b] <= 1'b0;
      end
    end

    cbg_clock_gate u_handover_gate (
      .clk(clk),
      .enable(handover),
      .test_enable(scan_en),
      .gated_clk(handover_clk)
    );

    always_ff @(posedge handover_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= 1'b0;
        slot_handed <= 1'b0;
        slot_count <= 16'd0;
      end else begin
        slot <= !slot;
        slot_handed <= 1'b1;
        slot_count <= slot_count + 16'd1;
      end
    end

    assign readable_slot[b] = slot;
    assign handed_over[b] = slot_handed;
    assign handover_count[b] = slot_count;
  end

  // hold the host request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_waited <= 1'b0;
    end else if (host_request) begin
      host_pending <= 1'b1;
      host_waited <= 1'b0;
    end else if (grant_host) begin
      host_pending <= 1'b0;
      host_waited <= 1'b0;
    end else if (host_pending) begin
      host_waited <= 1'b1;
    end
  end

  cbg_clock_gate u_host_gate (
    .clk(clk),
    .enable(host_request),
    .test_enable(scan_en),
    .gated_clk(host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending_write <= 1'b0;
      host_pending_address <= 9'd0;
      host_pending_data <= 32'd0;
    end else begin
      host_pending_write <= host_write;
      host_pending_address <= host_address;
      host_pending_data <= host_write_data;
    end
  end

  // A capture write goes ahead of the host, but a host request that has already waited a cycle goes
  // ahead of the second branch's write, so the host never waits more than one cycle.
  assign grant_host = host_pending && (host_waited || write_pending == 2'b00);
  assign grant_branch[0] = write_pending[0] && !grant_host;
  assign grant_branch[1] = write_pending[1] && !write_pending[0] && !grant_host;

  // drive the SRAM port
  always_comb begin
    sram_enable = grant_host || grant_branch[0] || grant_branch[1];
    sram_write = 1'b1;
    sram_address = {1'b0, !readable_slot[0], write_word[0]};
    sram_write_data = write_data[0];
    if (grant_host) begin
      sram_write = host_pending_write;
      sram_address = host_pending_address;
      sram_write_data = host_pending_data;
    end else if (grant_branch[1]) begin
      sram_address = {1'b1, !readable_slot[1], write_word[1]};
      sram_write_data = write_data[1];
    end
  end

  // The macro still draws clock power while deselected, so its clock runs only for an access.
  cbg_clock_gate u_sram_gate (
    .clk(clk),
    .enable(sram_enable),
    .test_enable(scan_en),
    .gated_clk(sram_clk)
  );

  cbg_sram_512x32 u_sram (
    .clk(sram_clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // Read data is registered every cycle with no mux in front, because the slow-corner SRAM
  // clock-to-output leaves under 1.5 ns of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      host_read_valid <= 1'b0;
      host_read_data <= 32'd0;
    end else begin
      read_issued <= grant_host && !host_pending_write;
      host_read_valid <= read_issued;
      host_read_data <= sram_read_data;
    end
  end

endmodule
