.. ============================================================================
.. top_signoff_12.rst : twelfth whole sign-off run of the top
.. ============================================================================

====================================================================
Top sign-off 12: run top_backend_31, valid outputs closed in reset
====================================================================

Run
===

``signoff run signoff/juneau_lstm.toml -j 11 --record --out
build/signoff/juneau_lstm`` at commit 3361752, on the layout of run
top_backend_31 (``final.def`` md5 27fac0657ad04d55c46bc885061d7649), after
partition sign-off 10; 40 minutes, alone.

A first whole run on the same layout, before partition sign-off 10, ended
SIGNOFF FAIL on the levels item ("no run of its own has judged this GDS",
since the new build folder held no partition sign-off) and read the
partitions' power as 0, which gave 5.6 mW in all. Its other items gave the
figures below.

Results
=======

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   OPEN  lvs          6 of 7 items passed, 840 s
         fail wells: 1392 n-wells reach no tap (fill every row) [open: tool: ...]
   PASS  ir           2 of 2 items passed, 1073 s
   PASS  routing      6 of 6 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 2337 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN juneau_lstm (not signed off): 28 passed; open: lvs; not
   applicable: frozen, antenna, rebuilt, faults, record

   setup/func/SS  pass 0.001937 ns, x_tdata[50] to u_stream_in.x_data_sampled[50]$_DFF_P_/D
   hold/func/FF   pass 0.00973 ns, u_spine_pipeline.g_return[1].u_result_pad.g_stages.stage[1][0]$_DFF_P_/QN
                  to u_spine_pipeline.column_wl_address[8]$_DFF_P_/SI
   hold/shift/FF  pass 0.00973 ns, the same path
   hold/func/SS   pass 0.013348 ns, h_tready to u_layer_sequencer.u_stream_out.head[52]$_DFF_P_/D
   slew/func/TT   pass 39.664 ps (at most 60)
   drop/VDD       pass 1.2103 % (at most 2), 7.62 mV at u_partition_3 (900.018, 76.923)
   drop/VSS       pass 1.0211 % (at most 2), 6.43 mV at u_partition_7 (900.018, 240.957)
   power          827.2 mW, each partition at the 102.7 mW of its own run
   synth_cells    15,139

Every item passes but the lvs wells item, which stays open under its
'tool:' row, as in top sign-offs 3 to 11. The bench, coverage and mutant
items ran on the testbench that judges the port rules from each reset's
fall (commit f13d8ff).

====================== ================== ==================
Figure                 Top sign-off 11    Top sign-off 12
====================== ================== ==================
setup at SS            +2.0 ps            +1.9 ps
hold at FF             +8.8 ps (func)     +9.7 ps (func)
                       +7.5 ps (shift)    +9.7 ps (shift)
clock-pin slew, TT     38.8 ps            39.7 ps
IR drop VDD / VSS      1.21% / 1.02%      1.21% / 1.02%
power at peak          827.3 mW           827.2 mW
cells                  15,184 synthesized 15,139 synthesized
                       35,602 placed      32,641 placed
====================== ================== ==================

Own checks on this layout
=========================

``make -k checks check-top-floorplan check-top-wells flat-timing
check-reset-structure`` and, after the run, ``make flat-ir``: scan shift
through the 16 engine chains (56,703 scan flops) and the partition's,
the four-state reset, netlist BIST and Vt mix (SLVT 7.5% of the top's
32,641 cells with no SLVT hold buffer, 4.7% of the partition's) pass; the
top's floorplan check passes every rule (spine 11.88 um, partition
utilization 53.7%); ``check-top-wells`` passes (586 n-wells, none without
a tap); the reset structure check passes and fails on its broken copy as
it should; flat timing meets setup and hold in both modes at SS and FF.

============ ============ ============ =====================================
Session      Setup WNS    Hold WNS     Across the partition boundary
============ ============ ============ =====================================
func, SS     +10.26 ps    +7.65 ps     setup +62.9 (top to partition),
                                       +410.3 (partition to top)
func, FF     +116.27 ps   +4.75 ps     hold +45.6 (partition to top),
                                       +58.1 (top to partition)
shift, SS    +4,287.8 ps  +5.50 ps
shift, FF    +5,114.0 ps  +3.82 ps
============ ============ ============ =====================================

Flat IR: 1.874% at 1.25 times peak (limit 3.0%), from the top's 1.210% and
the partition's 0.289% of partition sign-off 10.

Not checked
===========

The drc deck ran on 660 of the die's 3,296 windows, as the command draws
them. The lvs group was not run again alone on this layout.
