.. ============================================================================
.. top_signoff_4.rst : fourth whole sign-off run of the top
.. ============================================================================

=================================================
Top sign-off 4: the routed top of top_backend_10
=================================================

Run
===

``signoff run signoff/juneau_lstm.toml -j 10 --record --out
build/signoff/juneau_lstm`` at commit 87833f0, on the layout of run
top_backend_10 and the partition copy of partition sign-off 5; 75 minutes,
with a clean-checkout CI run beside it for half an hour. Top sign-off 2 (run
top_backend_8) and top sign-off 3 (run top_backend_9) were stopped; their
results stand in those runs' records.

Results
=======

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 769 s
   OPEN  slack        41 of 42 items passed, 790 s
         fail setup/func/SS: -0.023592 ns (at least 0), scan_in[15] to u_partition_7/scan_in[2];
         15 of 14868 endpoints miss, by 0.1082 ns in all
   PASS  clocks       13 of 13 items passed, 1178 s
   OPEN  lvs          6 of 7 items passed, 1457 s
         fail wells: 1392 n-wells reach no tap (fill every row): 889.65,176.31 um, ...
   PASS  ir           2 of 2 items passed, 1752 s
   PASS  routing      6 of 6 items passed, 2097 s
   FAIL  drc          3 of 5 items passed, 4507 s
         fail pending/rule/V6.S.1-2-3: nothing fails under the pending row
         juneau_lstm:drc:rule/V6.S.1-2-3: remove the row
         fail pending/rule/M4.W.3: nothing fails under the pending row
         juneau_lstm:drc:rule/M4.W.3: remove the row
   SIGNOFF FAIL juneau_lstm (not signed off): 26 passed; failed: drc; open:
   lvs, slack; not applicable: frozen, antenna, rebuilt, faults, record

The drc check failed only on the two open-item rows that top sign-off 1
had left for V6 spacing and M4 width: both rules are clean now (commits
5a436ac and 05d114a), and the rows are taken out. With the list as it now
stands, every remaining miss is an open item.

The setup misses, all at SS in operation (``timing/func/SS/setup.rpt``):

.. code-block:: text

   -0.0236 scan_in[15]  u_partition_7/scan_in[2]
   -0.0208 h_tready     u_layer_sequencer.u_stream_out.read_pointer$_SDFF_PP0_
   -0.0154 h_tready     u_layer_sequencer.u_stream_out.count[1]$_SDFF_PP0_
   -0.0148 h_tready     u_layer_sequencer.u_stream_out.h_tvalid$_SDFF_PP0_
   -0.0065 x_tdata[20]  u_stream_in.x_data_sampled[20]$_DFF_P_

Every hold item passes, the least +4.6 ps at FF in shift mode. The flow's
own reading of this layout on its OpenRCX parasitics had given the same
ends within 3 ps.

====================== ================== ==================
Figure                 Top sign-off 1     Top sign-off 4
====================== ================== ==================
setup at SS            +0.4 ps            -23.6 ps (15 ends)
hold at FF, func       -19.4 ps (71 ends) +5.2 ps
hold at FF, shift      -22.4 ps (71 ends) +4.6 ps
drc                    2 rules fail       rules clean
clock-pin slew, TT     59.7 ps            57.6 ps
port skew              103.3 ps (shift)   51.9 ps
IR drop VDD / VSS      1.03% / 1.17%      1.03% / 1.17%
power at peak          826.7 mW           827.4 mW
synthesized cells      14,907             14,801
placed cells           33,658             33,465
====================== ================== ==================

The lvs wells item, a 'tool:' row, was run again with version 1.6d of the
command and still counts the partitions' n-wells without their taps;
``make check-top-wells`` passes on this layout (587 n-wells, 3,987 taps).
The mutant check passed with the two survivors that the specification
gives as equivalent (section 12.1).

Not checked
===========

The drc deck ran on 653 of the die's 3,264 windows, as the command draws
them.
