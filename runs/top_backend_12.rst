.. ============================================================================
.. top_backend_12.rst : top with a registered h output stage, stopped
.. ============================================================================

=======================================================
Run top_backend_12: registered h output stage (stopped)
=======================================================

Change
======

``stream_out`` as a head entry whose flops drive ``h_tvalid``,
``h_tdata`` and ``h_tlast`` straight, and a tail entry that every push into
a buffer that is not empty writes, whatever ``h_tready`` does. ``h_tready``
chooses only the next state of the head, count, valid and last-accepted
flops, one level deep in ``ready_select``. Bench, coverage and mutant checks
passed on this RTL (the mutant check with the two survivors that the
specification gives as equivalent).

Run
===

``make gds-top THREADS=8`` in a build folder of its own (top_rs2), from
synthesis on: 15,181 cells. Stopped in the detailed route.

On global routes the head flops missed setup at SS by up to 81.5 ps (TNS
-3,636 ps): the flow's rule kept every register that starts an output path
with less than 50 ps of setup slack, read before any repair, off the port
clock branch, and the head flops had 60 to 110 ps once repaired. On the
tree they are clocked early at SS and late at FF against the reference, and
the hold cells on ``h_tready`` then took their setup.

Fix
===

Run top_backend_13: the port clock's rule keeps a register on the tree
only where its output slack, less the delay by which the branch would
clock it later at SS, falls under 10 ps; the outputs are repaired for slew
and load before the rule reads them; and the output ports get a BUFx4,
which drives the 10 fF load in about half the time of the smallest buffer.
