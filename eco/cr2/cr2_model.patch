diff -ru a/model/cbg_model.py b/model/cbg_model.py
--- a/model/cbg_model.py	2026-12-22 22:27:14.529010355 +0000
+++ b/model/cbg_model.py	2026-12-22 22:27:37.272124926 +0000
@@ -565,7 +565,7 @@
 
 # Chip registers
 
-CHIP_ID = 0xCB600002
+CHIP_ID = 0xCB600003
 REG_CHIP_ID = 0x00
 REG_STATUS = 0x02
 REG_QUARANTINE = 0x03
@@ -611,6 +611,8 @@
         if write is not None and write[0] == REG_QUARANTINE_RELEASE:
             clear = bool((write[1] >> RELEASE_QEVENT_BIT) & 1)
             release_mask = write[1] & 0xFFFF
+        elif write is not None and write[0] == REG_STATUS:
+            clear = bool((write[1] >> STATUS_QEVENT_BIT) & 1)
 
         # set on a new quarantine, which wins over a clear in the same cycle
         if rise:
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-22 22:27:14.531276927 +0000
+++ b/tests/test_model.py	2026-12-22 22:27:44.548014494 +0000
@@ -547,9 +547,9 @@
     def qevent(self, registers):
         return registers.read(self.STATUS) & self.QEVENT
 
-    def test_chip_id_revision_2(self):
+    def test_chip_id_revision_3(self):
         registers = model.ChipRegisters(model.Guardian())
-        self.assertEqual(registers.read(self.CHIP_ID), 0xCB600002)
+        self.assertEqual(registers.read(self.CHIP_ID), 0xCB600003)
 
     def test_qevent_one_cycle_after_quarantine(self):
         registers = self.quarantined()
@@ -626,7 +626,7 @@
         for _ in range(5):
             registers.step()
         self.assertEqual(self.qevent(registers), 0)
-        self.assertEqual(registers.read(self.CHIP_ID), 0xCB600002)
+        self.assertEqual(registers.read(self.CHIP_ID), 0xCB600003)
 
         # count a quarantine after the reset as new
         self.quarantine(registers, 4)
@@ -639,6 +639,87 @@
         registers.step()
         self.assertEqual(self.qevent(registers), 0)
 
+    def test_status_write_clears_qevent(self):
+        registers = self.quarantined()
+        registers.step()
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+        registers.step((self.STATUS, self.QEVENT))
+        self.assertEqual(self.qevent(registers), 0)
+
+        # keep the branch quarantined
+        for _ in range(5):
+            registers.step()
+        self.assertEqual(registers.read(self.QUARANTINE), 1 << 4)
+        self.assertEqual(self.qevent(registers), 0)
+
+    def test_status_write_without_bit_14(self):
+        registers = self.quarantined()
+        registers.step()
+        registers.step((self.STATUS, 0xFFFF & ~self.QEVENT))
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+
+        # bit 16 means nothing at STATUS
+        registers.step((self.STATUS, self.CLEAR))
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+        registers.step((self.STATUS, 0))
+        for _ in range(5):
+            registers.step()
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+        self.assertEqual(registers.read(self.QUARANTINE), 1 << 4)
+
+    def test_status_write_ignores_other_bits(self):
+        registers = self.quarantined()
+        registers.step()
+        status = registers.read(self.STATUS)
+        registers.step((self.STATUS, 0xFFFF))
+        self.assertEqual(registers.read(self.STATUS), status & ~self.QEVENT)
+
+        # release no branch and leave the other registers alone
+        registers.step()
+        self.assertEqual(registers.read(self.QUARANTINE), 1 << 4)
+        self.assertEqual(registers.read(self.CHIP_ID), 0xCB600003)
+        self.assertEqual(registers.read(self.STATUS), status & ~self.QEVENT)
+
+    def test_set_wins_over_status_clear(self):
+        registers = self.quarantined()
+        registers.step((self.STATUS, self.QEVENT))
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+        registers.step()
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+
+        # clear, then meet a second quarantine with another STATUS clear
+        registers.step((self.STATUS, 0xFFFF))
+        self.assertEqual(self.qevent(registers), 0)
+        self.quarantine(registers, 11)
+        registers.step((self.STATUS, 0xFFFF))
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+
+    def test_status_write_without_bit_14_at_set(self):
+        registers = self.quarantined()
+        registers.step((self.STATUS, 0xFFFF & ~self.QEVENT))
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+
+    def test_both_clears_after_revision_3(self):
+        registers = self.quarantined()
+        registers.step()
+
+        # clear the revision 2 way
+        registers.step((self.QUARANTINE_RELEASE, self.CLEAR))
+        self.assertEqual(self.qevent(registers), 0)
+
+        # set again, then clear the revision 3 way
+        self.quarantine(registers, 7)
+        registers.step()
+        self.assertEqual(self.qevent(registers), self.QEVENT)
+        registers.step((self.STATUS, self.QEVENT))
+        self.assertEqual(self.qevent(registers), 0)
+
+        # a clear of a clear event changes nothing
+        registers.step((self.QUARANTINE_RELEASE, self.CLEAR))
+        registers.step((self.STATUS, self.QEVENT))
+        self.assertEqual(self.qevent(registers), 0)
+        self.assertEqual(registers.read(self.QUARANTINE), (1 << 4) | (1 << 7))
+
 if __name__ == "__main__":
     print("Running reference model tests")
     program = unittest.main(verbosity=2, exit=False)
