.. ============================================================================
.. top_backend_16.rst : top with gated chain inputs, hold trim and hold first
.. ============================================================================

===================================================================
Run top_backend_16: gated chain inputs, hold trim, hold first at FF
===================================================================

Change
======

The RTL at commit d0d6ad1: the output stage of top sign-off 4 and the chain
inputs gated by ``scan_mode`` at the top. The ECO trims the hold padding
that setup at SS cannot afford (commit bada5da) and, last, pads the hold
misses at FF that no branch can pad within its setup slack all the same
(commit 71057c0).

Run
===

``make gds-top top-views THREADS=8`` in a build folder of its own
(top_head), from synthesis on: 14,883 cells, 200 registers on the port
clock branch, global-route overflow 2,384 tracks, detailed route closed in
about 10 minutes and the ECO's route with no violation. The ECO stage was run three
times on the same routed database: without the last step, with it at both
corners, and at FF alone. The last is the layout of top sign-off 5.

Timing of the final database on its OpenRCX parasitics, read in the layout
tool with both corners loaded and the budgets moved to the mean (a check of
the run, not a sign-off figure), in ps:

======================= ========= ================== ================
ECO                     Setup, SS Hold, FF           Hold, SS
======================= ========= ================== ================
without hold first      +0.4      -20.3 func, -22.7  -0.4 (count[1])
                                  shift (read
                                  pointer)
hold first at SS and FF -60.4     +2.8               +2.8
                        (4 ends)
hold first at FF        -60.4     +4.1               -0.1 (count[1])
                        (3 ends)
======================= ========= ================== ================

Without the last step every setup end met and the read pointer missed hold
at FF: its ``h_tready`` path had 12.9 ps of setup at SS, less than one delay
cell costs there, against 20.3 ps of hold missing. The chain input path of
top sign-off 4 is gone, and no ``x_tdata`` or ``wt_tdata`` end misses. The
read pointer's setup at SS now misses by 60.4 ps (three delay cells), and
the count and valid flops, whose ``h_tready`` paths share gates with it, by
6.5 and 2.2 ps.

Sign-off
========

Top sign-off 5 ran on this layout: setup at SS missed on the same three
ends (read pointer -60.0 ps), and every hold end passed.
