.. ============================================================================
.. top_signoff_5.rst : fifth whole sign-off run of the top
.. ============================================================================

================================================
Top sign-off 5: the routed top of top_backend_16
================================================

Run
===

``signoff run signoff/juneau_lstm.toml -j 10 --record --out
build/signoff/juneau_lstm`` at commit 71057c0 (flow and RTL; later commits
change records and documents), on the layout of run top_backend_16 and the
partition copy of partition sign-off 5; 76 minutes, with a clean-checkout
CI run and the own checks beside it for part of the time.

Results
=======

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4580 s
   OPEN  slack        41 of 42 items passed, 707 s
         fail setup/func/SS: -0.059979 ns (at least 0), h_tready to
         u_layer_sequencer.u_stream_out.read_pointer$_SDFF_PP0_/D; 3 of 14852 endpoints miss,
         by 0.06677 ns in all
   OPEN  lvs          6 of 7 items passed, 1353 s
         fail wells: 1392 n-wells reach no tap (fill every row) [open: tool: ...]
   FAIL  levels       0 of 1 items passed, 0 s
         fail lstm_partition: build/signoff/lstm_partition/report.json says PASS, but
         changed since: rtl/juneau_lstm.sv
   SIGNOFF FAIL juneau_lstm (not signed off): 26 passed; failed: levels; open: lvs,
   slack; not applicable: frozen, antenna, rebuilt, faults, record

The three setup misses, all at SS in operation, are the output stage's
``h_tready`` paths (``timing/func/SS/setup.rpt``):

.. code-block:: text

   -0.0600 h_tready  u_layer_sequencer.u_stream_out.read_pointer$_SDFF_PP0_
   -0.0054 h_tready  u_layer_sequencer.u_stream_out.count[0]$_SDFF_PP0_
   -0.0014 h_tready  u_layer_sequencer.u_stream_out.h_tvalid$_SDFF_PP0_

Every hold end passes in both modes and at every corner, the least +5.6 ps
at FF. The chain input path of top sign-off 4 is gone, and so are its
``x_tdata`` misses. The levels item failed because the partition's bench
includes the top's RTL, which the gated chain inputs changed after
partition sign-off 5; the partition was signed off again on the same
layout (partition sign-off 6, SIGNOFF PASS), and the levels item, run again
alone, then passes.

====================== ================== ==================
Figure                 Top sign-off 4     Top sign-off 5
====================== ================== ==================
setup at SS            -23.6 ps (15 ends) -60.0 ps (3 ends)
setup TNS at SS        -108.2 ps          -66.8 ps
hold at FF             +4.6 ps            +5.6 ps
drc                    rules clean        rules clean
clock-pin slew, TT     57.6 ps            43.0 ps
port skew              51.9 ps            95.3 ps
IR drop VDD / VSS      1.03% / 1.17%      1.03% / 1.17%
power at peak          827.4 mW           827.3 mW
synthesized cells      14,801             14,875
placed cells           33,465             36,281
====================== ================== ==================

The lvs wells item, a 'tool:' row, still counts the partitions' n-wells
without their taps; ``make check-top-wells`` passes on this layout (587
n-wells, 3,987 taps). The mutant check passed with the two survivors that
the specification gives as equivalent (section 12.1).

Own checks on this layout
=========================

``make -k check-partition checks check-top-floorplan check-top-wells
flat-timing flat-ir`` after the sign-off: scan shift through the 16 engine
chains and the partition's 4, the four-state reset on RTL, synthesized and
final netlists, netlist BIST and Vt mix (SLVT 7.7% of the top's cells) pass;
the top's floorplan check fails only on the spine of 12.15 um; flat IR is
1.82% at 1.25 times peak against 3%; flat timing passes every path across
the partition boundary (setup +134.8 ps at SS, hold +36.4 ps at FF in shift
mode) and fails on the top's own port paths, which it counts from the mean
over the whole engine (open item flat_timing).

Not checked
===========

The drc deck ran on 653 of the die's 3,264 windows, as the command draws
them.
