// Ilvaite-CBG own testbench: long schedule, blanking and channel idle, header faults that cut a relay, quarantined babbler,
// direction of a rate spread event at a RATE_CORR load

module cbg_chip_extra_tb;

  import cbg_pkg::*;
  import cbg_tb_pkg::*;

  // pins
  logic OSC_IN;
  logic CLK_WAKE;
  logic RST_N;
  wire  OSC_EN;
  wire  SCK;
  wire  CS_N;
  wire  MOSI;
  wire  MISO;
  wire  [15:0] RxD;
  wire  [15:0] TxD;
  wire  [15:0] TxEN_N;
  logic SCAN_CLK;
  logic SCAN_EN;
  logic TEST_MODE;

  cbg_chip dut (
    .OSC_IN(OSC_IN),
    .CLK_WAKE(CLK_WAKE),
    .RST_N(RST_N),
    .OSC_EN(OSC_EN),
    .SCK(SCK),
    .CS_N(CS_N),
    .MOSI(MOSI),
    .MISO(MISO),
    .RxD(RxD),
    .TxD(TxD),
    .TxEN_N(TxEN_N),
    .SCAN_CLK(SCAN_CLK),
    .SCAN_EN(SCAN_EN),
    .TEST_MODE(TEST_MODE)
  );

  for (genvar b = 0; b < BRANCHES; b++) begin : gen_branch
    cbg_node_model u_node (
      .branch(b),
      .txd(TxD[b]),
      .txen_n(TxEN_N[b]),
      .rxd(RxD[b])
    );
  end

  cbg_spi_host u_host (
    .sck(SCK),
    .cs_n(CS_N),
    .mosi(MOSI),
    .miso(MISO)
  );

  // run settings
  string test_name;
  real period_ns;
  real macrotick_ns;
  real oscillator_start_ns;
  int errors = 0;

  function automatic void note(string text);
    $display("[%10.3f us] %s: %s", $realtime / 1000.0, test_name, text);
  endfunction

  function automatic void fail(string text);
    $display("ERROR: [%10.3f us] %s: %s", $realtime / 1000.0, test_name, text);
    errors++;
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  // external oscillator, running only while OSC_EN is high
  initial begin
    real next_ns;
    OSC_IN = 1'b0;
    forever begin
      wait (OSC_EN == 1'b1);
      #(oscillator_start_ns);
      next_ns = $realtime;
      while (OSC_EN == 1'b1) begin
        OSC_IN = 1'b1;
        next_ns = next_ns + period_ns / 2.0;
        #(next_ns - $realtime);
        OSC_IN = 1'b0;
        next_ns = next_ns + period_ns / 2.0;
        #(next_ns - $realtime);
      end
    end
  end

  // always-on clock
  initial begin
    CLK_WAKE = 1'b0;
    #(37.0);
    forever begin
      CLK_WAKE = 1'b1;
      #(125.0);
      CLK_WAKE = 1'b0;
      #(125.0);
    end
  end

  // scan clock, only while TEST_MODE is high
  initial begin
    SCAN_CLK = 1'b0;
    forever begin
      while (TEST_MODE != 1'b1) @(TEST_MODE);
      while (TEST_MODE == 1'b1) begin
        #(20.0);
        SCAN_CLK = ~SCAN_CLK;
      end
      SCAN_CLK = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Branch pins

  // one entry per change of any TxEN_N or TxD
  typedef struct {
    real         time_ns;
    logic [15:0] enable_n;
    logic [15:0] level;
  } pin_sample_t;

  pin_sample_t pin_log[$];

  always @(TxEN_N or TxD) pin_log.push_back(pin_sample_t'{$realtime, TxEN_N, TxEN_N | TxD});

  // branches driven by the star at one time
  function automatic logic [15:0] driven_at(real time_ns);
    logic [15:0] enable_n;
    enable_n = 16'hFFFF;
    foreach (pin_log[i]) begin
      if (pin_log[i].time_ns > time_ns) break;
      enable_n = pin_log[i].enable_n;
    end
    return ~enable_n;
  endfunction

  // branches driven by the star at any time in a window
  function automatic logic [15:0] driven_in(real from_ns, real to_ns);
    logic [15:0] driven;
    driven = driven_at(from_ns);
    foreach (pin_log[i]) begin
      if (pin_log[i].time_ns >= to_ns) break;
      if (pin_log[i].time_ns > from_ns) driven |= ~pin_log[i].enable_n;
    end
    return driven;
  endfunction

  // runs in bits seen on one branch in a window, starting with its first change
  function automatic void seen_runs(int branch, real from_ns, real to_ns, ref int runs[$]);
    real edges[$];
    logic level;
    level = 1'b1;
    foreach (pin_log[i]) begin
      if (pin_log[i].time_ns >= to_ns) break;
      if (pin_log[i].level[branch] != level && pin_log[i].time_ns >= from_ns) edges.push_back(pin_log[i].time_ns);
      level = pin_log[i].level[branch];
    end
    edges_to_runs(edges, runs);
  endfunction

  function automatic bit same_runs(int a[$], int b[$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // SPI access

  // One process runs every frame, so the host task is expanded once.
  bit access_request = 1'b0;
  bit access_done = 1'b0;
  logic [7:0] access_command;
  logic [15:0] access_address;
  int access_words;
  int access_cut;
  logic [7:0] access_status;
  bit previous_counted = 1'b0;

  initial begin
    forever begin
      @(access_request);
      u_host.transfer(access_command, access_address, access_words, access_command == SPI_CMD_READ, access_cut,
                      access_status);
      if (access_status[1:0] != STATUS_MARKER)
        fail($sformatf("status byte %02h lacks the 01 marker", access_status));
      if (previous_counted && (!access_status[STATUS_ACCEPTED] || access_status[STATUS_REFUSED]))
        fail($sformatf("status %02h before the access to %04h: previous access not accepted", access_status,
                       access_address));
      previous_counted = (access_cut < 0);
      access_done = !access_done;
    end
  end

  task automatic host_frame(input logic [7:0] command, input logic [15:0] address, input int words, input int cut);
    access_command = command;
    access_address = address;
    access_words = words;
    access_cut = cut;
    access_request = !access_request;
    @(access_done);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] value);
    host_frame(SPI_CMD_READ, address, 1, -1);
    value = u_host.data[0];
  endtask

  function automatic logic [15:0] part_address(int partition, logic [11:0] address);
    return REG_PARTITION + 16'(partition * 16'h1000) + 16'(address);
  endfunction

  // ---------------------------------------------------------------------------
  // Cluster

  // A short macrotick lets the dynamic segment reach slot IDs above 256 within a few hundred microseconds.
  localparam int MACROTICK_CYCLES = 12;
  localparam int SLOT_MT = 130;
  localparam int STATIC_SLOTS = 5;
  localparam int ACTION_POINT_MT = 10;
  localparam int MINISLOT_MT = 5;
  localparam int LONG_MINISLOTS = 280;
  localparam int SYMBOL_WINDOW_MT = 10;
  localparam int NIT_MT = 150;

  // The long schedule needs slot IDs above 256; the other tests run a shorter dynamic segment.
  int minislots = LONG_MINISLOTS;

  function automatic int cycle_mt();
    return STATIC_SLOTS * SLOT_MT + minislots * MINISLOT_MT + SYMBOL_WINDOW_MT + NIT_MT;
  endfunction

  function automatic int slot_ids();
    return STATIC_SLOTS + minislots;
  endfunction
  localparam int CYCLE_BASE = 1;
  localparam int PAYLOAD_WORDS = 1;

  // owners
  localparam int STARTUP_FIRST = 0;
  localparam int STARTUP_SECOND = 9;
  localparam int FILTER_FOUR = 12;
  localparam int FILTER_ZERO = 13;
  localparam int GAP_SENDER = 8;
  localparam int DYNAMIC_FIRST = 4;
  localparam int DYNAMIC_SECOND = 5;
  localparam int HIGH_SENDER = 6;

  // Start each dynamic sender at least 11 bits after the relay to its own branch ends. The first dynamic frame
  // therefore waits two minislots, and three idle slots follow it.
  localparam int DYNAMIC_FIRST_SLOT = STATIC_SLOTS + 3;
  localparam int DYNAMIC_SECOND_SLOT = DYNAMIC_FIRST_SLOT + 4;
  localparam int HIGH_SLOT = 258;

  // cycles of the run, counted from the loading cycle
  localparam int SYNC_CYCLE = 3;
  localparam int LAST_CYCLE = 5;

  // babbles of the fault log sender, one more than the log holds
  localparam int BABBLE_FIRST_SLOT = 26;
  localparam int BABBLE_SPACING = 5;
  localparam int BABBLES = FAULT_LOG_DEPTH + 1;

  // a DTS past the 255-bit limit
  localparam int LONG_DTS_BITS = 300;

  real cluster_t0;
  int serial = 0;
  cbg_transmission checked[$];
  cbg_transmission long_dts_job;

  function automatic int cycle_count(int cycle);
    return (cycle + CYCLE_BASE) & 63;
  endfunction

  function automatic real cycle_ns();
    return cycle_mt() * macrotick_ns;
  endfunction

  function automatic real slot_start_ns(int cycle, int slot);
    return cluster_t0 + cycle * cycle_ns() + (slot - 1) * SLOT_MT * macrotick_ns;
  endfunction

  function automatic real minislot_ns(int cycle, int minislot);
    return slot_start_ns(cycle, STATIC_SLOTS + 1) + minislot * MINISLOT_MT * macrotick_ns;
  endfunction

  function automatic logic [31:0] schedule_entry(int owner, int repetition, int base, bit startup);
    logic [31:0] entry;
    entry = 32'h0;
    entry[3:0] = owner[3:0];
    entry[4] = 1'b1;
    entry[7:5] = repetition[2:0];
    entry[13:8] = base[5:0];
    entry[20:14] = 7'(PAYLOAD_WORDS);
    entry[21] = startup;
    entry[22] = startup;
    return entry;
  endfunction

  function automatic logic [31:0] entry_of(int slot);
    case (slot)
      1: return schedule_entry(STARTUP_FIRST, 0, 0, 1'b1);
      2: return schedule_entry(STARTUP_SECOND, 0, 0, 1'b1);
      3: return schedule_entry(FILTER_FOUR, 3, 4, 1'b0);
      4: return schedule_entry(FILTER_ZERO, 3, 0, 1'b0);
      5: return schedule_entry(GAP_SENDER, 0, 0, 1'b0);
      DYNAMIC_FIRST_SLOT: return schedule_entry(DYNAMIC_FIRST, 0, 0, 1'b0);
      DYNAMIC_SECOND_SLOT: return schedule_entry(DYNAMIC_SECOND, 0, 0, 1'b0);
      HIGH_SLOT: return schedule_entry(HIGH_SENDER, 0, 0, 1'b0);
      default: return 32'h0;
    endcase
  endfunction

  // build a frame that starts at a given time
  function automatic cbg_transmission make_frame(int branch, int frame_id, int cycle, bit startup, real start_ns,
                                                 outcome_t outcome, string label);
    cbg_transmission job;
    frame_t frame;
    frame.preamble = 1'b0;
    frame.null_frame = 1'b1;
    frame.sync = startup;
    frame.startup = startup;
    frame.frame_id = frame_id;
    frame.payload_words = PAYLOAD_WORDS;
    frame.cycle = cycle_count(cycle);
    frame.corrupt_header_crc = 1'b0;
    frame.corrupt_frame_crc = 1'b0;
    fill_payload(frame, branch, serial);
    serial++;
    job = new;
    job.branch = branch;
    job.label = $sformatf("%s of cycle %0d", label, cycle_count(cycle));
    job.start_ns = start_ns;
    job.bit_ns = BIT_NS;
    job.outcome = outcome;
    job.receivers = 16'hFFFF & ~(1 << branch);
    job.frame_id = frame_id;
    frame_bytes(frame, job.bytes);
    code_frame(job.bytes, TSS_BITS, job.runs);
    return job;
  endfunction

  // close a dynamic frame with the FES high bit and a DTS of the given length
  function automatic void add_dts(cbg_transmission job, int dts_bits);
    add_bits(job.runs, 1'b1, 1);
    add_bits(job.runs, 1'b0, dts_bits);
  endfunction

  // DTS that releases the bus 50 ns after a minislot boundary, at least one bit after the FES
  // The relay then ends early in that minislot, and the next slot begins at its end.
  function automatic int dts_to_minislot(cbg_transmission job, int cycle);
    real body_end_ns;
    real release_ns;
    body_end_ns = job.start_ns + (total_bits(job.runs) + 1) * BIT_NS;
    release_ns = minislot_ns(cycle, 0) + 50.0;
    while (release_ns < body_end_ns + BIT_NS - 1.0) release_ns += MINISLOT_MT * macrotick_ns;
    return int'((release_ns - body_end_ns) / BIT_NS);
  endfunction

  function automatic cbg_transmission make_low(int branch, real start_ns, int bits, outcome_t outcome, string label);
    cbg_transmission job;
    job = new;
    job.branch = branch;
    job.label = label;
    job.start_ns = start_ns;
    job.bit_ns = BIT_NS;
    job.runs = '{bits};
    job.outcome = outcome;
    job.receivers = 16'hFFFF & ~(1 << branch);
    return job;
  endfunction

  function automatic void send(cbg_transmission job);
    post(job);
    if (job.outcome != EXPECT_ANY) checked.push_back(job);
  endfunction

  // dynamic frame in the first minislot of a slot, 350 ns after its boundary
  function automatic cbg_transmission dynamic_frame(int branch, int slot, int cycle, int minislot, string label);
    cbg_transmission job;
    job = make_frame(branch, slot, cycle, 1'b0, minislot_ns(cycle, minislot) + 350.0, EXPECT_FULL, label);
    add_dts(job, dts_to_minislot(job, cycle));
    return job;
  endfunction

  // post the transmissions of one cycle
  function automatic void post_cycle(int cycle);
    cbg_transmission job;
    outcome_t steady;
    int count;
    int next_minislot;
    real action_ns;
    count = cycle_count(cycle);
    steady = (cycle >= SYNC_CYCLE) ? EXPECT_FULL : EXPECT_ANY;

    // startup nodes
    send(make_frame(STARTUP_FIRST, 1, cycle, 1'b1, slot_start_ns(cycle, 1) + ACTION_POINT_MT * macrotick_ns,
                    steady, "startup frame 1"));
    send(make_frame(STARTUP_SECOND, 2, cycle, 1'b1, slot_start_ns(cycle, 2) + ACTION_POINT_MT * macrotick_ns,
                    steady, "startup frame 2"));

    // owners of the filtered slots send in every cycle
    send(make_frame(FILTER_FOUR, 3, cycle, 1'b0, slot_start_ns(cycle, 3) + ACTION_POINT_MT * macrotick_ns,
                    (cycle < SYNC_CYCLE) ? EXPECT_ANY : ((count % 8 == 4) ? EXPECT_FULL : EXPECT_NONE),
                    "frame 3, base cycle 4 of 8"));
    send(make_frame(FILTER_ZERO, 4, cycle, 1'b0, slot_start_ns(cycle, 4) + ACTION_POINT_MT * macrotick_ns,
                    (cycle < SYNC_CYCLE) ? EXPECT_ANY : ((count % 8 == 0) ? EXPECT_FULL : EXPECT_NONE),
                    "frame 4, base cycle 0 of 8"));

    // slot 5, with a frame 8 bits after a coding error in cycle 4
    action_ns = slot_start_ns(cycle, 5) + ACTION_POINT_MT * macrotick_ns;
    if (cycle == SYNC_CYCLE + 1) begin
      send(make_low(GAP_SENDER, action_ns, 2, EXPECT_ANY, "two-bit TSS"));
      send(make_frame(GAP_SENDER, 5, cycle, 1'b0, action_ns + 10 * BIT_NS, EXPECT_NONE,
                      "frame 5 without channel idle"));
    end else send(make_frame(GAP_SENDER, 5, cycle, 1'b0, action_ns, steady, "frame 5"));

    // two dynamic frames back to back, each slot running over several minislots
    if (cycle == SYNC_CYCLE) begin
      job = dynamic_frame(DYNAMIC_FIRST, DYNAMIC_FIRST_SLOT, cycle, DYNAMIC_FIRST_SLOT - STATIC_SLOTS - 1,
                          $sformatf("dynamic frame %0d", DYNAMIC_FIRST_SLOT));
      send(job);
      next_minislot = int'($ceil((job.start_ns + total_bits(job.runs) * BIT_NS - minislot_ns(cycle, 0))
                                 / (MINISLOT_MT * macrotick_ns)));
      next_minislot += DYNAMIC_SECOND_SLOT - DYNAMIC_FIRST_SLOT - 1;
      send(dynamic_frame(DYNAMIC_SECOND, DYNAMIC_SECOND_SLOT, cycle, next_minislot,
                         $sformatf("dynamic frame %0d", DYNAMIC_SECOND_SLOT)));
    end

    // babbles in the dynamic segment, then the owner's frame in a slot above 256
    if (cycle == SYNC_CYCLE + 1) begin
      for (int i = 0; i < BABBLES; i++)
        send(make_low(HIGH_SENDER, minislot_ns(cycle, BABBLE_FIRST_SLOT + BABBLE_SPACING * i - STATIC_SLOTS - 1) + 250.0,
                      2, EXPECT_NONE, $sformatf("babble %0d", i)));
      send(dynamic_frame(HIGH_SENDER, HIGH_SLOT, cycle, HIGH_SLOT - STATIC_SLOTS - 1, "dynamic frame 258"));
    end

    // a DTS longer than 255 bits
    if (cycle == LAST_CYCLE) begin
      long_dts_job = make_frame(DYNAMIC_FIRST, DYNAMIC_FIRST_SLOT, cycle, 1'b0,
                                minislot_ns(cycle, DYNAMIC_FIRST_SLOT - STATIC_SLOTS - 1) + 350.0, EXPECT_ANY,
                                "dynamic frame with a long DTS");
      add_dts(long_dts_job, LONG_DTS_BITS);
      send(long_dts_job);
    end
  endfunction

  task automatic cluster_process();
    for (int cycle = 0; cycle <= LAST_CYCLE; cycle++) begin
      wait_until(slot_start_ns(cycle, 1) - 10000.0);
      post_cycle(cycle);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Steps

  task automatic power_up();
    real limit_ns;

    // take every reset with TEST_MODE high, as on the tester
    RST_N = 1'b1;
    TEST_MODE = 1'b1;
    #(5.0);
    RST_N = 1'b0;
    #(1000.0);
    TEST_MODE = 1'b0;
    #(1000.0);
    RST_N = 1'b1;
    note("RST_N released");

    // poll the status byte until the core is ready
    #(200000.0);
    limit_ns = $realtime + 100000.0;
    access_status = 8'h00;
    while (!access_status[STATUS_CORE_READY] && $realtime < limit_ns) host_frame(SPI_CMD_READ, 16'h0000, 0, 8);
    if (!access_status[STATUS_CORE_READY]) fail("core not ready");
    else note("core ready");
    pins_checked = 1'b1;
  endtask

  task automatic configure();
    logic [31:0] value;
    int first;
    int words;

    // timebase
    u_host.data[0] = 32'(MACROTICK_CYCLES);
    u_host.data[1] = 32'(SLOT_MT);
    u_host.data[2] = 32'(STATIC_SLOTS);
    u_host.data[3] = 32'(ACTION_POINT_MT);
    u_host.data[4] = 32'(MINISLOT_MT);
    u_host.data[5] = 32'(minislots);
    u_host.data[6] = 32'(SYMBOL_WINDOW_MT);
    u_host.data[7] = 32'(cycle_mt());
    host_frame(SPI_CMD_WRITE, REG_MACROTICK, 8, -1);

    // count every fault as original and never quarantine
    u_host.data[0] = 32'd0;
    u_host.data[1] = 32'd0;
    host_frame(SPI_CMD_WRITE, REG_FAULT_THRESHOLD, 2, -1);

    // write every reachable schedule entry, in bursts that fit the host buffer
    for (first = 1; first <= slot_ids(); first += words) begin
      words = (slot_ids() - first + 1 > 128) ? 128 : slot_ids() - first + 1;
      for (int w = 0; w < words; w++) u_host.data[w] = entry_of(first + w);
      host_frame(SPI_CMD_WRITE, REG_SCHEDULE + 16'(first), words, -1);
    end

    // read back the cycle and the highest owned entry
    spi_read(REG_CYCLE_LENGTH, value);
    if (value[13:0] != 14'(cycle_mt())) fail($sformatf("CYCLE_LENGTH reads %0d, expected %0d", value[13:0], cycle_mt()));
    spi_read(REG_SCHEDULE + 16'(HIGH_SLOT), value);
    if (HIGH_SLOT <= slot_ids() && value != entry_of(HIGH_SLOT))
      fail($sformatf("schedule entry %0d reads %08h, expected %08h", HIGH_SLOT, value, entry_of(HIGH_SLOT)));
    note($sformatf("star configured: %0d static slots, %0d minislots, cycle %0.1f us", STATIC_SLOTS, minislots,
                   cycle_ns() / 1000.0));
  endtask

  // compare every checked transmission with the pins of the other branches
  task automatic check_relays();
    int full;
    int blocked;
    full = 0;
    blocked = 0;
    foreach (checked[i]) begin
      cbg_transmission job;
      real end_ns;
      logic [15:0] driven;
      job = checked[i];
      end_ns = job.edges[job.edges.size() - 1];
      if (job.outcome == EXPECT_FULL) begin
        full++;
        for (int r = 0; r < BRANCHES; r++) begin
          int runs[$];
          if (r == job.branch) continue;
          seen_runs(r, job.start_ns, end_ns + 300.0, runs);
          if (!same_runs(runs, job.runs)) begin
            fail($sformatf("%s from branch %0d (%0.3f us) seen on branch %0d as %0d runs, %0d bits, sent %0d runs, %0d bits",
                           job.label, job.branch, job.start_ns / 1000.0, r, runs.size(), total_bits(runs),
                           job.runs.size(), total_bits(job.runs)));
            break;
          end
        end
      end else begin
        blocked++;
        driven = driven_in(job.start_ns, end_ns + 300.0);
        if (driven != 16'h0)
          fail($sformatf("%s from branch %0d (%0.3f us) relayed, TxEN_N low on %04h", job.label, job.branch,
                         job.start_ns / 1000.0, driven));
      end
    end
    note($sformatf("%0d relayed and %0d blocked transmissions checked at the pins", full, blocked));
  endtask

  // expect the long DTS relayed past 200 bits and cut before 275
  task automatic check_long_dts();
    real dts_ns;
    logic [15:0] driven;
    dts_ns = long_dts_job.start_ns + (total_bits(long_dts_job.runs) - LONG_DTS_BITS) * BIT_NS;
    driven = driven_at(dts_ns + 200 * BIT_NS);
    if (driven != long_dts_job.receivers[15:0])
      fail($sformatf("200 bits into a long DTS, TxEN_N low on %04h, expected %04h", driven,
                     long_dts_job.receivers[15:0]));
    driven = driven_in(dts_ns + 275 * BIT_NS, dts_ns + (LONG_DTS_BITS + 3) * BIT_NS);
    if (driven != 16'h0) fail($sformatf("relay of a %0d-bit DTS still on after 275 bits, TxEN_N low on %04h",
                                        LONG_DTS_BITS, driven));
    else note("long DTS cut between 200 and 275 bits");
  endtask

  function automatic logic [31:0] fault_entry(int fault_class, int slot, int cycle);
    return {11'd0, 1'b0, 3'(fault_class), 11'(slot), 6'(cycle_count(cycle))};
  endfunction

  // compare counts and log entries of every branch, and the guardian's counters
  task automatic check_fault_logs();
    logic [31:0] expected[BRANCHES][$];
    logic [31:0] value;
    int count;
    int logged[BRANCHES];

    // expected entries
    for (int c = SYNC_CYCLE; c <= LAST_CYCLE; c++) begin
      if (cycle_count(c) % 8 != 4) expected[FILTER_FOUR].push_back(fault_entry(FAULT_BABBLING, 3, c));
      if (cycle_count(c) % 8 != 0) expected[FILTER_ZERO].push_back(fault_entry(FAULT_BABBLING, 4, c));
    end
    expected[GAP_SENDER].push_back(fault_entry(FAULT_CODING, 5, SYNC_CYCLE + 1));
    for (int i = 0; i < BABBLES; i++)
      expected[HIGH_SENDER].push_back(fault_entry(FAULT_BABBLING, BABBLE_FIRST_SLOT + BABBLE_SPACING * i,
                                                  SYNC_CYCLE + 1));
    expected[DYNAMIC_FIRST].push_back(fault_entry(FAULT_CODING, DYNAMIC_FIRST_SLOT, LAST_CYCLE));

    // counts of all branches
    for (int p = 0; p < 4; p++) begin
      host_frame(SPI_CMD_READ, part_address(p, PREG_FAULT_COUNT), 4, -1);
      for (int b = 0; b < 4; b++) begin
        count = expected[4 * p + b].size();
        value = u_host.data[b];
        logged[4 * p + b] = int'(value[3:0]);
        if (value[4:0] != {(count > FAULT_LOG_DEPTH) ? 1'b1 : 1'b0, 4'(count)})
          fail($sformatf("FAULT_COUNT of branch %0d is %02h, expected %0d faults", 4 * p + b, value[4:0], count));
      end
    end

    // entries of the branches with faults
    for (int branch = 0; branch < BRANCHES; branch++) begin
      if (expected[branch].size() == 0 && logged[branch] == 0) continue;
      host_frame(SPI_CMD_READ, part_address(branch / 4, PREG_FAULT_ENTRY + 12'(8 * (branch % 4))), FAULT_LOG_DEPTH, -1);
      for (int i = 0; i < FAULT_LOG_DEPTH; i++) begin
        value = (i < expected[branch].size()) ? expected[branch][i] : 32'h0;
        if (u_host.data[i] != value)
          fail($sformatf("fault entry %0d of branch %0d is %06h, expected %06h", i, branch, u_host.data[i], value));
      end
    end

    // original-fault counters of the guardian
    host_frame(SPI_CMD_READ, REG_ORIG_FAULTS, BRANCHES, -1);
    for (int b = 0; b < BRANCHES; b++)
      if (u_host.data[b][3:0] != 4'(expected[b].size()))
        fail($sformatf("ORIG_FAULTS of branch %0d is %0d, expected %0d", b, u_host.data[b][3:0], expected[b].size()));
    note("fault logs and counters checked");
  endtask

  // ---------------------------------------------------------------------------
  // long_schedule: cycle filters, dynamic slots, slot IDs above 256, DTS limit, full fault log, channel idle

  task automatic test_long_schedule();
    logic [31:0] status;

    power_up();
    configure();
    cluster_t0 = $realtime + 20000.0;
    fork
      cluster_process();
    join_none
    note($sformatf("cluster starts at %0.3f us", cluster_t0 / 1000.0));

    // expect synchronization from the third cycle after loading
    wait_until(slot_start_ns(SYNC_CYCLE, 1) + 1000.0);
    spi_read(REG_STATUS, status);
    if (status[5:4] != 2'd2 || status[13:8] != 6'(cycle_count(SYNC_CYCLE)))
      fail($sformatf("timebase state %0d in cycle %0d, expected synchronized in cycle %0d", status[5:4],
                     status[13:8], cycle_count(SYNC_CYCLE)));
    else note($sformatf("timebase synchronized in cycle %0d", status[13:8]));

    // let the last cycle run out
    wait_until(slot_start_ns(LAST_CYCLE + 1, 1));
    note("cluster stopped");
    check_relays();
    check_long_dts();
    check_fault_logs();
  endtask

  // ---------------------------------------------------------------------------
  // Shared steps of the shorter tests

  task automatic wait_all_armed();
    logic [31:0] value;
    real limit_ns;
    for (int p = 0; p < 4; p++) begin
      limit_ns = $realtime + 200000.0;
      value = 32'h0;
      while (!value[0] && $realtime < limit_ns) begin
        host_frame(SPI_CMD_READ, part_address(p, PREG_STATUS), 1, -1);
        value = u_host.data[0];
      end
      if (!value[0]) fail($sformatf("partition %0d not armed", p));
    end
    note("every partition armed");
  endtask

  task automatic write_blank_holdoff(int cycles);
    for (int p = 0; p < 4; p++) begin
      u_host.data[0] = 32'(cycles);
      host_frame(SPI_CMD_WRITE, part_address(p, PREG_BLANK_HOLDOFF), 1, -1);
    end
  endtask

  // time of the first rise of TxEN_N on a branch in a window, or -1
  function automatic real txen_rise(int branch, real from_ns, real to_ns);
    logic level;
    logic [15:0] driven;
    driven = driven_at(from_ns);
    level = !driven[branch];
    foreach (pin_log[i]) begin
      if (pin_log[i].time_ns >= to_ns) break;
      if (pin_log[i].time_ns > from_ns) begin
        if (!level && pin_log[i].enable_n[branch]) return pin_log[i].time_ns;
        level = pin_log[i].enable_n[branch];
      end
    end
    return -1.0;
  endfunction

  // the sync nodes only, so that the timebase reaches SYNC in cycle SYNC_CYCLE
  task automatic post_sync_frames(int cycle);
    send(make_frame(STARTUP_FIRST, 1, cycle, 1'b1, slot_start_ns(cycle, 1) + ACTION_POINT_MT * macrotick_ns,
                    (cycle >= SYNC_CYCLE) ? EXPECT_FULL : EXPECT_ANY, "startup frame 1"));
    send(make_frame(STARTUP_SECOND, 2, cycle, 1'b1, slot_start_ns(cycle, 2) + ACTION_POINT_MT * macrotick_ns,
                    (cycle >= SYNC_CYCLE) ? EXPECT_FULL : EXPECT_ANY, "startup frame 2"));
  endtask

  task automatic expect_sync();
    logic [31:0] status;
    wait_until(slot_start_ns(SYNC_CYCLE, 1) + 1000.0);
    spi_read(REG_STATUS, status);
    if (status[5:4] != 2'd2) fail($sformatf("timebase state %0d in cycle %0d, expected synchronized", status[5:4],
                                            status[13:8]));
    else note($sformatf("timebase synchronized in cycle %0d", status[13:8]));
  endtask

  function automatic real nit_ns(int cycle);
    return slot_start_ns(cycle, 1) + (cycle_mt() - NIT_MT) * macrotick_ns;
  endfunction

  // ---------------------------------------------------------------------------
  // blank_idle: the blanked time counts toward channel idle
  // Startup mode throughout (no frame has the startup bit). Branch BLANK_SOURCE sends a frame that the star relays to
  // branch BLANK_NODE, whose TxEN_N rises at T; the node then starts its own frame a number of bits after T. Channel
  // idle follows the relayed frame's end, so a frame after the hold-off is relayed. A frame begun inside the hold-off
  // and an echo whose low outlasts a hold-off of 0 or 1 cycle must start no relay.

  localparam int BLANK_SOURCE = 6;
  localparam int BLANK_NODE = 1;
  localparam real TRIAL_SPACING_NS = 60000.0;

  real blank_delay_ns;

  // one trial: the source's frame at start_ns, then the node's transmission starting after_bits after T; with
  // tail_cycles above 0, an echo tail low for that many cycles on the node's branch from 1.5 cycles after T
  task automatic blank_trial(input int node_branch, input real start_ns, input real after_bits, input int words,
                             input int frame_id, input outcome_t outcome, input string what, input int tail_cycles = 0);
    cbg_transmission source;
    cbg_transmission node;
    cbg_transmission tail;
    real rise_ns;
    source = make_frame(BLANK_SOURCE, 7, 0, 1'b0, start_ns, EXPECT_FULL, "frame before the node's");
    send(source);
    if (tail_cycles > 0) begin
      tail = make_low(node_branch, start_ns + blank_delay_ns + 1.5 * period_ns, 0, EXPECT_ANY,
                      $sformatf("echo tail of %0d cycles on branch %0d", tail_cycles, node_branch));
      tail.bit_ns = period_ns;
      tail.runs = '{tail_cycles};
      send(tail);
    end
    node = make_frame(node_branch, frame_id, 0, 1'b0, start_ns + blank_delay_ns + after_bits * BIT_NS, outcome,
                      $sformatf("frame of branch %0d %0.1f bits after TxEN_N rises, %s", node_branch, after_bits, what));
    if (words != PAYLOAD_WORDS) begin
      frame_t frame;
      frame.preamble = 1'b0;
      frame.null_frame = 1'b1;
      frame.sync = 1'b0;
      frame.startup = 1'b0;
      frame.frame_id = frame_id;
      frame.payload_words = words;
      frame.cycle = 0;
      frame.corrupt_header_crc = 1'b0;
      frame.corrupt_frame_crc = 1'b0;
      fill_payload(frame, node_branch, serial);
      serial++;
      node.bytes.delete();
      node.runs.delete();
      frame_bytes(frame, node.bytes);
      code_frame(node.bytes, TSS_BITS, node.runs);
    end
    send(node);
    wait_until(node.start_ns + total_bits(node.runs) * BIT_NS + 5000.0);
    rise_ns = txen_rise(node_branch, start_ns, node.start_ns);
    if (rise_ns < 0.0) fail($sformatf("TxEN_N[%0d] did not rise before the %s", node_branch, node.label));
    else if ((node.start_ns - rise_ns) / BIT_NS < after_bits - 0.2 || (node.start_ns - rise_ns) / BIT_NS > after_bits + 0.2)
      fail($sformatf("%s started %0.2f bits after TxEN_N rose", node.label, (node.start_ns - rise_ns) / BIT_NS));
    else note($sformatf("%s: TxEN_N rose at %0.3f us, node started %0.2f bits later", node.label, rise_ns / 1000.0,
                        (node.start_ns - rise_ns) / BIT_NS));
  endtask

  // a low phase that the star cuts at 75 bits, so TxEN_N rises on every other branch while TxD is still low
  task automatic echo_trial(input real start_ns, input int holdoff);
    cbg_transmission low;
    real rise_ns;
    logic [15:0] driven;
    write_blank_holdoff(holdoff);
    low = make_low(BLANK_SOURCE, start_ns, 90, EXPECT_ANY, $sformatf("90-bit low phase, hold-off %0d", holdoff));
    send(low);
    wait_until(start_ns + 120 * BIT_NS);
    rise_ns = txen_rise(BLANK_NODE, start_ns, $realtime);
    if (rise_ns < 0.0) begin
      fail($sformatf("relay of the %s never cut", low.label));
      return;
    end
    if (pin_log.size() == 0 || driven_at(rise_ns - 1.0) == 16'h0)
      fail($sformatf("%s: no branch driven before the cut", low.label));
    wait_until(rise_ns + 20000.0);
    driven = driven_in(rise_ns + 1.0, rise_ns + 20000.0);
    if (driven != 16'h0)
      fail($sformatf("%s: the echo after the cut at %0.3f us starts a relay, TxEN_N low on %04h", low.label,
                     rise_ns / 1000.0, driven));
    else note($sformatf("%s: cut at %0.3f us, no branch relayed after it", low.label, rise_ns / 1000.0));
  endtask

  // a slow echo's tail on the node's branch: low for `first` cycles from one cycle after T (long enough for the 5-sample
  // vote), one recessive bit, then a 3-bit low phase that a decoder which took the end of blanking as idle would
  // accept as a TSS
  task automatic tail_trial(input real start_ns, input int holdoff, input int first);
    cbg_transmission source;
    cbg_transmission tail;
    real rise_ns;
    logic [15:0] driven;
    write_blank_holdoff(holdoff);
    @(posedge OSC_IN);
    source = make_frame(BLANK_SOURCE, 7, 0, 1'b0, start_ns, EXPECT_FULL, "frame before an echo tail");
    send(source);
    tail = make_low(BLANK_NODE, start_ns + blank_delay_ns + 1.5 * period_ns, 0, EXPECT_ANY,
                    $sformatf("echo tail of %0d cycles, hold-off %0d", first, holdoff));
    tail.bit_ns = period_ns;
    tail.runs = '{first, SAMPLES_PER_BIT, 3 * SAMPLES_PER_BIT};
    send(tail);
    wait_until(tail.start_ns + 20000.0);
    rise_ns = txen_rise(BLANK_NODE, start_ns, tail.start_ns + 100.0);
    if (rise_ns < 0.0 || tail.start_ns < rise_ns) begin
      fail($sformatf("%s: TxEN_N[%0d] rose at %0.3f us, after the tail began", tail.label, BLANK_NODE, rise_ns / 1000.0));
      return;
    end
    driven = driven_in(tail.start_ns, tail.start_ns + 20000.0);
    if (driven != 16'h0)
      fail($sformatf("%s: relayed, TxEN_N low on %04h", tail.label, driven));
    else note($sformatf("%s: %0.1f ns after TxEN_N rose, not relayed", tail.label, tail.start_ns - rise_ns));
  endtask

  task automatic test_blank_idle();
    cbg_transmission probe;
    real start_ns;
    real rise_ns;

    minislots = 20;
    power_up();
    configure();
    wait_all_armed();

    // measure T against the source frame's start once
    @(posedge OSC_IN);
    start_ns = $realtime + 5000.0 + 2.0;
    probe = make_frame(BLANK_SOURCE, 7, 0, 1'b0, start_ns, EXPECT_FULL, "probe frame");
    send(probe);
    wait_until(start_ns + 30000.0);
    rise_ns = txen_rise(BLANK_NODE, start_ns, $realtime);
    if (rise_ns < 0.0) begin
      fail("probe frame not relayed to the node's branch");
      return;
    end
    blank_delay_ns = rise_ns - start_ns;
    note($sformatf("TxEN_N[%0d] rises %0.3f us after the source frame starts", BLANK_NODE, blank_delay_ns / 1000.0));

    // hold-off 48 cycles (4 bits): frames 10 to 13 bits after T, as a node starts after the idle delimiter, from
    // branches 1, 2, 3 and 4, one at each branch index inside a partition
    write_blank_holdoff(48);
    start_ns = $realtime + 10000.0;
    for (int i = 0; i < 4; i++) begin
      blank_trial(BLANK_NODE + i, start_ns, 10.0 + i, PAYLOAD_WORDS, 9, EXPECT_FULL, "hold-off 48");
      start_ns += TRIAL_SPACING_NS;
    end

    // The blanked time counts up to two bits short of idle, so the second recessive strobe after the hold-off gives
    // idle: frames 2 and 2.25 bits after hold-offs of 48 and 49 cycles, from branches 1 to 4, are relayed. The two
    // hold-offs end at both parities of the cycle count after the last strobe, and the two start times at two phases
    // of the strobe, so that a count one short at the end of blanking drops some of these frames on every branch index.
    for (int holdoff = 48; holdoff <= 49; holdoff++) begin
      write_blank_holdoff(holdoff);
      for (int quarter = 8; quarter <= 9; quarter++) begin
        for (int i = 0; i < 4; i++) begin
          blank_trial(BLANK_NODE + i, start_ns, holdoff / 12.0 + quarter / 4.0, PAYLOAD_WORDS, 9, EXPECT_FULL,
                      $sformatf("%0.2f bits after a hold-off of %0d", quarter / 4.0, holdoff));
          start_ns += TRIAL_SPACING_NS;
        end
      end
    end

    // hold-off 255 cycles (21.25 bits): a frame begun in it is not relayed, one after it is
    // Frame ID 2047 puts nine recessive bits (bits 20 to 28) where the hold-off of the frame begun 1 bit after T ends,
    // so a decoder that took the blanked time as idle without reading the hold-off would see idle there and relay
    // from the next low.
    write_blank_holdoff(255);
    blank_trial(BLANK_NODE, start_ns, 10.0, 4, 9, EXPECT_NONE, "begun in a hold-off of 255");
    start_ns += TRIAL_SPACING_NS;
    blank_trial(BLANK_NODE, start_ns, 1.0, 4, 2047, EXPECT_NONE, "begun in a hold-off of 255");
    start_ns += TRIAL_SPACING_NS;
    blank_trial(BLANK_NODE, start_ns, 24.0, PAYLOAD_WORDS, 9, EXPECT_FULL, "after a hold-off of 255");
    start_ns += TRIAL_SPACING_NS;
    // A low early in the hold-off restarts the idle count, and the rest of the hold-off still counts: an echo tail
    // of 8 cycles just after T, then a frame 24 bits after T (2.75 bits after the hold-off), from branches 1 to 4,
    // one at each branch index inside a partition.
    for (int i = 0; i < 4; i++) begin
      blank_trial(BLANK_NODE + i, start_ns, 24.0, PAYLOAD_WORDS, 9, EXPECT_FULL, "after an echo tail in a hold-off of 255",
                  8);
      start_ns += TRIAL_SPACING_NS;
    end

    // echo lows that outlast a hold-off of 0 and of 1 cycle: the relay cut in a low phase, and the tail of a slow echo
    echo_trial(start_ns, 0);
    start_ns += TRIAL_SPACING_NS;
    echo_trial(start_ns, 1);
    start_ns += TRIAL_SPACING_NS;
    for (int first = 5; first <= 8; first += 3) begin
      tail_trial(start_ns, 0, first);
      start_ns += TRIAL_SPACING_NS;
      tail_trial(start_ns, 1, first);
      start_ns += TRIAL_SPACING_NS;
    end
    write_blank_holdoff(48);

    check_relays();

    // no fault but the source's two cut low phases
    for (int p = 0; p < 4; p++) begin
      host_frame(SPI_CMD_READ, part_address(p, PREG_FAULT_COUNT), 4, -1);
      for (int b = 0; b < 4; b++) begin
        int expected;
        expected = (4 * p + b == BLANK_SOURCE) ? 2 : 0;
        if (int'(u_host.data[b][4:0]) != expected)
          fail($sformatf("FAULT_COUNT of branch %0d is %02h, expected %0d", 4 * p + b, u_host.data[b][4:0], expected));
      end
    end
    note("fault counts checked");
  endtask

  // ---------------------------------------------------------------------------
  // header_cut: a cycle count mismatch reported with a length or flags mismatch still cuts the relay
  // In SYNC, the owner of static slot 5 (one payload word, no sync or startup bit) sends in one cycle a frame of 40
  // words with the next cycle's count, and in the next cycle a frame with the next cycle's count and the sync and
  // startup bits. Each logs the cycle fault alone, and the relay is cut at the end of the header, as for a length or
  // flags mismatch alone.

  localparam int CUT_WORDS = 40;
  localparam int HEADER_END_BITS = TSS_BITS + 1 + 5 * 10;

  task automatic cut_frame(input int cycle, input int words, input bit flags, output cbg_transmission job);
    frame_t frame;
    frame.preamble = 1'b0;
    frame.null_frame = 1'b1;
    frame.sync = flags;
    frame.startup = flags;
    frame.frame_id = 5;
    frame.payload_words = words;
    frame.cycle = cycle_count(cycle + 1);
    frame.corrupt_header_crc = 1'b0;
    frame.corrupt_frame_crc = 1'b0;
    fill_payload(frame, GAP_SENDER, serial);
    serial++;
    job = new;
    job.branch = GAP_SENDER;
    job.label = $sformatf("frame 5 of cycle %0d with count %0d, %0d words%s", cycle_count(cycle),
                          cycle_count(cycle + 1), words, flags ? ", sync and startup bits" : "");
    job.start_ns = slot_start_ns(cycle, 5) + ACTION_POINT_MT * macrotick_ns;
    job.bit_ns = BIT_NS;
    job.outcome = EXPECT_ANY;
    job.receivers = 16'hFFFF & ~(1 << GAP_SENDER);
    job.frame_id = 5;
    frame_bytes(frame, job.bytes);
    code_frame(job.bytes, TSS_BITS, job.runs);
    send(job);
  endtask

  // The 40-word frame outlasts its cycle, so the window ends where the next cycle's first frame may be relayed.
  task automatic check_cut(cbg_transmission job, int cycle);
    logic [15:0] driven;
    real end_ns;
    driven = driven_at(job.start_ns + (HEADER_END_BITS - 10) * BIT_NS);
    if (driven != job.receivers[15:0])
      fail($sformatf("%s: TxEN_N low on %04h inside the header, expected %04h", job.label, driven, job.receivers[15:0]));
    end_ns = job.start_ns + total_bits(job.runs) * BIT_NS;
    if (end_ns > slot_start_ns(cycle + 1, 1)) end_ns = slot_start_ns(cycle + 1, 1);
    driven = driven_in(job.start_ns + (HEADER_END_BITS + 15) * BIT_NS, end_ns);
    if (driven != 16'h0)
      fail($sformatf("%s: relay not cut after the header, TxEN_N low on %04h", job.label, driven));
    else note($sformatf("%s: relay cut after the header", job.label));
  endtask

  task automatic test_header_cut();
    cbg_transmission long_job;
    cbg_transmission flags_job;
    logic [31:0] value;

    minislots = 20;
    power_up();
    configure();
    cluster_t0 = $realtime + 20000.0;
    for (int cycle = 0; cycle <= SYNC_CYCLE + 2; cycle++) post_sync_frames(cycle);
    cut_frame(SYNC_CYCLE, CUT_WORDS, 1'b0, long_job);
    cut_frame(SYNC_CYCLE + 1, PAYLOAD_WORDS, 1'b1, flags_job);
    expect_sync();
    wait_until(slot_start_ns(SYNC_CYCLE + 3, 1));
    check_cut(long_job, SYNC_CYCLE);
    check_cut(flags_job, SYNC_CYCLE + 1);
    check_relays();

    // one cycle fault for each frame, nothing else
    host_frame(SPI_CMD_READ, part_address(GAP_SENDER / 4, PREG_FAULT_COUNT), 4, -1);
    if (u_host.data[GAP_SENDER % 4][4:0] != 5'd2)
      fail($sformatf("FAULT_COUNT of branch %0d is %02h, expected 2", GAP_SENDER, u_host.data[GAP_SENDER % 4][4:0]));
    host_frame(SPI_CMD_READ, part_address(GAP_SENDER / 4, PREG_FAULT_ENTRY + 12'(8 * (GAP_SENDER % 4))), 2, -1);
    for (int i = 0; i < 2; i++) begin
      value = fault_entry(FAULT_CYCLE, 5, SYNC_CYCLE + i);
      if (u_host.data[i] != value)
        fail($sformatf("fault entry %0d of branch %0d is %06h, expected %06h", i, GAP_SENDER, u_host.data[i], value));
    end
    note("fault entries checked");
  endtask

  // ---------------------------------------------------------------------------
  // quarantined_babbler: a quarantined branch that keeps babbling opens no follow-up window
  // In SYNC, with FAULT_THRESHOLD 3 and FU_WINDOW 2, branch BABBLER_A sends a 20-bit low phase early in every NIT and
  // is quarantined after its third fault. From cycle BABBLE_B_FIRST, branches BABBLER_B (another partition) and
  // BABBLER_C (A's partition) send the same low phase later in every NIT. Their faults are original, so both are
  // quarantined after three cycles.

  localparam int BABBLER_A = 3;
  localparam int BABBLER_B = 10;
  localparam int BABBLER_C = 2;
  localparam int BABBLE_B_FIRST = SYNC_CYCLE + 4;
  localparam int BABBLE_LAST = BABBLE_B_FIRST + 2;

  task automatic test_quarantined_babbler();
    logic [31:0] value;

    minislots = 20;
    power_up();
    configure();
    u_host.data[0] = 32'd3;
    u_host.data[1] = 32'd2;
    host_frame(SPI_CMD_WRITE, REG_FAULT_THRESHOLD, 2, -1);
    spi_read(REG_CONTROL, value);
    if (!value[8]) fail($sformatf("CONTROL reads %08h, guardian not enabled", value));
    cluster_t0 = $realtime + 20000.0;
    for (int cycle = 0; cycle <= BABBLE_LAST + 1; cycle++) post_sync_frames(cycle);
    for (int cycle = SYNC_CYCLE; cycle <= BABBLE_LAST; cycle++) begin
      send(make_low(BABBLER_A, nit_ns(cycle) + 10 * BIT_NS, 20, EXPECT_NONE,
                    $sformatf("NIT babble of branch %0d in cycle %0d", BABBLER_A, cycle_count(cycle))));
      if (cycle >= BABBLE_B_FIRST) begin
        send(make_low(BABBLER_B, nit_ns(cycle) + 80 * BIT_NS, 20, EXPECT_NONE,
                      $sformatf("NIT babble of branch %0d in cycle %0d", BABBLER_B, cycle_count(cycle))));
        send(make_low(BABBLER_C, nit_ns(cycle) + 80 * BIT_NS, 20, EXPECT_NONE,
                      $sformatf("NIT babble of branch %0d in cycle %0d", BABBLER_C, cycle_count(cycle))));
      end
    end
    expect_sync();

    // A is quarantined after three cycles and stays so
    wait_until(slot_start_ns(SYNC_CYCLE + 3, 1) + 1000.0);
    spi_read(REG_QUARANTINE, value);
    if (value[15:0] != 16'(1 << BABBLER_A))
      fail($sformatf("QUARANTINE reads %04h after three babbles of branch %0d, expected %04h", value[15:0], BABBLER_A,
                     16'(1 << BABBLER_A)));
    else note($sformatf("branch %0d quarantined", BABBLER_A));

    // B and C are quarantined after their own three
    wait_until(slot_start_ns(BABBLE_LAST + 1, 1) + 1000.0);
    spi_read(REG_QUARANTINE, value);
    if (value[15:0] != 16'((1 << BABBLER_A) | (1 << BABBLER_B) | (1 << BABBLER_C)))
      fail($sformatf("QUARANTINE reads %04h after three babbles of branches %0d and %0d, expected %04h", value[15:0],
                     BABBLER_B, BABBLER_C, 16'((1 << BABBLER_A) | (1 << BABBLER_B) | (1 << BABBLER_C))));
    else note($sformatf("branches %0d and %0d quarantined", BABBLER_B, BABBLER_C));
    host_frame(SPI_CMD_READ, REG_ORIG_FAULTS, BRANCHES, -1);
    for (int b = 0; b < BRANCHES; b++) begin
      int expected;
      expected = (b == BABBLER_B || b == BABBLER_C) ? 3 : 0;
      if (b == BABBLER_A) begin
        if (u_host.data[b][3:0] < 4'd3)
          fail($sformatf("ORIG_FAULTS of branch %0d is %0d, expected at least 3", b, u_host.data[b][3:0]));
      end else if (u_host.data[b][3:0] != 4'(expected))
        fail($sformatf("ORIG_FAULTS of branch %0d is %0d, expected %0d", b, u_host.data[b][3:0], expected));
    end
    note("original fault counters checked");
    check_relays();
  endtask

  // ---------------------------------------------------------------------------
  // rate_sign: a spread event in the clock cycle that loads a RATE_CORR of the other sign keeps its own direction
  // No dynamic segment, so a cycle is CYCLE_LENGTH = 810 macroticks. The two sync nodes (slots 1 and 2) send at their
  // action points shifted by rate_shift(count) microticks, by cycle count; the loading cycle has count 1. Each
  // deviation below is that of both nodes, in microticks.
  // In this RTL the midpoint of two sync frame IDs finishes 36 clock cycles (3 macroticks) after the tick that starts
  // the NIT, plus the microticks of offset correction applied before it, so it finishes in the clock cycle that ends
  // a macrotick when that correction is a multiple of 12 (S = RATE_SHIFT - 1 = 12, or 0).
  //   Counts 1 to 3: shift 0. The offset corrections of cycles 1 and 3 take up the phase of the load, so the
  //   deviations of cycle 4 equal its shift, and cycle 3 gives a rate step of 0.
  //   Counts 4 and 5: deviations S + 1 and S. The midpoint in the NIT of cycle 5 gives offset S and step -2, so
  //   RATE_CORR reads -2 from a clock cycle that ends a macrotick. The accumulator, cleared at loading and idle while
  //   RATE_CORR is 0, adds 2 at every macrotick from there and reaches 2 x CYCLE_LENGTH every 810 macroticks, at the
  //   macrotick of that load: one macrotick in the NIT of each cycle is shortened.
  //   Counts 6 to 9: shift B = 2S - 1. The deviations are S - 1 in cycle 6 and, after its shortened macrotick, S in
  //   cycle 7. The midpoint of cycle 7 gives offset S, as in cycle 5, and step +2, so RATE_CORR reads 0. It finishes
  //   in the clock cycle of the macrotick that takes the accumulator to 2 x CYCLE_LENGTH for the second time. That
  //   event was reached by adding |-2|, so it shortens a macrotick, and the deviations of cycles 8 and 9 are +1:
  //   OFFSET_CORR reads 1 after cycle 9, and RATE_CORR 0. An event that took the sign of the new RATE_CORR would
  //   lengthen the macrotick and give deviations and an OFFSET_CORR of -1.
  //   Counts 10 and 11: shifts B - 1 and B, deviations -1 and 0: offset 0 and step +2, so RATE_CORR reads 2, again
  //   loaded in a clock cycle that ends a macrotick, with the accumulator at 0. A macrotick in the NIT of cycle 12 is
  //   lengthened.
  //   Counts 12 and 13: shifts B + 2 and B + 1, deviations 2 and 0: offset 0 and step -4, so RATE_CORR reads -2,
  //   loaded in the clock cycle of the second event of RATE_CORR = 2, which lengthens a macrotick.
  //   Counts 14 and 15: shift B + 1. The deviations are -1 in cycle 14 and, after its shortened macrotick, 0 in cycle
  //   15: OFFSET_CORR 0 and RATE_CORR 0. An event of cycle 13 that took the sign of the new RATE_CORR would shorten
  //   the macrotick and give deviations of 1 and 2 and an OFFSET_CORR of 2.

  localparam int RATE_SHIFT = 13;
  localparam int RATE_BASE = 2 * RATE_SHIFT - 3;
  localparam int RATE_LAST_CYCLE = 14;  // count 15

  function automatic int rate_shift(int count);
    case (count)
      1, 2, 3: return 0;
      4: return RATE_SHIFT;
      5: return RATE_SHIFT - 1;
      10: return RATE_BASE - 1;
      11: return RATE_BASE;
      12: return RATE_BASE + 2;
      13, 14, 15: return RATE_BASE + 1;
      default: return RATE_BASE;
    endcase
  endfunction

  // read OFFSET_CORR, RATE_CORR and SYNC_VALUES after the NIT of an odd cycle, given by its index from the loading
  // cycle (count - 1)
  task automatic check_corrections(int cycle, int offset_expected, int rate_expected);
    logic [31:0] value;
    int offset_correction;
    int rate_correction;
    wait_until(slot_start_ns(cycle + 1, 1) + 2000.0);
    spi_read(REG_OFFSET_CORR, value);
    offset_correction = $signed(value[15:0]);
    spi_read(REG_RATE_CORR, value);
    rate_correction = $signed(value[15:0]);
    spi_read(REG_SYNC_VALUES, value);
    note($sformatf("after the NIT of cycle %0d: OFFSET_CORR %0d, RATE_CORR %0d, SYNC_VALUES %03h",
                   cycle_count(cycle), offset_correction, rate_correction, value[11:0]));
    if (offset_correction != offset_expected || rate_correction != rate_expected)
      fail($sformatf("after the NIT of cycle %0d: OFFSET_CORR %0d and RATE_CORR %0d, expected %0d and %0d",
                     cycle_count(cycle), offset_correction, rate_correction, offset_expected, rate_expected));
    if (value[11:0] != 12'h202)
      fail($sformatf("SYNC_VALUES %03h after the NIT of cycle %0d, expected 2 offset and 2 rate values", value[11:0],
                     cycle_count(cycle)));
  endtask

  task automatic test_rate_sign();
    real phase_ns;

    minislots = 0;
    power_up();
    configure();

    // start the cluster a whole number of clock periods after a rising edge, so that every frame meets the same
    // phase of the clock
    @(posedge OSC_IN);
    cluster_t0 = $realtime + $ceil(20000.0 / period_ns) * period_ns;
    phase_ns = 0.3 * period_ns;
    for (int cycle = 0; cycle <= RATE_LAST_CYCLE; cycle++) begin
      real shift_ns;
      shift_ns = phase_ns + rate_shift(cycle_count(cycle)) * period_ns;
      send(make_frame(STARTUP_FIRST, 1, cycle, 1'b1, slot_start_ns(cycle, 1) + ACTION_POINT_MT * macrotick_ns + shift_ns,
                      EXPECT_ANY, "startup frame 1"));
      send(make_frame(STARTUP_SECOND, 2, cycle, 1'b1, slot_start_ns(cycle, 2) + ACTION_POINT_MT * macrotick_ns + shift_ns,
                      EXPECT_ANY, "startup frame 2"));
    end
    expect_sync();
    check_corrections(4, RATE_SHIFT - 1, -2);
    check_corrections(6, RATE_SHIFT - 1, 0);
    check_corrections(8, 1, 0);
    check_corrections(10, 0, 2);
    check_corrections(12, 0, -2);
    check_corrections(14, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Run control

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "long_schedule";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    macrotick_ns = MACROTICK_CYCLES * period_ns;
    oscillator_start_ns = 200000.0 + 4800.0 * period_ns;
    SCAN_EN = 1'b0;
    TEST_MODE = 1'b0;
    RST_N = 1'b1;
    note($sformatf("start, CLK_CORE period %0.3f ns", period_ns));

    case (test_name)
      "long_schedule": test_long_schedule();
      "blank_idle": test_blank_idle();
      "header_cut": test_header_cut();
      "quarantined_babbler": test_quarantined_babbler();
      "rate_sign": test_rate_sign();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors + node_errors != 0) $display("BENCH FAIL %s: %0d errors", test_name, errors + node_errors);
    else $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(6.0e6);
    $display("BENCH FAIL watchdog expired in %s", test_name);
    $finish;
  end

endmodule
