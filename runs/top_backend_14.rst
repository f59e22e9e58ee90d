.. ============================================================================
.. top_backend_14.rst : eight read pointer copies, stopped after the tree
.. ============================================================================

=======================================================
Run top_backend_14: eight read pointer copies (stopped)
=======================================================

Change
======

``stream_out`` as in run top_backend_11 (fixed entries read by a pointer),
with eight copies of the read pointer, one for each byte of ``h_tdata``,
and the flow changes of run top_backend_13: the port clock's rule by output
room less the branch's delay, the slew repair before the rule, and BUFx4
output port buffers. Bench, coverage and mutant checks were run on this
RTL.

Run
===

``make gds-top THREADS=8`` in a build folder of its own (top_rs4), from
synthesis on: 15,067 cells. Stopped in the global route: the rule kept six
of the eight pointer copies on the tree, with -4.4 to -48.7 ps of output
slack at SS read after the slew repair alone (the same flops had 15 to 29
ps in the repaired layout of run top_backend_11), so they would have met
the hold and setup conflict of run top_backend_11 again.

.. code-block:: text

   port clock: u_layer_sequencer.u_stream_out.data_pointer[0]$_DFF_P_ stays on the tree
               (output slack -32.3 ps, 29.8 ps later on the branch)
   port clock branch: 203 registers on 13 leaf buffers

Fix
===

Run top_backend_15 repaired setup as well before the rule read the output
room (trial rs5, stopped at the global route: one pointer copy joined the
branch, and ``h_tdata`` of its byte then missed setup by up to 148 ps
there), and went back to the registered output stage.
