.. ============================================================================
.. top_backend_19.rst : trial of a spine of exactly 12 um (not kept)
.. ============================================================================

===================================================
Run top_backend_19: spine of exactly 12 um (trial)
===================================================

Change
======

One change, not kept: the floorplan placed the top row of partitions
exactly 12.0 um above the bottom row, off the row grid, instead of snapping
the spine up to whole rows (12.15 um). The spine then holds 44 whole rows
and 0.12 um that no row uses; the die stays 1010.772 x 317.25 um. The RTL
and the other scripts were those of commit f45985e.

Run
===

``make gds-top top-views`` in a build folder of its own, 4 threads to the
global route and 8 after it. The ECO stage stopped the first time when its
last step, the hold padding at FF with no setup bound, kept adding delay
cells on a pin that did not raise the endpoint's hold slack, until the
layout session ran out of memory (48 GB). It was run again with that step
bounded (commit fdb69b7's procedure) and closed its route.

.. code-block:: text

                          run top_backend_16    this run (12.0 um)
   global route overflow  3,772 tracks          3,161 tracks
   after the tree         2,384 tracks          7,256 tracks, setup -76.4 ps
   detailed route         closed                closed
   ECO, before hold first setup +0.4 ps at SS    -14.9 ps (TNS -859 ps), 49 hold
                                                misses at FF that setup cannot pay
   final, flow's figures  setup -59.7 ps at SS  setup -113.7 ps (TNS -8,275 ps),
                                                hold -5.8 ps at FF, -7.2 ps in shift

Most of the new misses are the x port registers (``x_data_sampled``), whose
hold at FF needs more delay than their setup at SS can pay on this tree.

Findings
========

* The spine then meets the 12 um channel limit, but timing is far worse
  than on run top_backend_16: the clock tree and the port registers of the
  west strip came out differently, and the strip above the spine overflowed
  after the tree (94% of the congested gcells in the west strip).
* Not kept: the spine stays 12.15 um and is an open item.
* The unbounded hold padding was fixed in the flow (commit fdb69b7).
