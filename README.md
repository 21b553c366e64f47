# Procyon-DMS

Procyon-DMS is the displacement-map sampler of one graphics cluster. It takes
patch descriptors and tessellated vertices, loads each patch's texel windows
into eight SRAM banks over its fill channel, and returns one bicubic
B-spline-filtered height for every vertex, so that patches that share an edge
return bit-identical heights along it. It is built flat in ASAP7 at 1.05 GHz
on a seven-layer stack (M1 to M7).

![cells of ECO 1 on the layout](doc/pictures/eco1_cells.png)

The placement of release 1.1 (run E2), drawn by `eco/eco1/picture.py` from
the final DEF (`make eco1-picture`): the eight banks in four mirrored pairs
on the north edge and the two vertex-queue macros in the south-west (blue),
the cells of release 1.0 (grey), and the 219 cells that ECO 1 added (red).
`doc/pictures/route.png` shows the routed layout of release 1.0 (run W7) and
`doc/pictures/place.png` the placement of run P1.

## Status

Release 1.1 is release 1.0 with ECO 1 (`doc/eco1.rst`): a write to `STATUS`
clears the sticky flags that its bits 5:2 name, while traffic runs. The ECO
is a script on release 1.0's routed database, which make rebuilds from the
unchanged RTL and scripts. Both layouts are **signed off** at the
specification's targets.

- Release 1.1, `dms-eco1`: on a clean clone of commit da2595f (run E3,
  record `runs/r9_release_1_1.rst`), `make signoff` gave
  `SIGNOFF PASS dms-eco1: 30 passed` over both modes at SS, TT and FF, with
  the record check at 21 of 21 against run E2 (`runs/r8_eco1.rst`), with
  the frozen check holding the ECO to release 1.0's ports, pins, pin order,
  outline, placement and clock tree, the goals at 6 of 6 (no start cell
  moved, 219 cells added and 34 removed against bounds of 300 and 45, and
  the outline), and the committed views of `views/eco1/` held to the layout.
  The own checks passed all 134 items on the ECO's layout, and
  `make eco1-equivalence` proved its netlist equal to the synthesis of the
  patched RTL.
- Release 1.0, `dms`: `make record` on commit 3559d79 (run W7,
  `runs/r6_hold_margin_12.rst`) gave `SIGNOFF PASS dms: 29 passed`, a
  clean clone of 33ffc97 repeated it (run W8, `runs/r7_release_1_0.rst`),
  and so did the same run E3, with a DEF byte-identical to W7's and the own
  checks at 134 of 134.

`signoff/pending` is empty. The RTL of release 1.0 is frozen at commit b3ccbe4
with one later change, commit ceb8e71, which lets three assertions judge only
after a reset and leaves the synthesized netlist the same text. ECO 1's RTL
and bench changes are the patches in `eco/eco1/`, which make applies to
copies under `build/eco1/src`. Sign-off's timing is flat timing, because the
design is one level. Figures are from E3 unless a row says otherwise, and
from W7 in the column for 1.0. E3 repeated E2's layout byte for byte and its
recorded figures.

| target | specification | release 1.1 (E3) | release 1.0 (W7) |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 0.952 ns, setup slack >= 0; ECO: >= +40 ps | +52.0 ps, worst over modes and corners | +51.5 ps |
| hold and removal at every corner | >= 0; ECO: >= +10 ps at FF in both modes | +10.9 ps at FF in both modes (scan path into `u_tile_loader`); +21.3 ps at SS, +14.0 ps at TT | +10.8 ps |
| throughput while resident | >= 0.99 of one vertex a cycle | 1698 vertices in 1698 cycles (1.00) | 1.00 |
| latency, resident slot | <= 20 cycles | 18 cycles | 18 |
| outline | die area <= 26,019 um2 (goal), about 2:1 at 52% | die 226.206 x 115.020 um (26,018 um2), core 221.886 x 110.700 um, unchanged by the ECO | the same, fixed at RTL freeze |
| ECO size | no start cell moved; cells added and removed within the ECO's goals | 0 moved, 219 added (<= 300), 34 removed (<= 45), 15 resized | not applicable |
| routing | M1 to M7, no overflow, no violation | 0 violations, 0 opens and shorts, 330 mm of signal wire | 327 mm |
| static IR drop | <= 2.5% per rail | 1.44% VDD (10.1 mV), 1.40% VSS | 1.44%, 1.40% |
| power, workload at 0.952 ns | reported | 80.0 mW at TT (macros as estimates) | 80.0 mW |
| port register skew | clk within 47.6 ps at each corner | 20.6 ps at SS | 20.7 ps |
| SLVT share | <= 25% of cells | 6.0% | 6.1% |
| M6 / M7 grid tracks | <= 20% / <= 25% | 16.0% / 12.9% | the same |
| GDS above M7 | none | none | none |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | the same |
| mutants | survivors get better tests | 29 of 30 caught over all modules, 20 of 20 in control logic; mutant 15 proved equal at the ports | 29 of 30, 20 of 20 |
| cells as placed | about 50,000 | 47,814 standard cells and 4,862 taps, without fill | 47,629 |

