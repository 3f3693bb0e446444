diff -ru a/design.json b/design.json
--- a/design.json	2026-12-22 03:42:45.407959097 +0000
+++ b/design.json	2026-12-22 03:43:09.130727642 +0000
@@ -45,7 +45,8 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=restart", "+test=standby", "+test=resets",
                  "+test=faults", "+test=sync", "+test=join", "+test=spi",
-                 "+test=scan", "+test=early"]
+                 "+test=scan", "+test=early",
+                 "+test=qevent"]
   },
   "spec": "doc/plan.rst",
   "model": "model/cbg_model.py",
diff -ru a/tb/cbg_chip_tb.sv b/tb/cbg_chip_tb.sv
--- a/tb/cbg_chip_tb.sv	2026-12-22 03:42:45.407404874 +0000
+++ b/tb/cbg_chip_tb.sv	2026-12-22 04:28:21.160025577 +0000
@@ -2791,6 +2791,277 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // qevent: quarantine event flag in STATUS, revision 2
+
+  localparam int QEVENT = 14;
+  localparam logic [31:0] QEVENT_CLEAR = 32'h0001_0000;
+
+  // babbling branches, none of which owns a slot in this run
+  localparam int FIRST_BABBLER = 13;
+  localparam int SECOND_BABBLER = 6;
+  localparam int RACE_BABBLER = 14;
+
+  // cycles from a babble's first CLK_CORE edge to the SCK rise of the first read request that sees the quarantine
+  // The search starts here and moves a cycle at a time, so it still finds a latency up to five cycles away.
+  localparam int QUARANTINE_READ_DELAY = 20;
+  localparam int RACE_SEARCH_PROBES = 6;
+
+  // two startup nodes in slots 1 and 2, then an empty slot, a short symbol window and the NIT
+  function automatic void qevent_cluster();
+    cluster_defaults();
+    static_slots = 3;
+    slot_mt = 16;
+    minislots = 0;
+    symbol_window_mt = 4;
+    cycle_mt = 64;
+    for (int s = 0; s < 64; s++) slot_owner[s] = -1;
+    slot_owner[1] = 0;
+    slot_owner[2] = 5;
+    foreach (payload_words[b]) payload_words[b] = 1;
+    foreach (node_startup[b]) node_startup[b] = (b == 0 || b == 5);
+    foreach (node_sync[b]) node_sync[b] = node_startup[b];
+  endfunction
+
+  // first time from after_ns on that lies 3 or 9 us into an empty static slot or into the NIT
+  // Nothing is relayed there, and a babble from any branch is found at its TSS, so every babble takes the same path.
+  function automatic real quiet_point(real after_ns);
+    real starts_ns[$];
+    int first;
+    first = cluster_cycle_at(after_ns);
+    for (int cycle = first; cycle <= first + 1; cycle++) begin
+      starts_ns.delete();
+      for (int slot = 1; slot <= static_slots; slot++)
+        if (slot_owner[slot] < 0) starts_ns.push_back(slot_start_ns(cycle, slot));
+      starts_ns.push_back(nit_start_ns(cycle));
+      foreach (starts_ns[i]) begin
+        if (starts_ns[i] + 3000.0 >= after_ns) return starts_ns[i] + 3000.0;
+        if (starts_ns[i] + 9000.0 >= after_ns) return starts_ns[i] + 9000.0;
+      end
+    end
+    return after_ns;
+  endfunction
+
+  // post a two-bit low phase at the next quiet point, 2 ns after a CLK_CORE edge, and return that edge
+  task automatic babble_on_edge(input int branch, input real after_ns, output real edge_ns);
+    real quiet_ns;
+    quiet_ns = quiet_point(after_ns);
+    @(posedge OSC_IN);
+    edge_ns = $realtime + $ceil((quiet_ns - $realtime) / core_period_ns) * core_period_ns;
+    void'(post_low(branch, edge_ns + 2.0, 2, BIT_NS, "babble"));
+  endtask
+
+  // babble once and wait until the guardian has counted it
+  task automatic babble_counted(int branch);
+    real edge_ns;
+    babble_on_edge(branch, $realtime + 2000.0, edge_ns);
+    wait_until(edge_ns + 3000.0);
+  endtask
+
+  // read STATUS and QUARANTINE in one burst and compare QEVENT and the quarantined branches
+  task automatic check_qevent(input bit expected, input logic [15:0] quarantine, input string what);
+    logic [31:0] status;
+    logic [31:0] value;
+    spi_read_burst(REG_STATUS, 2);
+    status = u_host.data[0];
+    value = u_host.data[1];
+    if (status[QEVENT] != expected)
+      fail($sformatf("%s: QEVENT reads %0d, expected %0d (STATUS %08h)", what, status[QEVENT], expected, status));
+    if (value[15:0] != quarantine)
+      fail($sformatf("%s: QUARANTINE is %04h, expected %04h", what, value[15:0], quarantine));
+    note($sformatf("%s: QEVENT %0d, QUARANTINE %04h", what, status[QEVENT], value[15:0]));
+  endtask
+
+  // read CHIP_ID, which revision 2 sets to 0xCB600002
+  task automatic check_chip_id(input string when);
+    logic [31:0] value;
+    spi_read(REG_CHIP_ID, value);
+    if (value != 32'hCB60_0002) fail($sformatf("CHIP_ID reads %08h %s, expected cb600002", value, when));
+    else note($sformatf("CHIP_ID reads %08h %s", value, when));
+  endtask
+
+  // stop a partition and restart it, checking QEVENT while it is stopped and once the host may access it again
+  task automatic restart_with_qevent(input int partition, input bit expected, input logic [15:0] quarantine);
+    logic [31:0] info;
+    spi_write(REG_CONTROL, 32'h1F0 & ~(32'h10 << partition));
+    check_qevent(expected, quarantine, $sformatf("partition %0d stopped", partition));
+    spi_write(REG_CONTROL, 32'h1F0);
+
+    // read until the partition is open, which follows the guardian's QUARANTINE write to it
+    info = {16'hCB01, 6'd0, 2'(partition), 4'd0, 4'(FAULT_LOG_DEPTH)};
+    for (int i = 0; i < 10; i++) begin
+      spi_frame(SPI_CMD_READ, part_address(partition, PREG_INFO), 1, -1, PREVIOUS_ANY);
+      if (u_host.data[0] == info) begin
+        previous_expect = PREVIOUS_ACCEPTED;
+        break;
+      end
+      previous_expect = PREVIOUS_REFUSED_STOPPED;
+      if (i == 9) fail($sformatf("partition %0d INFO reads %08h after its restart", partition, u_host.data[0]));
+    end
+    check_read(part_address(partition, PREG_QUARANTINE), 32'(quarantine >> (4 * partition)), 32'hF,
+               "partition QUARANTINE after the restart");
+    check_qevent(expected, quarantine, $sformatf("partition %0d restarted", partition));
+  endtask
+
+  // babble on the race branch and access a chip register with its request's SCK rise a number of cycles after
+  // the babble's first edge, 3 ns after a CLK_CORE edge
+  // The SPI unit raises a read request at the rise after the last address bit (rise 25) and a write request at
+  // the last data bit (rise 56). The bridge decodes both alike, so at the same delay a read and a write reach the
+  // chip registers in the same cycle.
+  task automatic race_access(input bit write, input logic [15:0] address, input logic [31:0] value,
+                             input int delay_cycles, output logic [31:0] read_value);
+    real edge_ns;
+    real start_ns;
+    babble_on_edge(RACE_BABBLER, $realtime + 8000.0, edge_ns);
+    start_ns = edge_ns + delay_cycles * core_period_ns + 3.0 - u_host.lead_ns
+               - (write ? 55.0 : 24.0) * 2.0 * u_host.half_ns;
+    if (start_ns < $realtime) fail($sformatf("race access at delay %0d starts %0.1f ns late", delay_cycles,
+                                             $realtime - start_ns));
+    wait_until(start_ns);
+    read_value = 32'h0;
+    if (write) spi_write(address, value);
+    else spi_read(address, read_value);
+  endtask
+
+  task automatic test_qevent();
+    real ready_ns;
+    real detect_ns;
+    real cycles;
+    int delay;
+    int first_seen;
+    int race_errors;
+    int seen[int];
+    bit in_cycle;
+    logic [31:0] value;
+    logic [15:0] both;
+
+    qevent_cluster();
+    power_up();
+
+    // check the revision and QEVENT out of reset
+    check_chip_id("after power-up");
+    check_qevent(1'b0, 16'h0000, "after power-up");
+
+    // synchronize, with every fault original
+    configure_star();
+    spi_write(REG_FU_WINDOW, 32'd0);
+    cluster_start($realtime + 20000.0, 2);
+    expect_synchronized(SYNC_CYCLE);
+    check_qevent(1'b0, 16'h0000, "synchronized, before any fault");
+
+    // count original faults up to the default threshold of 3, expecting QEVENT only with the quarantine
+    for (int i = 1; i <= 3; i++) begin
+      babble_counted(FIRST_BABBLER);
+      check_read(REG_ORIG_FAULTS + 16'(FIRST_BABBLER), 32'(i), 32'hF, "ORIG_FAULTS of the first babbler");
+      check_qevent(i == 3, (i == 3) ? 16'(1 << FIRST_BABBLER) : 16'h0000, $sformatf("after original fault %0d", i));
+    end
+
+    // hold through a further fault, reads, and the quarantine of a second branch
+    both = 16'((1 << FIRST_BABBLER) | (1 << SECOND_BABBLER));
+    babble_counted(FIRST_BABBLER);
+    check_read(REG_ORIG_FAULTS + 16'(FIRST_BABBLER), 32'd4, 32'hF, "ORIG_FAULTS after a fault in quarantine");
+    check_qevent(1'b1, 16'(1 << FIRST_BABBLER), "after a fault in quarantine");
+    spi_write(REG_FAULT_THRESHOLD, 32'd1);
+    babble_counted(SECOND_BABBLER);
+    check_qevent(1'b1, both, "after the second quarantine");
+    check_qevent(1'b1, both, "read again");
+
+    // clear with bit 16, which releases the first babbler as well
+    spi_write(REG_QUARANTINE_RELEASE, QEVENT_CLEAR | 32'(1 << FIRST_BABBLER));
+    check_qevent(1'b0, 16'(1 << SECOND_BABBLER), "after a release with bit 16");
+    check_read(REG_ORIG_FAULTS + 16'(FIRST_BABBLER), 32'd0, 32'hF, "ORIG_FAULTS of the released branch");
+    check_read(REG_ORIG_FAULTS + 16'(SECOND_BABBLER), 32'd1, 32'hF, "ORIG_FAULTS of the branch kept");
+
+    // set again, then release without bit 16, which leaves QEVENT set
+    babble_counted(FIRST_BABBLER);
+    check_qevent(1'b1, both, "after a new quarantine");
+    spi_write(REG_QUARANTINE_RELEASE, 32'(1 << SECOND_BABBLER));
+    check_qevent(1'b1, 16'(1 << FIRST_BABBLER), "after a release without bit 16");
+    check_read(REG_ORIG_FAULTS + 16'(SECOND_BABBLER), 32'd0, 32'hF, "ORIG_FAULTS of the released branch");
+    spi_write(REG_QUARANTINE_RELEASE, 32'h0);
+    check_qevent(1'b1, 16'(1 << FIRST_BABBLER), "after an empty release");
+
+    // restart the first babbler's partition with QEVENT set, and again with it cleared
+    // The guardian rewrites the partition's QUARANTINE register after the restart, and no chip QUARANTINE bit rises.
+    restart_with_qevent(FIRST_BABBLER / 4, 1'b1, 16'(1 << FIRST_BABBLER));
+    spi_write(REG_QUARANTINE_RELEASE, QEVENT_CLEAR);
+    check_qevent(1'b0, 16'(1 << FIRST_BABBLER), "after a clear alone");
+    restart_with_qevent(FIRST_BABBLER / 4, 1'b0, 16'(1 << FIRST_BABBLER));
+    spi_write(REG_QUARANTINE_RELEASE, 32'(1 << FIRST_BABBLER));
+    check_qevent(1'b0, 16'h0000, "first babbler released");
+
+    // find the first delay at which a read sees the race branch quarantined
+    delay = QUARANTINE_READ_DELAY;
+    first_seen = -1;
+    for (int i = 0; i < RACE_SEARCH_PROBES && first_seen < 0; i++) begin
+      race_access(1'b0, REG_QUARANTINE, 32'h0, delay, value);
+      seen[delay] = value[RACE_BABBLER];
+      note($sformatf("QUARANTINE read at delay %0d sees the race branch: %0d", delay, value[RACE_BABBLER]));
+      check_qevent(1'b1, 16'(1 << RACE_BABBLER), "after the race babble");
+      spi_write(REG_QUARANTINE_RELEASE, QEVENT_CLEAR | 32'(1 << RACE_BABBLER));
+      if (seen[delay] && seen.exists(delay - 1)) first_seen = delay;
+      else if (!seen[delay] && seen.exists(delay + 1)) first_seen = delay + 1;
+      else delay = seen[delay] ? delay - 1 : delay + 1;
+    end
+    if (first_seen < 0) begin
+      fail($sformatf("no edge of the quarantine found in %0d reads", RACE_SEARCH_PROBES));
+      first_seen = delay;
+    end
+    note($sformatf("quarantine first read at delay %0d", first_seen));
+
+    // expect QEVENT one cycle after the quarantine bit
+    race_access(1'b0, REG_STATUS, 32'h0, first_seen, value);
+    in_cycle = value[QEVENT];
+    spi_write(REG_QUARANTINE_RELEASE, QEVENT_CLEAR | 32'(1 << RACE_BABBLER));
+    race_access(1'b0, REG_STATUS, 32'h0, first_seen + 1, value);
+    spi_write(REG_QUARANTINE_RELEASE, QEVENT_CLEAR | 32'(1 << RACE_BABBLER));
+    if (in_cycle) fail($sformatf("QEVENT already set in the cycle of the quarantine (delay %0d)", first_seen));
+    else if (!value[QEVENT]) fail($sformatf("QEVENT not set in the cycle after the quarantine (delay %0d)", first_seen + 1));
+    else note("QEVENT reads 0 in the cycle of the quarantine and 1 in the cycle after");
+
+    // clear a cycle after the set, which must clear, so that a clear one cycle earlier meets the set
+    race_errors = error_count();
+    race_access(1'b1, REG_QUARANTINE_RELEASE, QEVENT_CLEAR, first_seen + 1, value);
+    check_qevent(1'b0, 16'(1 << RACE_BABBLER), "clear in the cycle after the set");
+    spi_write(REG_QUARANTINE_RELEASE, QEVENT_CLEAR | 32'(1 << RACE_BABBLER));
+
+    // clear in the cycle of the set, where the set must win
+    race_access(1'b1, REG_QUARANTINE_RELEASE, QEVENT_CLEAR, first_seen, value);
+    check_qevent(1'b1, 16'(1 << RACE_BABBLER), "clear in the cycle of the set");
+    if (error_count() == race_errors) note($sformatf("set and clear met at delay %0d, and the set won", first_seen));
+
+    // pulse RST_N with QEVENT set
+    cluster_running = 1'b0;
+    RST_N = 1'b0;
+    #(1000.0);
+    RST_N = 1'b1;
+    note("RST_N pulsed with QEVENT set");
+    #(200000.0);
+    wait_core_ready(100000.0, ready_ns);
+    check_qevent(1'b0, 16'h0000, "after RST_N");
+
+    // synchronize again and quarantine at the first fault
+    configure_star();
+    spi_write(REG_FU_WINDOW, 32'd0);
+    spi_write(REG_FAULT_THRESHOLD, 32'd1);
+    cluster_start($realtime + 20000.0, 2);
+    expect_synchronized(SYNC_CYCLE);
+    babble_counted(RACE_BABBLER);
+    check_qevent(1'b1, 16'(1 << RACE_BABBLER), "quarantined before standby");
+
+    // enter standby and wake by a host frame, which is refused
+    cluster_running = 1'b0;
+    request_standby(32'h1F0);
+    #(60000.0);
+    if (osc_en_fall_ns < 0.0) fail("OSC_EN still high 60 us after the standby request");
+    detect_ns = $realtime + u_host.lead_ns;
+    spi_frame(SPI_CMD_READ, REG_STATUS, 1, -1, PREVIOUS_REFUSED_RESET);
+    if (u_host.data[0] != 32'h0) fail($sformatf("read refused while waking returned %08h", u_host.data[0]));
+    measure_release(detect_ns, "host frame", 1'b1, cycles);
+    check_qevent(1'b0, 16'h0000, "after the standby exit");
+    check_chip_id("after the standby exit");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run control
 
   initial begin
@@ -2824,6 +3095,7 @@
       "spi":      test_spi();
       "scan":     test_scan();
       "early":    test_early();
+      "qevent":   test_qevent();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
 
