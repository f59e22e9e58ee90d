.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

==============================
Juneau-LSTM design review
==============================

The plan was reviewed against the requirements before any design work. Each
fault was shown by working a concrete case through the plan: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. A second reading of
the plan found four more faults, C1 to C4, and the layout runs four, D1
to D4. The plan was fixed for every fault, and the specification and the
interface document hold the fixed design.

The following table lists the faults. Severity is high where the fault gives
wrong results or loses data without a flag, and medium where it breaks a
limit or a budget or fails only in a rare sequence. A fault counts as closed
once the testbench run or the layout run named beside it has passed. The
testbench runs are those of the specification, section 12.1.

=== ================================== ======== ========================== ================= =======
Id  Failing case                       Severity Fix                        Covered by        State
=== ================================== ======== ========================== ================= =======
O1  The last entry of timestep t and   high     Forward on buffer and row  forward           closed
    the first of t+1 in one element             (specification, section
    hit the same row in adjacent                6.4).
    cycles, with x(t+1) queued. A
    forward on the row alone hands t's
    finished sum to t+1 instead of 0,
    and h goes wrong without a flag.
O2  With two elements an element needs medium   The count stays at 4. A    partition         closed
    128 local rows and about 13,100             count of 2 would halve the synthesis run,
    entries, against 64 rows and 8,192          largest layer to 256 cells cell count beside
    entries, and gate g has no element          (section 11).              the estimate
    g. Three elements do not divide
    the four gates.
L1  h_tready is held low from the      high     ew_start of t+1 waits for  backpressure      closed
    first beat of h(t) while timestep           the last beat of h(t).
    t+1 runs. Its element-wise phase
    writes h(t+1) over the unsent h(t)
    in the one-vector hidden buffer.
L2  The codebooks and the end pointer  high     Load-only state has no     reset_core        closed
    of column 1023 had a synchronous            reset, and the
    reset. After a core reset in mid-           specification lists what a
    traffic they read 0, and the next           core reset keeps (section
    timestep uses wrong weights.                8.4).
L3  x(t+1) is accepted before ew_start high     One sampled copy per       config            closed
    of t, so a register write between           accumulator buffer,
    the two changes the scaling, cell           selected by ew_buffer and
    count and h length of t.                    captured with ew_start.
L4  A BIST start written during a core medium   SLVERR in reset or while   bist              closed
    reset is lost or fires later over           busy, START a level that
    live weights. One written in mid-           the end of BIST clears,
    timestep rewrites every macro               weights reloaded after
    under it.                                   BIST.
L5  A two-cycle core reset lets        medium   The core reset is          reset_core (one-  closed
    credits in flight land after the            stretched to at least 16   cycle pulse)
    counters were reset to 16. A                cycles by a counter that
    counter reaches 17 or 18 and a              the asynchronous reset
    FIFO overflows later.                       clears.