Closed: the RTL and bench of both releases, the flow to GDS and ECO 1 on
its routed database, setup, hold and removal at every mode and corner,
crossings with the clear request of 1.1, the clock trees, routing, DRC and
LVS as sign-off runs them, gate-level simulation, equivalence of both
layouts' netlists, parasitics, electrical limits, power, IR drop, the
outline goal, the ECO's goals and frozen check, every own check
(`doc/checks.rst`) on both layouts, the benches from random initial values
in CI, mutant 103 of the ECO's sign-off run E2 (killed in E3 by the bench's
check of the least age of a snapshot), the ECO review's five cases (`doc/design_review.rst`), and the
hand-off bundles of both releases (`make handoff`, `make handoff-1.0`,
`doc/integration.rst`) with their committed views.

Open:

- Sign-off's mutants check still lists mutant 15 (a corner-level clamp bit)
  as a survivor, on both releases. It is equal to the RTL at the ports: `make
  proof-corner-clamp` proves the faulted units equal to the originals at
  their outputs, under four assumptions written in `doc/verification.rst`,
  and CI runs the proof and its self-test. No test can kill it.
- The bench of 1.1 found five of 34 faults placed by hand alive; two change
  only outcomes that the interface leaves free, and the others look
  unreachable from the ports (`doc/verification.rst`, Release 1.1).
- The bench's stop-edge check is loose for a flush (its limit is the end of
  the `FLUSH` write, several `clk` cycles after the core takes the mask),
  and checks the retire limit only when the retiring vertex reaches a free
  head (`doc/verification.rst`, Not covered).
- CI runs the bench tests at seeds 1 to 10 from random initial values, for
  each release, in a two-state mode that the simulator's release marks as a
  trial, in which the bench's own variables are not drawn at random.
  Runs in Verilator, where they are, were made by hand only.
- Sign-off's DRC deck runs on a sample of 56 of 276 windows, and its LVS
  traces metal to cell pins with no device extraction, since the kit has no
  LVS deck. The SRAM macros have typical timing views only, so their paths,
  power and IR drop are estimates.
- The kit has no layout for the SRAM macros, so the hand-off GDS holds them
  as empty cells of their names, for the top to merge.
- The Liberty views are timed on the flow's extraction, not sign-off's, and
  cover the functional mode only. Their arcs differ from sign-off's
  extraction by at most 8.0 ps for release 1.0 (W7, `make views-compare`)
  and 7.8 ps for 1.1 (E2, `make views-compare-1.1`). In both, the early
  clock-to-output of `fill_rsp_ready` reads later than on sign-off's
  extraction (3.3 ps at FF in 1.1), which is optimistic for hold at the top.
- The integration SDC gives output budgets without the clock reconvergence
  credit that the project's SDC gets from its reference register (up to
  31.3 ps at SS), so output slack reads lower with it.
- The block leaves 4.9 to 6.9 ps of hold at FF for flat timing at the top,
  after an allowance of 4 to 6 ps that has not been measured on this block.
- The router's timer reads output budgets 9 to 29 ps and some full-adder
  arcs up to 16 ps lower than sign-off's (`runs/r4_path_classes.rst`).
  Margins are judged on sign-off's figures.

`runs/signoff.csv` holds the figures of W7 for `dms` and of E2 for
`dms-eco1`. It is written by `make record` (`make signoff` with
`signoff run --record`) after a change that moves the figures, and
committed; `make signoff` and CI only compare with it, since sign-off refuses
to record in CI.

Tools: synthesis, layout, simulation and equivalence tools are named in
`tools/README.rst`; sign-off is the machine's `signoff` command (1.6d),
which the project needs and which alone decides what is signed off.

Runs are listed in `runs/README.rst`, each with its record.

## Release 1.1

Release 1.1 is commit da2595f, tagged `v1.1`: release 1.0 with ECO 1. Its
figures come from run E3 (`runs/r9_release_1_1.rst`): a clean clone of that
commit with an empty `build/`, where `make signoff` gave
`SIGNOFF PASS dms: 29 passed` and `SIGNOFF PASS dms-eco1: 30 passed`, each
with its record check, the own checks passed 134 items on each layout, and
`make handoff` built the 1.1 bundle of 59 files with the verdict PASS. The
ECO's layout is E2's, byte for byte in the DEF, and release 1.0's is W7's.
Judged with the release bars in a checkout of the same commit beside the
locked limits, with E3's build, the layouts gave
`SIGNOFF PASS dms: 30 passed` and `SIGNOFF PASS dms-eco1: 31 passed`, the
lock check among them.

Closed in the release: ECO 1 as a script on release 1.0's routed database
(`doc/eco1.rst`), with no start cell moved, full scan kept, hold repaired for
scan shift, and the netlist proved equal to the patched synthesis; the
specification of the clear, its review cases EC-1 to EC-5 and their tests;
the margins of release 1.0 (setup +52.0 ps, hold +10.9 ps at FF in both
modes); the views of 1.1 held to the layout, and the bundle of 1.1. Open in
the release: the items of the Open list above, which are release 1.0's
except the five hand-placed faults of the 1.1 bench that no port check can
reach.

