// Chip clocks and resets

module cbg_clkrst (
  // pads
  input  logic       osc_in,
  input  logic       sck,
  input  logic       clk_wake,
  input  logic       scan_clk,
  input  logic       rst_n,
  input  logic       cs_n,
  input  logic       test_mode,

  // from the wake domain
  input  logic       core_run,
  input  logic       gate_open,

  // partition run bits and ready flags
  input  logic [3:0] part_run,
  input  logic [3:0] part_ready,

  // clocks
  output logic       clk_core,
  output logic       clk_spi,
  output logic       clk_wake_out,

  // resets
  output logic       core_rst_n,
  output logic       core_hold_rst_n,
  output logic       spi_rst_n,
  output logic       spi_frame_rst_n,
  output logic       wake_rst_n,

  // partition clock enables and resets
  output logic [3:0] part_clk_en,
  output logic [3:0] part_rst_n,
  output logic [3:0] part_active,
  output logic [3:0] part_active_next
);

  typedef enum logic [1:0] {
    PART_STARTING = 2'd0,
    PART_RUNNING  = 2'd1,
    PART_STOPPING = 2'd2,
    PART_STOPPED  = 2'd3
  } part_state_t;

  logic clk_free;
  logic free_rst_n;
  logic gate_enable;
  logic core_request_n;

  // select scan clock in test mode
  cbg_clock_mux u_core_clock_mux (
    .functional_clk(osc_in),
    .test_clk(scan_clk),
    .select_test(test_mode),
    .clk(clk_free)
  );

  cbg_clock_mux u_spi_clock_mux (
    .functional_clk(sck),
    .test_clk(scan_clk),
    .select_test(test_mode),
    .clk(clk_spi)
  );

  cbg_clock_mux u_wake_clock_mux (
    .functional_clk(clk_wake),
    .test_clk(scan_clk),
    .select_test(test_mode),
    .clk(clk_wake_out)
  );

  // synchronize gate enable on the free clock
  cbg_reset_sync u_free_reset_sync (
    .clk(clk_free),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(free_rst_n)
  );

  cbg_sync u_gate_sync (
    .clk(clk_free),
    .rst_n(free_rst_n),
    .d(gate_open),
    .q(gate_enable)
  );

  // gate the core clock chip-wide
  cbg_clock_gate u_chip_gate (
    .clk(clk_free),
    .enable(gate_enable),
    .test_enable(test_mode),
    .gated_clk(clk_core)
  );

  // release the core reset on the gated clock
  assign core_request_n = rst_n & (core_run | test_mode);

  cbg_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(core_request_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  // release the chip reset on the gated clock
  cbg_reset_sync u_hold_reset_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_hold_rst_n)
  );

  // release the wake and SPI resets
  cbg_reset_sync u_wake_reset_sync (
    .clk(clk_wake_out),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(wake_rst_n)
  );

  cbg_reset_sync u_spi_reset_sync (
    .clk(clk_spi),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(spi_rst_n)
  );

  // The frame logic is reset by CS_N itself. Its release is timed against SCK by the SPI input budget.
  assign spi_frame_rst_n = test_mode ? rst_n : ~cs_n;

  // sequence partition stop and restart
  for (genvar p = 0; p < 4; p++) begin : g_part
    part_state_t state;
    part_state_t next_state;
    logic        stop_wait;
    logic        reset_request_n;
    logic        clock_enable;
    logic        active_next;
    logic        active;

    always_comb begin
      next_state = state;
      case (state)
        PART_STARTING,
        PART_RUNNING: begin
          if (part_run[p]) begin
            next_state = PART_RUNNING;
          end else begin
            next_state = PART_STOPPING;
          end
        end
        PART_STOPPING: begin
          if (stop_wait) begin
            next_state = PART_STOPPED;
          end
        end
        default: begin
          if (part_run[p]) begin
            next_state = PART_STARTING;
          end
        end
      endcase
    end

    assign active_next = part_ready[p] && (next_state == PART_RUNNING);

    // stop with rst_n first, restart with clk_en first
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        state <= PART_STARTING;
        stop_wait <= 1'b0;
        reset_request_n <= 1'b0;
        clock_enable <= 1'b1;
        active <= 1'b0;
      end else begin
        state <= next_state;
        stop_wait <= (next_state == PART_STOPPING) && (state == PART_STOPPING);
        reset_request_n <= (next_state == PART_RUNNING);
        clock_enable <= (next_state != PART_STOPPED);
        active <= active_next;
      end
    end

    assign part_clk_en[p] = clock_enable;
    assign part_rst_n[p] = test_mode ? rst_n : reset_request_n;
    assign part_active[p] = active;
    assign part_active_next[p] = active_next;
  end

endmodule
