# Procyon-DMS

Procyon-DMS is the displacement-map sampler of one graphics cluster. It takes
patch descriptors and tessellated vertices, loads each patch's texel windows
into eight SRAM banks over its fill channel, and returns one bicubic
B-spline-filtered height for every vertex, so that patches that share an edge
return bit-identical heights along it. It is built flat in ASAP7 at 1.05 GHz
on a seven-layer stack (M1 to M7).

![routed layout](doc/pictures/route.png)

The routed layout of run W7, drawn by `scripts/pictures.tcl`
from the final DEF (`make pictures`): the eight banks in four mirrored pairs
on the north edge, the two vertex-queue macros in the south-west, and all
wide buses on the south edge. `doc/pictures/place.png` shows the placement
of run P1.

## Status

The design is **signed off** at the specification's targets. `make record`
on commit 3559d79 (run W7, record `runs/r6_hold_margin_12.rst`) built the
layout from RTL to GDS and the timing views, and returned
`SIGNOFF PASS dms: 29 passed` over both modes (`func`, `shift`) at the SS,
TT and FF corners, with the committed views held to the layout (rebuilt) and
the three goals met, the outline among them. The project's own checks on the
routed layout passed all 134 of their items. `signoff/pending` is empty.
W7's layout is W6's (`runs/r3_hold_margin.rst`) with the ECO's hold margin
raised from 8 to 12 ps for flat timing at the cluster top: 44 cells resized
and 344 buffers added. The RTL is frozen at commit b3ccbe4 with one later
change, commit ceb8e71, which lets three assertions judge only after a reset
and leaves the synthesized netlist the same text. The outline is fixed with
it (`doc/specification.rst`, Floorplan). Sign-off's timing is flat timing,
because the design is one level. Figures are from W7 unless a row says
otherwise.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 0.952 ns, setup slack >= 0 | +51.5 ps, worst over modes and corners | W7 |
| hold and removal at every corner | >= 0 | +10.8 ps (hold, FF, `scan_in[2]` into `u_vertex_queue`); fill inputs +15.0 ps at TT, +19.0 ps at SS; removal in shift +21.1 ps at FF | W7 |
| throughput while resident | >= 0.99 of one vertex a cycle | 1698 vertices in 1698 cycles (1.00) | W7, bench workload |
| latency, resident slot | <= 20 cycles | 18 cycles | W7, bench workload |
| outline | die area <= 26,019 um2 (goal), about 2:1 at 52% | die 226.206 x 115.020 um (26,018 um2), core 221.886 x 110.700 um (24,563 um2), 2.004, 52.00% at the start | W7, fixed at RTL freeze |
| routing | M1 to M7, no overflow, no violation | 0 overflow, 0 router violations, 0 opens and shorts, 327 mm of signal wire | W7 |
| static IR drop | <= 2.5% per rail | 1.44% VDD (10.1 mV), 1.40% VSS, fed at the M7 strap pins | W7 |
| power, workload at 0.952 ns | reported | 80.0 mW at TT (macros as estimates) | W7 |
| port register skew | clk within 47.6 ps at each corner | 20.7 ps at SS | W7 |
| SLVT share | <= 25% of cells | 6.1% | W7, own check |
| M6 / M7 grid tracks | <= 20% / <= 25% | 16.0% / 12.9% | W7, own check |
| GDS above M7 | none | none | W7, own check and sign-off's DRC and routing checks |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | W7 |
| mutants | survivors get better tests | 29 of 30 caught over all modules, 20 of 20 in control logic; mutant 15 proved equal at the ports | W7; `make proof-corner-clamp` |
| cells as placed | about 50,000 | 47,629 standard cells and 4,862 taps, without fill | W7, flow report |

