.. ============================================================================
.. top_signoff_7.rst : seventh whole sign-off run of the top
.. ============================================================================

==============================================================
Top sign-off 7: run top_backend_24 with its port buffers
==============================================================

Run
===

``signoff run signoff/juneau_lstm.toml -j 11 --record --out
build/signoff/juneau_lstm`` at commit 56d30e4, on the layout of run
top_backend_24 and the partition of partition sign-off 7; 66 minutes,
with flat timing beside it for half of the time.

Results
=======

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 818 s
   PASS  slack        42 of 42 items passed, 822 s
   OPEN  lvs          6 of 7 items passed, 1662 s
         fail wells: 1392 n-wells reach no tap (fill every row) [open: tool: ...]
   PASS  ir           2 of 2 items passed, 1883 s
   PASS  routing      6 of 6 items passed, 2353 s
   PASS  drc          3 of 3 items passed, 3949 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN juneau_lstm (not signed off): 28 passed; open: lvs; not
   applicable: frozen, antenna, rebuilt, faults, record

   setup/func/SS  pass 0.003335 ns, x_tdata[2] to u_stream_in.x_data_sampled[2]$_DFF_P_/D
   hold/func/FF   pass 0.007882 ns, h_tready to u_layer_sequencer.u_stream_out.head[42]$_DFF_P_/D
   hold/shift/FF  pass 0.00628 ns, h_tready to u_layer_sequencer.u_stream_out.head[42]$_DFF_P_/D
   port_buffers   pass 0 ports meet logic with no buffer or pad between
   drop/VDD       pass 1.2105 % (at most 2), 7.63 mV at u_partition_3 (900.018, 76.923)
   drop/VSS       pass 1.0233 % (at most 2), 6.45 mV at u_partition_7 (900.018, 241.227)

Every item passes but the lvs wells item, which stays open under its
'tool:' row: it counts the 1,392 n-wells inside the eight partitions
without their taps, as in top sign-offs 3 to 6. ``make check-top-wells``
passes on this layout.

====================== ================== ==================
Figure                 Top sign-off 6     Top sign-off 7
====================== ================== ==================
setup at SS            +3.6 ps            +3.3 ps
hold at FF             +6.3 ps (shift)    +6.3 ps (shift)
ports without a buffer 2                  0
drc                    rules clean        rules clean
clock-pin slew, TT     36.9 ps            36.9 ps
IR drop VDD / VSS      1.21% / 1.02%      1.21% / 1.02%
power at peak          827.3 mW           827.2 mW
synthesized cells      15,184             15,184
====================== ================== ==================

Own checks on this layout
=========================

``make -k checks check-top-floorplan check-top-wells flat-timing
flat-ir``: scan shift through the 16 engine chains (3,543 to 3,545 flops)
and the partition's 4, the four-state reset, netlist BIST and Vt mix (SLVT
6.3% of the top's cells, 4.7% of the partition's) pass; the top's
floorplan check fails only on the spine of 12.15 um (utilization 53.7%,
265 west ports pass); ``check-top-wells`` passes; flat IR is 1.875% at
1.25 times peak against 3% (top 1.210% plus partition 0.289%); flat timing
passes every path across the partition boundary (setup +107.9 ps at SS,
hold +42.7 ps at FF) and fails on the top's own ``h_tready`` hold paths,
down to -20.7 ps, which it counts from the mean over the whole engine
(open item flat_timing).

Not checked
===========

The drc deck ran on 660 of the die's 3,296 windows, as the command draws
them.
