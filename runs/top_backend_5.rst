.. ============================================================================
.. top_backend_5.rst : top with spread stream ports and port hold on global routes
.. ============================================================================

==============================================================
Run top_backend_5: port hold in two modes, stream ports spread
==============================================================

Run
===

``make gds-top top-views BLOCK_VIEWS=build/juneau_lstm/partition_views
THREADS=8`` with the layout scripts of commit 8c0c496 and the RTL of commit
20d725c (``h_tready`` selects between precomputed next states), on the
partition of partition sign-off 4. The whole top flow took 25 minutes, 15
of them in detailed routing.

Three trials came before it, on the same partition:

* The ECO in the form of run top_backend_4 with the shift pass guarded:
  operating setup held at -16 ps, but hold repair after setup repair
  padded the direct input paths again (-40.6 ps of setup at SS).
* With the RTL change, setup first and branch padding in the ECO: the
  routed setup improved from -16.0 to +18.8 ps at SS, but the ECO's
  incremental route failed three times with 2,500 to 14,800 violations, all
  in the west strip between y = 140 and 180 um, where the x and weight
  ports, the scan inputs and the hold cells of their paths stood within
  62 um. Spreading the new cells by two sites each made it worse: 1,123 of
  them moved up to 12 um, onto other nets' wires.
* Port hold on global routes instead of in the ECO, ports still clustered:
  the main route closed after 15 minutes, but the ECO's route failed again.

This run keeps the stream ports 1.2 um apart in spans of the west edge (x
stream 95 to 160 um, weight stream 170 to 300 um), repairs port hold on
global routes (operating mode, then shift mode with the operating setup
guarded, then branch padding), and runs the ECO on the extracted routed
database; if the ECO's route does not close, the routed database stays.

Results
=======

Global route before detailed routing: 2,776 tracks of overflow on 2,685
gcell edges; the detailed route closed with no violation. Clock arrivals at
SS: registers 657.9 to 680.8 ps (mean 667.3), partition pins 490.7 to
502.6 ps; clk_reg 116.0 ps.

Timing from the flow's extraction (ps):

========================= ========== ========== ========== ==========
Stage                     Setup SS   Hold SS    Hold FF    Hold FF
                          func       func       func       shift
========================= ========== ========== ========== ==========
on global routes          -12.0      n/a        -26.1      n/a
routed                    -23.7      +7.1       -17.1      -19.3
ECO, after setup repair   -19.6      +18.3      -14.5      n/a
final                     -25.4      +23.9      -14.5      -16.8
========================= ========== ========== ========== ==========

The ECO added 620 cells and resized or moved 233; its route closed with no
violation. The failing ends are the direct input paths from ``x_tdata`` to
``x_data_sampled`` (setup at SS down to -25.4 ps, hold at FF down to
-14.5 ps) and the ``h_tready`` loads of the output stage. Every other path
meets both.

The engine scan shift check (``make check-scan-engine``) passed on the
final netlist: 16 chains of 3,543 to 3,545 flops (416 or 417 top flops and
two partition chains each), 56,705 scan flops in all, no mismatch. The
four-state reset check on the final netlists, the netlist BIST and the Vt
check (SLVT 8.5% of the top's cells) passed, and the self-test failed every
check on its bad input.

Findings
========

* The port window. The reference register's clock path is derated on its
  own: at SS it reads 617 ps early and 717 ps late, at FF 414 and 481 ps,
  while a register-to-register path with the same shared trunk gets 86 ps
  of reconvergence credit. With the 610 ps input budget a direct input
  keeps about 188 ps at SS and needs about 82 ps at FF; delay cells cost
  2.2 times their FF delay at SS under the derates, which leaves a window
  of about 8 ps before any wire. The misses of 15 to 25 ps are this window.
* The detailed routes of the west strip are close to their limit beside
  the spine: the routed ECO there closes only with the ports spread.

Unchecked
=========

The whole sign-off of this layout is recorded in runs/top_signoff_1.rst.