Closed: the RTL and its bench, the flow to GDS, setup, hold and removal at
every mode and corner, crossings, the clock trees, routing, DRC and LVS as
sign-off runs them, gate-level simulation, equivalence of the layout
netlist, parasitics, electrical limits, power, IR drop, the outline goal,
every own check (`doc/checks.rst`), the bench from random initial values in
CI, mutant 93 (caught by the bench's check of the cycle at which a retire or
flush stops a slot's requests, `doc/interface.rst`), the hand-off bundle
(`make handoff`, `doc/integration.rst`) with the committed views in
`views/`, and the worst paths of each class (`runs/r4_path_classes.rst`).

Open:

- Sign-off's mutants check still lists mutant 15 (a corner-level clamp bit)
  as a survivor. It is equal to the RTL at the ports: `make
  proof-corner-clamp` proves the faulted units equal to the originals at
  their outputs, under four assumptions written in `doc/verification.rst`,
  and CI runs the proof and its self-test. No test can kill it.
- The bench's stop-edge check is loose for a flush (its limit is the end of
  the `FLUSH` write, several `clk` cycles after the core takes the mask),
  and checks the retire limit only when the retiring vertex reaches a free
  head (`doc/verification.rst`, Not covered).
- CI runs the twelve bench tests at seeds 1 to 10 from random initial
  values (120 runs), in a two-state mode that the simulator's release marks
  as a trial, in which the bench's own variables are not drawn at random.
  Runs in Verilator, where they are, were made by hand only.
- Sign-off's DRC deck runs on a sample of 56 of 276 windows, and its LVS
  traces metal to cell pins with no device extraction, since the kit has no
  LVS deck. The SRAM macros have typical timing views only, so their paths,
  power and IR drop are estimates.
- The kit has no layout for the SRAM macros, so the hand-off GDS holds them
  as empty cells of their names, for the top to merge.
- The Liberty views are timed on the flow's extraction, not sign-off's, and
  cover the functional mode only. Against sign-off's extraction their arcs
  differ by at most 8.0 ps (W7, `make views-compare`); the early
  clock-to-output of `fill_rsp_ready` reads 3.4 ps later at FF, which is
  optimistic for hold at the top (`runs/r5_handoff.rst`).
- The integration SDC gives output budgets without the clock reconvergence
  credit that the project's SDC gets from its reference register (up to
  31.3 ps at SS), so output slack reads lower with it.
- The block leaves 4.8 to 6.8 ps of hold at FF for flat timing at the top,
  after an allowance of 4 to 6 ps that has not been measured on this block.
- The router's timer reads output budgets 9 to 29 ps and some full-adder
  arcs up to 16 ps lower than sign-off's (`runs/r4_path_classes.rst`).
  Margins are judged on sign-off's figures.

`runs/signoff.csv` holds W7's figures. It is written by `make record`
(`make signoff` with `signoff run --record`) after a change that moves the
figures, and committed; `make signoff` and CI only compare with it, since
sign-off refuses to record in CI.

Tools: synthesis, layout, simulation and equivalence tools are named in
`tools/README.rst`; sign-off is the machine's `signoff` command (1.6d),
which the project needs and which alone decides what is signed off.

Runs are listed in `runs/README.rst`, each with its record.

## Release 1.0

Release 1.0 is commit 33ffc97, tagged `v1.0`. Its figures come from run W8
(`runs/r7_release_1_0.rst`): a clean clone of that commit with an empty
`build/`, where `bash .ci/run` passed all 15 steps in 18.7 minutes,
`make signoff` gave `SIGNOFF PASS dms: 29 passed` with the record check
against W7's figures, the own checks passed 134 items, and `make handoff`
built the bundle of 59 files. The layout is W7's, byte for byte in the DEF.
Judged with the release bars (`signoff run signoff/dms.toml --release`) in
the project's checkout, the same layout gave `SIGNOFF PASS dms: 30 passed`,
the lock check among them.

