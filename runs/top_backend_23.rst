.. ============================================================================
.. top_backend_23.rst : registered h output stage on a 40 um west strip
.. ============================================================================

===============================================================
Run top_backend_23: registered h output stage, 40 um west strip
===============================================================

Change
======

* RTL: ``stream_out`` drives the h ports from the flops of a head entry,
  with a tail entry behind it; ``h_tready`` steers the head, count, valid
  and last-accepted flops (69 in all) through one AND gate and one
  exclusive OR each, in a block that synthesis keeps (``ready_select``).
  The bench checks that a core reset leaves the h ports at 0 until the
  first beat is offered. This is run top_backend_15's RTL.
* Floorplan: the h ports in 46 to 94 um of the west edge (run
  top_backend_17) and the west strip at 40 um (run top_backend_22).
* Flow: the port clock's rule reads the output room after a first design
  and setup repair, less the delay by which the branch clocks a register
  later at SS; the output ports get BUFx4 buffers (runs top_backend_13
  and 14).

Commits 1e89720, 3274045 and b210e5e hold these changes; the run was made
in a work tree with the same content before its comments were final.

Run
===

``make gds-top THREADS=4`` and then ``make top-views THREADS=8``, from
synthesis on: 15,192 cells. The port clock branch took 265 registers on 17
leaf buffers, the output stage's among them.

.. code-block:: text

   global route          overflow 1,874 tracks, setup +92.7 ps
   after the tree        overflow 1,267 tracks, setup -22.7 ps (placement
                         estimates on global routes)
   detailed route        closed with no violation
   routed, flow          setup +3.2 ps at SS, hold +4.6 ps at FF (both modes)
   ECO                   no hold miss to pad; route closed with no violation

Timing of the final database on its sign-off parasitics (OpenRCX), read in
the layout tool with both corners loaded and the budgets moved to the mean
(a check of the run, not a sign-off figure): worst setup at SS +4.0 ps
(``h_tdata[48]``; ``x_data_sampled[2]`` +4.4 ps), worst hold +8.0 ps at FF
in operation and +6.2 ps at FF in shift mode (``head[42]``).

Bench, coverage and mutant checks of the top pass on this RTL (mutants
with the two survivors that the specification gives as equivalent). The
project's scan shift (16 chains of 3,543 to 3,545 flops), four-state reset,
netlist BIST and Vt checks (SLVT 6.4% of the top's cells) pass on the final
netlist; the floorplan check still fails only on the spine of 12.15 um.

Sign-off
========

See the top's sign-off 6.
