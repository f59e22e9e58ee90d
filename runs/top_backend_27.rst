.. ============================================================================
.. top_backend_27.rst : spine of 11.88 um and threshold voltage ECO
.. ============================================================================

=====================================================================
Run top_backend_27: spine of 11.88 um, last misses mended by Vt swaps
=====================================================================

Change
======

Two changes on run top_backend_26 (commit 0182b8e):

* The floorplan snaps the spine down to whole rows, 11.88 um, inside the
  12 um channel limit, where it stood at 12.15 um (die 1021.14 x 316.98 um,
  top row of partitions at y = 164.43 um). Snapped down on the layout of
  run top_backend_7, before the west strip grew to 40 um, global routing
  had overflowed.
* A new stage after the ECO (``vt_eco.tcl``) reads the ECO's database with
  its OpenRCX parasitics and takes each setup miss at SS to a faster
  threshold voltage, one cell of its path at a time, keeping a swap only
  where it raises the path's slack and leaves the worst hold slack in both
  modes at SS and FF at the ECO's 3 ps margin, or no worse. The flavours
  share one layout, so no wire moves.

Run
===

``make gds-top THREADS=4`` and ``make top-views THREADS=8`` in a build
folder of its own, from the floorplan on, against the partition of
partition sign-off 7, with the files of commit ae4913c; the main build
folder gave the same final DEF from that commit.

.. code-block:: text

   die 1021.140 x 316.980 um, spine 11.880 um
   global-route overflow after the tree   1,067 tracks (run 26: 1,283)
   partition clock delay, ECO             1 or 2 cells a pin; register mean
                                          -6.7 to -1.6 ps against the top's at SS
   ECO route closed with no violation
   func, ECO routed (router's extraction)   SS setup WNS -17.0 ps, FF hold WNS 8.8 ps

   threshold voltage stage, on OpenRCX parasitics
   func, before    SS  setup WNS -2.3 ps (TNS -8.6 ps), hold WNS 5.8 ps
                   FF  hold WNS 7.2 ps
   9 swaps, XOR2x2 LVT to SLVT, each the last gate before one head entry
   (h_tready into the output stage), in 2 rounds
   func, swapped   SS  setup WNS +3.0 ps, hold WNS 5.8 ps
                   FF  hold WNS 7.2 ps
   shift, swapped  SS  hold WNS 6.3 ps, FF hold WNS 4.8 ps

Flat timing
===========

``make flat-timing`` on this layout, with the partition of partition
sign-off 7:

.. code-block:: text

   func, SS    setup WNS +0.97 ps      hold WNS +9.20 ps
   func, FF    setup WNS +107.99 ps    hold WNS +0.22 ps
   shift, SS   setup WNS +3,948.7 ps   hold WNS +7.97 ps
   shift, FF   setup WNS +4,983.1 ps   hold WNS -1.41 ps
               (x_data_sampled[54], x_data_sampled[11], head[12], ...)

Findings
========

* With the 40 um strip, the spine of 11.88 um routes with less overflow
  than the one of 12.15 um; the misses that remained after the ECO were
  eight ``h_tready`` setup ends, 2.3 ps at most.
* The misses lay on private gates of each head entry, so faster gates
  there cost no hold on the shared trunk. The stage is kept (commit
  ae4913c).
* On this layout the partition clock delay met the top's mean within 7 ps
  at SS, but left the partitions 7 to 17 ps before the top's registers at
  FF, and flat timing, which counts the port paths from the engine's mean,
  missed hold at FF in shift mode by 1.41 ps on six port ends. Run
  top_backend_26, at 12.15 um, meets every end there.
* Not kept: the spine goes back to 12.15 um (commit d0d5de6), and stays
  an open item.
