Release 1.2: make signoff from a clean checkout
================================================

RESULT_SECTION

First candidate (commit 9270244)
--------------------------------

The first release run started at 00:40 UTC with ``make NUM_CORES=6 SIGNOFF_RECORD=--record signoff`` in a clean
clone of commit 9270244, whose stage kept new wires half a micron off the ``reg_address`` nets by keep-outs during
the route (run eco2-5). It rebuilt release 1.0 and the 1.1 base, and the base equalled its digest::

    base_digest: PASS (tools, kit, both databases and 58 GDS layers as in runs/base-1.2.json)

The partition's sign-off run passed (28 checks). The stage changed the same 16 nets as in eco2-5, but the
chip's sign-off run failed its routing check:

::

    FAIL  routing      5 of 7 items passed, 420 s
            fail rules/Metal_Spacing/Metal3: 1 in .../routing/violations.txt: _04885_ and _07886_ at 1057.440 1848.730 um
            fail rules/Min_Area/Metal3: 1 in .../routing/violations.txt: _07886_ at 1057.440 1848.517 um

The branch of ``_07886_`` ran on Metal5 to x = 1057.44 um and came down to Metal2 and back up to Metal3 there,
round the keep-outs, through a Metal3 pad 0.12 um below ``_04885_``'s Metal3 wire. The router, which saw
``_04885_`` as special wires beside a keep-out, reported nothing at that place. The run was stopped at 02:20,
before its own checks, and the keep-outs were taken out again (commit 4394723): the layout is eco2-5's, whose
whole sign-off run had passed every check but its record. Every other check of the candidate's chip sign-off that
had finished passed, ``frozen`` (10 items), ``slack``, ``electrical``, ``lvs`` and ``antenna`` among them.
