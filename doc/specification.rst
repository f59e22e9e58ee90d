.. ============================================================================
.. specification.rst : Juneau-LSTM engine datasheet
.. ============================================================================

=================================
Juneau-LSTM sparse LSTM engine
=================================

1. Design
=========

Juneau-LSTM computes one layer of a long short-term memory network per
timestep, with pruned and weight-shared gate matrices held in on-chip SRAM. It
serves one LPDDR5X-8533 channel of a speech-serving accelerator, runs at
1.0667 GHz (0.9375 ns) in ASAP7 and is built as eight hardened partitions,
``lstm_partition`` (``u_partition_0`` to ``u_partition_7``), under the top
level ``juneau_lstm``.

A timestep computes the four gate preactivations of every cell as
W x(t) + U h(t-1) and then the element-wise update of the cell state c and the
hidden vector h. The top level drops the zero activations of x(t) and h(t-1)
and broadcasts each nonzero one with its column index to 32 processing
elements, four in each partition. Each element walks its compressed part of
that column and accumulates into its rows. The element-wise unit of each
partition then finishes 64 cells.

The ports, streams and registers are given in the interface document. A
layer has 8 to 512 cells and 8 to 512 inputs, each a multiple of 8.

2. Number formats
=================

The following table lists the formats. ``Qm.n`` is a two's-complement number
with ``n`` fraction bits, and all shifts are arithmetic, so they round toward
minus infinity.

============== ======== ========= =============================================
Quantity       Bits     Format    Note
============== ======== ========= =============================================
x, h           8        INT8      activations, read as Q0.7 by convention
codebook value 8        INT8      weights, read as Q1.6 by convention
product        16       INT16     codebook value times activation
accumulator    32       INT32     sum of products, wraps modulo 2^32
preactivation  16       Q3.12     ``z``
gate value     17       Q1.15     sigmoid 0 to 32768, tanh -32768 to 32768
cell state     16       Q3.12     ``c``
============== ======== ========= =============================================

The engine has no bias adder. A bias enters as the weights of one x column
that the host holds at a constant activation (for example input 511 at 127).

3. Compressed weights
=====================

3.1 Row mapping
---------------

The gate rows are ordered cell-major, so gate ``g`` (i, f, g, o as 0 to 3) of
cell ``c`` is global row ``R = 4c + g``. Rows are interleaved over the 32
elements as in EIE: Efficient Inference Engine on Compressed Deep Neural
Network, section III.C (parallelizing the compressed network): row ``R`` is
held by element ``R mod 32``. Cell ``c`` is therefore finished by partition
``p = c mod 8``, its gate ``g`` is held by element ``g`` of that partition,
and its local row is ``k = c div 8`` (0 to 63).

Columns 0 to 511 take the inputs x(t) and columns 512 to 1023 the previous
hidden vector, column ``512 + i`` taking ``h_i(t-1)``.

3.2 Entry format
----------------

Each element stores its rows column by column (compressed sparse column), as
in the same document, section III.B (representation). An
entry is 8 bits. Bits 7:4 hold a codebook index and bits 3:0 a relative row
``r``. The row of an entry is the row of the previous entry of its column
plus ``r + 1``, counting from -1 at the start of the column. A run of more
than 15 zero rows is bridged by padding entries, whose index selects a
codebook value of 0, with ``r = 15``. The reference model pads with index 0
and loads a codebook whose value 0 is zero. Sixteen entries form a 128-bit
word, entry 0 in bits 7:0.

An entry whose row is above 63 is dropped, and ERROR.ROW is set.

4. Timestep
===========

4.1 Broadcast
-------------

For timestep t the broadcaster sends, in this order: the nonzero inputs
x_i(t), ``i`` from 0 to ``INPUTS - 1``, with column ``i``; the nonzero
values h_i(t-1), ``i`` from 0 to ``CELLS - 1``, with column ``512 + i``; and
one end marker. h(t-1) is the content of the hidden buffer when the
element-wise phase of the previous timestep has ended, or the loaded h(0).
Beats of the hidden buffer at or beyond the previous vector's length keep
their older contents.

4.2 Accumulation
----------------

For each broadcast value ``a`` with column ``j``, every element visits the
entries of column ``j`` in address order and, for each entry with row ``k``
up to 63, adds ``codebook[index] * a`` to accumulator ``k`` of the timestep's
buffer. Accumulators not written in a timestep read as 0. The order of
additions does not change the result.

4.3 Element-wise phase
----------------------

When every element has finished the end marker of timestep t, and the last
beat of h(t-1) has been accepted, the element-wise units compute local rows 0
to ``CELLS / 8 - 1``. Rows at or above ``CELLS / 8`` and their cell state are
left unchanged. Each row gives one byte of an h beat, and the beat is written
to the hidden buffer and later sent on the h stream.

5. Element-wise arithmetic
==========================

5.1 Preactivation
-----------------

For gate ``g`` of local row ``k``, with ``s`` = SCALE.ACC_SHIFT::

    z_g = sat16(acc_g >>> s)

where ``sat16`` clamps to -32768 and 32767.

5.2 Sigmoid and tanh
--------------------

Both functions use one piecewise-linear curve ``S`` on an unsigned argument
``v`` in Q3.12 (any width), giving Q1.15::

    S(v) = 32768                 if v >= 20480
         = (v >> 2) + 27648      if v >= 9728
         = v + 20480             if v >= 4096
         = 2 v + 16384           otherwise

    u          = |z|                                  (0 to 32768)
    sigmoid(z) = S(u)            if z >= 0
               = 32768 - S(u)    if z < 0
    T(z)       = 2 S(2 u) - 32768
    tanh(z)    = T(z)            if z >= 0
               = -T(z)           if z < 0

