diff -ru a/model/cbg_model.py b/model/cbg_model.py
--- a/model/cbg_model.py	2026-12-22 03:35:55.536610199 +0000
+++ b/model/cbg_model.py	2026-12-22 03:36:41.570956086 +0000
@@ -524,11 +524,14 @@
     def __init__(self, threshold=3, window_cycles=2):
         self.threshold = threshold
         self.window_cycles = window_cycles
+        self.synchronized = True
+        self.reset()
+
+    def reset(self):
         self.counters = [0] * BRANCHES
         self.quarantine = [False] * BRANCHES
         self.window_remaining = 0
         self.openers = set()
-        self.synchronized = True
 
     def fu_window(self):
         return self.window_remaining > 0
@@ -560,6 +563,73 @@
         self.counters[branch] = 0
 
 
+# Chip registers
+
+CHIP_ID = 0xCB600002
+REG_CHIP_ID = 0x00
+REG_STATUS = 0x02
+REG_QUARANTINE = 0x03
+REG_QUARANTINE_RELEASE = 0x04
+STATUS_QEVENT_BIT = 14
+RELEASE_QEVENT_BIT = 16
+
+
+class ChipRegisters:
+    """CHIP_ID, QUARANTINE and QEVENT (STATUS[14]) at CLK_CORE cycle level."""
+
+    def __init__(self, guardian):
+        self.guardian = guardian
+        self.reset()
+
+    def reset(self):
+        """Core reset, which clears the guardian's counters and quarantine as well."""
+        self.guardian.reset()
+        self.quarantine_previous = [False] * BRANCHES
+        self.qevent = False
+        self.release_mask = 0
+
+    def read(self, address):
+        if address == REG_CHIP_ID:
+            return CHIP_ID
+        if address == REG_STATUS:
+            # The model holds none of the other STATUS fields, so they read 0.
+            return int(self.qevent) << STATUS_QEVENT_BIT
+        if address == REG_QUARANTINE:
+            return sum(1 << branch for branch in range(BRANCHES) if self.guardian.quarantine[branch])
+        return 0
+
+    def step(self, write=None, faults=()):
+        """Advance one edge.
+
+        write is the host's (address, data) performed at the edge, faults the (branch, origin) reports that the
+        guardian counts at it.
+        """
+        quarantine = list(self.guardian.quarantine)
+        rise = any(now and not before for now, before in zip(quarantine, self.quarantine_previous))
+        clear = False
+        release_mask = 0
+        if write is not None and write[0] == REG_QUARANTINE_RELEASE:
+            clear = bool((write[1] >> RELEASE_QEVENT_BIT) & 1)
+            release_mask = write[1] & 0xFFFF
+
+        # set on a new quarantine, which wins over a clear in the same cycle
+        if rise:
+            self.qevent = True
+        elif clear:
+            self.qevent = False
+        self.quarantine_previous = quarantine
+
+        # release the written branches one edge after the write
+        for branch in range(BRANCHES):
+            if (self.release_mask >> branch) & 1:
+                self.guardian.release(branch)
+        self.release_mask = release_mask
+
+        # count the reports
+        for branch, origin in faults:
+            self.guardian.fault(branch, origin)
+
+
 # Clock synchronization
 
 def fault_tolerant_midpoint(values):
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-22 03:35:55.539597358 +0000
+++ b/tests/test_model.py	2026-12-22 03:37:05.053171247 +0000
@@ -522,6 +522,123 @@
         self.assertEqual(guardian.counters[2], 0)
 
 
