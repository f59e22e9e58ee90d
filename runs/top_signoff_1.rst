.. ============================================================================
.. top_signoff_1.rst : first whole sign-off run of the top
.. ============================================================================

================================================
Top sign-off 1: the routed top of top_backend_6
================================================

Run
===

``signoff run signoff/juneau_lstm.toml -j 12 --record --out
build/signoff/juneau_lstm`` at commit 5dd17e7, on the layout of run
top_backend_6 and the partition copy of partition sign-off 4; 75 minutes,
most of them in the drc windows (653 of the die's 3,264).

Three starts came before it:

* Two starts on the layout of run top_backend_5 were stopped at once: the
  build folder's synthesized netlist had been overwritten by a check's make
  against the first abstract (restored, and the make include changed so
  that the partition copy is the default), and the configuration had
  ``related_clocks`` inside ``[vars]``.
* A partial run of structure and crossings then passed with
  ``related_clocks`` at the top level and the unread CSR inputs listed with
  the interface document's reasons.
* A whole start on top_backend_5 was stopped in its drc after 108 of 653
  windows, about 5.7 windows a minute. It had found: slews of the scan
  enable's tree at 332 ps at SS, over the cells' 320 ps limit (electrical);
  16 partition scan inputs that differ from the synthesized netlist and the
  RTL (equiv, rtl), because the top segments stood ahead of the partition
  chains; hold and setup misses on the direct port paths (slack); the wells
  item below; ir, mutants, gatesim, bench and the rest passed. The layout of
  top_backend_6 mends the first two.

Results
=======

The report's lines (``build/signoff/juneau_lstm/report.json``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 159 s
   PASS  rtl          6 of 6 items passed, 398 s
   PASS  electrical   13 of 13 items passed, 892 s
   OPEN  slack        38 of 42 items passed, 896 s
           fail hold/func/FF: -0.01936 ns (at least 0), h_tready to u_layer_sequencer.u_stream_out.count[0]$_SDFF_PP0_/D; 71 of 14868 endpoints miss
           fail hold/shift/FF: -0.022421 ns (at least 0), h_tready to u_layer_sequencer.u_stream_out.count[0]$_SDFF_PP0_/D; 71 of 14868 endpoints miss
   PASS  clocks       13 of 13 items passed, 1448 s
   FAIL  lvs          6 of 7 items passed, 1618 s
           fail wells: 1392 n-wells reach no tap (fill every row): 889.65,176.31 um, ... and 1387 more
   PASS  ir           2 of 2 items passed, 1906 s
   PASS  routing      6 of 6 items passed, 2274 s
   FAIL  drc          3 of 5 items passed, 4475 s
           fail rule/M4.W.3: 33757 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (277.10, 70.01) ...
           fail rule/V6.S.1-2-3: 113434 of 'Min. spacing between V6 : 45nm' at (13.05, 153.63) ...
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row juneau_lstm:levels: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row juneau_lstm:record: remove the row
   SIGNOFF FAIL juneau_lstm (not signed off): 25 passed; failed: drc, lvs, levels, record;
   open: slack; not applicable: frozen, antenna, rebuilt, faults

Figures (``runs/signoff.csv``, written by ``--record``): 14,907
synthesized cells and 33,658 placed, setup slack +0.4 ps, hold slack
-22.4 ps, power 826.7 mW over the peak timestep, drop 1.03% VDD and 1.17%
VSS, clock-pin slew 59.7 ps, wire length 499,019 um. Every other check
passed: lock, size, structure, design, crossings, bench, equiv, coverage,
rtl, placement, grid, gatesim, parasitics, electrical, corners, macros,
power, exceptions, clocks, constrained, sdc, mutants, ir, routing, goals.

Failing items
=============

* slack: hold on the direct port paths only, as ``signoff/pending`` gives
  it. Setup passes at every corner in both modes.
* drc V6.S.1-2-3: 113,434 markers in the west strip (55,501), the spine
  (56,673) and the gaps (1,260). They are the V6 cuts of the grid's stacked
  connection from the M2 rails to M7 (``add_pdn_connect -layers {M2 M7}``):
  32 nm cuts at a 66 nm pitch, 34 nm apart where the rule asks 45 nm. The
  partitions' M6-M7 connection sets its own cut pitch; this one does not.
  Not yet mended.
* drc M4.W.3: 33,757 markers, all inside the partitions (3,100 to 4,990
  each), on the edges of the M5 straps over the memories. They are the M4
  of the partition grid's V4 via arrays (``VIA_via4_5_216_96``) that join
  those straps to the memories' M4 supply pins: 96 nm tall, four times the
  minimum width, an even multiple that the rule bars. The partition's own
  runs check a fifth of its windows and found none. Mending it changes the
  partition's grid.
* levels, record: the run read the list of open items as it stood at its
  start, whose rows for these two checks no longer applied (nothing failed
  under them); both rows are removed.
* lvs wells: 1,392 n-wells reach no tap, all inside the eight hardened
  partitions (about 174 each, the rows of each partition's logic): the item
  counts their n-wells but none of their taps, though the same check notes
  that it traces the partitions only to their pins. The partition's own run
  passes wells (partition sign-off 4). ``make check-top-wells`` stands in at
  the top: 587 n-wells outside the partitions, all on one of 3,987 taps,
  none crossing a partition edge; it fails when every second tap is left
  out.

The run started before the list of open items had its rows for wells and
the two drc rules, so it printed them as failed rather than open.

Not checked
===========

The spine of this layout is 12.15 um, over the 12 um limit that the
project's floorplan check holds it to; the sign-off command does not
measure channels. The memories' power counts both their Liberty views and
the specification's SRAM powers, so power and drop are estimates on the
high side.
