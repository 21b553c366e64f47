# Procyon-DMS

Procyon-DMS is the displacement-map sampler of one graphics cluster. It takes
patch descriptors and tessellated vertices, loads each patch's texel windows
into eight SRAM banks over its fill channel, and returns one bicubic
B-spline-filtered height for every vertex, so that patches that share an edge
return bit-identical heights along it. It is built flat in ASAP7 at 1.05 GHz
on a seven-layer stack (M1 to M7).

![routed layout](doc/pictures/route.png)

The routed layout of run W6, drawn by `scripts/pictures.tcl`
from the final DEF (`make pictures`): the eight banks in four mirrored pairs
on the north edge, the two vertex-queue macros in the south-west, and all
wide buses on the south edge. `doc/pictures/place.png` shows the placement
of run P1.

## Status

The design is **signed off** at the specification's targets. `make record`
on commit f361963 (run W6, record `runs/r3_hold_margin.rst`) built the
layout from RTL to GDS and returned `SIGNOFF PASS dms: 28 passed` over both
modes (`func`, `shift`) at the SS, TT and FF corners, and the project's own
checks on the routed layout passed all 134 of their items. `signoff/pending`
is empty. W6's layout is that of runs W4 and W5 (`runs/r2_signoff_pass.rst`)
with a hold ECO on the fill inputs: 14 cells resized, one buffer added, 27
nets routed again. The RTL is frozen at commit b3ccbe4, and the outline with
it (`doc/specification.rst`, Floorplan). Sign-off's timing is flat timing,
because the design is one level. Figures are from W6 unless a row says
otherwise.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 0.952 ns, setup slack >= 0 | +51.3 ps, worst over modes and corners | W6 |
| hold and removal at every corner | >= 0 | +8.0 ps (hold, FF, a scan path in `u_tile_loader`); fill inputs +10.9 ps at TT | W6 |
| throughput while resident | >= 0.99 of one vertex a cycle | 1698 vertices in 1698 cycles (1.00) | W6, bench workload |
| latency, resident slot | <= 20 cycles | 18 cycles | W6, bench workload |
| outline | about 2:1 at 52% | die 226.206 x 115.020 um (26,018 um2), core 221.886 x 110.700 um (24,563 um2), 2.004, 52.00% at the start | W6, fixed at RTL freeze |
| routing | M1 to M7, no overflow, no violation | 0 overflow, 0 router violations, 0 opens and shorts, 327 mm of signal wire | W6 |
| static IR drop | <= 2.5% per rail | 1.44% VDD (10.1 mV), 1.40% VSS, fed at the M7 strap pins | W6 |
| power, workload at 0.952 ns | reported | 80.0 mW at TT (macros as estimates) | W6 |
| port register skew | clk within 47.6 ps at each corner | 20.7 ps at SS | W6 |
| SLVT share | <= 25% of cells | 6.1% | W6, own check |
| M6 / M7 grid tracks | <= 20% / <= 25% | 16.0% / 12.9% | W6, own check |
| GDS above M7 | none | none | W6, own check and sign-off's DRC and routing checks |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | W6 |
| cells as placed | about 50,000 | 47,286 standard cells and 4,862 taps, without fill | W6, flow report |

Closed: the RTL and its bench, the flow to GDS, setup, hold and removal at
every mode and corner, crossings, the clock trees, routing, DRC and LVS as
sign-off runs them, gate-level simulation, equivalence of the layout
netlist, parasitics, electrical limits, power, IR drop, and every own check
(`doc/checks.rst`).

Open:

- The mutants check passes with two survivors, 15 (a clamp bit that only
  malformed patches reach) and 93 (one extra fill request in the cycle a
  stop takes effect, for which the interface gives no reference cycle).
  `doc/verification.rst` argues both, and no test kills them.
- CI's first step, `make bench-random`, runs five of the twelve bench tests
  at seeds 1 to 10 with the design started from random values, in a
  two-state mode that the simulator's release marks as a trial. All 50 runs
  pass since commit ceb8e71, which lets the sign-free digit assertions of
  `dms_row_lane` and `dms_vert_filter` and `sideband_matches_filter` in
  `dms` judge only after a clock edge in reset. Before it, 20 of 50 passed,
  and in Verilator 3 of 10 seeds stopped at time 0 on those assertions. The
  other seven tests run from random values only by hand, where all twelve
  pass at ten seeds in Verilator, at random values and at all ones
  (`doc/verification.rst`).
- Sign-off's DRC deck runs on a sample of 56 of 276 windows, and its LVS
  traces metal to cell pins with no device extraction, since the kit has no
  LVS deck. The SRAM macros have typical timing views only, so their paths,
  power and IR drop are estimates.

`runs/signoff.csv` holds W6's figures. It is written by `make record`
(`make signoff` with `signoff run --record`) after a change that moves the
figures, and committed; `make signoff` and CI only compare with it, since
sign-off refuses to record in CI.

Tools: synthesis, layout, simulation and equivalence tools are named in
`tools/README.rst`; sign-off is the machine's `signoff` command (1.6d),
which the project needs and which alone decides what is signed off.

Runs are listed in `runs/README.rst`, each with its record.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `dms`, package `dms_pkg` |
| `tb/` | the self-checking testbench, its reference model, and our own models of the kit's macros and clock-gate cell |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the seven-layer platform script, the flow settings and the floorplan, grid, pin, scan and placement hooks, and the pin order |
| `scripts/` | CI, the floorplan and placement checks, pictures, the integration constraints and pin table |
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
random initial values (`make bench-random`), synthesis, the flow through
global placement with its checks, the floorplan check and its
self-test, equivalence of the placed netlist with the RTL and its self-test,
sign-off's early checks on the placed DEF, then the flow to GDS
(`make final`), `make signoff` and the own checks' self-tests. CI therefore
fails unless the whole sign-off run ends in SIGNOFF PASS or OPEN and every
own check passes. It took 16.2 minutes on a clean clone of commit 6a8c911 (10 steps passed,
SIGNOFF PASS with the record compared).

`make signoff` rebuilds the layout where its inputs changed, writes the
timing views and abstract (`make views`), runs
`signoff run signoff/dms.toml` whole in both modes at every corner (its
record check compares the main figures with `runs/signoff.csv`, and its
rebuilt check the committed `views/` with the ones just written), and then
the own checks on the routed layout (`make own-checks` with the final DEF).
`make handoff` collects the views, layout, netlist and sign-off's
parasitics and reports of `build/signoff/dms` into `build/handoff` for chip
integration, with a manifest (`doc/integration.rst`, Hand-off views).
`make record` is the same run with `--record`. Other targets:
`make bench-random`, `make synth`, `make place`, `make final` (routed GDS), `make own-checks`,
`make own-checks-selftest`, `make pictures`, `make tech`, and for the chip
top `make handoff-constraints` (the SDC of each mode and corner with plain
port budgets, checked against the project SDC) and `make handoff-pins` (the
pin table `doc/pin_order.rst`, checked against the pin plan), each with a
`-selftest` target (`doc/integration.rst`).
`make path-classes`
reports the worst setup paths at SS and hold paths at FF of each path class
(bank reads, multiplies, ports, crossings and so on) in both modes, on the
final layout with the parasitics of a sign-off run in
`build/signoff/dms/parasitics`. It is not part of CI.
Results go to `build/`, which is never committed. A stage runs again when the
content of its inputs changes, not their dates: it depends on stamps of its
scripts, settings, constraints and RTL under `build/stamps`, which are
rewritten only when a file's checksum changes, so a fresh checkout into a
kept `build/` redoes nothing.
