.. ============================================================================
.. top_backend_8.rst : top with the input port registers on their own branch
.. ============================================================================

======================================================================
Run top_backend_8: input port registers on a clock branch of their own
======================================================================

Cause
=====

Top sign-off 1 left hold misses of up to 19.4 ps at FF on the direct input
paths, with their setup at SS at +0.4 ps. The path from ``x_tdata[26]`` to
``x_data_sampled[26]`` shows why:

.. code-block:: text

   reference register (spine)   SS late  754.9 ps   FF early 451.5 ps
   capturing register           SS early 655.2 ps   FF late  524.4 ps
   nominal against the mean     SS -17 ps           FF +14 ps

Each budget counts from a reference register whose clock path is derated
against the capturing register's with no reconvergence credit, about
0.1 x 700 ps at SS and 0.1 x 470 ps at FF. On top of that the tree builder
clocked the registers beside the clock port through wire-heavy branches
that came out early at SS and late at FF, so setup and hold both lost, and
the hold cells that closed the gap cost 2.5 times their FF delay at SS.

Fix
===

``flow/juneau_lstm/port_clock.tcl`` moves the registers that capture the
vector and weight inputs (197 to 200 of them) onto a branch of their own:
from the latest core-tree net that all of them share and that the clock
reaches by 200 ps at FF, a chain of BUFx4 cells in SLVT, LVT or RVT, a
BUFx16f and 13 BUFx8 leaves. The chain's length and mix are solved at the
tree stage from each flavour's measured delay, aimed at 15 ps after the
mean at SS and at the mean at FF, and the mix is set again on global
routes and on the extracted route. A register that also starts an output
path with less than 50 ps of setup slack stays on the tree.

The layout flow also times the port budgets as sign-off does now (commit
566ce9b): with SS and FF loaded together, the one reference register that
at_mean_arrival finds stands off the mean at both, and the flow moves the
budgets by that offset.

Runs
====

All from the database of the tree stage onward, 8 threads, in build
folders of their own; top_port3 from synthesis, since the constraints
changed.

============ ============================= =========== =========== =========
Run          Change                        Setup, SS   Hold, FF    GR
                                           (flow)      (flow)      overflow
============ ============================= =========== =========== =========
drcfix       grid fixes only (05d114a)     -2.3 ps     -7.7 ps     n/a
top_port2    branch from the tree's root,  -30.1 ps    -6.9 ps     n/a
             output launchers left out
top_port3    branch from a 200 ps tap,     -3.0 ps     +2.8 ps     5,035
             against the sign-off mean
============ ============================= =========== =========== =========

The grid fixes alone (build drcfix, the layout of commit 05d114a) went to
a sign-off run that was stopped after 960 s, once its slack check had
reported: setup -7.7 ps at SS (14 ends, ``x_tdata[63]`` to
``x_data_sampled[63]``) and hold -11.1 ps at FF (43 ends) and -12.9 ps in
shift mode (63 ends), all on the direct port paths. Its drc and lvs checks
had not run.

In top_port2 the branch left the tree at its root, so that the registers
shared no clock path with the registers they exchange data with: the lost
reconvergence credit took 1,500 more hold cells at the tree stage. Tapping
the tree at 200 ps at FF brought the hold cells back to 3,621 (3,130 on
the plain tree).

On the extracted route of top_port3 the branch stood 34 ps after the mean
at SS and 8 ps after it at FF, later than aimed at both, with the chain all
SLVT already: the trim on global routes had used up the chain's range.

Sign-off 2, stopped
===================

``signoff run signoff/juneau_lstm.toml -j 8 --record`` on top_port3 at
commit df24320 was stopped after 628 s: the branch's leaf nets and
instances had the same names (``port_clock_leaf_0``), so the sign-off's
extraction left 13 nets without parasitics and its gate-level simulation
could not read the netlist.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 609 s
         fail SS: 13 of 33546 loaded nets have no or partial parasitics
         (unrouted or open?): port_clock_leaf_0, port_clock_leaf_1, ...
   ERROR gatesim      12 of 13 items passed, 628 s
         error final/build: ... Cannot add cell `\port_clock_leaf_0' because
         a signal with the same name was already created

The drc and lvs checks had not run. The leaf nets are now named
``port_clock_leaf_net_*``; the chain's length is solved again on global
routes, not only its mix, and the solver prefers mixes with LVT cells left
for the last trim (run top_backend_9).
