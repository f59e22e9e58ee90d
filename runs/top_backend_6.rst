.. ============================================================================
.. top_backend_6.rst : top with segments after the partition chains
.. ============================================================================

=================================================================
Run top_backend_6: scan segments after the partition chains
=================================================================

Run
===

``make gds-top top-views`` in a build folder of its own, with
``BLOCK_VIEWS=build/juneau_lstm/partition_views`` and 6 threads, at commit
3ce0f28 (layout scripts) on the RTL of commit 20d725c and the partition of
partition sign-off 4; 30 minutes. It is the layout of top sign-off 1.

What changed against run top_backend_5, from the sign-off run that was
stopped on that layout (``runs/top_signoff_1.rst``):

* Each top scan segment now follows its two partition chains and ends at
  its scan output port, so the partitions' scan inputs keep the RTL's
  connections: with the segments ahead of the chains, the equivalence and
  RTL checks failed on 16 partition scan inputs.
* The ECO repairs slews with the test pins free of case analysis: the scan
  enable's tree is constant in both modes, so no repair had seen a branch
  at 342 ps at SS, over the cells' 320 ps limit.

Results
=======

Clock arrivals after the tree at SS: registers 616.3 to 638.4 ps (mean
624.8), partition pins 438.7 to 461.2 ps, clk_reg 177.7 ps. Global route:
1,962 tracks of overflow on 1,894 gcell edges; the detailed route closed
with no violation, and so did the ECO's.

Timing from the flow's extraction (ps):

========================= ========== ========== ========== ==========
Stage                     Setup SS   Hold SS    Hold FF    Hold FF
                          func       func       func       shift
========================= ========== ========== ========== ==========
routed                    -51.6      +3.3       -19.8      -21.8
ECO, after setup repair   +4.9       +4.1       -19.8      n/a
final                     -2.0       +12.5      -14.5      -16.3
========================= ========== ========== ========== ==========

The ECO added 1,140 cells and resized or moved 209. In the flow's own
report two register clock pins of one hidden-buffer leaf net read 64.0 ps at
TT, over the 60 ps limit (the net is 47 um tall, its flops having moved when
the hold cells were legalized on global routes); the sign-off's clocks check,
on its own extraction, passed at every clock pin (top sign-off 1).

The project's own checks on the final netlist and layout:

* engine scan shift: 16 chains of 3,543 to 3,545 flops, 56,705 scan flops,
  no mismatch (``make check-scan-engine``);
* four-state reset on the final netlists, netlist BIST on good and faulty
  macros, Vt mix (SLVT 9.5% of the top's cells, 5.2% of the partition's);
* every check's self-test failed on its bad input;
* one feed pattern for all eight partitions, as the sign-off list gives it
  (``make partition-feeds``); the top's own 587 n-wells all reach one of
  its 3,987 taps (``make check-top-wells``);
* top floorplan: the partitions, orientations, pins facing the spine, west
  ports and utilization pass; the channels check fails on the spine of
  12.15 um against 12 um, because the floorplan snapped the spine upwards
  to whole rows.

Findings
========

* The spine is 0.15 um too wide. Snapped downwards it is 11.88 um, but
  that layout routed far worse (run top_backend_7), so it stays open.
* The remaining hold misses are the direct port paths, as in run
  top_backend_5.
