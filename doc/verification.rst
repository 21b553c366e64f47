Procyon-DMS verification
========================

Procyon-DMS is checked at its ports by one self-checking bench, ``dms_tb``,
which instantiates the top ``dms`` once and predicts every result bit from
:doc:`interface` alone. The bench knows nothing of the pipeline inside the
block. It runs in Verilator with ``--binary --timing``, once for each test
named by ``+test=NAME``, and ends each run with ``BENCH PASS`` or
``BENCH FAIL``.

Bench
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/dms_model_pkg.sv``
     - the reference model: descriptor levels and checks, windows, vertex
       position and level, footprint, weights and filter, fill block order,
       texel content, and the slot pairing and retiring rules
   * - ``tb/dms_stim_pkg.sv``
     - random well-formed patches, hand-placed corners, and vertex records as
       a tessellator emits them, with the out-of-range encodings that the
       interface defines (kind 3, ``s`` or ``t`` above 0x8000, index above the
       factor, index 0 and f)
   * - ``tb/dms_tb.sv``
     - clocks, resets, channel drivers, fill responder, result monitor, APB
       requester, scoreboard and the tests

The core clock runs at ``+period_ns`` (0.952 ns by default) and ``pclk`` at
5.0 ns, started 1.37 ns late so that the two never keep a fixed phase. The
bench samples the ports at each rising edge of ``clk`` and drives its inputs
0.12 ns later, so that gated clocks inside the block cannot race the drive.

The vertex and descriptor drivers insert random idle cycles and hold valid
and data until ready. A vertex is offered only after both beats of its
descriptor have been accepted, as the upstream rules require. The fill
responder answers each request in order after a random latency, with the
block that a texel function gives for the map base, level, coordinates and a
content generation number. It clamps coordinates to the map at that level, a
side of 2^(map_size - level) texels and at least one. The result monitor
drives ``res_ready`` at random or holds it high or low for long stretches.
A core reset drops what the responder owes and every result still due.

The scoreboard pairs each accepted vertex with the model's live slots at
acceptance, which gives its ``lost`` and ``no_slot`` flags, and compares every
result record bit for bit, in order, when it leaves. Heights are computed from
the content generation that the slot holds when the result leaves. The
bench also checks the following at every cycle.

* Results arrive in acceptance order, with none missing at the end and none
  unexpected, and bits 63:39 are zero.
* ``res_valid`` and ``fill_req_valid`` stay high with stable data until
  ready.
* No ready output changes when the bench changes its valid inputs within a
  cycle.
* Fill requests follow the stated order: 64 blocks at L by row, then 16 at
  L+1, slots in allocation order. A slot may cut its sequence short only when
  retired, flushed or reset.
* A retired or flushed slot stops at the edge S that :doc:`interface`
  (Stopping a fill sequence) gives. After S at most one request of the old
  sequence transfers, two if ``fill_req_ready`` was low at S, and none after an
  edge with ``fill_req_ready`` high that carried none. The model holds the
  rule. A retire is checked this way only when every earlier result had been
  presented as the retiring vertex was accepted. The COVER line counts the
  stops checked and the retires that could not be placed.
* No more than 32 requests are outstanding, counted as requests transferred
  less responses transferred.
* While the core is in reset, ``vtx_ready``, ``desc_ready``,
  ``fill_rsp_ready``, ``res_valid`` and ``fill_req_valid`` are low from the
  second edge on.
* APB reads and writes complete without a wait state, except ``FLUSH``.
  Reads drive random data on ``apb_pwdata``, which must change nothing.
* ``scan_out`` is low in functional mode.

At the end of each run, every slot that a flush marked for refill must have
been filled again, unless it was retired or reset since.

The model checks itself at the start of every run: the weights of every
fraction lie in 0 to 4095 and sum to 4096, and 24 pairs of well-formed
patches built around one edge give identical heights and levels along it
without reaching the window limits. A progress watchdog ends a run after
40,000 cycles without a transfer, and a time watchdog after 400 us.

Runs
----

Each plusargs entry is its own scenario. Times are wall time of the RTL run
on this machine, from the project root, with the bench built by this line.

