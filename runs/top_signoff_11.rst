.. ============================================================================
.. top_signoff_11.rst : eleventh whole sign-off run of the top
.. ============================================================================

====================================================================
Top sign-off 11: run top_backend_30, spine of 11.88 um
====================================================================

Run
===

``signoff run signoff/juneau_lstm.toml -j 11 --record --out
build/signoff/juneau_lstm`` at commit a37cd57, on the layout of run
top_backend_30 (the top of run top_backend_28 with the threshold voltage
stage run again), after partition sign-off 9; 33 minutes, with the
project's own checks beside it.

Results
=======

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   OPEN  lvs          6 of 7 items passed, 665 s
         fail wells: 1392 n-wells reach no tap (fill every row) [open: tool: ...]
   PASS  ir           2 of 2 items passed, 1048 s
   PASS  routing      6 of 6 items passed, 993 s
   PASS  drc          3 of 3 items passed, 1940 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN juneau_lstm (not signed off): 28 passed; open: lvs; not
   applicable: frozen, antenna, rebuilt, faults, record

   setup/func/SS  pass 0.001986 ns, h_tready to u_layer_sequencer.u_stream_out.head[34]$_DFF_P_/D
   hold/func/FF   pass 0.008782 ns, csr_wdata[13] to u_csr_block.write_data[13]$_DFFE_PP_/D
   hold/func/TT   pass 0.010491 ns, x_tdata[16] to u_stream_in.x_data_sampled[16]$_DFF_P_/D
   hold/shift/FF  pass 0.007451 ns, x_tdata[55] to u_stream_in.x_data_sampled[55]$_DFF_P_/D
   slew/func/TT   pass 38.831 ps (at most 60)
   port_buffers   pass 0 ports meet logic with no buffer or pad between
   drop/VDD       pass 1.2103 % (at most 2), 7.62 mV at u_partition_3 (900.018, 76.923)
   drop/VSS       pass 1.0213 % (at most 2), 6.43 mV at u_partition_7 (900.018, 240.957)
   power          827.3 mW, each partition at the 102.7 mW of its own run

Every item passes but the lvs wells item, which stays open under its
'tool:' row, as in top sign-offs 3 to 10.

====================== ================== ==================
Figure                 Top sign-off 9     Top sign-off 11
====================== ================== ==================
spine                  12.15 um           11.88 um
setup at SS            +5.6 ps            +2.0 ps
hold at FF             +5.3 ps (func)     +8.8 ps (func)
                       +3.7 ps (shift)    +7.5 ps (shift)
worst hold item        +3.3 ps, shift TT  +7.5 ps, shift FF
drc                    rules clean        rules clean
clock-pin slew, TT     35.8 ps            38.8 ps
IR drop VDD / VSS      1.21% / 1.02%      1.21% / 1.02%
power at peak          827.3 mW           827.3 mW
cells                  15,184 synthesized 15,184 synthesized
                       34,593 placed      35,602 placed
====================== ================== ==================

Own checks on this layout
=========================

``make -k checks check-top-floorplan check-top-wells flat-timing`` and,
after the run, ``make flat-ir``: scan shift through the 16 engine chains
(56,703 flops) and the partition's 4, the four-state reset, netlist BIST
and Vt mix (SLVT 7.0% of the top's cells, 4.7% of the partition's) pass;
the top's floorplan check passes every rule, the spine of 11.88 um
included; ``check-top-wells`` passes; flat timing meets setup and hold in
both modes at SS and FF (worst hold +2.67 ps at FF in shift mode, worst
setup +2.99 ps at SS), the figures of run top_backend_30.

Not checked
===========

The drc deck ran on 660 of the die's 3,296 windows, as the command draws
them.

The lvs group run again alone
=============================

``signoff run signoff/juneau_lstm.toml --only lvs`` with signoff 1.6d on
2026-12-22, on the same layout (``final.def`` of run top_backend_30, md5
101dcdd86b0a6183ce79dbda4a214ec1), into a folder of its own: 6 of 7 items
pass in 377 s, and wells fails as before, 1,392 n-wells without a tap, all
inside the partitions (the first at 900.018, 203.04 um). Run so again on
2026-12-23 with the same version on the same layout: 6 of 7 items pass in
384 s, and wells fails with the same 1,392 n-wells; six times more later that
day, in 380 s, 483 s, 415 s, 434 s, 484 s and 428 s, with the same result. The item stays in
``signoff/pending`` as a 'tool:' row.
