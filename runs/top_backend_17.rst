.. ============================================================================
.. top_backend_17.rst : h ports in a span of their own (not kept)
.. ============================================================================

==========================================================
Run top_backend_17: h ports together (route did not close)
==========================================================

Cause
=====

In run top_backend_16 the 64 ``h_tdata`` ports lay between 50 and 270 um
of the west edge, placed after the output stage's entries, which followed
the hidden buffer along the whole strip. The read pointer, which selects
all 65 ``h_tdata`` and ``h_tlast`` bits, reached them through six buffer
stages, 270 ps from its clock pin to the port at SS, with 12.5 ps of output
setup left. The aim was output room for the read pointer to join the port
clock branch.

Change
======

One change, not kept: the floorplan's port spans gave ``h_tvalid``,
``h_tready``, ``h_tlast`` and ``h_tdata`` the 48 um from 46 to 94 um of the
west edge, below the x ports. The RTL and every other script were those of
commit 04dbf14.

Run
===

``make gds-top top-views THREADS=8`` in a build folder of its own, from
synthesis on (the netlist came out identical, 14,883 cells). Stopped after
the detailed route.

.. code-block:: text

   global route          overflow 6,081 tracks   (run 16: 3,772)
   after the tree        overflow 4,080 tracks   (run 16: 2,384)
                         setup -99.8 ps, TNS -3,222 ps (run 16: -47.9, -753)
   detailed route        23,590 violations after 11 rounds (run 16: none)
                         98% of them at x below 30 um, 93% at y 140 to 220 um
   extraction            refused the shorted layout (4,550 faults)

The read pointer's path to ``h_tdata`` shrank to four inverters, a buffer
and the multiplexer (about 210 ps at SS on global routes), but the port
clock's rule, which reads the output paths before any repair, kept it on
the tree.

Findings
========

* With the h ports together, the output stage's entries moved to the
  lower half of the strip, and the hidden buffer's read data from its beats
  in the upper half crossed the spine's west mouth to reach them. The west
  strip above the spine, already the most crowded part of the die in run
  top_backend_16, overflowed there.
* Not kept; the ports follow their cells as before.