+class RegisterTest(unittest.TestCase):
+
+    CHIP_ID = 0x00
+    STATUS = 0x02
+    QUARANTINE = 0x03
+    QUARANTINE_RELEASE = 0x04
+    QEVENT = 1 << 14
+    CLEAR = 1 << 16
+
+    def quarantined(self, branch=4):
+        registers = model.ChipRegisters(model.Guardian(threshold=3))
+        registers.step()
+        self.quarantine(registers, branch)
+        return registers
+
+    def quarantine(self, registers, branch):
+        """Count three original faults, one a cycle, and stop at the edge that sets the branch's bit."""
+        registers.step(faults=[(branch, 0)])
+        registers.step(faults=[(branch, 0)])
+        registers.step(faults=[(branch, 0)])
+        self.assertTrue(registers.guardian.quarantine[branch])
+
+    def qevent(self, registers):
+        return registers.read(self.STATUS) & self.QEVENT
+
+    def test_chip_id_revision_2(self):
+        registers = model.ChipRegisters(model.Guardian())
+        self.assertEqual(registers.read(self.CHIP_ID), 0xCB600002)
+
+    def test_qevent_one_cycle_after_quarantine(self):
+        registers = self.quarantined()
+        self.assertEqual(registers.read(self.QUARANTINE), 1 << 4)
+        self.assertEqual(self.qevent(registers), 0)
+        registers.step()
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+
+    def test_standing_quarantine_sets_no_event(self):
+        registers = self.quarantined()
+        registers.step()
+        registers.step((self.QUARANTINE_RELEASE, self.CLEAR))
+        for _ in range(5):
+            registers.step()
+        self.assertEqual(registers.read(self.QUARANTINE), 1 << 4)
+        self.assertEqual(self.qevent(registers), 0)
+
+    def test_qevent_held_until_clear(self):
+        registers = self.quarantined()
+        registers.step()
+
+        # hold through a further quarantine and a release without bit 16
+        self.quarantine(registers, 9)
+        registers.step()
+        registers.step((self.QUARANTINE_RELEASE, 1 << 4))
+        registers.step()
+        self.assertEqual(registers.read(self.QUARANTINE), 1 << 9)
+        for _ in range(20):
+            registers.step()
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+
+        # clear with bit 16 alone, which releases no branch
+        registers.step((self.QUARANTINE_RELEASE, self.CLEAR))
+        self.assertEqual(self.qevent(registers), 0)
+        registers.step()
+        self.assertEqual(registers.read(self.QUARANTINE), 1 << 9)
+        self.assertEqual(self.qevent(registers), 0)
+
+    def test_release_with_clear(self):
+        registers = self.quarantined()
+        registers.step()
+        registers.step((self.QUARANTINE_RELEASE, self.CLEAR | (1 << 4)))
+        self.assertEqual(self.qevent(registers), 0)
+        self.assertEqual(registers.read(self.QUARANTINE), 1 << 4)
+        registers.step()
+        self.assertEqual(registers.read(self.QUARANTINE), 0)
+
+        # quarantine the released branch again
+        self.quarantine(registers, 4)
+        registers.step()
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+
+    def test_set_wins_over_clear(self):
+        registers = self.quarantined()
+        registers.step((self.QUARANTINE_RELEASE, self.CLEAR))
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+        registers.step()
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+
+        # clear, then meet a second quarantine with another clear
+        registers.step((self.QUARANTINE_RELEASE, self.CLEAR))
+        self.assertEqual(self.qevent(registers), 0)
+        self.quarantine(registers, 11)
+        registers.step((self.QUARANTINE_RELEASE, self.CLEAR))
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+
+    def test_core_reset_clears_qevent(self):
+        registers = self.quarantined()
+        registers.step()
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+        registers.reset()
+        self.assertEqual(self.qevent(registers), 0)
+        self.assertEqual(registers.read(self.QUARANTINE), 0)
+        for _ in range(5):
+            registers.step()
+        self.assertEqual(self.qevent(registers), 0)
+        self.assertEqual(registers.read(self.CHIP_ID), 0xCB600002)
+
+        # count a quarantine after the reset as new
+        self.quarantine(registers, 4)
+        registers.step()
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+
+    def test_reset_during_set(self):
+        registers = self.quarantined()
+        registers.reset()
+        registers.step()
+        self.assertEqual(self.qevent(registers), 0)
+
 if __name__ == "__main__":
     print("Running reference model tests")
     program = unittest.main(verbosity=2, exit=False)
