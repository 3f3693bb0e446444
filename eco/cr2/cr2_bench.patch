diff -ru a/design.json b/design.json
--- a/design.json	2026-12-22 22:30:36.600243038 +0000
+++ b/design.json	2026-12-22 22:31:09.215811336 +0000
@@ -46,7 +46,7 @@
     "plusargs": ["+test=workload", "+test=restart", "+test=standby", "+test=resets",
                  "+test=faults", "+test=sync", "+test=join", "+test=spi",
                  "+test=scan", "+test=early",
-                 "+test=qevent"]
+                 "+test=qevent", "+test=qevent_w1c"]
   },
   "spec": "doc/plan.rst",
   "model": "model/cbg_model.py",
diff -ru a/tb/cbg_chip_tb.sv b/tb/cbg_chip_tb.sv
--- a/tb/cbg_chip_tb.sv	2026-12-22 22:30:36.600885913 +0000
+++ b/tb/cbg_chip_tb.sv	2026-12-22 22:31:44.266739879 +0000
@@ -2871,11 +2871,14 @@
     note($sformatf("%s: QEVENT %0d, QUARANTINE %04h", what, status[QEVENT], value[15:0]));
   endtask
 
-  // read CHIP_ID, which revision 2 sets to 0xCB600002
+  // read CHIP_ID, which revision 3 sets to 0xCB600003
+  localparam logic [31:0] CHIP_ID_REVISION = 32'hCB60_0003;
+
   task automatic check_chip_id(input string when);
     logic [31:0] value;
     spi_read(REG_CHIP_ID, value);
