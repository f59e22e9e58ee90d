.. ============================================================================
.. top_backend_13.rst : registered h output stage on the port clock branch
.. ============================================================================

================================================================
Run top_backend_13: registered h output stage on the port branch
================================================================

Change
======

The RTL of run top_backend_12 (a head entry driving the h ports straight),
with three flow changes: the port clock's rule for registers that also
start output paths (their output slack less the delay by which the branch
clocks them later at SS, against 10 ps), a repair of slew and load before
that rule reads the output paths, and BUFx4 output port buffers.

Run
===

``make gds-top THREADS=8`` in a build folder of its own (top_rs3), from the
global route of run top_backend_12 on. The branch took 265 registers on 17
leaf buffers, the head, count, valid and last-accepted flops among them.
Global-route overflow 512 tracks. The detailed route needed 41 minutes and
15 iterations to reach no violation (under 5 minutes in run
top_backend_11); run top_backend_12 had 162 violations left after 8
iterations when it was stopped.

Timing of the routed database on its OpenRCX parasitics, read in the layout
tool (not a sign-off figure): setup at SS -60.5 ps, TNS -2,580 ps, at 89
ends, 65 of them head flops; hold at FF -17.8 ps. The ECO's repairs and hold
trim (27 delay cells removed, 12 on faster flavours) left -28.0 ps and TNS
-732 ps before its route, and the run was stopped there.

A head flop's path at SS ran through 270 ps inside the engine against 212
ps of room: a hold buffer on the trunk of ``h_tready`` (BUFx4 of RVT, 66 ps
with 19 fF), an inverter and two buffers on the complement's branch, the
AO32 and a last hold cell, while the hold path through the true polarity
kept 39 ps of slack at FF. ``h_tready`` reaches 138 selection pins in this
design.

Not kept
========

Run top_backend_14 goes back to the read pointer design of run
top_backend_11, with eight copies of the pointer, so that ``h_tready``
reaches 26 selection pins and each copy drives eight bytes' selections,
and keeps the three flow changes above.
