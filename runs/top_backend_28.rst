.. ============================================================================
.. top_backend_28.rst : ports timed against the engine's mean, spine 11.88 um
.. ============================================================================

=========================================================================
Run top_backend_28: ports timed against both means, spine of 11.88 um
=========================================================================

Change
======

Three changes on run top_backend_26 (commits 2168db6 and 0895f9f):

* The partition's views write its registers' mean clock latency for clock
  port transitions of 0 to 50 ps as well as for an ideal edge, and the top
  takes it at the transition that its tree gives each partition clock pin
  (about 26 ps at SS). Flat timing on the layout of run top_backend_26 had
  the partitions' registers at a mean of 647.3 ps at SS and 432.6 ps at FF,
  where pin arrival plus the ideal-edge latency gave 640.8 and 430.3 ps;
  with the transition the estimate came within 0.6 ps of flat timing
  (engine mean 647.6 against 647.0 ps at SS, 433.4 against 432.9 ps at
  FF).
* The layout flow counts each port budget from the stricter of two means:
  that of the top's registers, which sign-off takes, and that of the whole
  engine, which flat timing takes. The input's late budget and the output's
  early budget count from the later mean, the other two from the earlier.
  Sign-off reads the same constraints without the flow's offsets, so its
  constraints are unchanged. The partition clock delay uses the new
  latency estimate too.
* The spine is snapped down to whole rows, 11.88 um, inside the 12 um
  channel limit (die 1021.14 x 316.98 um).

The partition's layout, LEF and Liberty views are those of partition
sign-off 8 (the views stage ran again and gave the same LEF and Liberty
files; only the latency files changed).

Run
===

``make views-partition THREADS=4``, ``make views-top``, ``make gds-top
THREADS=4`` and ``make top-views THREADS=4`` in a build folder of its own
from the partition build of partition sign-off 8, then ``make -f
scripts/flat.mk flat-timing check-top-floorplan``. The main build folder
gave the same final DEF at commit 0895f9f.

.. code-block:: text

   die 1021.140 x 316.980 um, spine 11.880 um (check-top-floorplan: all
   rules pass)
   global-route overflow after the tree   1,025 tracks (run 26: 1,283)
   partition clock delay at the tree      1 cell a pin; register mean
                                          -3.2 to +11.9 ps against the top's at SS
   partition clock delay in the ECO       1 more cell at partitions 0, 3, 4;
                                          -13.9 to +9.7 ps at SS, -16.4 to
                                          -2.6 ps at FF
   ECO: cells added 547, resized or moved 162, removed 10; route closed
   with no violation
   func, ECO routed (router's extraction)  SS setup WNS -21.1 ps, FF hold WNS 9.8 ps

   threshold voltage stage, on OpenRCX parasitics
   func, before    SS  setup WNS -6.1 ps (TNS -104.8 ps), hold WNS 6.7 ps
                   FF  hold WNS 3.4 ps
   32 swaps in 3 rounds: 18 BUFx2 and 5 BUFx4 hold buffers RVT to LVT,
   6 AND2x2, 1 OR2x2 and 2 HB1xp67 LVT to SLVT, all on the h_tready paths
   into the output stage and the x_tdata paths
   func, swapped   SS  setup WNS +2.1 ps, hold WNS 5.9 ps
                   FF  hold WNS 3.4 ps
   shift, swapped  SS  hold WNS 8.6 ps, FF hold WNS 2.9 ps

   top clock tree, final (func): top registers' mean 675.7 ps at SS,
   468.6 ps at FF (run 26: 609.5 and 407.7 ps)

Flat timing
===========

``make flat-timing`` on this layout and the partition of partition
sign-off 8 passes in both modes at SS and FF.

============ ============ ============ =====================================
Session      Setup WNS    Hold WNS     Across the partition boundary
============ ============ ============ =====================================
func, SS     +2.99 ps     +13.55 ps    setup +149.3 (top to partition),
                                       hold +113.3 (partition to top)
func, FF     +97.20 ps    +4.29 ps     hold +41.4 (partition to top),
                                       +55.6 (top to partition)
shift, SS    +4,272.4 ps  +10.93 ps
shift, FF    +5,092.9 ps  +2.67 ps
============ ============ ============ =====================================

The worst setup end is ``h_tready`` into the head entry
(``head[44]``), and the worst hold end ``x_tdata[55]`` into its input
register at FF in shift mode.

Findings
========

* Timed against both means, the flow's repair and the threshold voltage
  stage left the flat run's port ends met at 11.88 um, where run
  top_backend_27 missed hold by 1.41 ps.
* The top's clock tree came out about 60 ps longer than in run 26 at SS;
  its clock-pin slew and skew are judged by the top's sign-off.
* The threshold voltage stage took two HB1xp67 hold buffers to SLVT,
  which the specification's Vt mix forbids, and ``make check-vt`` failed
  on them; top sign-off 10 passed every other item on this layout. Run
  top_backend_30 replaced it.
* Kept (commits 2168db6 and 0895f9f), with the stage mended (commit
  a37cd57).