Closed in the release: every target in the table above, the outline goal,
the hand-off views held to the layout by sign-off, the integration
constraints and the pin table, mutant 93, the random-start runs, and the
worst paths by class. Open in the release, each with its figure and cause in
the Open list above: mutant 15, which sign-off still lists though it is
proved equal at the ports; the loose stop-edge check for a flush; random
starts in the simulator's trial two-state mode; DRC on a sample of windows and LVS
without devices; typical-only SRAM views and SRAM macros without layout; the
views' extraction (up to 8.0 ps against sign-off's); the integration SDC's
output budgets without the reconvergence credit; and the 4.8 to 6.8 ps of
hold left for flat timing at the top, on an allowance not measured here.

To build the hand-off bundle from a checkout:

    make signoff     # layout, views, the whole sign-off run, own checks
    make handoff     # build/handoff with its MANIFEST

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `dms`, package `dms_pkg` |
| `tb/` | the self-checking testbench, its reference model, and our own models of the kit's macros and clock-gate cell |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the seven-layer platform script, the flow settings and the floorplan, grid, pin, scan and placement hooks, and the pin order |
| `scripts/` | CI, the own checks, pictures, the path-class report, the hand-off bundle, the integration constraints and the pin table |
| `tests/` | cases for the own checks' self-tests, and the proof of mutant 15 (`tests/proofs/`) |
| `views/` | the abstract and the SS, TT and FF timing views, generated by `make views` and held to the layout by sign-off |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | the table of runs and their records |

## Building and testing

The project needs the installed `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.

The test command is `bash .ci/run`, which runs `make ci`: the bench from
random initial values (`make bench-random`), the proof of mutant 15 and its
self-test, synthesis, the flow through global placement, the floorplan
check and its self-test, equivalence of the placed netlist with the RTL and
its self-test, sign-off's early checks on the placed DEF, then the flow to
GDS (`make final`), `make signoff`, `make handoff`, and the self-tests of
the own checks, the integration constraints and the pin table. CI therefore
fails unless the whole sign-off run ends in SIGNOFF PASS or OPEN, every own
check passes and the hand-off bundle is complete. It took 18.7 minutes on a
clean clone of commit 33ffc97 (15 steps passed, SIGNOFF PASS with the record
compared, run W8), and 17.8 minutes on a clean clone of d9fb049, where
`make bench-random` ran all twelve tests (120 runs in 28 s).

`make signoff` rebuilds the layout where its inputs changed, writes the
timing views and abstract (`make views`), runs
`signoff run signoff/dms.toml` whole in both modes at every corner (its
record check compares the main figures with `runs/signoff.csv`, and its
rebuilt check the committed `views/` with the ones just written), and then
the own checks on the routed layout (`make own-checks` with the final DEF).
`make record` is the same run with `--record`. After a change of the layout,
copy `build/views/` into `views/` and run `make record`.

`make handoff`, after `make signoff`, builds the bundle for chip integration
in `build/handoff`: GDS, abstract, timing views, netlist, scan chains,
sign-off's parasitics and reports, the integration SDC of each mode and
corner with plain port budgets (`make handoff-constraints`, checked port by
port against the project's SDC), and the pin table (`make handoff-pins`,
checked against the pin plan and the committed `doc/pin_order.rst`). Its
`MANIFEST` names each file, where it comes from, the commit and the sign-off
verdict, and the target fails when an item is missing or the sign-off run
did not pass (`doc/integration.rst`, Hand-off views).

Other targets: `make synth`, `make place`, `make final` (routed GDS),
`make own-checks`, `make own-checks-selftest`, `make pictures`, `make tech`,
`make views-compare` (the views timed again on sign-off's extraction), and
`make path-classes`, which reports the worst setup paths at SS and hold
paths at FF of each path class in both modes on the final layout with a
sign-off run's parasitics (not part of CI).

Results go to `build/`, which is never committed. A stage runs again when the
content of its inputs changes, not their dates: it depends on stamps of its
scripts, settings, constraints and RTL under `build/stamps`, which are
rewritten only when a file's checksum changes, so a fresh checkout into a
kept `build/` redoes nothing.
