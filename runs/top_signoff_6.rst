.. ============================================================================
.. top_signoff_6.rst : sixth whole sign-off run of the top
.. ============================================================================

======================================================================
Top sign-off 6: the registered output stage on the 40 um strip
======================================================================

Run
===

On a new build machine with an empty build folder, at commit 6680e8b:
``make backend-partition THREADS=8`` (partition sign-off 7), then ``make
views-top``, ``make gds-top THREADS=4`` and ``make top-views THREADS=8``
from synthesis on (14 minutes), which rebuilt run top_backend_23's layout:
the same stage figures (global-route overflow, routed setup +3.2 ps at SS
and hold +4.6 ps at FF in the flow). Then ``signoff run
signoff/juneau_lstm.toml -j 12 --record --out build/signoff/juneau_lstm``,
62 minutes, with flat timing beside it for half of the time.

Results
=======

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 507 s
         fail port_buffers: 2 ports meet logic with no buffer or pad between:
         rst_reg_n, scan_in[12]
   FAIL  slack        42 of 43 items passed, 519 s
         fail pending/*: nothing fails under the pending row juneau_lstm:slack:
         remove the row
   OPEN  lvs          6 of 7 items passed, 1125 s
         fail wells: 1392 n-wells reach no tap (fill every row) [open: tool: ...]
   PASS  ir           2 of 2 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 3734 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL juneau_lstm (not signed off): 26 passed; failed: slack,
   electrical; open: lvs; not applicable: frozen, antenna, rebuilt, faults,
   record

   setup/func/SS  pass 0.003581 ns, x_tdata[2] to u_stream_in.x_data_sampled[2]$_DFF_P_/D
   hold/shift/FF  pass 0.006251 ns, h_tready to u_layer_sequencer.u_stream_out.head[42]$_DFF_P_/D
   drop/VDD       pass 1.2105 % (at most 2), 7.63 mV at u_partition_3 (900.018, 76.923)
   drop/VSS       pass 1.0233 % (at most 2), 6.45 mV at u_partition_7 (900.018, 241.227)

Every setup and hold end of the top passes in both modes and at every
corner: the h_tready misses of top sign-off 5 are gone, and review item D2
is closed by this run. The slack item failed only because the pending row
for those misses still stood; the row is removed.

The electrical item found two input ports on logic with no buffer. Placement
repair had put a repeater behind each, so the clock tree stage's
``buffer_ports`` passed them by, and the same stage's setup repair then took
the repeater out. The ECO now gives such a port the port buffer again after
its setup repair (run top_backend_24).

====================== ================== ==================
Figure                 Top sign-off 5     Top sign-off 6
====================== ================== ==================
setup at SS            -60.0 ps (3 ends)  +3.6 ps
hold at FF             +5.6 ps            +6.3 ps (shift)
drc                    rules clean        rules clean
clock-pin slew, TT     43.0 ps            36.9 ps
IR drop VDD / VSS      1.03% / 1.17%      1.21% / 1.02%
power at peak          827.3 mW           827.3 mW
synthesized cells      14,875             15,184
====================== ================== ==================

Not checked
===========

The drc deck ran on 660 of the die's 3,296 windows, as the command draws
them. The lvs wells item stays a 'tool:' row; ``make check-top-wells``
passes on this layout.