-    if (value != 32'hCB60_0002) fail($sformatf("CHIP_ID reads %08h %s, expected cb600002", value, when));
+    if (value != CHIP_ID_REVISION)
+      fail($sformatf("CHIP_ID reads %08h %s, expected %08h", value, when, CHIP_ID_REVISION));
     else note($sformatf("CHIP_ID reads %08h %s", value, when));
   endtask
 
@@ -3062,6 +3065,185 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // qevent_w1c: QEVENT cleared by writing 1 to STATUS[14], revision 3
+
+  localparam logic [31:0] STATUS_CLEAR = 32'(1 << QEVENT);
+  localparam logic [31:0] STATUS_FIELDS = 32'h07FF_7F3F;
+
+  // chip addresses one bit away from STATUS whose registers ignore writes
+  // FU_WINDOW is written apart, with the value that the run keeps in it.
+  localparam logic [15:0] STATUS_NEIGHBOURS[12] = '{
+    REG_CHIP_ID, REG_QUARANTINE, REG_SYNC_VALUES, REG_ORIG_FAULTS + 16'd2, 16'h0042, 16'h0082,
+    16'h0102, 16'h0202, 16'h0402, 16'h0802, 16'h2002, 16'h4002
+  };
+
+  // first middle of a static slot at or after a time
+  // The middle lies half a slot from either boundary, far more than the star's boundaries lie from the cluster's.
+  function automatic real mid_slot_after(real after_ns);
+    int first;
+    real middle_ns;
+    first = cluster_cycle_at(after_ns);
+    for (int cycle = first; cycle <= first + 1; cycle++)
+      for (int slot = 1; slot <= static_slots; slot++) begin
+        middle_ns = slot_start_ns(cycle, slot) + slot_mt * macrotick_ns / 2.0;
+        if (middle_ns >= after_ns) return middle_ns;
+      end
+    return after_ns;
+  endfunction
+
+  // read STATUS and QUARANTINE, sampling STATUS in the middle of a static slot, and compare every STATUS field
+  // The register read is requested at SCK rise 25, so the frame starts that long before the sample.
+  task automatic check_status_word(input bit expected, input logic [15:0] quarantine, input string what);
+    real lead_ns;
+    real sample_ns;
+    logic [31:0] reference;
+    logic [31:0] status;
+    logic [31:0] value;
+    lead_ns = u_host.lead_ns + 48.0 * u_host.half_ns;
+    sample_ns = mid_slot_after($realtime + lead_ns);
+    wait_until(sample_ns - lead_ns);
+
+    reference = 32'h0;
+    reference[3:0] = 4'hF;
+    reference[5:4] = 2'd2;
+    reference[13:8] = 6'(cycle_count(cluster_cycle_at(sample_ns)));
+    reference[QEVENT] = expected;
+    reference[26:16] = 11'(cluster_slot_at(sample_ns));
+
+    spi_read_burst(REG_STATUS, 2);
+    status = u_host.data[0];
+    value = u_host.data[1];
+    if ((status & STATUS_FIELDS) != reference)
+      fail($sformatf("%s: STATUS reads %08h, expected %08h in the fields %08h", what, status, reference,
+                     STATUS_FIELDS));
+    if (value[15:0] != quarantine)
+      fail($sformatf("%s: QUARANTINE is %04h, expected %04h", what, value[15:0], quarantine));
+    note($sformatf("%s: STATUS %08h, QEVENT %0d, QUARANTINE %04h", what, status, status[QEVENT], value[15:0]));
+  endtask
+
+  task automatic write_status(input logic [31:0] value);
+    spi_write(REG_STATUS, value);
+    note($sformatf("STATUS written with %08h", value));
+  endtask
+
+  // write bit 14 next to STATUS, and to QUARANTINE_RELEASE, where it releases branch 14
+  task automatic write_status_neighbours();
+    foreach (STATUS_NEIGHBOURS[i]) spi_write(STATUS_NEIGHBOURS[i], 32'hFFFF_FFFF);
+    spi_write(REG_FU_WINDOW, STATUS_CLEAR);
+    spi_write(REG_QUARANTINE_RELEASE, STATUS_CLEAR);
+    note($sformatf("bit 14 written to %0d addresses next to STATUS and to QUARANTINE_RELEASE",
+                   $size(STATUS_NEIGHBOURS) + 1));
+  endtask
+
+  // find the first delay at which a QUARANTINE read sees the race branch quarantined
+  task automatic find_quarantine_edge(output int first_seen);
+    int delay;
+    int seen[int];
+    logic [31:0] value;
+    delay = QUARANTINE_READ_DELAY;
+    first_seen = -1;
+    for (int i = 0; i < RACE_SEARCH_PROBES && first_seen < 0; i++) begin
+      race_access(1'b0, REG_QUARANTINE, 32'h0, delay, value);
+      seen[delay] = value[RACE_BABBLER];
+      note($sformatf("QUARANTINE read at delay %0d sees the race branch: %0d", delay, value[RACE_BABBLER]));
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
+  endtask
+
+  // clear by a STATUS write at a delay from the race branch's babble, and release the branch
+  // At the delay where a read first sees the quarantine, the write reaches the register block in the cycle of the
+  // set (see race_access). The pins show no cycle, so the run brackets it with writes a cycle either side; a
+  // clear that acted a cycle after its register cycle would look like a clear that beats the set, and fails too.
+  task automatic race_status_clear(input int delay, input bit expected, input string what);
+    logic [31:0] value;
+    race_access(1'b1, REG_STATUS, STATUS_CLEAR, delay, value);
+    check_qevent(expected, 16'(1 << RACE_BABBLER), $sformatf("STATUS clear %s, delay %0d", what, delay));
+    spi_write(REG_QUARANTINE_RELEASE, QEVENT_CLEAR | 32'(1 << RACE_BABBLER));
+  endtask
+
+  task automatic test_qevent_w1c();
+    int first_seen;
+    int race_errors;
+    logic [15:0] first;
+    logic [15:0] both;
+
+    first = 16'(1 << FIRST_BABBLER);
+    both = 16'((1 << FIRST_BABBLER) | (1 << SECOND_BABBLER));
+    qevent_cluster();
+    power_up();
+
+    // check the revision, and that a clear while QEVENT is low leaves it low
+    check_chip_id("after power-up");
+    write_status(32'hFFFF_FFFF);
+    check_qevent(1'b0, 16'h0000, "after power-up and a STATUS clear");
+
+    // synchronize, quarantining a branch at its first original fault
+    configure_star();
+    spi_write(REG_FU_WINDOW, 32'd0);
+    spi_write(REG_FAULT_THRESHOLD, 32'd1);
+    cluster_start($realtime + 20000.0, 2);
+    expect_synchronized(SYNC_CYCLE);
+    check_status_word(1'b0, 16'h0000, "synchronized");
+
+    // set QEVENT, then write STATUS with bit 14 low and write bit 14 elsewhere
+    babble_counted(FIRST_BABBLER);
+    check_status_word(1'b1, first, "first quarantine");
+    write_status(32'h0);
+    check_status_word(1'b1, first, "STATUS written with 0");
+    write_status(~STATUS_CLEAR);
+    check_status_word(1'b1, first, "STATUS written with every bit but 14");
+    write_status_neighbours();
+    check_status_word(1'b1, first, "bit 14 written elsewhere");
+
+    // clear by STATUS with every bit set, which releases no branch and clears no counter
+    write_status(32'hFFFF_FFFF);
+    check_status_word(1'b0, first, "STATUS written with bit 14");
+    check_read(REG_ORIG_FAULTS + 16'(FIRST_BABBLER), 32'd1, 32'hF, "ORIG_FAULTS after the STATUS clear");
+    check_status_word(1'b0, first, "read again");
+
+    // fault again in quarantine, which raises no QUARANTINE bit
+    babble_counted(FIRST_BABBLER);
+    check_read(REG_ORIG_FAULTS + 16'(FIRST_BABBLER), 32'd2, 32'hF, "ORIG_FAULTS after a fault in quarantine");
+    check_status_word(1'b0, first, "after a fault in quarantine");
+
+    // quarantine a second branch and clear by QUARANTINE_RELEASE bit 16, as in revision 2
+    babble_counted(SECOND_BABBLER);
+    check_status_word(1'b1, both, "second quarantine");
+    spi_write(REG_QUARANTINE_RELEASE, QEVENT_CLEAR);
+    check_status_word(1'b0, both, "QUARANTINE_RELEASE written with bit 16");
+
+    // release without bit 16, quarantine again, release both, then clear by STATUS with bit 14 alone
+    spi_write(REG_QUARANTINE_RELEASE, 32'(1 << SECOND_BABBLER));
+    check_status_word(1'b0, first, "second branch released");
+    babble_counted(SECOND_BABBLER);
+    check_status_word(1'b1, both, "second branch quarantined again");
+    spi_write(REG_QUARANTINE_RELEASE, 32'(both));
+    check_status_word(1'b1, 16'h0000, "both released without bit 16");
+    write_status(STATUS_CLEAR);
+    check_status_word(1'b0, 16'h0000, "STATUS written with bit 14 alone");
+
+    // find the cycle of the set, then clear by STATUS a cycle before it, a cycle after it and in it
+    find_quarantine_edge(first_seen);
+    race_errors = error_count();
+    race_status_clear(first_seen - 1, 1'b1, "a cycle before the set");
+    race_status_clear(first_seen + 1, 1'b0, "a cycle after the set");
+    race_status_clear(first_seen, 1'b1, "in the cycle of the set");
+    if (error_count() == race_errors)
+      note($sformatf("set and STATUS clear met at delay %0d, and the set won", first_seen));
+
+    check_status_word(1'b0, 16'h0000, "after the races");
+    check_chip_id("at the end");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run control
 
   initial begin
@@ -3096,6 +3278,7 @@
       "scan":     test_scan();
       "early":    test_early();
       "qevent":   test_qevent();
+      "qevent_w1c": test_qevent_w1c();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
 
