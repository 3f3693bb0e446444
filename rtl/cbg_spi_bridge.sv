// SPI bridge on the core clock

module cbg_spi_bridge
  import cbg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold_rst_n,
  input  logic        scan_en,

  // SPI handshake, payload held by the SCK side
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        ack,
  output logic [31:0] ack_data,
  output logic        ack_refused,
  output logic        ack_refused_stopped,
  output logic        ack_refused_late,
  output logic [3:0]  part_open,
  output logic        core_ready,

  // chip registers
  output logic        reg_read,
  output logic        reg_write,
  output logic        reg_write_next,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [31:0] reg_read_data,

  // schedule
  output logic        sched_request,
  output logic        sched_write,
  output logic [10:0] sched_address,
  output logic [31:0] sched_write_data,
  input  logic        sched_ack,
  input  logic [31:0] sched_read_data,

  // partition requests
  input  logic [3:0]  part_active,
  output logic [7:0]  req_data,
  output logic [3:0]  req_valid,
  output logic [3:0]  read_outstanding,
  input  logic        resp_valid,
  input  logic [1:0]  resp_part,
  input  logic [31:0] resp_data,

  // quarantine writes
  input  logic        qwrite_valid,
  input  logic [1:0]  qwrite_part,
  input  logic [3:0]  qwrite_data,
  output logic        qwrite_done,
  input  logic [3:0]  qwrite_pending,

  // standby
  input  logic        standby_request,
  input  logic        relay_active,
  output logic        core_quiet
);

  // The partition answers within 40 cycles and the relay adds 2, so 44 leaves a margin.
  localparam logic [5:0] RESPONSE_LIMIT = 6'd44;

  typedef enum logic [2:0] {
    BRIDGE_IDLE     = 3'd0,
    BRIDGE_DECODE   = 3'd1,
    BRIDGE_REGISTER = 3'd2,
    BRIDGE_SCHEDULE = 3'd3,
    BRIDGE_SEND     = 3'd4,
    BRIDGE_RESPONSE = 3'd5,
    BRIDGE_ACK      = 3'd6
  } bridge_state_t;

  bridge_state_t state;
  logic          request_seen;
  logic          armed;
  logic          access_write;
  logic [15:0]   access_address;
  logic [31:0]   access_data;
  logic [1:0]    access_part;
  logic          register_wait;
  logic [5:0]    response_count;

  // The request synchronizer resets to 1, so a request left over from before a core reset is never mistaken for a new one.
  cbg_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  // open partitions to the host
  logic [3:0] quarantine_written;

  // A partition is opened only after the guardian's first QUARANTINE write, which must reach it before any host request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarantine_written <= 4'd0;
      part_open <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (!part_active[p]) begin
          quarantine_written[p] <= 1'b0;
        end else if (qwrite_done && (qwrite_part == 2'(p))) begin
          quarantine_written[p] <= 1'b1;
        end
      end
      part_open <= quarantine_written & part_active;
    end
  end

  // classify the address
  logic is_register;
  logic is_schedule;
  logic is_partition;
  logic is_quarantine;

  assign is_register = (access_address[15:8] == 8'd0);
  assign is_schedule = (access_address[15:11] == REG_SCHEDULE[15:11]);
  assign is_partition = (access_address[15:14] == REG_PARTITION[15:14]);
  assign is_quarantine = (access_address[11:0] == PREG_QUARANTINE);

  // share the request bus
  logic [39:0] beat_queue;
  logic [2:0]  beats_left;
  logic [1:0]  sender_part;
  logic        sender_busy;
  logic        sender_last;
  logic        sender_guardian;
  logic        host_started;
  logic        host_waiting;
  logic        host_skipped;
  logic        bus_free;
  logic        start_guardian;
  logic        start_host;
  logic        drop_guardian;

  assign sender_busy = (beats_left != 3'd0);
  assign sender_last = (beats_left == 3'd1);
  assign bus_free = !sender_busy && !qwrite_done;
  assign host_waiting = (state == BRIDGE_SEND) && !host_started && part_open[access_part];

  // The guardian goes first, but a waiting host access lets at most one quarantine write pass.
  assign drop_guardian = qwrite_valid && !part_active[qwrite_part] && bus_free;
  assign start_guardian = qwrite_valid && part_active[qwrite_part] && bus_free && !(host_waiting && host_skipped);
  assign start_host = host_waiting && !qwrite_pending[access_part] && bus_free && !start_guardian && !drop_guardian;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 4'd0;
      qwrite_done <= 1'b0;
    end else begin
      qwrite_done <= 1'b0;
      req_valid <= 4'd0;
      if (start_guardian) begin
        req_valid[qwrite_part] <= 1'b1;
      end else if (drop_guardian) begin
        qwrite_done <= 1'b1;
      end else if (start_host) begin
        req_valid[access_part] <= 1'b1;
      end else if (sender_busy) begin
        req_valid[sender_part] <= 1'b1;
        qwrite_done <= sender_guardian && sender_last;
      end
    end
  end

  // load the beats at a start and shift them out
  logic sender_start;
  logic sender_load;
  logic sender_start_clk;
  logic sender_load_clk;

  assign sender_start = start_guardian || start_host;
  assign sender_load = sender_start || sender_busy;

  cbg_clock_gate u_sender_start_gate (
    .clk(clk),
    .enable(sender_start),
    .test_enable(scan_en),
    .gated_clk(sender_start_clk)
  );

  cbg_clock_gate u_sender_load_gate (
    .clk(clk),
    .enable(sender_load),
    .test_enable(scan_en),
    .gated_clk(sender_load_clk)
  );

  always_ff @(posedge sender_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      sender_part <= 2'd0;
      sender_guardian <= 1'b0;
      host_skipped <= 1'b0;
    end else if (start_guardian) begin
      sender_part <= qwrite_part;
      sender_guardian <= 1'b1;
      host_skipped <= host_waiting;
    end else begin
      sender_part <= access_part;
      sender_guardian <= 1'b0;
      host_skipped <= 1'b0;
    end
  end

  always_ff @(posedge sender_load_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_queue <= 40'd0;
      beats_left <= 3'd0;
      req_data <= 8'd0;
    end else if (start_guardian) begin
      req_data <= {REQ_WRITE, 2'b00, PREG_QUARANTINE[11:8]};
      beat_queue <= {PREG_QUARANTINE[7:0], 28'd0, qwrite_data};
      beats_left <= 3'd5;
    end else if (start_host) begin
      req_data <= {access_write ? REQ_WRITE : REQ_READ, 2'b00, access_address[11:8]};
      beat_queue <= {access_address[7:0], access_data};
      beats_left <= access_write ? 3'd5 : 3'd1;
    end else begin
      req_data <= beat_queue[39:32];
      beat_queue <= {beat_queue[31:0], 8'd0};
      beats_left <= beats_left - 3'd1;
    end
  end

  // decide when and how an access ends
  logic        finish;
  logic [31:0] finish_data;
  logic        finish_refused;
  logic        finish_stopped;
  logic        finish_late;
  logic        response_match;

  assign response_match = resp_valid && (resp_part == access_part);

  always_comb begin
    finish = 1'b0;
    finish_data = 32'd0;
    finish_refused = 1'b0;
    finish_stopped = 1'b0;
    finish_late = 1'b0;
    case (state)
      BRIDGE_DECODE: begin
        if (is_partition && !part_open[access_part]) begin
          finish = 1'b1;
          finish_refused = 1'b1;
          finish_stopped = 1'b1;
        end else if (is_partition && access_write && is_quarantine) begin
          finish = 1'b1;
          finish_refused = 1'b1;
        end else if (!is_register && !is_schedule && !is_partition) begin
          finish = 1'b1;
        end
      end
      BRIDGE_REGISTER: begin
        finish = register_wait;
        finish_data = access_write ? 32'd0 : reg_read_data;
      end
      BRIDGE_SCHEDULE: begin
        finish = sched_ack;
        finish_data = access_write ? 32'd0 : sched_read_data;
      end
      BRIDGE_SEND: begin
        if (!host_started && !part_open[access_part]) begin
          finish = 1'b1;
          finish_refused = 1'b1;
          finish_stopped = 1'b1;
        end else if (host_started && sender_last && !sender_guardian && access_write) begin
          finish = 1'b1;
        end
      end
      BRIDGE_RESPONSE: begin
        if (response_match) begin
          finish = 1'b1;
          finish_data = resp_data;
        end else if (!part_active[access_part]) begin
          finish = 1'b1;
          finish_refused = 1'b1;
          finish_stopped = 1'b1;
        end else if (response_count == RESPONSE_LIMIT) begin
          finish = 1'b1;
          finish_refused = 1'b1;
          finish_late = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // A write that starts standby is answered after the core reset, because SCK stops with the frame. The answer therefore lives on the chip reset.
  logic finish_clk;

  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      ack <= 1'b0;
    end else if (finish) begin
      ack <= 1'b1;
    end else if ((state == BRIDGE_IDLE) && !request_seen) begin
      ack <= 1'b0;
    end
  end

  cbg_clock_gate u_finish_gate (
    .clk(clk),
    .enable(finish),
    .test_enable(scan_en),
    .gated_clk(finish_clk)
  );

  always_ff @(posedge finish_clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      ack_data <= 32'd0;
      ack_refused <= 1'b0;
      ack_refused_stopped <= 1'b0;
      ack_refused_late <= 1'b0;
    end else begin
      ack_data <= finish_data;
      ack_refused <= finish_refused;
      ack_refused_stopped <= finish_stopped;
      ack_refused_late <= finish_late;
    end
  end

  // pass the held access to the register and schedule ports
  assign reg_address = access_address[7:0];
  assign reg_write_data = access_data[15:0];
  assign sched_write = access_write;
  assign sched_address = access_address[10:0];
  assign sched_write_data = access_data;

  // take the held request from the SCK side
  logic accept;
  logic accept_clk;

  assign accept = (state == BRIDGE_IDLE) && request_seen && armed;

  cbg_clock_gate u_accept_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(accept_clk)
  );

  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= 16'd0;
      access_data <= 32'd0;
      access_part <= 2'd0;
    end else begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
      access_part <= request_address[13:12];
    end
  end

  // The register file decodes its write address a cycle ahead from this strobe.
  assign reg_write_next = (state == BRIDGE_DECODE) && !finish && is_register && access_write;

  // serve one host access at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BRIDGE_IDLE;
      armed <= 1'b0;
      register_wait <= 1'b0;
      host_started <= 1'b0;
      reg_read <= 1'b0;
      reg_write <= 1'b0;
      sched_request <= 1'b0;
      read_outstanding <= 4'd0;
    end else begin
      reg_read <= 1'b0;
      reg_write <= reg_write_next;
      case (state)
        // serve a request only after it was seen low
        BRIDGE_IDLE: begin
          if (!request_seen) begin
            armed <= 1'b1;
          end
          if (request_seen && armed) begin
            state <= BRIDGE_DECODE;
          end
        end

        BRIDGE_DECODE: begin
          if (finish) begin
            state <= BRIDGE_ACK;
          end else if (is_register) begin
            reg_read <= !access_write;
            register_wait <= 1'b0;
            state <= BRIDGE_REGISTER;
          end else if (is_schedule) begin
            sched_request <= 1'b1;
            state <= BRIDGE_SCHEDULE;
          end else begin
            host_started <= 1'b0;
            state <= BRIDGE_SEND;
          end
        end

        BRIDGE_REGISTER: begin
          register_wait <= 1'b1;
          if (finish) begin
            state <= BRIDGE_ACK;
          end
        end

        BRIDGE_SCHEDULE: begin
          if (finish) begin
            sched_request <= 1'b0;
            state <= BRIDGE_ACK;
          end
        end

        BRIDGE_SEND: begin
          if (start_host) begin
            host_started <= 1'b1;
          end
          if (finish) begin
            state <= BRIDGE_ACK;
          end else if (host_started && sender_last && !sender_guardian) begin
            read_outstanding[access_part] <= 1'b1;
            state <= BRIDGE_RESPONSE;
          end
        end

        BRIDGE_RESPONSE: begin
          if (finish) begin
            read_outstanding <= 4'd0;
            state <= BRIDGE_ACK;
          end
        end

        BRIDGE_ACK: begin
          if (!request_seen) begin
            state <= BRIDGE_IDLE;
          end
        end

        default: begin
          state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // count the cycles of a partition read
  logic response_step;
  logic response_clk;

  assign response_step = (state == BRIDGE_SEND) || (state == BRIDGE_RESPONSE);

  cbg_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_step),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_count <= 6'd0;
    end else if (state == BRIDGE_SEND) begin
      response_count <= 6'd0;
    end else begin
      response_count <= response_count + 6'd1;
    end
  end

  // report ready and quiet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      core_quiet <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      core_quiet <= standby_request && !relay_active && ((state == BRIDGE_IDLE) || (state == BRIDGE_ACK)) && !sender_busy;
    end
  end

endmodule