To build release 1.1's hand-off bundle from a checkout:

    make signoff     # both layouts, views, both whole sign-off runs, own checks
    make handoff     # build/handoff_1.1 with its MANIFEST

## Release 1.0

Release 1.0 is commit 33ffc97, tagged `v1.0`. Its figures come from run W8
(`runs/r7_release_1_0.rst`): a clean clone of that commit with an empty
`build/`, where `bash .ci/run` passed all 15 steps in 18.7 minutes,
`make signoff` gave `SIGNOFF PASS dms: 29 passed` with the record check
against W7's figures, the own checks passed 134 items, and `make handoff`
built the bundle of 59 files. The layout is W7's, byte for byte in the DEF.
Judged with the release bars (`signoff run signoff/dms.toml --release`) in
the project's checkout, the same layout gave `SIGNOFF PASS dms: 30 passed`,
the lock check among them. From later commits, make still rebuilds this
layout unchanged, and `make handoff-1.0` builds its bundle into
`build/handoff`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `dms`, package `dms_pkg` |
| `tb/` | the self-checking testbench, its reference model, and our own models of the kit's macros and clock-gate cell |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the seven-layer platform script, the flow settings and the floorplan, grid, pin, scan and placement hooks, and the pin order |
| `scripts/` | CI, the own checks, pictures, the path-class report, the hand-off bundle, the integration constraints and the pin table |
| `tests/` | cases for the own checks' self-tests, and the proof of mutant 15 (`tests/proofs/`) |
| `eco/eco1/` | ECO 1 of release 1.1: the RTL and bench patches, the change list, the script on the routed database, its make include and picture |
| `views/` | the abstract and the SS, TT and FF timing views of release 1.0, generated by `make views`, and those of 1.1 in `views/eco1/` (`make views-eco1`), each held to its layout by sign-off |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `signoff/` | the sign-off configurations of both releases (`dms.toml`, `dms_eco1.toml`) and the specification's limits |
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
GDS (`make final`), the whole sign-off of release 1.0 with its own checks
(`make signoff-release`), its bundle (`make handoff-1.0`), and the
self-tests of the own checks, the integration constraints and the pin
table. For ECO 1 it then runs the patched bench from random initial values
(`make eco1-bench-random`), the patched synthesis, the ECO on the routed
database (`make eco1-final`), the ECO's equivalence proof and its self-test,
and sign-off's lock, design and bench checks of `dms-eco1`
(`make eco1-signoff-ci`). Both whole sign-off runs do not fit CI's 20
minutes, so the whole run of `dms-eco1`, its own checks and the bundle of
1.1 run in `make signoff` and `make handoff`, outside CI. CI fails unless
release 1.0's whole sign-off run ends in SIGNOFF PASS or OPEN, every own
check passes, its bundle is complete and every ECO step passes. On a clean
clone of commit d18ba1e it passed all 21 steps in 21.8 minutes, the whole
sign-off run of release 1.0 taking 12.2 of them. On 097a0d9 it had failed
one step, the self-test of the integration constraints, on a broken pipe
(exit 141) when `head` closed the output of `grep` under `pipefail`; the
self-test now reads with `grep -m`. Before ECO 1 it took 18.7 minutes on a
clean clone of commit 33ffc97 (15 steps, run W8).

`make signoff` does the following for release 1.0 (`make signoff-release`)
and then for release 1.1 (`make signoff-eco1`). It rebuilds the layout where
its inputs changed, writes the timing views and abstract (`make views`,
`make views-eco1`), runs `signoff run signoff/dms.toml` or
`signoff/dms_eco1.toml` whole in both modes at every corner (its record
check compares the main figures with `runs/signoff.csv`, and its rebuilt
check the committed views with the ones just written), and then the own
checks on that routed layout. `make record` is the same run with
`--record`. After a change of a layout, copy its built views into `views/`
or `views/eco1/` and run `make record`.

`make handoff`, after `make signoff`, builds the bundle of release 1.1 for
chip integration in `build/handoff_1.1`, and `make handoff-1.0` that of
release 1.0 in `build/handoff`: GDS, abstract, timing views, netlist, scan chains,
sign-off's parasitics and reports, the integration SDC of each mode and
corner with plain port budgets (`make handoff-constraints`, checked port by
port against the project's SDC), and the pin table (`make handoff-pins`,
checked against the pin plan and the committed `doc/pin_order.rst`). Its
`MANIFEST` names each file, where it comes from, the commit and the sign-off
verdict, and the target fails when an item is missing or the sign-off run
did not pass (`doc/integration.rst`, Hand-off views).

ECO 1's own targets are `make eco1-sources`, `make eco1-synth`,
`make eco1-final`, `make eco1-equivalence`, `make eco1-bench-random`,
`make eco1-picture` and `make views-diff-1.1` (`doc/eco1.rst`).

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
