.. ============================================================================
.. top_backend_4.rst : top on the new column pitch, with scan and the M6-M7 trunk
.. ============================================================================

==========================================================
Run top_backend_4: column pitch of 81 M7 pitches, top scan
==========================================================

Run
===

``make gds-top BLOCK_VIEWS=build/juneau_lstm/partition_views THREADS=8``
on the partition that ``make backend-partition`` rebuilt from the flow of
commit a82be65 (unchanged since). The top's layout scripts are those of
commit 745fced with the scan, clock trunk and routed ECO stages that the
following commit adds, the ECO in its first form: hold repair in operation
and then in shift mode, then setup repair, then hold again in both modes.
The whole top flow took about 20 minutes on 8 threads.

What changed against top_eco_1: the column pitch of 246.24 um (81 M7
pitches of 3.04 um), the 30 um west strip, the top's 6,665 flops swapped
to scan flops and stitched into 16 chains ahead of the partition chains,
a clock tree of BUFx12f and BUFx16f with its trunk on M6 and M7, port hold
left to the routed ECO, and the ECO on the extracted routed database.

Results
=======

Global route and the spine, from the global route report::

    repaired:
      worst path into spine registers   slack   116.1 ps, span 776 um
      worst path into partition pins    slack   120.1 ps, span 201 um
      worst path out of partitions      slack   435.1 ps, span 159 um

Clock arrivals after the tree (ps):

========= ====== =========== ===== ===== ===== =====
Clock     Corner Group       Pins  Min   Mean  Max
========= ====== =========== ===== ===== ===== =====
clk_core  SS     registers   6,526 630.2 636.0 651.1
clk_core  SS     partitions  8     470.4 472.4 473.8
clk_core  FF     registers   6,526 404.6 411.6 423.7
clk_reg   SS     registers   149   113.9 114.6 115.0
========= ====== =========== ===== ===== ===== =====

The partitions' pins come about 178 ps early, their internal latency.

Timing from the flow's extraction (ps); port hold is left open until the
ECO:

============================ ============ ============ ============
Stage                        Setup SS     Hold SS      Hold FF
============================ ============ ============ ============
routed (func)                -16.0        -137.1       -87.7
after hold, both modes       -161.9       +25.6        +8.7
after setup repair           -99.8        +25.6        +9.6
final (func)                 -100.6       +25.9        +9.6
final (shift)                +5,131.6     +25.9        +9.6
============================ ============ ============ ============

The ECO inserted 1,962 delay cells in operation and 559 more in shift
mode, and added 2,604 cells in all.

Findings
========

* The shift pass undid the operating setup. Shift mode has a period of
  10 ns, so its hold repair sees no setup limit and padded the operating
  port paths a second time: ``x_tdata[0]`` to ``x_data_sampled[0]`` ended
  with ten delay cells, +38 ps of hold at FF, +125 ps at SS, and -87 ps of
  setup at SS.
* The port paths have almost no window. The port delays count from the
  reference register that ``at_mean_arrival`` names, and the timer derates
  its clock path (about 650 ps at SS) with no credit for the part it shares
  with the capturing register's: the report shows 0.00 ps of
  reconvergence pessimism on these paths, against 86 ps on a
  register-to-register path in ``clock_reset``. The reference arrives at
  617 ps early and 717 ps late at SS, and at 414 and 481 ps at FF. A
  610 ps input budget then leaves about 188 ps at SS for the path, while
  hold at FF needs about 82 ps; delay cells cost about 2.2 times their FF
  delay at SS under the derates, so the window for a direct input is about
  8 ps.
* ``h_tready`` reaches ``count[1]`` of the output stage through three gates
  at best and five at worst: hold at FF missed by 43 ps with 10 ps of setup
  at SS, so padding at the end fails setup whatever the margin.

Unchecked
=========

No sign-off run was made on this layout; it was replaced by top_eco_2.
