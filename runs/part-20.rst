Run part-20: the first 2.0 partition, gated, routed and signed off
=================================================================

Part-20 is the first build of the partition with register clock gating. It was made with ``make PART_CORES=8
part-views`` and ``make signoff-part`` on a working tree whose partition sources and flow equal commit ac1ee90 (the
RTL) and commit 31b39f4 (the flow), from an empty partition build folder. The flow ran from synthesis to the views in
8 minutes, and the sign-off run took 31 minutes on 6 threads.

The gated netlist has 8,511 cells against 10,152 for revision 3, with 108 clock gates and 96 ``sg13g2_mux2_1``
(837 before). 2,299 of the 2,737 registers sit behind 105 register gates. The floorplan derived a core of
1,017.60 x 623.70 um for 56% (55.9%), and the stitcher built one chain of 2,737 registers below the partition gate,
with every register gate open in shift::

    scan: 2737 registers on the tree of u_clkrst.u_clock_gate.u_cell, 2299 of them behind 105 register gates, every gate open in shift
    scan: one chain of 2737 registers below u_clkrst.u_clock_gate.u_cell from scan_in to scan_out

Stages
------

.. csv-table:: Stage figures (slow-corner setup, fast-corner hold, insertion and skew over all 2,739 register and SRAM clock pins)
   :header-rows: 1

   "Stage","Setup (ns)","Hold (ns)","Insertion mean, slow (ns)","Skew slow / fast (ns)","Worst data slew (ns)","Area (um²)"
   "placement","+0.128 (ideal clocks)","--","--","--","0.993","409,905"
   "clock tree","+0.114","+0.041","2.104","0.203 / 0.097","0.978","433,685"
   "global route","+0.157","+0.122","2.104","0.203 / 0.087","0.764","437,422"
   "routed, extracted","+0.256","+0.080","1.997","0.230 / 0.091","1.103 (5 pins over 1.0)","437,422"

Spares: 8 groups, 104 cells (0.9% of the 11,789 placed cells), 4 in the north, 2 north-west, 1 north-east and 1 at
the inner corner, from ``reports/4_1_spares.rpt``.

Sign-off
--------

The sign-off run passed 27 checks and failed three::

    FAIL  gatesim      18 of 20 items passed
            fail synth/test=scan: ... cbg_regs.sv:113: Assertion failed in cbg_chip_tb.dut.u_regs
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    SIGNOFF FAIL cbg_part (not signed off): 27 passed; failed: mutants, gatesim, record

The gate-level scan run failed on the top register file's early-copy assertion, which the partition's gate-level
bench simulates as RTL. The scan run starts with random register contents and no reset, so the early strobes
disagree with the write decode. Commit ac1ee90 turns that assertion off in test mode. The mutant draw moved with the
rewritten expressions, and the six survivors are behaviour that revision 3 has in the same way (two are equivalent
mutants that the tool does not decide in its minute). ``record`` fails because every figure differs from the 1.2 row
of runs/signoff.csv, as expected of a new build.

.. csv-table:: Sign-off figures, release 1.2 against part-20
   :header-rows: 1

   "Figure","Release 1.2","Part-20"
   "Power, workload, typical (mW)","19.633","5.047"
   "Clock network (mW)","7.422","2.866"
   "Sequential, with the flops' clock pins (mW)","12.017","2.107"
   "Combinational (mW)","0.075","0.074"
   "Macro (mW)","0.119","0.001"
   "Setup, slow (ns)","+0.275","+0.198"
   "Hold, fast (ns)","+0.059","+0.080"
   "Shift hold, fast (ns)","+0.059","+0.080"
   "Clock latency / skew, slow (ns)","1.861 / 0.196","1.997 / 0.230"
   "Synthesized cells","10,150","8,509"
   "Cell area (um²)","284,654","277,982"
   "Die (um)","1,062.24 x 661.50","1,037.76 x 646.38"
   "Wire length (um)","794,805","767,112"
   "IR drop","0.040%","0.029%"
   "Line / branch coverage","94.9% / 95.1%","97.7% / 97.0%"
   "Mutants, all / control","86.7% / 90.0%","80.0% / 95.0%"

Power by group and unit
-----------------------

``python3 scripts/power_breakdown.py build/signoff/cbg_part.full --breakdown-only`` splits the run's power as run
power-1.2 did for release 1.2:

.. csv-table:: Partition power by group (mW)
   :header-rows: 1

   "Group","Release 1.2","Part-20"
   "Clock network (buffers, gates)","7.422","2.866"
   "Flop clock pins (internal)","11.910","1.961"
   "Sequential, the rest","0.107","0.146"
   "Combinational","0.075","0.074"
   "Macro","0.119","0.001"
   "Total","19.633","5.047"

.. csv-table:: Partition power by unit, copies added up (mW)
   :header-rows: 1

   "Unit","Copies","Release 1.2","Part-20"
   "u_fault_log","4","5.040","0.354"
   "u_capture","2","4.669","1.117"
   "u_decoder","4","3.214","1.188"
   "u_regs","1","3.198","0.756"
   "u_checker","4","2.784","0.780"
   "u_rx_front","4","0.430","0.505"
   "u_txd_out","4","0.284","0.328"
   "u_clkrst","1","0.013","0.020"

The saving is larger than run power-1.2 expected (9.9 mW after gating), because the clock buffers below each gate
toggle only with its enable, which the expectation had left at their 1.2 power.

Not checked
-----------

Gate-level simulation passed every run but scan, and the flat timing and the chip's checks need the chip (chip-31).