B1  The spine's west end carries over  high     Timed buses registered at  top global route  closed
    320 wires, and most were single-            every column with equal    run (overflow,
    cycle paths of up to 950 um.                depth, slow signals on M2, longest spine
    Repeated M2 is too slow at that             repeaters in the top's     path)
    length, and M4 and M6 lose tracks           estimate.
    to the supply.
B2  One bump per rail per about 5,200  medium   Split of 2.0% for the top  grid-only top IR  closed
    um2 and 0.88 W/mm2 from the SRAMs           and 0.4% for a partition   run with the SRAM
    alone put the top near 1.7% at 1.0          at 1.0 times peak (2.5%    powers and the
    times peak, against a share of              and 0.5% at 1.25 times),   real bumps; top
    1.8%, before any logic.                     both at SS.                sign-off 1
B3  The 1,968 macro inputs need 50 ps  medium   Outline sized with them    partition         closed
    of hold at every corner and scan            (about 241 x 151 um),      placement run
    shift needs hold repair, about              macro clock pins on the    (hold buffer
    4,000 cells. The earlier outline            register tree.             count,
    then came to 53.6 to 54.9%.                                            utilization)
C1  Nothing kept weight loads,         high     Loads only when idle, x    load_rules, bist  closed
    timesteps, the h stream and BIST            held until the load is
    apart. A load could overwrite an h          written, both streams
    vector not yet sent, and a beat             closed during BIST.
    could arrive while BIST owned the
    macros.
C2  The asynchronous assertion of a    high     Two flops without          reset_core,       closed
    reset reaches synchronous-reset             asynchronous clear after   structural check
    flops inside their setup window.            the synchronizer in each   of clock_reset
    The last spine register of the              domain (section 8.3).
    load bus takes the reset on some
    bits only and writes a weight to
    address 0.
C3  With h stalled three timesteps are medium   h beat count latched at    reset_reg         closed
    live against two configuration              ew_start and held until
    copies. A long h stall and a                the last beat is accepted.
    register reset changed the beat
    count of an h vector still being
    sent.
C4  The partition analysis feeds each  medium   Partition IR run fed only  partition IR run, closed
    M6 strap along its whole length             at the M7 crossings, one   flat IR run
    and the top analysis stops at the           crossing pattern for all
    partition pins. The drop along M6           eight partitions, flat
    between the top's M7 crossings is           drop as the sum of both
    in neither share.                           shares at 1.25 x peak
                                                against 3% (section
                                                10.4).
D1  The top chain inputs run from the  medium   Each chain input passes an top sign-off 5    closed
    west strip to the far partitions'           AND gate with scan_mode
    chains. In operation such a wire            at the top, so func mode's
    carries no data but crosses the             case analysis ends the
    die under the core period, and              path there (section 8.2).
    ``scan_in[15]`` missed setup by
    23.6 ps.
D2  The output stage's registers       medium   The h ports are driven     top sign-off 6    closed
    capture ``h_tready`` and start the          from the flops of a head
    ``h_tdata`` paths. With 610 ps              entry, ``h_tready``
    outside on each side, the 5%                steers 69 flops through
    derates on a 700 ps tree and the            one AND and one exclusive
    hold that the derated reference             OR each (section 12.4),
    asks at FF, the read pointer has            on the port clock branch;
    no clock time that meets input              the h ports stand together
    setup, input hold and output                on a 40 um west strip
    setup together: off the tree its            (section 9.2).
    output paths lose 36 ps of
    reconvergence credit with the
    reference register.
D3  The port budgets count from the    medium   Buffers in front of each   flat timing and   closed
    mean clock arrival at the                   partition clock pin bring  top sign-off 9
    engine's registers, eight in nine           the mean arrival of its
    of them inside the partitions.              registers to that of the
    The tree builder balanced each              top's, set after the tree
    partition pin for its latest                and completed on extracted
    sink, so the partitions' registers          wires in the ECO (section
    came 37 ps before the top's at SS.          8.1).
    The top's sign-off counts from the
    top's registers alone, and the
    flat run of the engine missed
    hold on ``h_tready`` by 20.1 ps
    where the top's sign-off met it.
D4  The layout flow timed the ports    medium   The flow times each port   flat timing and   closed
    from the top's registers' mean              budget from the stricter   top sign-off 11
    alone, and took the partitions'             of the top's mean and the
    latency for an ideal clock edge,            engine's, with the
    6 ps early at SS. On the spine of           partitions' latency taken
    11.88 um the partitions came 7 to           at the transition of their
    17 ps before the top's registers            clock pins (section 8.1).
    at FF, and flat timing missed hold
    by 1.41 ps on port paths that the
    flow had met.
=== ================================== ======== ========================== ================= =======

A fault is closed when its covering run has passed. Every named testbench
run passes in Verilator and the four-state simulator. The layout runs are
recorded in the repository's run table.

* B1: the top's global route against the partition's views (runs top_gr1
  and top_gr2) left 162 and 363 tracks over the reduced capacity, all with
  free tracks, and the longest spine path (781 um) met timing after repair.
* B2: the grid-only run (top_ir_1) gave 0.93% with 54 mW a partition. At
  sign-off, at the peak power of the top's power check (826.7 mW) and with
  the bumps of the checkerboard as the only sources, the top's drop is 1.03%
  VDD and 1.17% VSS (top sign-off 1), within the 2.0% share.
* B3: 2,360 hold cells and 54% utilization after repair (run p10).
* C2: the reset_core run passes, and the structural check of the top's
  netlist (``make check-reset-structure``, in CI) finds two flops without
  asynchronous clear after the asynchronous part of each reset, and no
  asynchronous clear outside ``clock_reset``; it fails on a copy in which
  the first of those flops has one.
* C4: the column pitch now holds 81 pitches of the M7 straps, so all eight
  partitions meet the same crossings, and the feed script fails on a second
  pattern or on a sign-off list that differs from the layout. Fed only at
  those crossings, the partition's drop is 0.24% VDD and 0.27% VSS
  (partition sign-off 4). The flat drop, the top's worse rail plus the
  partition's at 1.25 times peak, is (1.168% + 0.267%) x 1.25 = 1.79%, within
  3% (``make flat-ir`` on top sign-off 1 and partition sign-off 4); on the
  final layouts it is (1.210% + 0.289%) x 1.25 = 1.88% (top sign-off 7,
  partition sign-off 7).
* D2: on the layout of run top_backend_16 the read pointer's output paths
  share most of their clock path with the reference register of the port
  budgets, for 75.9 ps of reconvergence credit at SS; its input path gets
  none. Moved in memory to the port clock branch (``make top-pointer-clock``
  at commit 2fb55af), it gains hold at FF but its output setup falls from
  +12.5 ps to between -20.1 and -64.3 ps. Putting the h ports together
  shortens those output paths, but overflowed the west strip above the spine
  (runs top_backend_17 and 18). With the registered head entry driving the h
  ports, the output stage on the port clock branch and the h ports together
  on a 40 um strip (run top_backend_23), top sign-off 6 met every setup and
  hold end: setup +3.6 ps at SS (``x_tdata[2]``), hold +6.3 ps at FF in
  shift mode (``h_tready`` into the head entry).
* D3: on the layout of run top_backend_24 the partitions' 50,168
  registers were clocked at a mean of 600.2 ps at SS and the top's 6,524
  at 637.1 ps (406.8 and 429.4 ps at FF). With two buffers in front of each
  partition clock pin (run top_backend_26), flat timing meets setup and
  hold at SS and FF in both modes, the worst hold +1.49 ps at FF in shift
  mode, where it read -12.35 ps before.
* D4: on the layout of run top_backend_26, pin arrival plus the
  partitions' latency for an ideal edge put their registers at 640.8 ps
  at SS where flat timing found 647.3 ps; taken at the pins' transition,
  the flow's estimate of the engine's mean came within 0.6 ps of flat
  timing. With the ports timed against both means, the spine of 11.88 um
  (run top_backend_28) meets flat timing at SS and FF in both modes, the
  worst hold +2.67 ps at FF in shift mode (``x_tdata[55]``), where run
  top_backend_27 missed it by 1.41 ps.
