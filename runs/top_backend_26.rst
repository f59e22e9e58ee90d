.. ============================================================================
.. top_backend_26.rst : partition clock delay completed in the ECO
.. ============================================================================

=================================================================
Run top_backend_26: partitions clocked at the top registers' mean
=================================================================

Change
======

Commit 0182b8e: the tree stage puts as many BUFx4 cells in front of each
partition clock pin as the gap between the partition's register mean and
the top's holds 28 ps steps, rounded, on placement estimates; the ECO adds
what the extracted wires still ask for, ahead of its repair (run
top_backend_25 showed the estimates 24 ps short). The partition's mean
clock latency comes from its views stage: 145.2 ps at SS, 108.8 ps at TT
and 89.0 ps at FF.

Run
===

``make backend-partition THREADS=8``, ``make views-top``, ``make gds-top
THREADS=4`` and ``make top-views THREADS=8`` from an empty build folder at
commit 0182b8e. The partition's layout is that of partition sign-off 7
(its final DEF is unchanged); only its views stage ran again. A second
build folder gave the same final DEF.

.. code-block:: text

   partition register mean against the top's (ps), SS (FF)
                  tree stage, estimates     ECO, extracted wires
   u_partition_0  -43.7 -> +2.1 (2 cells)   -11.5 -> -11.5 (0 more)  (FF -13.1)
   u_partition_1  -34.5 -> -12.7 (1 cell)   -19.6 ->  +4.4 (1 more)  (FF  -0.9)
   u_partition_2  -35.7 -> -10.3 (1 cell)   -28.7 ->  -4.8 (1 more)  (FF  -6.6)
   u_partition_3  -33.3 ->  -7.4 (1 cell)   -27.6 ->  -3.6 (1 more)  (FF  -1.0)
   partitions 4 to 7 as 0 to 3 within 0.2 ps; two cells at every pin

   global-route overflow after the tree   1,283 tracks (run 24: 1,267)
   ECO: cells added 849, resized or moved 242; route closed with no violation
   func, final   SS  setup WNS -3.0 ps (TNS -16.1 ps), hold WNS 15.2 ps
   func, final   FF  setup WNS 108.6 ps, hold WNS 9.5 ps
   shift, final  FF  hold WNS 9.5 ps

The final figures are the router's own extraction. On the OpenRCX
parasitics that sign-off reads, top sign-off 8 gives the figures to judge.

Flat timing
===========

``make flat-timing`` on this layout and the partition of partition
sign-off 7 passes in both modes at SS and FF (run top_backend_24 in
brackets).

============ ============ ============ =====================================
Session      Setup WNS    Hold WNS     Across the partition boundary
============ ============ ============ =====================================
func, SS     +2.37 ps     +5.04 ps     setup +132.2 (top to partition),
             (+28.62)     (-20.06)     hold +113.5 (top to partition)
func, FF     +110.07 ps   +2.48 ps     hold +46.1 (top to partition),
             (+129.37)    (-10.79)     +48.3 (partition to top)
shift, SS    +3,938.2 ps  +3.56 ps
             (+3,847.1)   (-20.73)
shift, FF    +4,948.5 ps  +1.49 ps
             (+4,912.4)   (-12.35)
============ ============ ============ =====================================

The worst hold ends are still ``h_tready`` into the output stage's head
entry, now met. The port paths' setup, which the later engine mean had
eased, came back to what the top's sign-off reads.
