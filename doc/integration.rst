.. ============================================================================
.. integration.rst : notes for integrating the engine into the chip
.. ============================================================================

===================================
Juneau-LSTM integration notes
===================================

1. Design
=========

Juneau-LSTM is a hardened block of 1021.1 x 317.3 um in ASAP7 that serves
one LPDDR5X-8533 channel, so the chip carries four of them. Each holds eight
copies of the hardened partition ``lstm_partition`` under the top level
``juneau_lstm``. It runs at 1.0667 GHz, with its ports and registers as given
in the interface document and its function, floorplan and budgets in the
specification.

2. Views
========

The views in the following table are delivered for both levels. The Makefile
builds every one of them from a clean checkout.

========== ===================================================================
View       Content
========== ===================================================================
GDS        final layout, the top with its eight partitions merged
LEF        abstract of each level. The partition's supply pins are its M6
           straps. The top's supply lands on the M9 straps under its bumps
Liberty    timing view of each level at SS (0.63 V, 100 C) and FF (0.77 V,
           0 C)
netlist    Verilog after routing, scan chains stitched
SPEF       parasitics of each level for each corner
SDC        constraints of each level for each mode (func, shift)
========== ===================================================================

Each Liberty corner is written in a run of its own. With several corners
loaded, the fast view takes the slow corner's clock to output, which hides
hold misses at the next level. The views are written from constraints without
a driving cell on the clock port, because that cell's delay would otherwise
be counted into every arc.

The kit holds no layout of the three memory macros, so the GDS carries them as
empty cells at their LEF outlines. The chip replaces them with its memories,
which must keep the LEF's size, pins and hold needs (section 8).

3. Clocking at the boundary
===========================

The engine takes the clocks in the following table.

=========== ============ ================================================
Pin         Frequency    Source and requirement
=========== ============ ================================================
clk_core    1.0667 GHz   one eighth of the LPDDR5X-8533 data rate, so
                         the weight stream needs no rate buffer
clk_reg     533 MHz      clk_core divided by two in the chip's clock
                         controller, rising edges aligned with clk_core
                         at the pins
clk_scan    100 MHz      test modes only, asynchronous to both
=========== ============ ================================================

Paths between clk_core and clk_reg are timed as synchronous, with no
allowance for skew between the two pins beyond the clock uncertainty (28 ps
setup, 8 ps hold). The chip's clock controller must hold that skew inside
it.

The port budgets in the following table are the delays outside the engine,
counted from the mean clock arrival at the engine's registers. Every port is
constrained with a ``BUFx4_ASAP7_75t_L`` driver and 10 fF of load.

================== ============ ==================
Interface          Clock        Outside, each way
================== ============ ==================
x, h               clk_core     610 ps
wt                 clk_core     420 ps
csr                clk_reg      940 ps
scan               clk_scan     4.0 ns
================== ============ ==================

4. Reset sequencing
===================

``rst_core_n`` and ``rst_reg_n`` are independent. Each is asserted
asynchronously and released synchronously inside the engine, and each must be
held low for at least one period of its clock. ``x_tready`` and
``wt_tready`` first accept at clk_core edge 26 to 28 after ``rst_core_n``
rises, and the AXI4-Lite ready signals at clk_reg edge 5 to 7 after
``rst_reg_n`` rises.

At power-up both resets are held low with the clocks running and then
released in either order. The host then writes LAYER and SCALE, runs BIST if
needed, loads the weights (section 5) and loads h(0) and c(0) before the
first x vector. Before each new utterance it loads h(0) and c(0) again.

A core reset alone keeps the registers, memories, codebooks and end pointers,
so only h(0) and c(0) are loaded again after it. A register reset alone
returns the registers to their reset values, which the host writes again,
while the core completes the timesteps already started.

5. Weight load
==============

Weights, pointers, codebooks, end pointers, h(0) and c(0) all arrive on the
weight stream as packets of one header beat and data beats, in the formats of
the interface document, section 4. The following table gives the packets of a
full load for one partition.

=============== ====== ======= ========== ===================================
Packet          Target Packets Data beats Header fields
=============== ====== ======= ========== ===================================
codebook        2      4       1 each     partition, element
end pointers    3      1       1          partition
pointers        1      2       256 each   partition, pair (bit 9)
weights         0      4       512 each   partition, element
c(0)            5      1       8          partition
=============== ====== ======= ========== ===================================

h(0) is one packet of 64 data beats (target 4) for the whole engine. A full
load is therefore 8 x 2,585 + 65 = 20,745 beats, about 19.4 us at one beat a
cycle. A smaller layer needs only the pointer words of its columns and the
weight words up to its last entry.

The order of packets is free, since each writes its own memory. A header is
accepted only while the engine is idle, so the host must drain the h stream
before it loads. A header offered while an h vector waits keeps ``wt_tready``
low until the last h beat has been accepted. The x stream stays closed from
the header until the last word of the packet is written, so the next x beat
sees every loaded word.

BIST leaves the memories undefined. After BIST the weights and pointers must
be loaded again, so BIST is best run before the first load.

6. Scan and BIST
================

The engine has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted on clk_scan at 100 MHz. ``scan_mode`` is 1 in every test mode and
selects clk_scan for both clock trees, and ``scan_en`` is 1 while shifting.
Each top chain passes through two partition chains and a share of the top's
flops. The chains are stitched by location after placement, so their order
and length are read from the final netlist. The ASAP7 scan flop has an
inverted output, so a chain inverts its data when it holds an odd number of
flops.

BIST is started and read through the registers in func mode (interface
document, section 5.3). It tests all 128 macros with March C- in parallel.

7. Bumps and power grid
=======================

VDD and VSS bumps alternate in a checkerboard at 50 um pitch over the whole
outline, the first at (25, 25) um from the lower left corner. The bump in
column ``i`` and row ``j`` is VDD where ``i + j`` is even, which gives 20
columns, 6 rows and 60 bumps per rail. Each engine is placed with its lower
left corner 25 um below and to the left of a VDD bump of the package, so that
every point falls on a bump of its own rail. The outline is not a multiple of
50 um, and engines side by side therefore stand at a pitch of a whole number
of bump steps whose sum across and up is even (for example 1,000 um across
and 400 um up), since an odd sum swaps the rails.

The top builds M7, M8 and M9 straps, and M8 and M9 carry power only. The chip
routes no signal over the engine. The engine holds its static IR drop from the
bumps to every cell within 3% per rail at 1.25 times peak power. The drop in
the package and the bumps ahead of that is the chip's.

8. Estimates
============

The figures in the following table rest on abstract or typical-only views of
the memory macros and are estimates.

===================== ======================================================
Figure                Basis
===================== ======================================================
SRAM power            fixed figures per macro: 2.0 mW a weight bank, 1.5 mW
                      a pointer bank, 3.0 mW an accumulator bank
IR drop               the SRAM powers above, added at every macro
power                 the SRAM powers and the logic's activity in the peak
                      and workload runs
SRAM timing           typical views only (0.7 V, 25 C), with an extra 10%
                      cell derate at every corner
macro hold            50 ps on every macro input, from the same views
===================== ======================================================

When the chip's memories replace the macros, their timing must be checked
against these budgets again. The figures measured on the layout are recorded
with the runs, and the specification holds the budgets.
