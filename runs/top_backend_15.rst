.. ============================================================================
.. top_backend_15.rst : registered h output stage, one-polarity selection
.. ============================================================================

=================================================================
Run top_backend_15: registered h output stage, AND and XOR select
=================================================================

Change
======

The registered output stage of run top_backend_13, with the selection by
``h_tready`` written as an AND gate and an exclusive OR on each bit (the
idle state and its difference from the ready state), so that ``h_tready``
reaches 69 pins in its true polarity only, against 138 pins in both
polarities before. The flow of run top_backend_14 (setup repaired before
the port clock's rule). Bench, coverage and mutant checks ran on this RTL;
the mutant check passed but kept a survivor in the output stage (the reset
value of one head bit inverted), which shows only where ``h_tready`` is low
as a core reset ends.

Run
===

``make gds-top THREADS=8`` in a build folder of its own (top_rs6), from
synthesis on: 15,192 cells, 265 registers on the port clock branch,
global-route overflow 4,051 tracks, detailed route closed in 20 minutes.

.. code-block:: text

   global route   setup -55.8 ps; head flops -37.5 ps
   routed         func SS setup -33.6 ps, TNS -1,579 ps (133 ends)
                  func FF hold  -16.8 ps, shift FF hold -19.3 ps
   ECO, before its route
                  func SS setup -33.6 ps, TNS -2,642 ps
                  func FF hold  -16.8 ps, 41 ends that no delay cell could pad

On the routed database the branch registers stood 22 ps before the
reference at SS (nominal) instead of 15 ps after the mean: the register
tree's mean, which the budgets count from, takes in the partitions'
registers, and the top's own registers came out about 30 ps earlier than
it. ``h_tready`` reached the head flops through a hold cell and a chain of
four BUFx12f (128 ps) along the 160 um of the west edge over which the
``h_tdata`` ports are spread. The input port registers of ``x_tdata`` and
``wt_tdata`` missed setup as well, and setup repair changed nothing on
these port paths. The run was stopped in the ECO.

Not kept
========

None of the output stage variants (runs top_backend_11 to 15) gave a
layout better than the committed RTL's: the two-entry output stage keeps
its read pointer, and its ``h_tready`` paths remain an open item. The next
layout (run top_backend_16) is the committed RTL with the gated chain
inputs and the ECO's hold trim.
