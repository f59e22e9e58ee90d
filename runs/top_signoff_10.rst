.. ============================================================================
.. top_signoff_10.rst : tenth whole sign-off run of the top
.. ============================================================================

====================================================================
Top sign-off 10: run top_backend_28, spine of 11.88 um
====================================================================

Run
===

``signoff run signoff/juneau_lstm.toml -j 11 --record --out
build/signoff/juneau_lstm`` at commit 0895f9f, on the top rebuilt from
synthesis at that commit, whose final DEF equals run top_backend_28's,
and the partition of partition sign-off 8; 33 minutes, with flat timing
and the project's own checks beside it.

Results
=======

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   OPEN  lvs          6 of 7 items passed, 612 s
         fail wells: 1392 n-wells reach no tap (fill every row) [open: tool: ...]
   PASS  ir           2 of 2 items passed, 841 s
   PASS  drc          3 of 3 items passed, 1955 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN juneau_lstm (not signed off): 28 passed; open: lvs; not
   applicable: frozen, antenna, rebuilt, faults, record

   setup/func/SS  pass 0.002675 ns, h_tready to u_layer_sequencer.u_stream_out.head[59]$_DFF_P_/D
   hold/func/FF   pass 0.008782 ns, csr_wdata[13] to u_csr_block.write_data[13]$_DFFE_PP_/D
   hold/shift/FF  pass 0.007451 ns, x_tdata[55] to u_stream_in.x_data_sampled[55]$_DFF_P_/D
   slew/func/TT   pass 38.831 ps (at most 60)
   drop/VDD       pass 1.2103 % (at most 2), 7.62 mV at u_partition_3 (900.018, 76.923)
   drop/VSS       pass 1.0213 % (at most 2), 6.43 mV at u_partition_7 (900.018, 240.957)
   power          827.3 mW, each partition at the 102.7 mW of its own run

Every item passes but the lvs wells item, which stays open under its
'tool:' row. The project's Vt check failed on this layout: the threshold
voltage stage had taken two hold buffers to SLVT, which the specification
forbids. The layout was replaced by run top_backend_30 and judged again in
top sign-off 11.

Not checked
===========

The drc deck ran on 660 of the die's 3,296 windows, as the command draws
them.
