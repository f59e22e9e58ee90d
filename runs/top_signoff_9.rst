.. ============================================================================
.. top_signoff_9.rst : ninth whole sign-off run of the top
.. ============================================================================

===================================================================
Top sign-off 9: run top_backend_26 after partition sign-off 8
===================================================================

Run
===

``signoff run signoff/juneau_lstm.toml -j 11 --record --out
build/signoff/juneau_lstm`` at commit d0d5de6, on the top rebuilt from
synthesis at that commit, whose final DEF equals run top_backend_26's
(the threshold voltage stage found no setup end under its 2 ps margin and
swapped nothing), and the partition of partition sign-off 8; 35 minutes,
with the project's own checks beside it.

Results
=======

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   OPEN  lvs          6 of 7 items passed, 719 s
         fail wells: 1392 n-wells reach no tap (fill every row) [open: tool: ...]
   PASS  ir           2 of 2 items passed, 946 s
   PASS  routing      6 of 6 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 2096 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN juneau_lstm (not signed off): 28 passed; open: lvs; not
   applicable: frozen, antenna, rebuilt, faults, record

   setup/func/SS  pass 0.00563 ns, x_tdata[29] to u_stream_in.x_data_sampled[29]$_DFF_P_/D
   hold/func/FF   pass 0.005278 ns, h_tready to u_layer_sequencer.u_stream_out.head[13]$_DFF_P_/D
   hold/shift/FF  pass 0.003663 ns, h_tready to u_layer_sequencer.u_stream_out.head[13]$_DFF_P_/D
   hold/shift/TT  pass 0.003343 ns, h_tready to u_layer_sequencer.u_stream_out.head[13]$_DFF_P_/D
   port_buffers   pass 0 ports meet logic with no buffer or pad between
   drop/VDD       pass 1.2105 % (at most 2), 7.63 mV at u_partition_3 (900.018, 76.923)
   drop/VSS       pass 1.0233 % (at most 2), 6.45 mV at u_partition_7 (900.018, 241.227)
   power          827.3 mW, each partition at the 102.7 mW of its own run

Every item passes but the lvs wells item, which stays open under its
'tool:' row, as in top sign-offs 3 to 8.

====================== ================== ==================
Figure                 Top sign-off 7     Top sign-off 9
====================== ================== ==================
setup at SS            +3.3 ps            +5.6 ps
hold at FF             +7.9 ps (func)     +5.3 ps (func)
                       +6.3 ps (shift)    +3.7 ps (shift)
worst hold item        +6.3 ps, shift FF  +3.3 ps, shift TT
drc                    rules clean        rules clean
clock-pin slew, TT     36.9 ps            35.8 ps
IR drop VDD / VSS      1.21% / 1.02%      1.21% / 1.02%
power at peak          827.2 mW           827.3 mW
cells                  15,184 synthesized 15,184 synthesized
                       35,254 placed      34,593 placed
====================== ================== ==================

Own checks on this layout
=========================

``make -k checks check-top-floorplan check-top-wells flat-timing`` and,
after the run, ``make flat-ir``: scan shift through the 16 engine chains
(56,703 flops) and the partition's 4, the four-state reset, netlist BIST
and Vt mix (SLVT 6.9% of the top's cells, 4.7% of the partition's) pass;
the top's floorplan check fails only on the spine of 12.15 um;
``check-top-wells`` passes; flat IR is 1.875% at 1.25 times peak against
3% (top 1.210% plus partition 0.289%); flat timing meets setup and hold in
both modes at SS and FF (worst hold +1.49 ps at FF in shift mode, worst
setup +2.37 ps at SS), the figures of run top_backend_26.

Not checked
===========

The drc deck ran on 660 of the die's 3,296 windows, as the command draws
them.
