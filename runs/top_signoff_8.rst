.. ============================================================================
.. top_signoff_8.rst : eighth whole sign-off run of the top
.. ============================================================================

==================================================================
Top sign-off 8: run top_backend_26 before its partition's own run
==================================================================

Run
===

``signoff run signoff/juneau_lstm.toml -j 11 --record --out
build/signoff/juneau_lstm`` at commit 0182b8e, on the layout of run
top_backend_26 and the partition rebuilt in the same build folder; 35
minutes, with the project's own checks beside it.

Results
=======

.. code-block:: text

   PASS  slack        42 of 42 items passed, 334 s
   OPEN  lvs          6 of 7 items passed, 674 s
         fail wells: 1392 n-wells reach no tap (fill every row) [open: tool: ...]
   PASS  power        4 of 4 items passed, 676 s
   PASS  ir           2 of 2 items passed, 1062 s
   PASS  drc          3 of 3 items passed, 2081 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail lstm_partition: no run of its own has judged this GDS
   SIGNOFF FAIL juneau_lstm (not signed off): 27 passed; failed: levels;
   open: lvs

   setup/func/SS  pass 0.00563 ns, x_tdata[29] to u_stream_in.x_data_sampled[29]$_DFF_P_/D
   hold/func/FF   pass 0.005278 ns, h_tready to u_layer_sequencer.u_stream_out.head[13]$_DFF_P_/D
   hold/shift/TT  pass 0.003343 ns, h_tready to u_layer_sequencer.u_stream_out.head[13]$_DFF_P_/D
   power_mw 5.70, ir_drop_pct 0.33

Findings
========

* The partition's GDS was written again in this build folder, from the
  same DEF as partition sign-off 7, and no run of the partition had judged
  these bytes: the levels item fails, and the top's power and drop then
  count the partitions at nothing (5.7 mW, 0.33%), where top sign-off 7,
  after the partition's own run, counted 827.2 mW and 1.21%. The power and
  drop of this run are therefore not figures of the design. A partition
  run comes first in every later top sign-off (partition sign-off 8).
* Setup and hold pass at every corner and in both modes with the
  partitions clocked at the top registers' mean: setup +5.6 ps at SS, hold
  +5.3 ps at FF in operation and +3.3 ps at TT in shift mode, against
  +3.3 ps, +7.9 ps and +6.3 ps (FF, shift) in top sign-off 7.
