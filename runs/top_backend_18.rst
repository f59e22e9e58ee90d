.. ============================================================================
.. top_backend_18.rst : read pointer on the port clock branch (not kept)
.. ============================================================================

=========================================================
Run top_backend_18: read pointer on the port clock branch
=========================================================

Change
======

Run top_backend_17's h port span, and two changes to the clock tree stage,
not kept: a design and setup repair before the port clock's rule reads the
output paths, and the rule's output room lowered from 50 to 30 ps. In a
first trial with the room at 50 ps, the read pointer had 36.9 ps of output
setup after that repair and stayed on the tree.

Run
===

``make gds-top`` with 4 threads, from run top_backend_17's global route.
The branch took 201 registers, the read pointer among them. Setup after
the tree and its repair read +2.1 ps on placement estimates. The global
route after the tree stopped on congestion:

.. code-block:: text

   [WARNING GRT-1285] 1020 nets must cross the edge of the area from
   (0.0, 164.7) to (30.2, 317.2) um, but at these settings the router
   counts 922 tracks across it, so the route can't finish.

That is the west strip above the spine, as in run top_backend_17.

Read pointer clock points on run top_backend_16
===============================================

``make top-pointer-clock`` (``scripts/pointer_clock_whatif.tcl`` of commit
2fb55af, since removed with the read pointer) moved the read pointer's clock
pin, in memory, from the tree to the port branch's trunk and to the end of
its delay chain, straight or through a leaf buffer, on the final database of
run top_backend_16 and its OpenRCX parasitics
(``build/juneau_lstm/reports/pointer_clock_whatif.rpt``; mean arrival 720.7
ps at SS and 494.9 ps at FF), in ps:

=========================== ======== ======== ============ ============ =======
Clock point                 Clock SS Clock FF Output setup Input setup  Hold FF
=========================== ======== ======== ============ ============ =======
tree (as routed)            708.5    492.3    +12.5        -60.4        +13.1
trunk, straight             710.4    453.0    -20.1        -50.1        +58.0
trunk, BUFx2 SLVT leaf      743.6    471.3    -55.2        -18.8        +39.1
chain end, BUFx4 LVT leaf   727.2    461.3    -35.1        -34.1        +50.8
chain end, BUFx2 RVT leaf   740.0    464.4    -53.4        -20.0        +46.4
=========================== ======== ======== ============ ============ =======

The output paths' budget counts from a reference register on the tree, and
the read pointer on the tree shares most of its clock path with it: the
reconvergence credit is 75.9 ps at SS. On the trunk it shares only the
path to the branch's tap, and the credit falls to 40.2 ps, so output setup
drops by 33 ps at the same SS arrival. The input path's budget gets no
such credit at either point. The hold padding of the input path is the
routed one, made for the tree: at the trunk, the 45 ps of hold slack
gained at FF would pay back about 100 ps of delay cells at SS, enough for
the input, but the output then misses.

Findings
========

* The read pointer has no clock point on this layout that meets input
  setup, input hold and output setup: on the tree its input path misses,
  off the tree its output path loses the reconvergence credit.
* The compact h ports that would give the output paths that room crowd the
  strip above the spine past its routing capacity (runs top_backend_17
  and 18).
* Not kept.