.. code-block:: sh

   verilator --binary --timing -j 4 -Wno-fatal --top-module dms_tb \
     rtl/dms_pkg.sv <the other files of design.json, in its order> \
     tb/models/*.sv tb/dms_model_pkg.sv tb/dms_stim_pkg.sv tb/dms_tb.sv

.. list-table::
   :header-rows: 1

   * - run
     - scenario
     - rules covered
     - time
   * - ``+test=workload``
     - 35 random patches through all six slots with fills, then six resident
       patches: 16 isolated vertices to the oldest for latency, and a
       back-to-back burst of all their other vertices with ``res_ready`` high
       and no fill in flight; then 16 more patches
     - filter, windows, fill order, the latency and throughput figures
     - 0.24 s
   * - ``+test=shared_edge``
     - a pair at L 2 and L 3 sharing an edge of factor 8 with opposite order
       bits; a bias of 1 written mid-stream and applied at the next
       ``first``; a pair at L 2 whose shared edge is at L+1 near both
       windows' sides; a border patch with a negative origin and a map of 32
       texels; a descriptor whose levels span three levels
     - edge canonical order, shared-edge identity checked directly, L+1
       window, map clamping, level spread
     - 0.04 s
   * - ``+test=slot_churn``
     - seven descriptors with their vertices held (six slots live, one
       descriptor waiting), then 40 short patches with a descriptor waiting at
       every boundary
     - allocation, ``STATUS.live``, pairing at slot turnover
     - 0.08 s
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-fill, then in mid-patch with a bias write still
       pending; leftover vertices and a new descriptor are offered from the
       first cycle after each reset
     - reset outputs, ``no_slot`` after reset, bias resend, ``FLUSH`` error,
       ``STATUS.core_reset``, sticky flags cleared
     - 0.08 s
   * - ``+test=apb_reset``
     - ``presetn`` alone in mid-traffic with an access held against it, an
       access in the first ``pclk`` cycle after it, the rest of the stream,
       the next stream, then a new bias
     - ``apb_pready`` low in reset, the core keeps its bias to the end of the
       stream, the reset value pending and then applied
     - 0.05 s
   * - ``+test=malformed``
     - three-beat and one-beat descriptors, a factor above 64, origins off the
       grid in x and y, corners 2 texels from the origin and past the inner
       area, a corner level of 15 clamped to 14; a vertex that retires an
       older slot, two that match nothing; an orphan fill response
     - malformed checks and results, window limits, ``lost``, ``no_slot``,
       ``orphan_fill``
     - 0.06 s
   * - ``+test=flush``
     - flushes of FREE, RESIDENT, FILLING, REFILL and DRAINING slots, one
       after a last vertex has returned, one racing a last vertex, one racing
       issued vertices, one during a core reset and one pending as a core
       reset comes; a FILLING slot flushed while ``fill_req_ready`` is held
       low; each of the six slots flushed alone while RESIDENT; new content
       before each flush that should show
     - flush rules, every mask bit, a refill started over, the old sequence
       stopped at the write's completion, old and new content, refill order
     - 0.23 s
   * - ``+test=backpressure``
     - 22 patches, first with the responses held for 200 cycles after 32
       requests are outstanding, then ``res_ready`` low for 3000 cycles,
       ``fill_req_ready`` low for 2000, and alternating bursts
     - nothing lost, order kept, the outstanding limit
     - 0.11 s
   * - ``+test=apb_regs``
     - every register, writes to read-only registers, unmapped reads and
       writes, ``LOD_BIAS`` width, two bias writes before one is applied, each
       ``STATUS`` field in turn, a ``FLUSH`` read carrying a mask of 0x3F
       while one slot streams and one fills, ``FLUSH`` during a core reset;
       then ``STATUS`` polled after each of eight single changes, and three
       core resets of 50 ``pclk`` cycles, each with sticky flags set before
       it
     - register map, ``apb_pslverr``, ``FLUSH`` reads, ``STATUS`` following
       the core
     - 0.16 s
   * - ``+test=lost_patches``
     - culled descriptors (one with a factor of 100, one flagged ``first``);
       two patches whose vertices are all lost, then four more; a slot retired
       while filling whose responses arrive late, then eight patches that
       reuse its slot; a slot retired in mid-sequence with ``fill_req_ready``
       high, the head free and short response latencies; a slot retired while
       ``fill_req_ready`` is held low
     - culling, retiring, stale responses, the old sequence stopped at edge
       E+4 of the retiring vertex
     - 0.11 s
   * - ``+test=reset_stream``
     - a patch of factors 64 (1,500 vertices) with ``rst_n`` after 1,000;
       the rest return ``no_slot`` and the next descriptor follows the last of
       them
     - reset within a stream
     - 0.05 s
   * - ``+test=bias_stream``
     - a bias written while patch A is sampled stays pending across 400 idle
       cycles and patch B of the same stream; A and B share an edge; the next
       ``first`` applies it; then a bias of 7 with a well-formed patch at L 12,
       one at L 12 with a corner level of 15, and one at L 13 whose corner
       levels of 14 to 22 clamp to 14
     - bias pending, shared edge across a gap, the top of the level range
     - 0.06 s

The ``flush`` run ends with the fill-burst case (``test_fill_burst``), since
sign-off allows twelve runs. Three patches are sent, the first at L 2 with a
corner and two edges at L+1 near its last blocks. The second slot is flushed
with its requests held back after its first, so its old sequence ends at
three. With the responses held from the first slot's block 79, four are then
given back to back, and the next, the third slot's block 0, is refused until
the banks take the first. Then every vertex is sent. The case makes a full
fill FIFO whose next response opens another slot at a block of the other
parity, and the bench fails if no response was refused. ``+test=fill_burst``
runs the case alone.

All twelve runs take about 1.3 s together, and the build about 40 s with
four jobs. The workload run gives these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``resident_vertices``
     - 1720
     -
   * - ``resident_cycles``
     - 1720
     -
   * - ``row_passes``
     - 1
     -
   * - throughput
     - 1.00
     - at least 0.99
   * - ``resident_latency_cycles``
     - 18
     - at most 20

Results
-------

All twelve runs pass on the RTL of this revision, and so do thirty further
seeds of each run (``+verilator+seed+2`` to ``+31``). The fill-burst case
alone (``+test=fill_burst``) passes the same 31 seeds. The thirteen runs also
pass in the team's simulator (``tools/README.rst``), where the copy with
sign-off mutant 93 fails ``lost_patches`` and ``flush`` as it does in
Verilator.

The bench was seen to fail on bad input. Four altered copies of the model,
with one weight constant, the footprint origin, the ``lost`` flag or the
block order changed, each made ``workload`` or ``malformed`` fail.

The checks below were each seen to fail on a copy of the RTL with one
change, built under ``build/`` and never committed.

.. list-table::
   :header-rows: 1

   * - change to the RTL copy
     - failing run and check
   * - ``FLUSH`` write decode without ``apb_pwrite`` (``dms_apb_regs``)
     - ``apb_regs``: the access after a ``FLUSH`` read waits, and the read
       refills a slot
   * - ``flush_mask[4]`` ignored (``dms_slot_table``)
     - ``flush``: slot 4 is not filled again, and the end-of-run refill check
   * - ``status_toggle`` inverted at its readers (``dms_cdc_core``)
     - ``apb_regs``: a flag from before a long core reset shows after it, in
       all three resets
   * - ``status_toggle`` never toggles (``dms_cdc_core``)
     - ``apb_regs``: a polled change never shows
   * - the outstanding limit raised to 33 (``dms_tile_loader``)
     - all twelve runs: a request with 32 already outstanding
   * - ``current_fetchable`` tied high at both its uses (``dms_tile_loader``)
     - ``flush`` and ``lost_patches``: a stopped slot runs its old sequence
       to 80
   * - ``current_fetchable`` tied high in the request enable only
       (``dms_tile_loader`` line 166, sign-off mutant 93)
     - ``lost_patches`` (31 of 31 seeds) and ``flush`` (26 of 31): a second
       request of the old sequence after the stop edge with
       ``fill_req_ready`` high at it

The sign-off mutant check (``signoff run signoff/dms.toml --only mutants``),
run with the fill-burst case in the bench, caught 29 of the 30 mutants drawn over
all modules (96.7 %) and 19 of the 20 in control logic (95.0 %), after four
control mutants were replaced as proved equivalent. Without that case a
third mutant survived: ``dms_tile_loader.sv`` line 360, ``fifo_push`` stuck at
1 in the write of ``fifo_parity``, so that the parity bit at the FIFO tail is
written on every cycle. It shows only while the FIFO is full and the next
response is a block of the other parity. The head entry then takes that
parity and is written to the wrong bank half. The next response is normally
four blocks after the head, of the same parity, and no other run made the
case. The fill-burst case builds it by cutting a sequence at an odd length, and
catches the mutant with wrong heights at the first slot's corner at L+1.

Two mutants survived that run, and the table gives what became of each.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - 93 (control): ``dms_tile_loader.sv`` line 166, ``current_fetchable``
       stuck at 1 in the request enable only
     - Killed by ``lost_patches``. The loader still drops the slot one cycle
       later, so the mutant makes one request of the old sequence in the
       cycle after the stop edge. :doc:`interface` now states that edge, and
       the bench counts the requests after it. The case of ``lost_patches``
       that retires a slot with ``fill_req_ready`` high and the head free
       sees two requests of the old sequence after edge E+4, where one is
       allowed.
   * - 15 (all): ``dms_pkg.sv`` line 99, bit 2 of corner level plus bias
       stuck at 0 in the compare of ``clamp_level`` against 14, for corner
       levels only
     - Unkillable, proved equal to the RTL at the ports (below).

With the stop-edge checks in the bench (commit 9c89a58), the sign-off mutant
check (``signoff run signoff/dms.toml --only mutants --out
build/signoff/mutants``) caught 29 of 30 mutants over all modules (96.7 %,
limit 85 %) and 20 of 20 in control logic (100 %, limit 70 %), with four
others proved equivalent, and listed mutant 93 as caught by
``test=lost_patches``. Mutant 15 is its one survivor. The bench and coverage
checks of the same commit (``--only bench,coverage``) passed, 16 of 16 and 3
of 3 items.

Mutant 15 changes a corner sum of 15 to a level of 15 instead of 14, and
nothing else. Edge levels are at most 13 (factor 1, bias 7), so L is at most
13 and L+1 at most 14. A corner level of 14 or 15 is then sampled at L+1
either way, and is above L+1 either way unless L is 13. A patch at L 13 is
malformed in any case, since its origin must be a multiple of 65536, and with
a zero origin every corner has d = c >> 13, at most 7, below the inner area.
``malformed`` and ``bias_stream`` reach the fault. In ``bias_stream`` the
patches at L 12 and L 13 with a raw corner level of 8 and a bias of 7 load a
corner level of 15 into the mutated copy (seen on ``corner_level_q`` of
``dms_lod`` in a probe), and their results, which the bench checks at level
L+1 and with ``malformed`` set, are the same as the RTL's.

``tests/proofs/corner_clamp.py`` proves it. It builds a miter of two copies
of ``dms_desc_in`` (with ``dms_lod``), ``dms_slot_table`` and
``dms_addr_gen``, wired as ``dms`` wires them (``corner_clamp_side.sv``), the
second with the fault, and compares all 1,544 bits that leave the three units.
The fault lies inside them, and the rest of ``dms`` is the same in both
designs and sees the three units only through those bits, so equal outputs
for every input sequence give equal ports.

* Every input of the three units is free in every cycle.
* Both copies start from the same arbitrary register values, and the core is
  reset in the first cycle. The script pairs all 331 registers by name and
  fails if one is left over.
* The clock gates of the slot fields become clock enables on ``clk``, which
  is what the gate's latch gives at the rising edge.
* Undefined values that the front end leaves in multiplexer branches are
  resolved the same way in both copies.
* Signal correspondence merges the registers that the copies share (5,172
  latches down to 1,479), and property-directed reachability (ABC ``pdr``)
  decides the rest. Its answer is unbounded: a proof holds for every cycle,
  and anything else is a failure.
* A cover run on the same miter first shows that the fault is reached: the
  corner levels that leave ``dms_lod`` differ between the copies in step 7.
  The script fails if they never do within 12 steps.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 tests/proofs/corner_clamp.py --stuck-bit 2``
     - ``Property proved``, exit 0, 21 s
   * - ``python3 tests/proofs/corner_clamp.py --stuck-bit 3``
     - ``Property proved``, exit 0
   * - ``python3 tests/proofs/corner_clamp.py --stuck-bit 4``
     - ``Output 0 of miter "miter" was asserted in frame 9``, exit 1, 26 s

Bit 4 held at 0 turns a corner sum of 16 to 22 into a level of 0 to 6, which
the ports show. The proof fails on it, and ``bias_stream`` fails on the same
change with a corner of the patch at L 13 sampled at level 13 instead of 14.
Bit 3 held at 0 is equal at the ports for the same reason as bit 2. The
script exits 1 for a counterexample and 2 for an undecided run, and writes
its work files under ``build/proof/corner_clamp/``. It needs Yosys with
``read_slang``, ``yosys-abc``, SymbiYosys and Yices.

The seed runs found one design fault. After a ``LOD_BIAS`` write,
``STATUS.bias_pending`` read 1 and then, in 22 of 31 seeds of ``apb_regs``,
0 in one read about 6 ``pclk`` cycles after the write completed, before it
read 1 until the bias was applied. The first snapshot after the handshake
could have been taken before the core received the bias. The APB side now
counts the bias as pending until a later snapshot has arrived, and the
``STATUS`` check allows no bit to fall back. With the old APB side that check
failed 5 of 8 seeds of ``apb_regs``; with the fix 20 of 20 pass.

Runs from random initial values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CI starts the design from random values in its first step, ``make
bench-random``. The simulator runs the design in two states, with every
variable drawn from the seed, while the bench runs in four states with its
stimulus seeded by the same number. The target runs the twelve tests that
``design.json`` lists at seeds 1 to 10 and fails if any of the 120 runs
fails. A run passes on exit 0 with ``BENCH PASS`` as its last line, and is
stopped after 60 s. The whole target takes about 30 s. Its first version ran
five of the tests (``workload``, ``core_reset``, ``apb_reset``, ``flush``
and ``reset_stream``), 50 runs, which the table below names.

.. code-block:: sh

   make bench-random
   make bench-random BENCH_RANDOM_SEEDS="$(seq -s ' ' 1 30)" \
     BENCH_RANDOM_TESTS="workload shared_edge slot_churn core_reset apb_reset \
       malformed flush backpressure apb_regs lost_patches reset_stream \
       bias_stream fill_burst"

The assertions in ``dms_row_lane`` and ``dms_vert_filter`` that the top
Booth digit carries no sign, and ``sideband_matches_filter`` in ``dms``,
used to take the core reset synchronizer's output as their only qualifier.
That output starts at a random value, so at the first clock edge, while the
bench still holds ``rst_n`` low, they judged random valids and weights. Each
of the three modules now holds a flag, ``reset_seen``, which starts at 0 and
is set at an edge with its reset asserted, and the assertions judge only once
it is set (commit ceb8e71). Only the assertions read the flags, so synthesis
removes them. The netlist was synthesized again to the same text (compared
with ``cmp`` against a copy kept from before), the equivalence job proved
both the placed netlist and the routed one after the ECO equal to the new
RTL, and sign-off's RTL and bench checks passed on it. Its design, coverage
and mutants checks passed as well, the mutants with the same draw, 29 of 30
and 19 of 20 caught and the same two survivors as above. These were the
commands.

.. code-block:: sh

   make synth
   make equivalence
   signoff run signoff/dms.toml --only rtl,bench --out build/signoff/random_check
   signoff run signoff/dms.toml --only design,coverage,mutants --out build/signoff/random_more

For the routed netlist, ``make equivalence`` was run again with its netlist
variable set to ``build/flow/results/asap7/dms/eco/6_final.v`` and a work
folder of its own (both variables are in ``tools/tools.mk``). A copy with the three assertions inverted still failed after the reset, at
10.9 ns (``sideband_matches_filter``) and at 234 ns (both digit checks).

The Verilator rows come from the build line under Runs with
``--x-initial unique`` added, each of the twelve runs at
``+verilator+seed+1`` to ``+10``.

.. list-table::
   :header-rows: 1

   * - runs
     - start
     - RTL of 9ae81b5
     - RTL of ceb8e71
   * - ``make bench-random``, 50 runs
     - random
     - 20 passed. Seeds 2, 3, 4, 6, 9 and 10 fail in every test at 0.476 ns
       on ``dms_row_lane`` line 188, and at seeds 2, 4, 9 and 10 also on
       ``dms_vert_filter`` line 175
     - 50 passed
   * - ``make bench-random``, the twelve tests at seeds 1 to 10, as CI
       runs it now
     - random
     -
     - 120 of 120 passed
   * - ``make bench-random``, the twelve tests and ``fill_burst`` at seeds
       1 to 30
     - random
     -
     - 390 of 390 passed
   * - Verilator, 120 runs
     - random (``+verilator+rand+reset+2``)
     - 84 passed. Seeds 4 and 5 stop at time 0 on ``dms_row_lane`` line 188
       and seed 10 on ``sideband_matches_filter``, in all twelve runs
     - 120 passed
   * - Verilator, 120 runs
     - all ones (``+verilator+rand+reset+1``, as the sign-off mutant check
       runs)
     - 120 passed
     - 120 passed

The failing runs of ``make bench-random`` still ended with ``BENCH PASS``,
since only the design's assertions fired, and the simulator exits 1 on
those. Verilator stopped its failing runs at time 0.

Release 1.1: the bench of ECO 1
-------------------------------

``eco/eco1/tb.patch`` carries the bench to the 1.1 behaviour of ``STATUS``
(:doc:`interface`, Clearing the status flags), and ``eco/eco1/design.json``
runs it on the patched RTL. It was written from the interface, with the RTL
patch unread. ``lost`` and ``no_slot`` are set in the model on the result
transfer that carries them, and ``apb_regs`` expects the handshake of a
``STATUS`` write and ``apb_pslverr`` for one in core reset.

The model keeps each flag's last event edge against the edges A (end of the
setup phase) and W (completion) of every ``STATUS`` write, and judges every
read. An event no later than A plus three ``clk`` edges (plus two for
``orphan_fill``, which is set one edge after its event) must read 0 from the
first read after W. One after the ``pclk`` edge before W must read 1. One in
between may read either value, but never 1 and then 0. This leans on the
interface's bound that the clear edge C is at least four ``clk`` edges after
A.

The model also holds every flag that rises from a known 0 to the least age of
a snapshot. A read that starts less than two ``pclk`` periods after the edge
that set the flag must return 0. That edge is the result transfer for
``lost`` and ``no_slot`` and one edge after the orphan response for
``orphan_fill``. For ``malformed`` the bench takes the edge that accepted the
last beat, which is no later than the set. A rise that raced a clear, or came
while the flag was loose after a reset, is not held to it.

The APB side is held to the reset bounds of the interface. A ``STATUS`` read
that starts more than three ``pclk`` periods after ``rst_n`` fell, with
``rst_n`` still low, must show ``core_reset``. After an APB reset with the core
already running, a read that starts more than four ``pclk`` periods after
``presetn`` rose must not show it, and a ``FLUSH`` or ``STATUS`` write that
starts then must not end in ``apb_pslverr``.

Sign-off allows twelve runs, so each new test follows an old one in the same
run (``+test=OLD,NEW``). Each new test starts with a long core reset.

.. list-table::
   :header-rows: 1

   * - run
     - new test
     - what it checks
   * - ``slot_churn,status_traffic``
     - ``status_traffic``
     - Patches stream with fills while all four flags are set by their
       events, and a second thread writes random clears, empty masks among
       them, and reads. Every result is still checked, and each flag must be
       read as 1 and then as 0 after a clear at least once. Then 24 rounds
       clear all four flags and set them again under back-to-back reads, one
       every two ``pclk`` cycles, and each flag must see at least one read
       that starts one to two ``pclk`` periods after it rose.
   * - ``apb_regs,status_phase``
     - ``status_phase``
     - A read at once after each clear, with A in each of 24 ``clk`` phase
       bins, twice, over all 15 masks: the named flags read 0 and the others
       1. Writes with bits 5:2 all 0 and every other bit 1. A clear and a
       ``FLUSH`` back to back, both orders, with the refill's data checked. A
       malformed descriptor held while all six slots are live: accepted before
       the clear it sets nothing when it takes its slot, and accepted after
       it sets the flag.
   * - ``malformed,status_race``
     - ``status_race``
     - 162 trials that place a ``lost`` or ``no_slot`` result, an orphan
       response and a malformed last beat on every ``clk`` edge from A - 3 to
       about W + 3, at a fixed phase so that some land on the clear edge. A
       result flag and ``orphan_fill`` set on one edge must read alike. 82
       trials hold a malformed descriptor accepted before A behind a pending
       bias while its slot drains at each offset: it must never set the flag.
   * - ``core_reset,status_reset``
     - ``status_reset``
     - ``STATUS`` writes in core reset. A ``STATUS`` write as the first access
       after a core reset. Core resets that start 2, 14 or 32 ``clk`` edges
       after A and last 1 to 261 cycles: the write ends, within six ``pclk``
       cycles when the reset is longer, and every flag reads 0 afterwards.
       A reset longer than three ``pclk`` periods must end the write in
       ``apb_pslverr`` unless it completed within four ``pclk`` periods of
       the reset's start. ``presetn`` at each of ``pclk`` cycles 0 to 11 of a
       write, at two offsets within the cycle: a write cut off in its setup
       phase clears nothing, after it the named flags may read either value,
       and the others keep theirs. The first access afterwards is checked, and
       a write that ends in ``apb_pslverr`` within four ``pclk`` edges of
       ``presetn`` rising is repeated.

All twelve runs passed at seeds 1 to 10 from random initial values in the
simulator (``make eco1-bench-random``, 120 of 120 in each of three runs of 35 to 46 s) and in Verilator
5.046 at its default initial values. The runs in Verilator with
``--x-initial unique`` and at random starts were not repeated after the
snapshot age and reset bound checks were added.

The sign-off mutant that holds ``status_load`` at 1 as the condition of the
snapshot load in ``dms_cdc_core`` survived the earlier bench, which only
tripped its own check that a ``STATUS`` write was still open when the core
reset came (2 of 120 runs). With the age check it fails 30 of 120 runs, every
seed of ``status_traffic``, ``status_reset`` and ``status_phase``, for
example::

   ERROR 16143.9 ns cycle 16958: STATUS 0000003c: orphan_fill reads 1 in a read that started 7.706 ns after the edge that set it

Faults placed by hand in copies of the patched RTL, each run through all
twelve runs at seeds 1 and 2: 32 of 37 were caught, among them the snapshot
load above, ``core_reset`` on the APB side held at 0 or seen three ``pclk``
cycles late, every fault
of the clear mask, a flag left uncleared, a clear sent to the wrong flag, a
clear that beats the set of ``lost``, ``no_slot`` or ``orphan_fill``, a set
of ``malformed`` that beats its mark, a write that completes before the
clear, and ``lost`` or ``no_slot`` set without ``res_ready``. Five survived:

* a mark of a held malformed descriptor one edge late, which only changes
  descriptors accepted between A and C, where either outcome is allowed;
* a clear sent without the core's reset state, which differs only for an
  event within a few edges after W;
* a busy test without the snapshot's valid, which needs an APB reset shorter
  than the core's synchronizer;
* the snapshot reporting the clear one or two edges early, which looks
  unreachable from the ports, since the clear request and the snapshot's
  acknowledge cross through like synchronizers.

A clear that beats the set of all four flags at once looks at the ports like
a clear edge one cycle later, so no port check can find it. The RTL patch
asserts nothing about it either.

Surviving faults of the 1.1 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We placed the three faults that looked unreachable from the ports again, in
copies of the patched RTL that were never committed, each exactly as the
list above gives it. The snapshot that reports the clear early was placed in
both forms, one edge early and two edges early.

.. list-table::
   :header-rows: 1

   * - name
     - change to the RTL copy
   * - busy-without-valid
     - ``dms_apb_regs``: ``clear_busy`` is ``clear_req | snapshot[16]``,
       without ``~snapshot_valid`` (``snapshot[16] ^ clear_toggle`` up to
       release 2.5)
   * - report-applied
     - ``dms_cdc_core``: the snapshot takes ``clear_applied`` in place of
       ``clear_reported``
   * - report-seen
     - ``dms_cdc_core``: the snapshot takes ``clear_seen`` in place of
       ``clear_reported``
   * - clear-wins
     - ``dms_issue``, ``dms_tile_loader`` and ``dms_desc_in``: the clear
       is tested before the set in ``lost_seen``, ``no_slot_seen``,
       ``orphan_seen`` and ``malformed_seen``

With the locked bench every copy still passed all twelve runs at seeds 1
and 2, 24 of 24, in the simulator and in Verilator 5.046, and 120 of 120 at
seeds 1 to 10 in the simulator at 0.952 ns. For ``malformed_seen`` the clear
already wins over the set in the RTL, so clear-wins changes the other three
flags only.

Two checks in ``tests/proofs/status_faults.py`` judge the first three. Both
build the crossing as ``dms`` connects it (``status_side.sv``): both reset
synchronizers, ``dms_apb_regs`` and ``dms_cdc_core``. The model has one step
for each instant, and in each step ``clk``, ``pclk``, both, or neither may
have a rising edge. A register loads only in a step with an edge of its own
clock, and the synchronizers' asynchronous resets act at once.

* The equality check (``--check equal``, ``status_miter.sv``) compares all 51
  bits that leave the units with those of the faulted copy, for every input
  in every step, as the proof of mutant 15 does. Both copies start from one
  arbitrary state. A register that the faulted copy no longer reads starts
  from the register that it reads in its place, because its power-up value
  reaches the ports only in the snapshot loaded at the first ``clk`` edge.
* The clear check (``--check cleared``, ``status_cleared.sv``) holds one copy
  to a rule of :doc:`interface`, Clearing the status flags. ``lost`` is
  modelled as ``dms_issue`` holds it, set on its event edge, kept when set
  on the clear edge, and reset with the core. ``STATUS`` carries it one
  ``clk`` edge later, as ``dms`` does. If a ``STATUS`` write that names
  ``lost`` ends at W without ``apb_pslverr`` and no ``lost`` event came
  after A, every ``STATUS`` read whose setup phase ends after W and before
  the next event must return ``lost`` as 0. The other inputs of the core
  side are free. ``lost`` stands for all four flags, which share the
  crossing.

Both checks make these assumptions.

* Every ``pclk`` period holds at least five rising edges of ``clk``. At the
  stated periods it holds five or six at 0.952 ns and six or seven at
  0.833 ns. The check of the original holds down to two edges and that of
  busy-without-valid down to three.
* The flip-flops are ideal. Where edges of both clocks fall in one step,
  each register takes the value from before the step, and a synchronizer
  never goes metastable.
* Both resets are asserted at power-up. After that ``rst_n`` and ``presetn``
  are free in every step, for any length. ``test_mode`` is 0.
* In the clear check alone, the APB requester keeps to the protocol at each
  ``pclk`` edge. A setup phase is followed by its access phase, which holds
  its address, direction and data until ``apb_pready``. An APB reset ends
  the claim of the write and of the read in progress.

Each run first shows that its check is not empty. The equality check must
reach a difference at the fault's own signal, and the clear check must judge
a read after a clear. The proof is then decided by property-directed
reachability, and its answer is unbounded. A tool failure, a missing file or
an undecided run gives exit 2, a counterexample exit 1.

.. list-table::
   :header-rows: 1

   * - command (``python3 tests/proofs/status_faults.py``)
     - result
   * - ``--fault none --check cleared``
     - ``Property proved``, exit 0, 16 s
   * - ``--fault busy-without-valid --check cleared``
     - ``Property proved``, exit 0, 10 s
   * - ``--fault report-seen --check cleared``
     - ``Output 0 of miter "steps" was asserted in frame 66``, exit 1, 4 s
   * - ``--fault report-applied --check cleared``
     - asserted in frame 71, exit 1, 6 s
   * - ``--fault busy-without-valid --check equal``
     - asserted in frame 65, exit 1, 3 s
   * - ``--fault report-applied --check equal``
     - asserted in frame 65, exit 1
   * - ``--fault report-seen --check equal``
     - asserted in frame 64, exit 1
   * - ``--fault busy-without-valid --check cleared --clk-edges 3``
     - ``Property proved``, exit 0
   * - ``--fault busy-without-valid --check cleared --clk-edges 2``
     - asserted in frame 68, exit 1
   * - ``--fault none --check cleared --clk-edges 2``
     - ``Property proved``, exit 0
   * - ``--fault none --check cleared --clk-edges 1``
     - asserted in frame 91, exit 1

The grade's RTL of commit 4efaf0f leaves these units unchanged, and the first
three rows gave the same results on it (``--rtl build/g12/src/rtl``). The make
targets are in ``tests/proofs/proofs.mk``. ``make proof-status-clear`` runs
the first two rows and ``make proof-status-clear-selftest`` the third, and it
fails unless the check finds report-seen. ``make proof-status-reach`` needs
the equality check to find all three faults.

None of the three can be proved unreachable, since the equality check finds
each of them at the outputs of the units.

* report-applied and report-seen are reached after a core reset. The core
  sends its first snapshot 31 cycles after the release, whatever the phase
  of ``pclk``. A reset that ends between two ``pclk`` edges is not seen on
  the APB side, so a ``STATUS`` write right after it sends its mask at once.
  When that first snapshot is loaded one or two edges after the clear
  register, it carries the new toggle with the flags from before the clear,
  and the write ends on it. The new test below kills both.
* busy-without-valid sends the mask of a ``STATUS`` write that starts after
  power-up, an APB reset or a core reset seen on the APB side before the
  first snapshot has arrived, so C and W come earlier. The clear check
  proves that the write still never ends before its clear shows. Since C may
  fall anywhere between A and W, we know of no port check that can find it,
  and it stays listed with the two faults that change only free outcomes.
* clear-wins is reached. In ``status_race`` with the locked bench it clears
  two more trials than the RTL (26 against 24 at seed 1), all with their
  events on the clear edge, where either outcome is allowed. By reasoning,
  not by a proof, it gives for every port sequence what a design with its
  clear edge one edge later would give. That edge still lies at least four ``clk`` edges after A and two
  ``pclk`` edges before W, and a ``malformed`` descriptor marked at C is
  marked at C + 1 too. No port check can kill it, and no proof can show it
  unreachable. It stays listed as open, among the faults that change only
  free outcomes.

The grade's bench patch ``grade/g12/tb.patch`` adds ``status_hold``, which
``+test=core_reset,status_reset`` runs after ``status_reset``, and
``+test=status_hold`` runs alone. Each of its 48 trials holds ``rst_n`` low
across at most one ``clk`` edge, placed so that the reset ends before the
next ``pclk`` edge. An orphan response follows the reset. A ``STATUS`` write
of all four flags then has A four or five ``pclk`` edges after the reset, at
three reset leads and eight ``clk`` phases, and a read starts at W. The
bench's flag model judges the read, and ``orphan_fill`` must read 0. The
bench fails itself if the orphan response comes after A or if a write ends
in ``apb_pslverr``. The patch moves the body of ``core_reset_assert`` into a
task of its own, ``core_reset_now``, without changing it, and changes no
other check.

.. list-table::
   :header-rows: 1

   * - RTL
     - twelve runs, seeds 1 and 2, 0.952 ns
     - ``core_reset,status_reset`` and ``status_hold``, seeds 1 and 2,
       0.833 ns, Verilator
   * - release 1.1
     - 24 of 24 passed, in the simulator and in Verilator
     - 4 of 4 passed
   * - report-applied
     - 22 passed. ``core_reset,status_reset`` fails at both seeds with
       ``ERROR 51963.9 ns cycle 54584: STATUS 0000000a: orphan_fill reads 1,
       expected 0 (last event at edge 54521, 2 pclk cycles since the last
       change)``, in both simulators
     - 0 of 4, ``core_reset,status_reset`` first at ``ERROR 38753.9 ns cycle
       46467``, the same message
   * - report-seen
     - 22 passed, ``core_reset,status_reset`` failing at ``ERROR 49283.9 ns
       cycle 51769`` with the same message
     - 0 of 4, first at ``ERROR 38753.9 ns cycle 46467``
   * - busy-without-valid, clear-wins
     - 24 of 24 passed, in the simulator
     - not run

In the simulator at 0.833 ns, ``core_reset,status_reset`` passed at seeds 1
and 2 on release 1.1 and failed at both on report-applied and report-seen,
with the same first errors. Alone at seed 1, ``status_hold`` gave 8 errors for report-applied and 17 for
report-seen at 0.952 ns, and 7 for each at 0.833 ns. With the patch, release
1.1 also passed 120 of 120 runs from random starts in the simulator, as
``make eco1-bench-random`` runs them. The twelve runs took 5.1 s of wall time in
Verilator at seed 1, against 4.5 s before, and ``core_reset,status_reset`` now runs to
56 us instead of 41 us.

Release 2.0: the 1.2 GHz grade
------------------------------

The grade runs the bench of release 1.1 unchanged, ``tb/`` with
``eco/eco1/tb.patch``, on its own RTL (``grade/g12/design.json``) with
``clk`` at 0.833 ns. Its own bench patch, ``grade/g12/tb.patch``, adds the
test ``status_hold`` (Surviving faults of the 1.1 bench, above) and changes
no check of the locked bench. Its RTL patch
moves logic between registers and keeps every cycle, so every result must
stay the one release 1.1 gives.

Results
~~~~~~~

* Eleven of the twelve runs pass in sign-off's bench check (Verilator) and
  in the simulator. In runs made while the patch was written, which the
  repository does not keep, their logs equalled release 1.1's line for line
  at 0.833 ns and at 0.952 ns in both simulators, paths and run times aside:
  the same heights, levels, flags and cycle counts. The workload run measures 18
  cycles of latency and one vertex a cycle, as in release 1.1.
* ``malformed,status_race`` fails on the bench's own stimulus check, not on a
  result::

    status_race: lost cleared before C 0, raced 44 (35 kept, 9 cleared), kept after C 5
    ERROR 260437.8 ns cycle 312275: bench: lost events did not reach every part of the write

  Release 1.1's unchanged RTL fails the same way at 0.833 ns (and at 0.85,
  0.87, 0.90 and 0.92 ns), and both pass at 0.952 ns. Release 2.0 gave the
  trials' offsets as the cause. That was wrong: the cause is the bench's
  clear bound, which took four edges only near 0.952 ns and one edge at any
  other period (Release 2.1, below).
* ``make g12-bench-random`` runs the twelve tests at seeds 1 to 10 from
  random values: 110 of 120 pass, and the ten ``status_race`` runs end on
  that stimulus check alone. The target takes such a run as a listed miss
  only where every error line is that check. With ``no_slot`` left out of the
  allowed message it failed the run, as it must. Release 2.1 removes the
  filter.
* Coverage and mutants cannot run while a run fails, so sign-off lists them
  as open for ``dms-g12``. With the bench at 0.952 ns
  (``signoff run signoff/dms_g12.toml -D bench_clock=_0952 --only
  design,bench,coverage,mutants``, run G2) all twelve runs pass on the
  grade's RTL, coverage reaches 100% of lines and 99.8% of branches, and the
  bench catches 29 of 30 mutants over all modules and 20 of 20 in control
  logic. The survivor is mutant 15 of release 1.0 (above). CI ran the same
  at every landing of 2.0, and runs them at 0.833 ns from release 2.1.
* The assertion of the grade in ``dms_texel_store``, that a fill write and a
  vertex read never meet at a bank, held in every run. In a scratch copy of
  ``dms_issue`` whose vertex issue ignored a pending fill it fired at
  205.6 ns, 7.5 ns before the first wrong height reached the checker.
* A scratch copy of the lane with the carry of the low bits dropped gave 21
  result mismatches in the workload run, the first at cycle 324.
* ``make g12-equivalence`` proves the grade's placed netlist equal to its RTL
  in CI, and ``make g12-equivalence-final`` the final netlist of run G2
  (``EQUIVALENT``, exit 0), with ``scan_en`` at 0.

Runs in Verilator from random initial values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We repeated the runs from random initial values in Verilator 5.046 with the
build line under Runs and ``--x-initial unique``. Each of the twelve runs of
``bench.plusargs`` ran at ``+verilator+seed+1`` to ``+10`` with
``+verilator+rand+reset+2``. A run passes on exit 0 with ``BENCH PASS`` as
the last bench line and no ``BENCH FAIL``.

.. code-block:: sh

   verilator --binary --timing -j 4 -Wno-fatal --x-initial unique --top-module dms_tb \
     <the files of design.json> tb/models/*.sv <its bench files>
   obj_dir/Vdms_tb +test=RUN +period_ns=P +verilator+seed+N +verilator+rand+reset+2

.. list-table::
   :header-rows: 1

   * - sources
     - period
     - result
   * - release 1.1, ``eco/eco1/design.json`` (locked bench)
     - 0.952 ns
     - 120 of 120 passed
   * - release 1.1 with ``grade/g12/tb.patch``
     - 0.952 ns
     - 120 of 120 passed
   * - the grade, ``grade/g12/design.json``, RTL of commit 4efaf0f, locked
       bench
     - 0.833 ns
     - 104 of 120 passed, 16 failed (below)
   * - the same with ``grade/g12/tb.patch``
     - 0.833 ns
     - 104 of 120 passed, the same 16 failed. ``+test=status_hold`` alone
       passed 10 of 10

.. list-table:: Failing runs of the grade at 0.833 ns
   :header-rows: 1

   * - run
     - seeds
     - first error line
   * - ``malformed,status_race``
     - 1, 3 to 7, 9, 10
     - ``ERROR 260437.8 ns cycle 312275: bench: lost events did not reach
       every part of the write`` (260439.4 ns and 260438.6 ns at some seeds)
   * - ``malformed,status_race``
     - 2, 8
     - ``ERROR 2589.6 ns cycle 3105: after the malformed descriptors:
       STATUS 00000012, expected 00000010 in bits 0000f03e``
   * - ``slot_churn,status_traffic``
     - 2, 8
     - ``ERROR 6584.6 ns cycle 7895: after the churn: STATUS 00000002,
       expected 00000000 in bits ffffffff`` (6574.6 ns at seed 8)
   * - ``flush``
     - 2, 8
     - ``ERROR 384.6 ns cycle 461: after the flush of free slots: STATUS
       00000002, expected 00000000 in bits ffffffff``
   * - ``apb_regs,status_phase``
     - 2, 8
     - ``ERROR 129.6 ns cycle 155: after reset: STATUS 00000002, expected
       00000000 in bits ffffffff``

Neither failure comes from the grade's RTL.

* ``status_race`` fails its own check that its events reached every part of
  the write. At 0.833 ns none of its trials counts an event as cleared
  before C for ``lost``, ``orphan_fill`` or ``no_slot``. It fails the same way
  with release 1.1's RTL at 0.833 ns in the simulator, in four states, at
  seeds 1 to 10, and passes at 0.952 ns.
* At seeds 2 and 8, ``STATUS.bias_pending`` still reads 1 where the bench
  expects 0. The same runs fail the same way with release 1.1's RTL at
  0.833 ns, and pass with the grade's RTL at 0.952 ns and with
  ``+verilator+rand+reset+0``. The cause, found for release 2.1, is the
  bench's power-up against the bias handshake (Release 2.1, below).

Both were open in release 2.0. The runs were made by hand, not in CI.

Weaknesses
~~~~~~~~~~

* The clear-edge check of ECO 1's bench expects four ``clk`` edges between
  A and the clear edge only for periods of 0.951 to 0.953 ns, and one edge
  otherwise. At 0.833 ns it therefore judges only events no later than A
  plus one edge as cleared, and is looser than at 0.952 ns.
* The ``status_race`` trials do not reach the part of the write before the
  clear edge at 0.833 ns, so a fault that only shows for such events is not
  exercised in the grade's run.
* Of the faults placed by hand in release 1.1's RTL, four still survive:
  the two that change only free outcomes, busy-without-valid and clear-wins.
  The grade keeps these units unchanged.
* In Verilator from random initial values, ``STATUS.bias_pending`` reads 1
  after reset at seeds 2 and 8 in four runs at 0.833 ns, on release 1.1's
  RTL as on the grade's. The cause was not found in release 2.0.

The first, second and fourth items are closed in release 2.1.

Release 2.1: the grade signed off
---------------------------------

Release 2.1 is the grade of release 2.0 with two changes to the bench and
none to the RTL or the layout. Its bench is ``tb/`` with
``eco/eco1/tb.patch`` and ``grade/g12/tb.patch``, as in 2.0, and runs at
0.833 ns from ``grade/g12/design.json``. Release 1.0 runs ``tb/`` and
release 1.1 ``tb/`` with ECO 1's patch, both at 0.952 ns.

Bench changes against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are all the changes to ``tb/``, ``eco/eco1/tb.patch`` and
``grade/g12/tb.patch`` from commit 5ca2ebc. No check was removed or widened.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - file
     - change
     - reason
   * - ``eco/eco1/tb.patch``, ``clear_edges()``
     - The clear bound of four ``clk`` edges from A to C applies at 0.833 ns
       as at 0.952 ns. Any other period still gets one edge.
     - The interface states the bound at both clocks (RS-2, RS-3). With one
       edge no window event could count as cleared before C, so
       ``status_race`` failed its own stimulus check at any period but
       0.952 ns on any RTL. Events on A + 1 to A + 3 now must read 0, where
       either value passed before.
   * - ``tb/dms_tb.sv``, ``start_run``
     - Both resets stay asserted for 20 ``clk`` edges and until the fourth
       ``pclk`` edge, then ``presetn`` and ``rst_n`` are released as before.
       ``presetn`` is now released at 19.97 ns at 0.833 ns, against 5.69 ns.
     - The interface's power-up order (RS-1). The old start released
       ``presetn`` after one ``pclk`` edge, so that the APB registers took
       their reset after the core had nearly left its own.

The bench of release 1.0 takes the second change too, since it runs
``tb/``. Releases 1.0 and 1.1 sign off with the changed bench in run G4.

Clear bound
~~~~~~~~~~~

With the bound corrected, ``malformed,status_race`` passes on the grade's
RTL at 0.833 ns. In the simulator at seed 1 its trials counted::

  status_race: lost cleared before C 3, raced 38 (32 kept, 6 cleared), kept after C 5
  status_race: orphan_fill cleared before C 4, raced 76 (64 kept, 12 cleared), kept after C 10
  status_race: malformed cleared before C 0, raced 80 (62 kept, 18 cleared), kept after C 11
  status_race: no_slot cleared before C 3, raced 36 (30 kept, 6 cleared), kept after C 6

``tests/cases/early_clear.patch`` is a copy of the grade's crossing that
sends the clear at A and takes it through one flop, so that the flags clear
on the third ``clk`` edge after A. ``make g12-bench-early-clear`` runs
``status_race`` on it at 0.833 ns and passes only when the bench fails a
flag read:

.. list-table::
   :header-rows: 1

   * - bench
     - result on the early-clear copy at 0.833 ns
   * - release 2.0's (one edge)
     - fails only the stimulus check (``lost events did not reach every part
       of the write``)
   * - release 2.1's (four edges)
     - fails four flag reads, the first ``lost reads 1, expected 0 (last
       event at edge 13905, 2 pclk cycles since the last change)`` at
       11638.9 ns

``make proof-status-bound`` proves the bound from the RTL, and its
self-test fails on the same copy (Proofs, below).

Bias after reset
~~~~~~~~~~~~~~~~

We traced the failing runs of release 2.0 in Verilator 5.046 at seeds 2 and
8 (``+test=apb_regs,status_phase +period_ns=0.833``, the build line of
Runs in Verilator from random initial values with ``--trace-vcd`` and a
bound ``$dumpvars``), and in the simulator at seed 13. The three show the
same sequence. Seed 2, release 2.0's bench:

.. code-block:: text

    3.870 ns  apb_rst_n                     0    presetn low from time 0, first pclk edge
    5.687 ns  presetn                       1
    8.323 ns  rst_n                         1
    8.870 ns  u_apb_regs.bias_toggle        0    APB registers reset, toggle falls from 1
    9.591 ns  core_rst_n                    1    core leaves reset
   10.425 ns  u_cdc_core.bias_toggle_sync   0
   11.259 ns  u_cdc_core.bias_seen          0
   11.259 ns  u_cdc_core.bias_valid         1    core takes bias 0000, never sent
   12.093 ns  u_desc_in.bias_seen           1    desc_ready may rise
   13.870 ns  apb_rst_n                     1
   28.870 ns  u_apb_regs.bias_toggle        1    APB side sends the stored bias
   31.275 ns  u_cdc_core.bias_valid         1
   32.109 ns  u_desc_in.bias_pending        1    STATUS bit 1 reads 1

``presetn`` is low from time 0, so the APB reset synchronizer sees no
falling edge and takes the reset on the first ``pclk`` edge, and the APB
registers on the second. ``bias_toggle`` had powered up at 1. Its fall
reaches the core's unreset ``bias_seen`` three ``clk`` edges later, after
``core_rst_n`` has risen, and the core takes it as a bias. At seed 8 the APB
side, not yet in reset at 3.87 ns, first sent its power-up bias, which the
core dropped in reset, and the fall at 8.87 ns then took the same path.

The bias taken is 0, the reset value of the APB side's ``bias_value``. The
bias that the APB side sends from ``LOD_BIAS`` once it sees the core running
arrives second and waits as pending, so ``STATUS.bias_pending`` reads 1
until a descriptor with ``first`` set, whose level start waits one cycle
while the bias is applied. No result differed from the model in the failing
runs, because their first descriptors came after the stored bias. By
reasoning from the RTL, a descriptor completed between the two arrivals
takes bias 0 even after a write of another value, where the interface holds
``desc_ready`` low until the stored bias arrives. :doc:`integration` gives
this as an erratum of releases 1.0, 1.1 and 2.0, and :doc:`interface` now
states a power-up order: both resets held, with both clocks running, for at
least four ``pclk`` and 20 ``clk`` edges, then released in either order.
``make proof-bias-powerup`` proves that under this order the core takes no
bias that the APB side did not send, and the bench's power-up follows the
order.

Random starts
~~~~~~~~~~~~~

``make random-starts``, part of ``make signoff``, runs the twelve runs of
each level from random values at seeds 1 to 50 in the simulator, at the
level's own clock, with no listed misses. Before the changes, on the bench
of commit 5ca2ebc, and after them at commit 5a531d0:

.. list-table::
   :header-rows: 1

   * - level
     - period
     - bench of 5ca2ebc
     - bench of 5a531d0
   * - ``dms`` (release 1.0)
     - 0.952 ns
     - not run
     - 600 of 600
   * - ``dms-eco1`` (release 1.1)
     - 0.952 ns
     - 600 of 600 (with the new clear bound, which does not act at 0.952 ns)
     - 600 of 600
   * - ``dms-g12`` (the grade)
     - 0.833 ns
     - 523 of 600: 50 ``status_race`` runs on the stimulus check, and 27 runs
       at seeds 13, 17, 18, 20, 25, 35, 42, 43 and 47 on ``STATUS`` reads of
       ``bias_pending``
     - 600 of 600

The runs in Verilator with ``--x-initial unique`` at seeds 1 to 10 were
repeated by hand on the grade at 0.833 ns with the bench of 5a531d0: 120 of
120 passed, against 104 of 120 in release 2.0.

Proofs
~~~~~~

The proofs of ``tests/proofs/status_faults.py`` (Surviving faults of the
1.1 bench, above) gained two checks. Both run on release 1.1's crossing and,
in ``make g12-status-proofs``, on the grade's, whose files are the same,
with at least five ``clk`` edges in every ``pclk`` period and every phase
free.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - target
     - claim
     - self-test
   * - ``make proof-status-bound``
     - For a ``STATUS`` write with no reset asserted from A on, the core's
       clear output is 0 at the first three ``clk`` edges after A, so no
       flag clears before the fourth, and a normal W comes at least two
       ``pclk`` edges after C. A is judged once the APB side has taken its
       reset on at least one ``pclk`` edge, which the power-up order gives.
     - ``make proof-status-bound-selftest``: the early-clear copy fails in
       step 60
   * - ``make proof-bias-powerup``
     - From any power-up state, with both resets asserted in the first step
       and held for four ``pclk`` and 20 ``clk`` edges in which both are
       asserted, then each released once in either order, and with free APB
       inputs, every bias that the core takes answers a send of the APB side
       not yet taken, and equals the value of the latest send. A send lost
       in the core reset counts as answered.
     - ``make proof-bias-powerup-selftest``: with a hold of one ``pclk``
       edge and no ``clk`` edge, close to the old bench start, it fails in
       step 4, where ``rst_n`` is released first and the core takes the
       toggle's reset change as bias 0

Each check first shows that the case it judges is reached, and a run that
cannot decide within its limit exits with 2, never a pass. The four new
targets take about 13 s together. Beyond the stated figures, for the notes
only: the clear bound also proves at nine edges and fails at ten, W proves
at four ``pclk`` edges after C and fails at five, and the power-up proof
holds from a hold of two ``pclk`` edges and no ``clk`` edge on, and fails
at one ``pclk`` edge with any number of ``clk`` edges. The stated order
keeps a margin of two ``pclk`` edges over it. The value claim is weak at
five edges a period: a copy that changes ``bias_value`` during a send still
proves, because the value cannot change within three ``clk`` edges of the
send.

Sign-off of the bench
~~~~~~~~~~~~~~~~~~~~~

With the pending rows of release 2.0 removed, sign-off's bench, gatesim,
coverage and mutants checks of ``dms-g12`` pass at 0.833 ns from the plain
configuration: the twelve runs, both gate-level runs of the twelve, 100% of
lines and 99.8% of branches, and 29 of 30 mutants over all modules and 20
of 20 in control logic. The survivor is mutant 15 of release 1.0. The
figures of the release come from run G4 (``runs/g4_release_2_1.rst``).

Weaknesses of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The bench's clear bound acts at 0.952 and 0.833 ns only, and takes one
  edge at any other period, where ``status_race`` fails its stimulus check.
  Every run of the project is at one of the two periods.
* The power-up proof covers power-up only, with each reset released once.
  A later reset of the APB side alone makes its toggle change while the
  core runs, which the core takes as the APB side's reset value 0 (mended
  in release 2.6, below).
* Busy-without-valid and clear-wins, the two faults of release 1.1 that
  change only free outcomes, still survive the bench.
* The effect on a descriptor accepted between the two bias arrivals of the
  erratum comes from reasoning, not from a run.

Release 2.2: the low-power grade
--------------------------------

The bench of release 2.1 is locked and judges the low-power grade
``dms-g12-lp`` unchanged, with the same twelve runs at 0.833 ns. The level
has no bench patch. Its design description names the grade's bench copies
in ``build/g12lp/src/tb``, which the same patches write, and the model of
the kit's ICGx4 joins the cell models of the project's own simulations.
What the level adds is checked by two RTL checks, a proof and a count.

* ``gate_open_on_access`` in ``dms_macro_clock_gate`` holds in every bench
  run that each ``clk`` edge at which the macro sees its own enable pin
  (``ce_in``, ``wen_in`` or ``ren_in``) or ``scan_en`` high reaches the macro
  as a gated edge, and that no other edge does. It reads the macro's pin,
  not the gate's enable, so a gate wired to the wrong net fails it.
  ``make g12lp-gate-assertion-selftest`` runs the workload on a copy whose
  bank gates take the read valid alone (``tests/cases/gate_reads_only.patch``),
  and the check fails at the first fill write.
* ``needed_bank_read`` in ``dms_addr_gen`` holds that every texel the row
  lanes select lies in a bank read in that cycle. ``make
  g12lp-needed-banks-selftest`` reads only the banks of the first column's
  word (``tests/cases/needed_first_column.patch``), and both the check and
  the bench's heights fail.
* ``make proof-macro-gates`` proves that the level's texel store and vertex
  queue give the same outputs as the grade's ungated ones.
* ``make g12lp-duty`` counts each macro port's accesses and clock-pin edges
  in a dump of the workload run, and fails unless every pin sees exactly
  its accesses. On the grade's ungated macros it fails
  (``make macro-duty-selftest``).

Proof of the gated macro clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/proofs/macro_gates.py`` builds each unit twice, the grade's
ungated copy and the level's gated one, from one arbitrary start in which
every register agrees and the memories are equal, with free inputs in every
step (``rst_n`` included, so runs from reset are covered) and ``scan_en``
free. Each cycle takes two steps, ``clk`` low and then high, so that the
ICG's latch stays a latch that is open while ``clk`` is low. Each macro is
replaced by a model that keeps one word at a symbolic address and returns a
free word, shared by both copies, for any other address. Each such model is
proved to follow its locked simulation model from any start where they
agree, and ``tests/proofs/macro_gates_memories.sv`` gives the argument that
a pass carries over to the full 256 and 128 words. ABC proves the units
equal at their outputs and in every macro's read register and tracked word
by induction, for every depth, and bounded model checking agrees to eight
cycles.

* ``texel_store``: the level's texel store over the grade's ungated banks,
  with ``rd_bank_valid`` free. This isolates the gates.
* ``texel_store_grade``: the grade's texel store against the level's with
  every bank's read valid tied to ``rd_valid``.
* ``vertex_queue``: the level's queue against the grade's.

``make proof-macro-gates-selftest`` must fail two copies, one whose bank
gates open on reads only and one whose queue write gates open on reads, and
both fail in the first cycle with a trace. The proof took 107 s.

Sign-off and random starts
~~~~~~~~~~~~~~~~~~~~~~~~~~

In run L4 sign-off's bench, gatesim, coverage and mutants checks of
``dms-g12-lp`` passed at 0.833 ns: the twelve runs with the heights, cycles
and flags of release 2.1 (11,991 cycles, 1,697 resident vertices in 1,697
cycles, a latency of 18), both gate-level runs of the twelve, 100% of lines
and 99.8% of branches, and 29 of 30 mutants over all modules and 20 of 20
in control logic. The survivor is mutant 15 of release 1.0.

Weaknesses of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* The proof is on RTL with zero delays. The gate's enable setup and hold
  are left to timing (the class ``macro_gate_enable`` of the path classes),
  scan shifting is not modelled, and the clock is a strict alternation.
* The texel store cannot be compared with the grade's under free inputs,
  since it reads fewer banks by design. The two texel-store proofs together
  with ``needed_bank_read`` and the bench's heights cover the footprint
  banks, and no proof covers the row lanes' selection.
* The bounded check beside the induction reaches eight cycles only.
* No mutant of sign-off's draw fell in the macro gates or the read valids
  of the footprint banks. Their checks are the failing copies above.

Release 2.3: the cost-reduced outline
-------------------------------------

The cost-reduced outline ``dms-g12-cr`` has the low-power grade's RTL and
netlist, and its design description names the same sources and bench, so
the locked bench judges it unchanged. Its bench, coverage and mutants are
those of ``dms-g12-lp``, and CI runs them once, for the low-power grade.
What is the level's own is checked on its layout: sign-off's gate-level
runs of the final netlist from three random starts and from all ones, the
equivalence of the placed and final netlists with the RTL, and the spare
cells. The bench runs from random starts in ``make random-starts`` are
those of the low-power grade, since they run the same RTL and bench.

Faults of the gated macro clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No mutant of sign-off's draw had fallen in the macro gates or the
footprint banks' read valids, so the level lists five faults of its own in
``tests/cases/gate_faults.txt``, each a patch of the low-power grade's
sources. ``make g12lp-faults`` runs each against the workload run, the two
RTL checks, the gate proof and the duty count, and sign-off's faults check
of ``dms-g12-cr`` plants the same patches and requires its bench to fail.

.. csv-table:: The fault list (``make g12lp-faults``, 119 s)
   :header: fault, change, killed by

   ``late_bank_gate``, bank 3's gate takes the enable one register stage late, "bench (2,348 mismatches), ``gate_open_on_access``, proof"
   ``late_queue_write_gate``, the low queue macro's write gate one stage late, "bench (no transfer for 40,000 cycles), ``gate_open_on_access``, proof"
   ``needed_bank_unread``, bank 5 stays unread when only the last column needs it, "bench (1,432 mismatches), ``needed_bank_read``"
   ``queue_read_gate_on_write``, each queue read gate follows the write enable, "bench (853 mismatches), ``gate_open_on_access``, proof"
   ``queue_read_gate_also_on_write``, each queue read gate opens on writes as well, "``gate_open_on_access``, duty count (6,812 edges for 5,399 reads)"

The last is a loss of power alone: the macro ignores an edge while its read
enable is low, so the bench's heights and the proof pass it, and the gate
check and the duty count catch it. The needed-bank fault lies outside the
proof's units, whose read valids are free. The late-gate faults fail the
proof in its first step, from a start in which the added delay register is
free; from reset that register holds 0, so the first access misses its
edge, which we take from reasoning and did not run from reset.
Sign-off's faults check passed all five in 205 s, each failing the
bench's workload run on its RTL check.

Weaknesses of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* The duty count compares totals. A gate a cycle late keeps the number of
  edges, and in the workload the queue's reads equal its writes, so the
  count alone would pass the late gates and the read gate on the write
  enable; the bench kills those first.
* The spare cells are not simulated as spares: their outputs are open and
  their inputs tied, and the equivalence leaves them unmatched. The scan
  check and the floorplan check show that the spare flops are in no chain.

Release 2.4: ECO 2
------------------

``dms-eco2`` runs the locked bench with the patches of release 2.3 and
``eco/eco2/tb.patch``, which hold the block to the fill responder's limit and
expect the new ``ID``.

* The responder model fails a run in which more than 16 fill requests are
  outstanding, counted after both transfers of an edge, so that a response
  taken at the same edge as a request frees its place.
* ``ID`` is compared with a literal of the bench, 0x444D5302, since the
  locked bench takes ``ID_VALUE`` from the RTL's package and would follow a
  wrong change.
* The test ``fill_limit`` runs one slot alone at a fixed responder latency
  of 10 and then 30 cycles with the responder always ready, prints each
  slot's fill time, then runs six more patches at 30 cycles under random
  back-pressure, with every height, flag and order checked. It fails if the
  block never reaches 16 outstanding at 30 cycles, and ``backpressure``
  fails if it stops below 16 with the responses held, so that a limit set
  too low is caught as well as one too high. The test runs in the same run
  as ``backpressure``, since sign-off takes at most twelve bench runs.
* ``lost_patches`` waited, with responses held, for 20 requests of one
  slot, which the limit never allows. It now waits at most 400 cycles for
  16 outstanding.

``make eco2-bench-selftest`` runs the patched bench on release 2.3's RTL,
where ``apb_regs`` must fail on the ``ID`` read (0x444D5301) and
``fill_limit`` on the limit (17 outstanding at cycle 108), each for that
reason alone. The two lower-bound checks were seen to fail once on a copy
of the RTL with a limit of 15, by hand. ``make eco2-fill-time`` measures the
fill times of :doc:`interface` on both RTLs.

Sign-off's mutants check of the level caught the mutant on the new
comparison (``inflight < FILL_LIMIT`` stuck at 0). Its survivor is mutant 15,
as in every release. The bench from random starts passed 650 of 650 runs at
seeds 1 to 50 before the fill-limit test joined ``backpressure``'s run.

The patch is checked on the layout by sign-off: ``equiv`` compares the final
netlist with the synthesis of the patched RTL, ``rtl`` with the patched
RTL, and the gate-level runs simulate the final netlist, the spare cells of
the patch included. The project's own equivalence job did not serve here.
Its proof follows synthesis' stages from the RTL to the netlist, and no
synthesis links the patched RTL to a netlist patched in metal, so without
them it ended INCONCLUSIVE (exit 2) after 540 s; we list it and do not run
it.

Readings of the interface
-------------------------

Where :doc:`interface` leaves a case open, the bench accepts one reading only.

* Texels are unsigned 16-bit values, as the 20-bit row sums and the 16-bit
  height imply.
* A malformed patch is filled and sampled like any other, with the
  footprint limited to the window. Its heights and levels are checked.
* Allocation starts at slot 0 after every core reset, and culled descriptors
  do not advance it.
* After a core reset alone, the core takes the value that ``LOD_BIAS`` holds,
  even if that write had not yet been applied before the reset.
* Writes to ``ID`` complete without error and change nothing, and in
  release 1.0 so do writes to ``STATUS``.
  ``FLUSH`` reads 0 without error, and ``STATUS`` bits 31:16 read 0.
* An access whose setup phase ends within four ``pclk`` edges after
  ``presetn`` rises may wait up to two cycles for the reset synchronizer.
* A vertex offered from the first cycle after ``rst_n`` rises is accepted
  within 8 cycles, and a descriptor within 400 cycles, once the bias has
  crossed.
* The bench leaves 30 ``pclk`` cycles between a ``LOD_BIAS`` write and the
  next descriptor flagged ``first``, and 20 after a core reset before it
  expects a ``FLUSH`` to complete without error, since the crossing times are
  not stated.
* Vertices in flight when a slot is flushed may read the old or the new
  content, old ones first. A flush that races a last vertex may be taken or
  ignored, and a ``FLUSH`` pending as a core reset comes may end with or
  without ``apb_pslverr``.
* A response with none outstanding is accepted and dropped, not refused.
* ``STATUS`` "a few ``pclk`` cycles old" is taken as at most 40 cycles. After
  one change in the core, each ``STATUS`` bit reads its old or its new value,
  the new value shows within 40 cycles and then stays. After a core reset longer than that, no flag or
  live slot from before the reset may show.
* The first pair of ``shared_edge`` uses factors 16, 8, 16, 16 against 8, 8,
  8, 8. Factors 64, 64, 64, 8 would make the first patch malformed, since
  its edge of factor 8 lies three levels above L.

Not covered
-----------

* Scan and test mode: ``test_mode`` and ``scan_en`` stay low throughout.
* Misaligned APB addresses such as 0x001, and accesses with ``apb_psel``
  dropped in mid-transfer.
* A ``FLUSH`` and a last vertex in the same cycle, and a bias write that
  reaches the core in the same cycle as a descriptor flagged ``first``. The
  port timing does not allow the bench to place either.
* A core reset in the middle of a descriptor's beats. The bench drops the
  upstream's beats with the reset and starts the next descriptor afresh.
* Tags reused within eight patches, which the upstream rules exclude.
* That ``desc_ready`` is low while a complete descriptor is held, which the
  ports do not show apart from a slow allocation.
* The stop edge of a retire whose vertex was accepted while an earlier
  result was still to be presented. Only the order of the requests is checked
  then.
* A flush is checked from the edge before the write completes, which comes
  several cycles after the core takes the mask, so a design that went on
  requesting for those cycles would pass the flush checks.
* That the fill requests reach 32 outstanding. ``backpressure`` holds the
  responses until they do and prints the count, but a design with a lower
  limit would pass.

Release 2.5: dms-lite
---------------------

``dms-lite`` runs the locked bench with the patches of release 2.4 and
``deriv/lite/tb.patch``. The locked bench takes the slot count, the queue
depth and ``ID_VALUE`` from the RTL's package, so it would follow a wrong
change. The patch makes all three literals of the bench:

* ``SLOT_COUNT`` (3) in the model package sets the round robin of the
  allocation, the slots that a ``FLUSH`` mask names and the ``live`` bits of
  ``STATUS``. The model ignores mask bits 5:3 and expects bits 11:9 to read
  0 in every ``STATUS`` check.
* ``QUEUE_VERTICES`` (67) is the number of vertices that the block takes
  with no slot resident before ``vtx_ready`` falls.
* ``ID_EXPECTED`` is 0x444D4C01.

Every test of the locked bench still runs in the twelve runs of
``deriv/lite/design.json``, which are those of release 2.4. The hunks below
change a test's numbers or add a check.

.. list-table::
   :header-rows: 1

   * - test
     - change
     - reason
   * - ``workload``
     - the resident window holds one round of three patches, not six
     - a fourth patch would wait for a slot that nothing frees while the
       vertices are held back
   * - ``slot_churn``
     - the first round sends five descriptors with the vertices held, not
       seven, and checks the ports (below)
     - as for the workload, and this is where the slot count is checked
   * - ``flush``
     - the case that flushes every slot alone loops over three slots, and a
       new case flushes three resident slots (below)
     - three slots, and the reserved mask bits
   * - ``backpressure``
     - a new first step fills the queue behind a slot that stays FILLING
       (below)
     - the queue depth
   * - ``lost_patches``
     - the slot after the culled descriptors is 4 mod 3 = 1, not 4, and the
       retire while requesting starts after the slot's 8th request, not its
       16th
     - three slots, and a case that the fill limit could leave unmade
       (below)
   * - ``status_phase``
     - the malformed descriptor is held while three slots are live, not six
     - three slots

With every slot live and the vertices held, ``slot_churn`` offers two more
descriptors. It fails unless exactly four are accepted, ``desc_ready`` is low
100 cycles after the fills have stopped, the fourth descriptor has made no
fill request, and ``STATUS`` reads 0b000111 in bits 11:6. The vertices are
then let go and the churn of 40 patches follows as before. This also
covers, for this one case, that
``desc_ready`` is low while a complete descriptor is held, which the locked
bench lists as not covered.

The new case of ``flush`` fills three slots with their vertices held and
writes ``FLUSH`` with bits 5:3 alone. No fill request may follow in 200
cycles, and ``STATUS`` must be unchanged. A write of 0x3F must then refill
each slot exactly once, and the vertices must read the new content. The
model now marks the slots of one write in allocation order, the order in
which the block serves them. The locked bench never named more than one
live slot in a write, so nothing else changes.

``backpressure`` first sends a patch of about 290 vertices, offered every
cycle, with the fill responses held, so that its slot stays FILLING and no
other slot is live. ``vtx_ready`` must first fall after exactly 67
vertices, and no further vertex may be taken while it stays low for 200
cycles. The responses are then let go and the test goes on as before.

The retire in ``lost_patches`` must leave exactly one request of the old
sequence on the edge after the stop edge. Since release 2.4 holds 16
requests outstanding, a slot's requests follow the responses from about its
28th request, and an edge may then carry none. The retiring vertex came
after the 16th request and the stop fell at about the 24th, so the case was
sometimes not made. In sign-off's bench check of ``dms-lite`` (Verilator,
seed 1) the run ``lost_patches`` failed with ``bench: retire case not made, 24 requests at the
stop, 1 held, 0 at the next edge``. Release 2.4's bench has the same
weakness: the executable of sign-off's last bench check of ``dms-eco2``
misses the case at seed 63 of seeds 1 to 100, though not at seed 1, which
sign-off runs. With the
vertex after the 8th request the stop falls at the 14th or 15th request
(seeds 1 to 60 in the simulator) and all 100 Verilator seeds pass.

The workload test has none of the checks that fail with six slots. It passes
on release 2.4's RTL at seeds 1 to 10 in the simulator, so that release 2.4
can be measured on the same stimulus. ``fill_limit`` passes there too.

Self-test
~~~~~~~~~

``make lite-bench-selftest`` runs the patched bench on release 2.4's RTL
with its macro models, under ``build/lite/selftest``. Each of the three
tests must fail on its own line, and ``backpressure`` on nothing else:

.. list-table::
   :header-rows: 1

   * - test
     - error on release 2.4's RTL
   * - ``slot_churn``
     - ``5 descriptors accepted with every slot live and the vertices held,
       expected 4``
   * - ``backpressure``
     - ``vtx_ready fell after 131 vertices with no slot resident and 131
       were taken, expected 67``
   * - ``apb_regs``
     - ``ID reads 444d5302, expected 444d4c01``

The target passed. With release 2.4's own bench in place of the patch it
failed, since that bench passed all three tests on release 2.4's RTL.

The reserved fields were each seen to fail once on a copy of the dms-lite
RTL with one change:

.. list-table::
   :header-rows: 1

   * - change to the RTL copy
     - failing test and check
   * - ``FLUSH`` bits 5:3 ORed into the slot mask (``dms_apb_regs``)
     - ``flush``: ``a flush of the reserved mask bits 38 requested 109
       fills``. Release 2.4's ``flush`` test failed on this copy only as it
       fails on the unchanged dms-lite RTL, at its own count of six slots.
   * - ``STATUS`` bits 11:9 repeating the live bits (``dms_apb_regs``)
     - ``slot_churn``, ``flush`` and ``apb_regs`` on ``STATUS``, for example
       ``every slot live and a descriptor held: STATUS 00000fc0, expected
       000001c0``

Results
~~~~~~~

On the dms-lite RTL all twelve runs passed at seeds 1 to 10 in the
simulator (120 of 120), and each of the 19 tests alone passed at seed 1.
Sign-off's design and bench checks (``signoff run signoff/dms_lite.toml
--only design,bench``) passed 16 of 16 items. The bench check took 56 s,
most of it the Verilator build. Its executable passed all twelve runs at
seeds 1 to 20 (240 of 240). ``make lite-bench`` passed 12 of 12 runs at
seed 1, in about 6 s.

``make lite-fill-time`` gave these figures at seed 1, in the simulator:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.4
     - dms-lite
   * - fill time, R = 10 cycles (``fill_limit``)
     - 165
     - 165
   * - fill time, R = 30 cycles (``fill_limit``)
     - 189
     - 189
   * - workload cycles
     - 10,883
     - 10,892
   * - ``resident_vertices``
     - 848
     - 848
   * - ``resident_cycles``
     - 848
     - 848
   * - ``resident_latency_cycles``
     - 18
     - 18

Sign-off's Verilator run of the workload gave 845 resident vertices in 845
cycles, a latency of 18 cycles and 10,864 cycles in all. Throughput and
latency meet the goals of 0.99 and 20 cycles.

Not covered
~~~~~~~~~~~

* The slot count is checked at the ports in one case only, every slot live
  with the vertices held. Elsewhere it shows through the ``live`` bits and
  the flush masks that the model predicts.
* 67 is the count that the bench measured on the dms-lite RTL, and the same
  count was measured apart from the bench. The interface states it
  (:doc:`interface`, The derivative).
* Sign-off's mutant check of the level leaves mutant 14 alive, the
  corner-level clamp bit that earlier levels number 15 and that
  ``tests/proofs`` proves equal at the ports on release 1.0's RTL. The proof
  was not run on the level's RTL.

Release 2.6: the mended crossing and bias rule
----------------------------------------------

Release 2.6 changes the RTL of every level in two places
(:doc:`specification`, Clocks, resets and modes, and Sampling and the shared
edge). The bias, flush and clear requests from the APB side are levels with a
four-phase handshake, so the APB reset, which can only lower a request,
makes none of its own. A pending bias is applied as a descriptor with
``first`` set completes, so no wait for a live slot can hang the input stage.
The locked bench is unchanged and passes on every level. Its model applies a
pending bias at the first descriptor with ``first`` set, as the RTL now
does, and times no hold of that descriptor.

Directed tests
~~~~~~~~~~~~~~

``tests/cases/reset_cases_tb.sv`` is a testbench of its own, written from the
interface, with the reference model's heights and levels. ``make
reset-cases`` runs it on release 1.0's RTL and ``make reset-cases-eco1`` to
``reset-cases-lite`` on the five other levels with RTL of their own, each at
its core clock. Every wait is bounded, so a hang fails.

.. list-table::
   :header-rows: 1

   * - test
     - case
     - before the mend (release 1.0's sources)
   * - ``apb_reset_bias``
     - 12 rounds: bias 3 applied, then ``presetn`` held 5 to 7 ``pclk``
       periods while a first patch, well formed only at bias 3, and its
       vertices enter an empty block. The results are at bias 3, and
       ``STATUS`` reads bias 3 with ``bias_pending`` 16 ``pclk`` cycles
       after the release.
     - fails in rounds 2, 5, 8 and 10: ``STATUS 0812`` and results at bias 0
       with ``malformed``
   * - ``apb_reset_after_core_reset``
     - ``rst_n`` for 8 ``clk`` cycles, then ``presetn`` 1.25 to 14 ns after
       ``rst_n`` rises, for 8 ``pclk`` periods. ``desc_ready`` stays low
       until the APB side has sent its bias, which the core applies at once.
     - fails in rounds 2, 4, 6, 8 and 10: ``desc_ready`` high while
       ``presetn`` is low
   * - ``apb_reset_no_request``
     - APB resets after ``FLUSH``, ``STATUS`` and bias writes, in every state
       of each handshake. Each request that the core takes (``bias_valid``,
       ``flush_valid``, a nonzero ``clear``) must follow a send of the APB
       side within 20 ns; slots are not fetched again and sticky flags
       stay set.
     - fails in every round but one: the core takes a flush or bias that no
       send made
   * - ``culled_first_held``
     - patch A with its last vertex lost, a bias write, a culled first
       descriptor C, then patch B. B is accepted and sampled at the new
       bias, and its first result has ``lost``.
     - fails: no beat of B is accepted in 20,000 cycles
   * - ``lost_first_held``
     - the same with C not culled and none of its vertices sent
     - fails as ``culled_first_held``

``make reset-cases-selftest`` runs the five tests on copies of release 1.0's
and 1.1's sources with ``tests/cases/handshake_before_1_0.patch`` and
``handshake_before_1_1.patch``, which restore the toggles and the held first
descriptor, and passes only if each test fails there with the error of its
case: 10 of 10 did. Each level's run takes about 2 s. CI runs both.

A zero-delay simulation cannot show the fault of case C of the APB reset,
where a toggle and its mask take the reset on different edges. The pairing of
sends and takes in ``apb_reset_no_request`` judges it inside the design
instead: on the old RTL the core takes requests that no send made in every
round but one, and on a probe of the mended RTL whose APB reset raises
``bias_req`` or ``flush_req`` it failed 9 and 18 times.

Proofs
~~~~~~

The status proofs of release 1.1's crossing, with the clear carried by a
level, were run again: ``proof-status-clear`` and its self-test,
``proof-status-reach``, ``proof-status-bound`` and its self-test passed as
before. ``proof-bias-powerup`` counts a send and a drop as rises of the
request. It passes with the interface's power-up order, and
``proof-bias-powerup-short`` passes with a hold of one ``pclk`` edge and no
``clk`` edge, where the old toggles failed. Its self-test therefore runs the
short hold on a copy whose APB reset raises the bias request, and fails in
step 4.

Not covered
~~~~~~~~~~~

* The directed tests run one fixed stimulus each. The handshake states met
  at an APB reset were counted on a probe at 0.952 ns only.
* ``apb_reset_after_core_reset`` judges that the APB side has sent its bias
  from the internal ``bias_send``, not at the ports.
* The take window of 20 ns in ``apb_reset_no_request`` is the bench's own
  figure; the interface gives no take latency.
* A clear with mask 0 is not visible at ``clear``, so a phantom clear of the
  old RTL shows only through its bias and flush requests.
* The send of a flush or clear mask only in the write's access phase
  (:doc:`design_review`, RH-3) is covered by no test of the project. Its case
  needs flops that take the APB reset on different edges, which a zero-delay
  simulation cannot give; the review's probe with such flops and an
  asynchronous requester showed it.
