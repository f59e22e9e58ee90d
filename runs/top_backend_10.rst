.. ============================================================================
.. top_backend_10.rst : top trimmed and repaired on sign-off's parasitics
.. ============================================================================

=====================================================================
Run top_backend_10: trim and ECO on parasitics extracted for sign-off
=====================================================================

Cause
=====

In top sign-off 3 (run top_backend_9) the input paths missed setup by up to
12.4 ps where the flow's final report had them met. The layout tool's own
extraction read the core tree's mean arrival at SS at 669 ps, and sign-off,
which extracts with OpenRCX and gives the cut layers the platform's via
resistances, about 60 ps later. The port branch was trimmed, and the ports
repaired, against the earlier picture.

Fix
===

``flow/juneau_lstm/extract.tcl`` extracts the routed, post-repair and final
databases from their DEF with OpenRCX, the cut layers given the platform's
via resistances, and the register trim, the ECO and the Liberty views read
those parasitics (commit 87833f0). A first try that only gave the cut
layers their resistance inside the layout tool changed nothing: its
extraction already had them.

Run
===

``make gds-top top-views THREADS=8`` in a build folder of its own
(top_port7), from the routed database of run top_backend_9 onward: the
stages from the register trim on, 12 minutes. It is the layout of top
sign-off 4.

.. code-block:: text

   clk_core mean arrival at SS 711.8 ps          (669.2 ps in top_backend_9)
   clk_reg  mean arrival at SS 669.3 ps before, 709.6 ps after 8 of 14 cells to R
   extracted route, before   SS port 736.2 mean 711.8 | FF port 480.1 mean 486.8 | chain L 1 SL 5
   extracted route, trimmed  SS port 726.2 mean 711.5 | FF port 476.7 mean 486.7 | chain SL 6

Timing of the final database on its OpenRCX parasitics, read in the layout
tool with both corners loaded and the budgets moved to the mean (a check of
the run, not a sign-off figure): every hold end met in both modes, and
setup missed at SS at these ends (the worst hold, +5.6 ps at FF, is in the
register interface).

.. code-block:: text

   func SS max: -20.5 u_partition_7/scan_in[2]   -17.5 u_stream_out.read_pointer
                -12.3 u_stream_out.count[1]      -11.7 u_stream_out.h_tvalid
                 -3.4 u_stream_in.x_data_sampled[20] ...

The output stage's registers capture ``h_tready`` through five gates and
start the ``h_tdata`` paths, and the ECO's hold cells on their input paths
took their setup with them once routed.

Trial not kept
==============

top_port8 held the nets from the scan inputs to the partitions, with their
repeaters, to M6 and M7 from the global route on, to speed the far scan
input. The port holds then came out at -19.7 ps at FF after routing, and
the ECO's route left 15 violations, so its edits were dropped; the layout
was not used and the setting was taken out.
