Trials merge-45, merge-20 and merge-pins: the merge region against the channel budget
======================================================================================

Three trials on rel-2.1c's clone and build (commit 640d39c), each with one edit of ``flow/chip/regions.py``: the merge
region's length computed for a fill of 45% or of 20% in place of 30%, or the group's cells ordered by their pins. Make rebuilt the chip from the regions step to
the global route (``make NUM_CORES=6`` or ``8 build/cbg_chip/5_2_grt.odb``), then ran ``make check-channels``. Neither
edit was committed.

The baseline is rel-2.1c and rel-2.1d: the region runs from x = 1,046.97 to 1,833.99 um, the group fills 28.9% of it,
and the segment west of the crossing (1,322 to 1,426 um) carries 93 wires for a budget of 90; 32 of 33 segments pass.

.. csv-table::
   :header: "Trial", "Merge region x (um)", "Group fill", "Segment west of the crossing", "Segments passed"

   "rel-2.1c (30%)","1,046.97 to 1,833.99","28.9%","93 for 90 (Metal3 43/44, Metal5 50/56)","32 of 33"
   "merge-45","1,173.18 to 1,707.78","42.5%","94 for 90 (Metal3 41/44, Metal5 53/56)","30 of 33"
   "merge-20","857.66 to 2,023.30","19.5%","not reached","not reached"
   "merge-pins","1,046.97 to 1,833.99","28.9%","81 for 90; 93, 98 and 97 in the segments either side","29 of 33"

- merge-45: the shorter region put more of the group beside the crossing. The west segment rose to 94, and two
  segments of the vertical channel north of the crossing (1,489 to 1,705 um) failed at 75 and 72 wires for 70
  (Metal4 42 and 43 of 39 tracks). The global-route setup slack after repair was +0.944 ns, hold +0.008 ns.
- merge-20: the detailed placement of the placement stage failed (DPL-0036) on 8 buffers (``fanout4726``,
  ``fanout4727``, ``load_slew4598``, ``wire4550`` and others); the longer region was not routed.

- merge-pins: the region as in rel-2.1c, but each cell of the group ranked in x by the mean x of the other pins on
  its nets of at most 20 pins, where the other trials keep the global placement's order. The segment west of the
  crossing fell to 81, but the next one west (1,218 to 1,322 um) rose to 93, the two east of the crossing to 98 and
  97, and one vertical segment north of the crossing to 71 for 70. The global route's setup slack after repair was
  -0.388 ns, against a margin of 1.5 ns that the stage works to.

What it decided
---------------

The region's length alone does not bring the segment under its budget: a denser group adds wires beside the crossing,
and a longer one does not place. The cells of the group take their order from global placement and are spread evenly
over the region, so the ``and`` gates of the ``rly_ok`` pins land about 250 um west of those pins and their nets cross
the segment twice. Ranking every cell of the group by its pins moves the crowding to the neighbouring segments and
loses setup. The channel beside the crossing carries about as many wires as its budget whatever the group's order;
the next changes to weigh are fewer wires through it (the merge group's reset and scan-enable buffering, the band's
buffered nets that run along it) or moving only the ``rly_ok`` gates to their pins.