``S`` is the piecewise-linear sigmoid of slopes 1/4, 1/8 and 1/32 with
breakpoints at 1, 2.375 and 5. Its third segment is anchored to reach 1.0 at
5, so the curve steps down by 128 LSB at 2.375 (``S(9727)`` is 30207 and
``S(9728)`` is 30080). The step is part of the definition. The function is
exact integer arithmetic, so the model and the RTL agree bit for bit.

5.3 Cell and hidden update
--------------------------

With ``i``, ``f`` and ``o`` the sigmoids of ``z_0``, ``z_1`` and ``z_3``,
``gv`` the tanh of ``z_2``, ``c`` the cell state of the row and ``t`` =
SCALE.H_SHIFT::

    c' = sat16((f * c + ((i * gv) >>> 3)) >>> 15)
    h  = sat8((o * tanh(c')) >>> t)

where ``sat8`` clamps to -128 and 127. ``c'`` replaces ``c``. The reset
shifts (ACC_SHIFT 1, H_SHIFT 23) suit Q0.7 activations and Q1.6 weights.

6. Units and pipeline
=====================

6.1 Units
---------

The engine is built from the units in the following table. The estimates are
first figures in ASAP7 cells, before hold buffers.

========= ====================== =========================================== ========
Level     Unit                   Function                                    Estimate
========= ====================== =========================================== ========
top       ``stream_in``          x and weight receivers with registered           700
                                 ready and a skid buffer
top       ``spine_pipeline``     registers and repeaters of the partition       3,000
                                 buses along the spine
top       ``broadcaster``        drops zero activations, sends one nonzero      1,200
                                 a cycle with its column, one credit
                                 counter per partition
top       ``hidden_buffer``      64 x 64-bit h store, written by the            8,000
                                 element-wise units, read by the
                                 broadcaster and the h stream
top       ``weight_dispatch``    decodes the weight stream into partition,        800
                                 element, target and address
top       ``layer_sequencer``    runs the phases of each timestep, starts         600
                                 the element-wise units
top       ``csr_block``          AXI4-Lite registers on clk_reg, interrupt      1,500
top       ``clock_reset``        scan clock muxes, reset synchronizers,           100
                                 stretch and reset pipeline
partition ``processing_element`` FIFO, pointer and weight fetch, codebook,      4,500
                                 multiply, accumulate (four a partition)
partition ``elementwise_unit``   scaling, sigmoid and tanh, cell state of       6,000
                                 64 cells, h quantization
partition ``march_bist``         March C- over the partition's 16 macros        1,200
========= ====================== =========================================== ========

A partition comes to about 25,200 cells in its units and about 26,000 with
its pin registers. About 4,000 hold buffers are added in layout (section
10.5). The top units add up to about 15,900 cells, so the engine holds about
224,000 cells and 128 macros before hold buffers.

The first synthesis gave 23,723 cells for a partition (run p03), 9% under
the estimate, with the element-wise unit at 6,715 and an element at about
4,356, and 14,746 cells for the top (run top_gr2), 5% over the plan's
14,000. The element count stays at 4 (section 11).

Every top unit is one module in its own file, and the top level
``juneau_lstm`` instantiates the partitions as ``u_partition_0`` to
``u_partition_7``. Inside a partition the elements are ``u_element_0`` to
``u_element_3``, the element-wise unit is ``u_elementwise`` and the BIST
controller is ``u_bist``. SRAM macros are used only through their wrappers
(section 7.2), clock gates only through ``clock_gate`` and synchronizers only
through ``reset_synchronizer``.

6.2 Partition ports
-------------------

The partition's ports are listed in the following table. Every input is
registered at its pin and every output comes from a flop.

================ ===== ===== ===================================================
Port             Dir   Width Function
================ ===== ===== ===================================================
clk              in    1     clk_core in func mode, clk_scan in shift mode
rst_n            in    1     synchronous reset, active low, from the reset
                             pipeline
bc_valid         in    1     broadcast word
bc_value         in    8     nonzero activation
bc_column        in    10    column, 0 to 1023
bc_last          in    1     end marker of a timestep (value and column ignored)
bc_credit        out   1     pulse when all four elements have popped one more
                             FIFO entry
wl_valid         in    1     load word for this partition
wl_element       in    2     element, or pointer pair in bit 1
wl_target        in    3     0 even weight bank, 1 odd weight bank, 2 pointer
                             pair, 3 codebook, 4 end pointers, 5 c(0), 6 and 7
                             ignored
wl_address       in    8     word address in the target
wl_data          in    128   word
ew_start         in    1     pulse, starts the element-wise phase
ew_buffer        in    1     accumulator buffer of that phase
cfg_rows         in    7     local rows to compute, 1 to 64
cfg_acc_shift    in    5     SCALE.ACC_SHIFT of the timestep
cfg_h_shift      in    5     SCALE.H_SHIFT of the timestep
acc_done         out   1     pulse when all four elements have finished a
                             timestep
ew_valid         out   1     one per row, rows in order
ew_h             out   8     h of the row
err_row          out   1     pulse per entry dropped for a row above 63
bist_start       in    1     level, BIST runs while it is high
bist_done        out   1     level, from the end of BIST until bist_start falls
bist_fail        out   1     valid with bist_done
scan_en          in    1     shift enable, test enable of the clock gates
scan_in          in    4     chain inputs
scan_out         out   4     chain outputs (tied low in RTL, stitched in layout)
================ ===== ===== ===================================================

A pointer pair word (target 2) carries element ``2m`` in bits 63:0 and element
``2m + 1`` in bits 127:64, with ``m = wl_element[1]``. End pointers (target 4)
carry element ``e`` in bits ``16e+15:16e``. A c(0) word (target 5) at address
``a`` carries local row ``8a + j`` in bits ``16j+15:16j``. The weight dispatch
sends weight word ``w`` of the interface to target ``w mod 2`` at address
``w div 2``.

6.3 Element pipeline
--------------------

Each element issues one entry per cycle. Its stages are listed in the
following table in the order an entry passes them.

===================== ========================================================
Stage                 Work
===================== ========================================================
FIFO head             16-entry activation FIFO, one value or marker
pointer read          pointers ``j`` and ``j + 1`` of the column
entry address         entry addresses from pointer ``j`` up to pointer ``j + 1``
weight read           even and odd weight banks read in one cycle
entry select          entry picked from the word, relative row to local row
codebook decode       4-bit index to an INT8 value
multiply              INT8 x INT8 to INT16
accumulator read      word of the row, both buffers
add and forward       32-bit add, forward on buffer and row
accumulator write     the timestep's half, through the bit write mask
===================== ========================================================

Pointer and weight fetch run ahead of issue through small queues, so a change
of column costs no cycle. Entry address ``e`` lies in word ``e / 16``, held by
weight bank ``(e / 16) mod 2`` at bank address ``e / 32``. The even and the
odd bank together give the word that holds the first entry of a column and
the word after it in one cycle. Pointers ``j`` and ``j + 1`` come from one
pointer word unless ``j mod 4 = 3``, and the second read that case needs is
hidden by the look-ahead. Column 1023 ends at the end pointer register. A
column with no entries may cost one cycle.

The codebook (16 values of 8 bits) and the end pointer are flops without
reset, loaded through their own clock gates. An entry whose row is above 63
is dropped and gives one ``err_row`` pulse.

6.4 Accumulate loop
-------------------

The accumulator bank word of row ``k`` holds buffer 1 in bits 63:32 and
buffer 0 in bits 31:0. Timestep ``t`` uses buffer ``t mod 2``, starting at 0
after reset and toggling at each marker, and the write mask lets the loop
write its half alone.

The loop is fixed at one cycle after the bank read. In that cycle the 32-bit
add and the forward complete. An entry whose buffer and row equal those of an
entry still being written takes the forwarded sum instead of the bank data.
The buffer is part of the match because the last entries of timestep ``t``
and the first of ``t + 1`` can meet on one row in adjacent cycles, with
x(t+1) already queued. A bank read of the address being written in the same
cycle returns unknown, so its data is never used and the forward supplies the
sum.

A 64-bit valid vector per buffer makes a row that has not been written in the
timestep read as 0. ``valid[b]`` is cleared when the first FIFO entry of a
timestep (value or marker) is popped. The element gives ``acc_done`` when the
marker has been reached and every accumulator write of the timestep is done.

6.5 Element-wise phase
----------------------

``ew_start`` captures ``ew_buffer`` and the ``cfg_*`` inputs. The element-wise
unit then reads local rows 0 to ``cfg_rows - 1`` in order, one row of all four
elements per read, taking up to two cycles a row. An element returns the
accumulator of the row and buffer exactly two cycles after the read, and 0 for
a row not written in that buffer's timestep.

Element-wise reads have priority over the accumulate loop, which stalls in
those cycles. Entries of timestep ``t + 1`` therefore keep accumulating into
the other buffer while timestep ``t`` is finished.

The unit computes the arithmetic of section 5, keeps c of its 64 rows in flops without reset
(loaded by target 5) and gives ``ew_valid`` and ``ew_h`` per row. The latency
from ``ew_start`` and the spacing of rows are fixed and equal in every
partition, so the eight bytes of an h beat reach ``hidden_buffer`` in one
cycle without a handshake.

6.6 Credits
-----------

A broadcast word reaches the FIFOs in three cycles: broadcaster register,
spine register at the partition's column, partition input register, then the
FIFO write. A ready signal cannot cross the die in one cycle, so the
broadcaster keeps one credit counter per partition instead. Each counter
starts at 16, the FIFO depth, falls by one for every word sent and rises by
one for every ``bc_credit`` pulse. A word is sent only when all eight counters
are nonzero.

A partition returns one credit when all four of its elements have popped one
more entry, so a counter never allows more words than the slowest element's
FIFO can take. The FIFO cannot overflow for that reason, and a core reset
clears the counters, the spine registers and the FIFOs together (section 8.3).

6.7 Sequencing
--------------

The rules of the interface document on timesteps, loads and BIST are kept by
the units as listed in the following table.

========================= =================== =================================
Event                     Unit                Held until
========================= =================== =================================
first x beat of ``t + 1`` ``stream_in``       the marker of ``t`` has been sent
                                              and the element-wise phase of
                                              ``t - 1`` has ended
h(t-1) columns of ``t``   ``broadcaster``     the element-wise phase of
                                              ``t - 1`` has ended, so h(t-1) is
                                              in ``hidden_buffer``
``ew_start`` of ``t``     ``layer_sequencer`` all eight partitions have given
                                              ``acc_done`` for ``t`` and the
                                              last beat of h(t-1) has been
                                              accepted
load header               ``weight_dispatch`` no timestep outstanding up to its
                                              last h beat, no h beat waiting
                                              and no BIST
x beat after a header     ``stream_in``       the last data beat of the packet
                                              has been written into its
                                              memory, past the spine and
                                              partition registers
BIST start                ``csr_block``       both streams closed and no beat
                                              in flight, then granted when
                                              idle and refused otherwise
streams after BIST        ``stream_in``       ``bist_done`` from all eight
                                              partitions
========================= =================== =================================

The first rule keeps at most two timesteps in the engine, one on each
accumulator buffer, so no entry of ``t + 1`` reaches an element before the
element-wise phase of ``t - 1`` (same buffer) has ended. The third rule keeps
the one-vector ``hidden_buffer`` from overwriting an h vector that has not
been sent. The engine never accepts an x beat and a header in the same cycle.

7. Memories
===========

7.1 Macros
----------

Each partition holds the ASAP7 platform macros in the following table. The
power for IR is the figure every IR analysis adds at each macro.

===================== ======================== ===== ============== ==========
Macro                 Use                      Count Size (um)      Power (IR)
===================== ======================== ===== ============== ==========
``fakeram_256x64``    column pointers, four    4     16.72 x 42.00  1.5 mW
                      16-bit pointers a word
``fakeram_256x128``   weight banks, even and   8     16.72 x 84.00  2.0 mW
                      odd words
``fakeregfile_64x64`` accumulators, 1R1W with  4     8.36 x 28.00   3.0 mW
                      bit write mask
===================== ======================== ===== ============== ==========

The 16 macros of a partition cover 14,981 um2 and take 34 mW for IR, so the
128 macros of the engine take 272 mW. The macros have typical views only (0.7
V, 25 C). Their timing carries an extra 10% cell derate at every corner, and
every timing, power and IR figure that rests on them is an estimate.

7.2 Wrappers
------------

Each macro stands behind a wrapper that holds its BIST multiplexers. The
functional side of each wrapper is given in the following table.

========================= ===================== ===============================
Wrapper                   Macro                 Functional side
========================= ===================== ===============================
``sram_pointer_bank``     ``fakeram_256x64``    ``enable``, ``write``,
                                                ``address[7:0]``,
                                                ``write_data[63:0]``,
                                                ``read_data[63:0]``
``sram_weight_bank``      ``fakeram_256x128``   the same with 128-bit data
``sram_accumulator_bank`` ``fakeregfile_64x64`` ``read_enable``,
                                                ``read_address[5:0]``,
                                                ``read_data[63:0]``,
                                                ``write_enable``,
                                                ``write_address[5:0]``,
                                                ``write_data[63:0]``,
                                                ``write_mask[63:0]``
========================= ===================== ===============================

The BIST side is the same on all three wrappers and is listed in the
following table.

================= === ==========================================================
Port              Dir Function
================= === ==========================================================
``bist_enable``   in  when 1, the BIST port drives the macro and the
                      functional inputs are ignored
``bist_access``   in  access this cycle
``bist_write``    in  1 write, 0 read
``bist_address``  in  8-bit address, no access at or above the depth (64 for
                      the register file)
``bist_data``     in  value written to every bit
``bist_check``    in  compare the read data present this cycle
``bist_expect``   in  expected value of every bit
``bist_error``    out registered pulse in the cycle after a check that found a
                      mismatching bit, never for an address beyond the depth
================= === ==========================================================

The register file's read port serves BIST reads and its write port, with the
mask all ones, serves BIST writes. ``rclk`` and ``wclk`` are both ``clk``.
``march_bist`` runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1
w0, up r0) over addresses 0 to 255 on all 16 macros in parallel, with solid
backgrounds. ``bist_fail`` is sticky over the run, and a fall of
``bist_start`` in mid-run returns the controller to idle.

7.3 Simulation models
---------------------

The project has its own models of the three macros (``tb/macros/``), with the
LEF's pins exactly. The platform's RAM models OR a write into the old word,
and its register file model has other ports. The own models return X
wherever the macro's output is unknown, so a four-state simulation shows any
misuse.

7.4 Read data
-------------

A fakeram's ``rd_out`` is valid only in the cycle after a read (``ce_in`` 1,
``we_in`` 0). It is unknown after a cycle with ``ce_in`` low and after a
write. The register file's ``rdata_out`` is valid in the cycle after
``ren_in``, and a read of the address written in the same cycle returns
unknown. Read data that is used later is therefore registered where it is
used. The macro inputs have 50 ps of hold at every corner.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

The engine has the clocks in the following table.

========= ============= ========= ====== =====================================
Clock     Port          Period    Mode   Reaches
========= ============= ========= ====== =====================================
clk_core  ``clk_core``  0.9375 ns func   top core logic, partition ``clk``
clk_reg   ``clk_reg``   1.875 ns  func   ``csr_block``
clk_scan  ``clk_scan``  10 ns     shift  every scan flop, through the scan
                                         clock muxes
========= ============= ========= ====== =====================================

clk_reg is divided by two from clk_core outside the engine, and the rising
edges of both arrive aligned at the pins. Paths between the two are timed as
synchronous paths and need no synchronizer. A core event that the registers
must see is held for two clk_core cycles, so exactly one clk_reg edge samples
it. clk_scan is asynchronous to both. The macro clock pins hang on the
register tree, not on a tree of their own, to keep the hold at the macro
inputs small.

At the top, the registers that capture the vector and weight inputs are
clocked from a branch of their own. It leaves the core tree at the latest
net that all of them share and that the clock reaches by 200 ps at FF, and
runs through a short chain of buffers whose mix of threshold voltages sets
its delay at SS and at FF apart. The chain is set so that these registers
are clocked about 15 ps after the mean arrival at SS and at the mean at FF,
well inside the 5% port skew allowed. The tree builder alone clocks them,
beside the clock port, through wire-heavy branches that come out early at
SS and late at FF, which is the wrong way for both the setup and the hold
of an input path (section 10.2). A register that also starts an output
path with less than 50 ps of setup slack stays on the core tree.

The partitions hold eight in nine of the engine's registers, and the port
budgets count from the mean clock arrival over all of them (section 10.2).
The top's clock tree therefore clocks each partition so that the mean
arrival of the partition's registers, the arrival at its clock pin plus
the partition's own mean latency, meets the mean arrival of the top's
registers at SS. The partition's views stage writes that mean latency for
each corner (145.2 ps at SS, 108.8 at TT and 89.0 at FF on the layout of
partition sign-off 7, for an ideal edge at the clock port) and for clock
port transitions of 0 to 50 ps; the top takes it at the transition that its
tree gives each pin (about 26 ps at SS, for 152 ps). The tree builder alone balances a partition pin for
the partition's latest sink, which left its registers 37 ps before the
top's at SS and 23 ps at FF, so that the top's sign-off, which sees only
the top's registers, and the flat timing of the engine read every port
path 20 to 32 ps apart. Buffers in front of each partition clock pin
close that gap (one or two at each pin in run top_backend_28), set on
placement estimates after the tree and completed on extracted wires in the
ECO. The cells come in steps of about 28 ps at SS, so the partitions' means
still stand up to 16 ps off the top's, more at FF than at SS. The layout
flow therefore times each port budget from the stricter of the two means,
the top's registers' (which the top's sign-off takes) and the engine's
(which flat timing takes): an input's late budget and an output's early
one from the later mean, the other two from the earlier.

8.2 Modes
---------

The modes are set at the ports as listed in the following table.

====== ============= =========== ==============================================
Mode   ``scan_mode`` ``scan_en`` Clocks
====== ============= =========== ==============================================
func   0             0           clk_core and clk_reg on their trees
shift  1             1           clk_scan on both trees, through the muxes in
                                 ``clock_reset``
====== ============= =========== ==============================================

Every clock gate has its test enable on ``scan_en``. In shift mode the
internal resets are held inactive by ``scan_mode``, so that no chain is held
in reset. Each of the 16 top chain inputs enters its partition through an AND
gate with ``scan_mode``, so that in func mode the partitions' chain inputs
are held low and no path runs from a ``scan_in`` port across the die.

8.3 Reset structure
-------------------

Both resets are asserted asynchronously at the pin and released
synchronously. Only ``clock_reset`` has flops with an asynchronous clear, and
every other flop has a synchronous reset, so every one can become a scan flop.
The stages of the core reset are listed in the following table.

=== ============================== ============ ==============================
No  Stage                          Clear        Function
=== ============================== ============ ==============================
1   two-flop synchronizer          asynchronous release on clk_core
2   stretch counter                asynchronous holds the reset for at least 16
                                                cycles however short the pulse
3   two flops                      none         make the assertion synchronous
                                                too
4   reset pipeline along the spine none         equal depth to every partition
5   partition pin register         none         drives the partition's
                                                ``rst_n``
=== ============================== ============ ==============================

The register reset has stages 1 and 3 on clk_reg and feeds ``csr_block``.

Stage 3 is there because an asynchronous assertion can reach a flop with a
synchronous reset inside its setup window. The last spine register of the
load bus could then take the reset on some bits and not on others and write a
weight to address 0. The two flops without a clear move the assertion onto a
clock edge, so every synchronous-reset flop sees the reset change just after
an edge, a full cycle ahead of the next.

The stretch is there because a short pulse would let credits from the
partitions land after the counters had been reset to 16. With the stretch the
partitions, the spine, the credits in flight and the counters are reset
together.

8.4 What a reset keeps
----------------------

The following table gives what a reset of one domain alone keeps and clears.

============================================ ============ ============
State                                        Core reset   Register
                                                          reset
============================================ ============ ============
registers of the map                         kept         reset values
weight and pointer banks                     kept         kept
codebooks, end pointers                      kept         kept
accumulator banks                            kept         kept
hidden buffer, cell state                    kept         kept
configuration copies, h beat count           cleared      kept
FIFOs, spine, credits, streams, sequencer    cleared      kept
TIMESTEP_COUNT                               cleared      cleared
BIST in progress                             aborted      aborted
============================================ ============ ============

Load-only state (memories, codebooks, end pointers, c and the hidden buffer)
has no reset at all. A core reset therefore needs no weight reload, and an
aborted element-wise phase may leave h and c partly updated (interface
document, section 6).

8.5 Configuration copies
------------------------

The core samples LAYER and SCALE when a timestep starts and keeps one copy for
each accumulator buffer. The ``cfg_*`` inputs of the partitions come from the
copy that ``ew_buffer`` selects and are captured with ``ew_start``, so a
timestep completes with its own configuration whatever is written meanwhile.
They are timed as ordinary paths.

The h stream latches the beat count of the timestep (``CELLS / 8``) at
``ew_start`` and holds it until the last beat is accepted. Three timesteps can
be live at once while h is stalled (one vector being sent, one finished and
one accumulating) against two configuration copies, so the count cannot be
read from a copy.

8.6 Reset length and ports
--------------------------

``rst_core_n`` must be held low for at least one clk_core period and
``rst_reg_n`` for at least one clk_reg period. No port accepts or offers a
transfer while the logic behind it is in reset, including the synchronizer,
stretch and pipeline delay. Each output that could offer one passes an AND
gate with ``core_port_open`` or ``reg_port_open`` from ``clock_reset``,
which fall with the pin. ``x_tready`` and ``wt_tready`` first accept at clk_core
edge 26 to 28 after ``rst_core_n`` rises, and the AXI4-Lite ready signals at
clk_reg edge 5 to 7 after ``rst_reg_n`` rises (interface, section 6).

9. Floorplan
============

9.1 Partition
-------------

The partition core is about 241 x 151 um (1.6:1) at 53% utilization, hold
buffers included, and is resized from the first synthesis. The built
partition (run p10) has a core of 242.24 x 151.47 um and a die of
242.244 x 152.28 um, at 54% utilization after repair. All its pins are on
the north edge in R0.

The 16 macros stand in one row along the south edge as twelve columns, three
for each element. An element's columns hold its two weight banks and its
pointer bank, and its accumulator bank stands on top of the pointer bank
(42 + 28 = 70 um, under the 84 um of a weight bank). Columns face each other
in pairs (MY and R0) across 5 um routing channels without cells, since each
macro has all its pins on one edge (M4). The pins escape on M4 and rise to M5
over the macro.

The logic band of about 60 um lies between the macros and the pin edge. Each
element sits above its own columns, with its accumulator bank next to its
adder, and the element-wise unit and BIST lie in the middle. Rows less than
14 um wide beside a macro are avoided because they get no tap cells.

The partition routes M1 to M6. Its grid uses the M1 and M2 followpins, M5
straps and M6 straps, and the M6 straps are its supply pins. Dense M5 straps
cross the macros' M4 supply pins.

9.2 Top
-------

The top die is 1021.14 x 316.98 um. A west strip of 40.176 um holds the
top logic and every top port; the h stream's ports stand together in 46 to
94 um of the west edge, and a strip of 30 um left too few tracks above the
spine for the nets that this span brings (run top_backend_17). The
partitions stand in two rows of four, and partition ``p`` is in column
``p mod 4`` and row ``p div 4``, as the following table gives.

=========== ====== ======== =========================
Partition   Row    Orient   Lower left (um)
=========== ====== ======== =========================
0, 1, 2, 3  bottom R0       (40.176 + 246.24 c, 0.27)
4, 5, 6, 7  top    MX       (40.176 + 246.24 c, 164.43)
=========== ====== ======== =========================

Here ``c = p mod 4``. The bottom row faces north and the mirrored top row
faces south, so both face the 11.88 um spine between them: the spine snaps
down to whole rows, inside the 12 um channel limit. Snapped up it stood at
12.15 um; snapped down before the layout flow timed the ports against the
engine's mean (run top_backend_27), flat timing of the engine missed hold
at FF by 1.4 ps on port paths, and met it after (run top_backend_28). The
column pitch
of 246.24 um is a multiple of the 0.432 um step of the site and the M5 pin
track, and holds exactly 81 pitches of the M7 straps (3.04 um), so every
partition meets the same M7 crossings. The gaps between partitions in a row
are 4.0 um. A strip of 20 um left 607 routing tracks across its north edge
beside partition 0 for 758 nets, and global routing failed there.

The timed spine buses (broadcast, load, credits and element-wise returns) use
M4 and M6. Scan, BIST, reset and configuration use M2. Spine cells are
powered from the M7 straps. The top is routed globally against a first
partition abstract before the partition pins are frozen.

9.3 Power grid and bumps
------------------------

The power grid uses the layers in the following table.

========= ====== ========== ===================================================
Level     Layer  Direction  Use
========= ====== ========== ===================================================
partition M1, M2 horizontal followpins of the rows
partition M5     vertical   straps, dense over the macros
partition M6     horizontal straps, supply pins of the partition
top       M7     vertical   straps at 3.04 um a net, down to the partitions' M6
                            pins and to the spine and strip cells
top       M8     horizontal straps, power only
top       M9     vertical   straps under the bumps, power only
========= ====== ========== ===================================================

The top routes signals up to M7. Over a partition, no point of an M6 strap
lies more than 1.52 um from a crossing of its net. At the 6.25 um pitch of
the first grid the four columns met the M7 straps at four offsets, and the
partition's drop read 0.34% to 0.50% depending on the column; at 3.04 um
every partition reads 0.24% VDD and 0.27% VSS (partition sign-off 4).

VDD and VSS bumps alternate in a
checkerboard at 50 um pitch, the first at (25, 25) um from the die's lower
left corner. The bump in column ``i`` and row ``j`` is VDD where ``i + j`` is
even. The die holds 20 columns and 6 rows, that is 60 bumps per rail. Each
bump is a set of source points on the M9 straps under it.

10. Budgets
===========

10.1 Core cycle
---------------

The slow corner is SS at 0.63 V and 100 C with 5% OCV, and hold is also
checked at FF (0.77 V, 0 C). The clock uncertainty is 28 ps for setup and 8 ps
for hold. Of the 937.5 ps period, 909.5 ps remain after uncertainty, and the
5% derate leaves about 866 ps of nominal delay for clock to output, logic,
wires and setup. That is about 20 to 25 levels of simple gates. A 32-bit add
with a compare and a mux is the most one stage holds, and a 17 x 17 multiply
takes two stages. Placed timing at SS, with scan flops, clock gates, OCV and
uncertainty, must be within about 5% of the period (47 ps) before routing
starts.

10.2 Ports
----------

The port budgets count from the mean clock arrival at the registers. The
following table gives what they leave inside the engine after the setup
uncertainty.

=============== ========= ============ ============ ===========================
Interface       Clock     Period (ps)  Outside (ps) Inside (ps)
=============== ========= ============ ============ ===========================
vector in, out  clk_core  937.5        610          299.5
weight load     clk_core  937.5        420          489.5
registers       clk_reg   1,875        940          907
scan shift      clk_scan  10,000       4,000        5,972
=============== ========= ============ ============ ===========================

About 300 ps leaves room for a pin wire and a flop's setup only, so every
vector and weight input goes straight to a flop, and every such output comes
from a flop through one AND gate with the flop that closes the ports in a
core reset (interface document, section 1).

Each budget counts from one reference register, whose clock path the 5%
derates lengthen or shorten against the capturing register's with no
reconvergence credit. At a latency of about 700 ps at SS and 470 ps at FF
this costs an input path about 70 ps of its setup and 47 ps of its hold, so
a direct input keeps a window of only a few tens of picoseconds between its
setup at SS and its hold at FF. The delay cells that repair its hold are
2.5 times slower at SS than at FF and use up the window quickly, which is
why the input registers get their own clock branch (section 8.1). A partition's inputs are registered at its pins and its
outputs come from flops, so every spine path runs from flop to flop.

10.3 Spine
----------

The following table counts the spine's wires at its west end.

============================== ============================ ======= =====
Group                          Signals                      Layers  Wires
============================== ============================ ======= =====
broadcast                      ``bc_*``                     M4, M6     20
load bus                       valid, partition index 3,    M4, M6    145
                               element 2, target 3,
                               address 8, data 128
element-wise start             ``ew_start``, ``ew_buffer``  M4, M6      2
returns, 8 partitions          ``bc_credit``, ``acc_done``, M4, M6     96
                               ``ew_valid``, ``ew_h``,
                               ``err_row``
configuration                  ``cfg_*``                    M2         17
BIST                           start, 8 x (done, fail)      M2         17
reset, scan enable             ``rst_n``, ``scan_en``       M2          2
scan chains                    16 in, 16 out                M2         32
total                                                               331
============================== ============================ ======= =====

Across 12 um the spine has 250 M4 tracks and 187 M6 tracks before supply
vias, for 263 timed wires. The timed buses use these layers because a
repeated M2 wire is too slow for them over the die. They are registered at
each partition column, with equal depth for every partition, and the columns
are 243 um apart, so no spine net is longer than about 260 um. A segment that
short can also run on repeated M2, which takes the overflow if supply vias
leave fewer than 263 free tracks on M4 and M6. The element-wise returns of all
eight partitions reach the top in the same cycle, and ``ew_start`` and
``cfg_*`` reach every partition with the same delay.

The west edge carries all 411 signal ports of the engine over 317 um, one
every 0.77 um.

10.4 IR drop
------------

Static IR drop must stay within 3% per rail at 1.25 times peak power, for each
partition and flat through the top. Static drop scales with current, so the
drop is held to 2.4% at 1.0 times peak and split between the levels as in the
following table. Both are judged at SS (0.63 V).

============================================ ========= ========== ===========
Level                                        1.0 peak  1.25 peak  at 1.0 peak
============================================ ========= ========== ===========
top, bumps to partition pins and top cells   2.0%      2.5%       12.6 mV
partition, its pins to its cells             0.4%      0.5%       2.5 mV
total                                        2.4%      3.0%       15.1 mV
============================================ ========= ========== ===========

The top gets the larger share because its bumps are fixed by the package, one
per rail per 5,180 um2, while a partition's grid can be made denser. The SRAMs
alone draw 272 mW, 0.88 W/mm2 over the die and 7.2 mA for each VDD bump at
0.63 V, before the logic. Peak power is the dense-activation timestep, with
every element issuing and every accumulator bank reading and writing each
cycle.

A partition's supply pins are its M6 straps, and the partition analysis
feeds every strap along its whole length. In the chip the straps are fed only
where the top's M7 straps cross them, so the drop along M6 between two
crossings is in neither share. The partition IR run is therefore fed only at
the M7 crossings, which are the same for all eight partitions (section 9.2).
The flat drop is the top's drop at the partition pins plus the partition's
drop from its crossings, at 1.25 times peak, judged against 3%.

10.5 Hold buffers and utilization
---------------------------------

The following table counts the macro signal inputs of a partition, each with
50 ps of hold at every corner.

===================== ====== ================================== ========
Macro                 Count  Inputs                             Total
===================== ====== ================================== ========
``fakeram_256x64``    4      ce, we, 8 address, 64 data              296
``fakeram_256x128``   8      ce, we, 8 address, 128 data           1,104
``fakeregfile_64x64`` 4      2 enables, 12 address, 64 data,         568
                             64 mask
total                                                              1,968
===================== ====== ================================== ========

Each takes one or two delay cells even with the macro clock pins on the
register tree, and scan shift adds hold repair. About 4,000 hold cells a
partition are expected, about 30,000 cells a partition in all. At about 0.14 um2 a cell these
take 4,200 um2, and with the macros (14,981 um2) the 241 x 151 um core
(36,391 um2) is at 52.7%. The hold cells alone take about 1 point of it.

10.6 Vt mix
-----------

Flops and clock buffers are LVT, and LVT is the default for all logic. SLVT is
allowed on at most 28% of cells, about 8,400 of a partition's 30,000, and is
kept for the multiply, the accumulate loop and the element-wise products where
the slow corner needs it. Hold buffers are never SLVT.

10.7 Throughput
---------------

The workload is one timestep of a 512-cell layer over 512 inputs, with 10% of
the weights nonzero (about 6,550 an element, of its 64 rows and 1,024
columns) and padding entries on top, and with half of x and of h(t-1)
nonzero. The 512 nonzero values give each element about 3,280 of those
weights to issue at one a cycle. The element-wise phase
adds at most 128 cycles (two a row) and the pipelines a few tens. Against the
limit of 4,500 cycles from the first x beat accepted to the last h beat sent,
about 1,000 cycles remain for the uneven load of the 32 elements, which the
16-entry FIFOs smooth.

11. Supported layers and element count
======================================

A layer has 8 to 512 cells and 8 to 512 inputs, each a multiple of 8. An
element holds 64 rows and 8,192 entries. A 512-cell layer has 2,048 gate rows,
which the 32 elements hold at 64 rows each. Over 1,024 columns that leaves 8
entries a column on average, a weight density of 12.5% including padding,
and smaller layers allow more.

The element count is four per partition and cannot be lowered with these
macros. With two elements, each would need 128 local rows and about 13,100
entries at 10% density, against 64 rows and 8,192 entries, and gate ``g``
would have no element ``g``. Gate ``g`` would map to element ``g div 2`` at
local row ``2 (c div 8) + (g mod 2)``, and the largest layer would halve to
256 cells. Three elements do not divide the four gates. A first synthesis far
from the estimate of section 6.1 therefore corrects the estimate, not the
function, and the throughput stays as in section 10.7.

12. Verification plan
=====================

12.1 Testbench runs
-------------------

A bit-exact reference model comes before the RTL and writes the test cases.
The self-checking top-level testbench is written from this specification and
the interface document, independently of the RTL. It reaches the engine
through its ports only and checks every h beat against the model. Its runs
are listed in the following table.

========================= ====================================================
Run                       What it shows
========================= ====================================================
``workload``              the throughput figure (``FIGURE timestep_cycles``,
                          at most 4,500) and the activity for power
``peak``                  every element issuing each cycle, the activity for
                          peak power and IR
``reset_core``            core reset and a one-cycle pulse in mid-traffic,
                          pulses of 1 to 24 cycles on a held h beat with
                          ``h_tready`` low or high, stream ports opening at
                          the 26th to 28th edge after every release, kept
                          weights and registers
``reset_reg``             register reset with h stalled, running timesteps
                          keep their configuration and h beat count,
                          pulses of 1 to 8 periods on a held read or write
                          response with ``csr_irq`` high, register ports
                          opening at the 5th to 7th edge
``forward``               same-row entries on both sides of the marker with
                          x(t+1) queued
``backpressure``          h held back across two timesteps without loss or
                          overwrite
``config``                LAYER and SCALE changed between timesteps, status,
                          errors, interrupts and SLVERR, then an ID read and
                          a BIST on clk_scan in test mode
``bist``                  BIST start refused in reset and in traffic, aborted
                          by either reset, withdrawn while it is decided, run
                          when idle, a cell that cannot fall in word 0 and
                          one that cannot rise in word 255, a read fault at
                          each of the 16 macro positions failing every
                          partition, reload afterwards
``zero``                  all-zero vectors, rows above 63 in each element
                          alone with ERROR.ROW read and cleared after each
                          timestep, z, c' and h saturated both ways, and c'
                          read whole in h, so that every bit of both
                          products of the cell update moves h
``load_rules``            a load held off by an unsent h vector, x and weight
                          streams offered together, x after a load
``stalls +seed=1``        random stalls on every stream and channel
``stalls +seed=2``        the same with another seed
========================= ====================================================

Every run judges the port rules of interface section 6 at every edge from
a reset pin's fall, and counts any handshake while a port is closed as a
failure. Every run also passes on the synthesized and the final netlists,
from random start states. All runs together reach the sign-off's line and branch
coverage, and the mutants that the sign-off draws in the RTL are caught by
some run, but for the four in the following table. Each was built by hand in
the RTL and run through all twelve runs, which passed with every engine
output equal to the unchanged RTL's, cycle by cycle; each is equivalent at
the ports for the reason given.

========================================= =====================================
Survivor                                  Reason
========================================= =====================================
accumulator bank read enable, the BIST    the extra read in a BIST write cycle
write term held at 0                      is never checked and changes no
                                          memory, and the elements are idle
accumulate block, the row compare held    a sum of timestep t+1 waits until
at 1                                      the element-wise read of t ends, and
                                          the slots have room for it
accumulate block, the slot marker held    a marker never stands in a slot
at 0                                      during an element-wise read, so the
                                          term never switches
odd weight bank, address bit 1 inverted   loads and reads pass the same
ahead of the BIST multiplexer             inversion, and March C- writes every
                                          word before it reads one
========================================= =====================================

12.2 Netlist simulations
------------------------

The following simulations run on the final netlist of each level.

=================== ==========================================================
Simulation          Check
=================== ==========================================================
scan shift          a pattern shifted through each of the 16 chains at 100 MHz
                    comes out after the chain's length, inverted where the
                    chain has an odd number of scan flops
four-state reset    no control output is unknown once reset has acted
BIST                March C- passes on all 128 macros, and a fault forced in
                    one macro's model sets that partition's FAIL bit
=================== ==========================================================

12.3 Layout runs
----------------

The following runs record the budgets of sections 9 and 10 as the layout is
built.

========================== ===================================================
Run                        Records
========================== ===================================================
partition synthesis        cell count beside the estimate of section 6.1
partition placement        hold buffer count, utilization, placed WNS at SS
top global route           overflow and the longest spine path, against a
                           first partition abstract, before the partition pins
                           are frozen
grid-only top IR           drop of the top grid with the SRAM powers and the
                           real bumps, before the partition grid is frozen
partition IR               drop with the partition fed only at the planned M7
                           crossings, against 0.4%
flat IR                    drop from the bumps to every cell, against 2.4%
reset structure check      two flops without asynchronous clear after each
                           synchronizer, and no other asynchronous clear
                           outside ``clock_reset``
========================== ===================================================

Each unit also has a short bench of its own for debugging, outside sign-off.

12.4 RTL freeze
---------------

The RTL is frozen at commit 2cae638, once every bench run passed, the
mutant and coverage checks passed on both levels and the layout runs had
called for their RTL changes (the h output buffer and the assertions' reset
guard). A later change to ``rtl/`` needs a reason from a report, a review or
a failing test, named in its commit.

One change followed: in ``stream_out``, ``h_tready`` only selects between
next states computed without it (commit 20d725c), because the routed top
of run top_backend_4 reported a hold miss of 43 ps at FF on a path from
``h_tready`` that had only 10 ps of setup at SS. The function is
unchanged, and the top's bench, coverage and mutant checks pass on it.

A second change followed: each top chain input passes an AND gate with
``scan_mode`` before its partition (commit d0d6ad1, section 8.2), because
top sign-off 4 reported a setup miss of 23.6 ps at SS on ``scan_in[15]``,
which crossed the die to partition 7 in operation although it carries no
data there. The function in both modes is unchanged, and the top's bench,
coverage and mutant checks pass on it.

A third change followed: ``stream_out`` holds the h beat in the flops of a
head entry, with a tail entry behind it, and ``h_tready`` passes one AND
gate and one exclusive OR on each of the 69 flops that it steers
(``ready_select``). Top sign-off 5
reported a setup miss of 60.0 ps at SS on ``h_tready`` into the read
pointer that selected the h bits: with 610 ps outside on each side, a
register that captures an input needs the port clock branch, and off the
clock tree the read pointer's output paths lost their reconvergence credit
with the reference register (review item D2). The transfers are unchanged;
after a core reset the h ports are all 0 until the first beat is offered
(interface document, section 3), which the bench checks.

A fourth change followed: ``h_tvalid``, ``h_tdata`` and ``h_tlast`` pass one
AND gate with ``core_port_open``, and ``csr_bvalid``, ``csr_rvalid`` and
``csr_irq`` one with ``reg_port_open``, as the readies do (commit f13d8ff),
because a report showed an h beat and a register response held when a
reset pin fell staying valid for up to 8 clk_core and 3 clk_reg edges,
until the pipelined internal reset reached them. Transfers outside a reset
are unchanged. The layout of the top was built again from synthesis (run
top_backend_31).
