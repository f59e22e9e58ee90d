.. ============================================================================
.. top_backend_11.rst : top with gated chain inputs and h_tready one level deep
.. ============================================================================

====================================================================
Run top_backend_11: gated chain inputs, one-level h_tready selection
====================================================================

Cause
=====

Top sign-off 4 (run top_backend_10) missed setup at SS at 15 ends: the far
partition's chain input ``scan_in[15]`` (-23.6 ps), which crossed the die in
14 repeaters under a token budget though it carries no data in operation,
and the output stage's ``h_tready`` paths (read pointer -20.8 ps, count
-15.4 ps, valid -14.8 ps), which passed five gates and their hold cells and
whose read pointer also selected all 65 ``h_tdata`` and ``h_tlast`` bits,
with 1.6 ps of setup left on those outputs.

Change
======

* Each chain input enters its partition through an AND gate with
  ``scan_mode`` (specification, section 8.2), so that the func mode's case
  analysis ends the path at the top.
* ``stream_out``: the next states of the pointer, count, valid and
  last-accepted flops computed both ways, chosen by ``h_tready`` in a module
  that synthesis keeps (``ready_select``), and four copies of the read
  pointer, one for each quarter of ``h_tdata``.
* The ECO's hold trim (commit bada5da) on top of its repairs.

Run
===

``make gds-top THREADS=8`` in a build folder of its own (top_rs), from
synthesis on, at the working tree that became commits d0d6ad1 and bada5da
with the ``stream_out`` above. Synthesis gave 14,804 cells.
Global-route overflow 3,479 tracks; the detailed and the ECO's route closed
with no violation.

Timing of the final database on its OpenRCX parasitics, read in the layout
tool with both corners loaded and the budgets moved to the mean (a check of
the run, not a sign-off figure):

.. code-block:: text

   func  SS setup   no end under +5 ps (scan_in path gone; x_data_sampled met)
   func  FF hold    -14.9 read_pointer   -7.8 data_pointer[1]   -7.7 data_pointer[0]
                     -7.5 data_pointer[3] -3.2 h_tvalid
   shift FF hold    -16.0 read_pointer   -9.0 data_pointer[1]   -8.8 data_pointer[0]
                     -8.6 data_pointer[3] -4.3 h_tvalid         -1.0 data_pointer[2]

The ECO could pad none of these: each needed more hold delay at FF than its
setup slack at SS could pay for (read pointer: 14.9 ps of hold missing
against 21.7 ps of setup, with delay cells slower by 2.0 to 2.5 times at
SS). The pointer flops stayed on the clock tree, since they start output
paths, where they are clocked 34 ps before the reference at SS and 16 ps
after it at FF, nominal: the wrong side for both checks.

Not kept
========

The layout is not signed off. Run top_backend_12 takes the output stage's
flops off the ``h_tdata`` paths.
