Trial rel-2.1b, its CTS trial, and sign-off probes on rel-2.1a's layout
=======================================================================

Trial rel-2.1b
--------------

One ``make NUM_CORES=6 signoff`` from a clean clone of commit 49969fc (the RTL of main, with the partition's report
named in the chip's configuration), HOME unset, started at 14:38 UTC. The machine's session ended during the chip's
first ECO pass, which the make log shows as ``build/cbg_chip/5_5_eco.odb] Killed``; the partition's sign-off run had
passed 24 checks (drc, lvs, slack, power and ir among them) and had not ended. The run gave no verdict.

CTS trial on rel-2.1b's database
--------------------------------

In the same clone, with ``flow/chip/cts.tcl`` of commit 3afde63 (an inverter whose clock tree holds at most 8 sinks
drives them itself) and everything else as in 49969fc, ``make NUM_CORES=8 CHIP_ROUTE_CORES=8 chip-gds`` rebuilt the
chip from the clock tree stage on, and ``make check-clocks`` measured it.

- The CTS log: ``cts: inverter _06804_ (sg13g2_inv_2) drives its 3 sinks on _00282_, 3 tree buffers removed``. It is
  the chip's only inverter-rooted tree (the SPI's two falling-edge registers and the always-on chain's lockup latch).
  Before, the builder had given it two levels of sg13g2_buf_16 behind an sg13g2_inv_1.
- The CTS stage's own report at slow, SCK rise to fall (the three inverted sinks): 1.579 to 1.811 ns, against 1.922 to
  2.193 ns in rel-2.1a's log; rise to rise (the other sinks) 1.460 to 1.815 ns.

``check_clocks`` on the routed chip, which passed:

.. csv-table::
   :header: "Clock, slow", "rel-2.1a", "CTS trial", "Limit"

   "SCK insertion / skew (ns)","2.118 / 0.501","1.737 / 0.177","3.5 / 0.5"
   "CLK_WAKE insertion / skew (ns)","2.293 / 0.219","2.301 / 0.213","3.5 / 0.5"
   "CLK_CORE insertion / skew (ns)","4.434 / 0.356","4.427 / 0.320","6.0 / 0.7"
   "TxD/TxEN register skew (ns)","0.050","0.085","0.35"

At fast, SCK skew is 0.061 ns (0.206 ns in rel-2.1a). No sign-off run was made on this database.

Sign-off probes on rel-2.1a's layout
------------------------------------

In rel-2.1a's clone and build, with ``signoff/cbg_chip.toml`` of commit 49969fc (``report`` set in the partition's
``[[macro]]``), ``signoff run --only`` with an output folder of its own:

- ``--only drc,lvs``, HOME unset: drc PASS, 3 of 3 items, 1,390 s (against 5,211 s and 4,096 ``metal1_pin_Offgrid``
  markers in rel-2.1a). The run notes ``cbg_part`` as a black box, "passed in
  build/signoff/cbg_part.full/report.json", beside the kit's. So the off-grid markers were read inside the
  partition only because its report had not been found. lvs ended in an error: Magic exited with signal 11 at start.
  Run by hand, Magic crashes on any script when HOME is unset and runs when it is set; the Makefile gives the
  sign-off runs a HOME of their own for this reason, and this probe called ``signoff`` directly.
- ``--only lvs,levels`` with HOME set to the build's home folder: lvs PASS (24 of 24), levels PASS.

What it decided
---------------

The DRC markers of rel-2.1a need no pending row: with the partition's report named, the chip run reads the partition as
a signed-off black box. The CTS step of commit 3afde63 brings SCK skew from 0.501 to 0.177 ns. With the pinout written
from rel-2.1a's database (commit 7a400bf, the same pinout as rel-2.1b's floorplan gives), the release run was started
from commit 640d39c.
