.. ============================================================================
.. p03_clock_driver.rst : early sign-off of the partition constraints
.. ============================================================================

=====================================
Run p03: clock driver and trial tree
=====================================

Cause
=====

An early sign-off run of the partition on the placed DEF of p02 failed its
constraint check in both modes. The clock port had no driving cell, and the
partition's own port budgets, driver and load were not yet stated in a
sign-off configuration::

    fail driver/func: ... clk: no set_driving_cell for both edges, min and max
    fail input_delay/func: bc_column[0] ... no [[timing.port]] gives input_ns

Fix
===

The partition constraints now give the BUFx4 driver to every input, the clock
included. A trial configuration in the build folder added the partition's
port entries (0.5 ns each way in func, 4 ns in shift, BUFx4 driver, 10 fF).
The next early run passed lock, placement (taps), exceptions, constrained and
sdc, 20 of 20 items, with SIGNOFF PARTIAL. The project's configuration needs
the same three port entries.

The following table gives p02 and p03. The RTL changed between them
(23,984 to 23,723 cells), which moves the worst path more than the driver.

=============================== =========== ===========
Figure                          p02         p03
=============================== =========== ===========
Synthesized cells               23,984      23,723
Core (um)                       242.6x151.7 242.2x151.5
Placed cells without taps       26,044      25,814
Worst setup slack at SS (ps)    +46.0       +23.4
Worst hold slack at SS (ps)     +18.2       +19.3
=============================== =========== ===========

Trial clock tree
================

A clock tree built on the p03 placement outside the flow (BUFx12 root, M5
clock wires), with the constraints read again after the tree so that the
port budgets count from the mean register arrival, and with no repair,
gave a latency of 186 to 207 ps, a worst setup slack of -5.1 ps (TNS
-28.3 ps over 7 endpoints) and a worst hold slack of -18.6 ps at SS::

    u_elementwise.u_forget_product.low_partial[21]$_DFF_P_/D  1060.71  1065.83  -5.12 (VIOLATED)
    wl_data_q[60]$_DFF_P_/D (hold)                              215.37   196.74 -18.63 (VIOLATED)

The misses are the first stage of the element-wise multipliers, from
``u_elementwise.output_delay[*]`` and ``u_elementwise.u_cell_candidate.activation[*]``
to the partial-product registers, at 25 logic levels. A first trial without
reading the constraints again showed every port path off by the tree's
latency (hold -175 ps at the input registers), which is why the tree stage
must read them again.
