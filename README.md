# Procyon-DMS

Procyon-DMS is the displacement-map sampler of one graphics cluster. It takes
patch descriptors and tessellated vertices, loads each patch's texel windows
into eight SRAM banks over its fill channel, and returns one bicubic
B-spline-filtered height for every vertex, so that patches that share an edge
return bit-identical heights along it. It is built flat in ASAP7 on a
seven-layer stack (M1 to M7), at 1.05 GHz in releases 1.0 and 1.1 and at
1.2 GHz in the grade of releases 2.0 and 2.1, its low-power revision,
release 2.2, that revision on a die a fifth smaller, release 2.3,
release 2.3 with a change made in its metal alone, release 2.4, and a
derivative of release 2.4 with three slots and smaller memories on a die a
fifth smaller again, release 2.5. Release 2.6 rebuilds all of them with a
mended APB crossing and LOD bias rule.

![routed layout of the derivative in release 2.6](doc/pictures/lite_route.png)

The routed layout of the derivative (run H2, release 2.6), drawn by
`scripts/pictures.tcl` from the final DEF (`make lite-picture`): the eight
128x64 banks in two rows of mirrored pairs east of the vertex queue, the two
64x64 queue macros on the west edge over the vertex pins, and the wide ports
on the south edge, on a die of 180.09 x 91.80 um.
`doc/pictures/lite_congestion.png` and `doc/pictures/lite_density.png` are
its placed design's congestion map and density on the build of 2.5 as
tagged, and `doc/pictures/lite_congestion_stacked.png` the map of the
stacked pairs, the arrangement that lost. The other pictures show the
builds as tagged. `doc/pictures/g12cr_route.png` shows release 2.3
and `doc/pictures/eco2_cells.png` the spare cells and wiring of ECO 2 on it
(release 2.4). `doc/pictures/g12cr_congestion.png`,
`doc/pictures/g12cr_density.png` and
`doc/pictures/g12cr_congestion_queue_east.png` are release 2.3's maps.
`doc/pictures/g12lp_route.png` shows release 2.2 on release 1.0's outline,
`doc/pictures/g12_route.png` the grade of releases 2.0 and 2.1,
`doc/pictures/eco1_cells.png` the cells of ECO 1 on the layout of release
1.1 and `doc/pictures/route.png` release 1.0's routing.

## Status

| release | design | clock | sign-off | layout run |
| --- | --- | --- | --- | --- |
| 2.6 | every level below rebuilt: the APB reset makes no request of its own, and a first descriptor no longer waits for the slots to drain | as below | **signed off**, `SIGNOFF PASS` for all seven levels (with `--release` in one `make signoff` on a clean clone, run H4) | H2 and H3 (release run H4) |
| 2.5 | `dms-lite`, release 2.4 with three slots, 128x64 banks and a 64-entry queue, on a die of at most 16,533 um2 | 0.833 ns | **signed off**, `SIGNOFF PASS` with `--release` in one `make signoff` | D2 (release run R25) |
| 2.4 | `dms-eco2`, release 2.3 with ECO 2 in metal: at most 16 fill requests outstanding, `ID` 0x444D5302 | 0.833 ns | **signed off**, `SIGNOFF PASS` with `--release` | M1 (release run R24) |
| 2.3 | `dms-g12-cr`, release 2.2 on a die of at most 20,814 um2, with spare cells | 0.833 ns | **signed off**, `SIGNOFF PASS` | C3 (release run C4) |
| 2.2 | `dms-g12-lp`, the grade with gated macro clocks, at most 76.0 mW | 0.833 ns | **signed off**, `SIGNOFF PASS` | L4 (release run L5) |
| 2.1 | `dms-g12`, the 1.2 GHz grade of 1.1 | 0.833 ns | **signed off**, `SIGNOFF PASS` | G2 (release run G4) |
| 2.0 | the same layout and RTL | 0.833 ns | **not signed off**: `SIGNOFF OPEN` on a bench defect, fixed in 2.1 | G2 |
| 1.1 | `dms-eco1`, release 1.0 with ECO 1 | 0.952 ns | **signed off**, `SIGNOFF PASS` | E2 |
| 1.0 | `dms` | 0.952 ns | **signed off**, `SIGNOFF PASS` | W7 |

The rows from 2.5 down are the builds as tagged `v1.0` to `v2.5`, which
carry the erratum below.

Release 2.6 mends three faults that every level carried
(`doc/integration.rst`, Erratum). The APB side's bias, flush and clear
requests were toggles that the APB reset changed, so an APB reset in
mid-traffic could make a request of its own, and at power-up the core could
take a bias that the APB side never sent. They are now levels with a
four-phase handshake, which the reset can only lower, and a flush or clear
mask is sent only in its write's access phase. A descriptor with `first`
set, held while a bias was pending until no slot was live, could hang the
block after a lost last vertex. The bias is now applied as the descriptor
completes. Each level keeps its release's ports, pins, outline, clocks and
`ID`. The change reaches every level's base layers, so releases 1.1 and 2.4
are laid out from their RTL on the settings of 1.0 and 2.3 and are no longer
ECOs in metal. The ECO scripts stay in `eco/` and run at commit 3f626ac.
Directed tests of each case (`make reset-cases`) pass on every level and
fail on the RTL of before. Sign-off gave `SIGNOFF PASS` for every level in
runs H2 and H3 (`runs/h1_mend.rst`). Run H4, a clean clone running `make
signoff` with `--release` as one command, gave it again, with every own and
landing check passed and 600 of 600 random starts for each level with RTL of
its own.

Release 2.5, level `dms-lite`, is release 2.4's function with three tile
slots in eight `fakeram7_128x64` banks and a 64-entry vertex queue in two
`fakeregfile_64x64` macros, with `ID` 0x444D4C01, on a die of
180.09 x 91.80 um (16,532 um2) against a goal of 16,533 um2, 80% of
release 2.3's. With no room for release 2.3's bank row, the banks stand in
two rows of side-by-side pairs east of the queue, chosen over stacked pairs
at global route (`doc/specification.rst`, The derivative with other
memories). Flow, constraints and checks take macro names, bank arrangement
and address width from each level's settings, and the released DEFs
rebuild byte for byte. On run D2 `signoff/dms_lite.toml` gave `SIGNOFF
PASS dms-lite: 31 passed`, setup +47.8 ps, hold +12.3 ps and 71.83 mW on
its workload of three resident patches.

Release 2.4 keeps the block to 16 outstanding fill requests, the most that
the cluster's fill responder holds for a client, and reads `ID` as
0x444D5302. Release 2.3's base layers are built, so the change is made in
its metal alone, with four of its spare cells (`doc/eco2.rst`): an AO22
that takes `inflight[5]` NOR `inflight[4]` into the request enable, and an
AO22, an inverter and a NAND2 that clear bit 0 and set bit 1 of the `ID`
read data. Only the patch's 11 nets are routed, on M2 to M4, with every
other net held as special wiring, and the masks M1 to M4 with V1 to V3
change. On run M1 `signoff/dms_eco2.toml` gave `SIGNOFF PASS dms-eco2:
31 passed` with no cell added, removed, moved or resized and 11 nets
rerouted, setup +40.3 ps, hold +12.1 ps and 73.04 mW. At the bench's
longest latency a slot fills in 189 cycles against 185, and the workload
took 2.1% more cycles.

Release 2.3 is release 2.2 on a die of 203.04 x 101.79 um (20,667 um2),
79.4% of the 26,018 um2 of releases 1.0 to 2.2, against a goal of
20,814 um2, with the same RTL, netlist, function, clocks, port budgets and
power bound. The core is 198.72 x 97.47 um, still near 2:1, so the bank row
fills its width and the starting utilization rises from 52.35% to 66.64%.
The pins keep their order and layers and are spaced anew, the vertex queue
stays under the vertex pins, 32 islands of spare cells lie below the bank
row and in its channels for a later change in metal only, and the register
tree sits behind one root buffer instead of three. On run C3
`signoff/dms_g12_cr.toml` gave `SIGNOFF PASS dms-g12-cr: 30 passed` at
74.21 mW, setup +41.3 ps and hold +11.6 ps, and its faults check killed the
five faults of the gated macro clocks.

Release 2.2 is the low-power revision of the grade: the same function,
heights, flags, cycle counts, ports, pins, outline and clock as release 2.1,
with the workload's power at TT cut from 91.24 to 73.93 mW against a bound of
76.0 mW. Each of the twelve macro clock pins has a clock gate of its own,
open only in a cycle with an access, and the banks are read only where a
footprint needs them. The macros' clock pins took 38.8 mW of release 2.1's
power and take 21.2 mW now. The register tree sits behind three root
buffers, so that the macro gates, hung ahead of it, lead the macros' pin
registers by 77 to 103 ps at FF against a bar of 32 ps, and the block's
insertion delay is 31 to 46 ps longer. `signoff/dms_g12_lp.toml` signs it
off against the locked `signoff/dms_g12_lp.limits.toml`, with the locked
bench of release 2.1.

Release 2.1 is release 2.0 signed off: the same RTL, layout, views and
figures, with the bench corrected and the interface's power-up order stated.
Release 2.0 was open on one bench run because ECO 1's bench patch applied
the interface's clear bound of four `clk` edges only near 0.952 ns and one
edge at any other period, so its `status_race` trials failed their own
stimulus check at 0.833 ns on any RTL. The patch now applies the bound at
0.833 ns as well. Runs from random starts also read `STATUS.bias_pending` as
1 after reset, because the bench released the core's reset before the APB
side's reset change to the bias handshake had passed the core's
synchronizer; the interface now states a power-up order that removes this,
a proof shows it, and the bench follows it. Releases 1.0, 1.1 and 2.0 carry
the case as an erratum (below). In run G4, a clean clone, `make signoff`
and `signoff run --release` give `SIGNOFF PASS` for `dms`, `dms-eco1` and
`dms-g12`, and the grade's bundle has the verdict PASS.

The table gives release 2.6's figures, from run H2 and, for `dms-eco1` and
`dms-g12-lp`, run H3 (`runs/h1_mend.rst`), all recorded in
`runs/signoff.csv`. The figures of the builds as tagged are in their run
records: D2 for 2.5 (`runs/d1_lite.rst`), M1 for 2.4 (`runs/m1_eco2.rst`),
C3 for 2.3 (`runs/c1_cost_reduced.rst`), L5 for 2.2
(`runs/l1_low_power.rst`), G4 for 2.1 (`runs/g4_release_2_1.rst`) and E3 and
W8 for 1.1 and 1.0 (`runs/r9_release_1_1.rst`, `runs/r7_release_1_0.rst`).

| target | specification | 2.5 `dms-lite` | 2.4 `dms-eco2` | 2.3 `dms-g12-cr` | 2.2 `dms-g12-lp` | 2.1 `dms-g12` | 1.1 `dms-eco1` | 1.0 `dms` |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 0.833 ns (2.x) and 0.952 ns (1.x), setup slack >= 0; grade: >= +15 ps | +22.0 ps | +39.4 ps | +29.3 ps | +25.4 ps | +37.5 ps | +49.5 ps | +36.2 ps |
| hold and removal at every corner | >= 0; grade: >= +10 ps at FF in both modes | +12.9 / +11.8 ps at FF (func / shift), +18.6 TT, +27.4 SS | +12.6 / +12.6, +16.8, +25.8 | +12.3 / +12.3, +18.7, +27.0 | +12.1 / +11.2, +18.8, +28.0 | +12.1 / +12.1, +19.0, +28.6 | +11.1 / +9.8, +14.7, +20.0 | +11.1 / +11.1, +16.8, +28.7 |
| throughput while resident | >= 0.99 of one vertex a cycle | 845 in 845 cycles | 1725 in 1725 | 1697 in 1697 | 1697 in 1697 | 1697 in 1697 | 1717 in 1717 | 1717 in 1717 |
| latency, resident slot | <= 20 cycles | 18 | 18 | 18 | 18 | 18 | 18 | 18 |
| outline | die area <= 26,019 um2; goals 20,814 (2.3, 2.4) and 16,533 um2 (2.5) | 180.09 x 91.80 um (16,532 um2) | 203.04 x 101.79 um (20,667 um2) | the same | 226.206 x 115.020 um (26,018 um2) | the same | the same | the same |
| ports and pin order | frozen against the release before | 2.4 | 2.3 | 2.2 | 2.1 | 1.1 | 1.0 | the pin plan |
| starting utilization | 52% (1.x); grade: <= 55%; with spares <= 70% | 62.43% | 66.67% | 66.66% | 52.40% | 52.18% | 52.12% | 52.06% |
| routing | M1 to M7, no violation | 0 violations, 309.3 mm | 0, 340.1 mm | 0, 357.4 mm | 0, 339.1 mm | 0, 333.6 mm | 0, 333.9 mm | 0, 329.0 mm |
| static IR drop, VDD / VSS | <= 2.5% per rail | 1.55% / 1.45% | 0.99% / 0.96% | 1.01% / 0.98% | 0.99% / 0.97% | 1.64% / 1.60% | 1.44% / 1.40% | 1.44% / 1.40% |
| power, workload at TT (macros as estimates) | reported; 2.2 to 2.5: at most 76.0 mW | 71.90 mW | 72.92 mW | 74.10 mW | 74.12 mW | 90.93 mW | 79.89 mW | 79.88 mW |
| port register skew at SS | 5% of the period (41.65 ps; 47.6 ps in 1.x) | 7.3 ps | 4.3 ps | 4.8 ps | 4.9 ps | 7.4 ps | 9.0 ps | 20.6 ps |
| SLVT share | <= 25% of cells | 13.0% | 8.5% | 12.3% | 12.4% | 7.6% | 6.2% | 3.1% |
| M6 / M7 grid tracks | <= 20% / <= 25% | 16.4% / 13.1% | 15.5% / 13.0% | 15.5% / 13.0% | 16.0% / 12.9% | 16.0% / 12.9% | 16.0% / 12.9% | 16.0% / 12.9% |
| GDS above M7 | none | none | none | none | none | none | none | none |
| bench | every run passes | 12 of 12 and both gate-level runs | the same | the same | the same | the same | the same | the same |
| random starts | (project) every run passes | 600 of 600, seeds 1 to 50 (H2) | 600 of 600 | 2.2's RTL | 600 of 600 | 600 of 600 | 600 of 600 | 600 of 600 |
| directed reset tests | (project) | 5 of 5 | 5 of 5 | 2.2's RTL | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 |
| coverage, lines / branches | 90% | 100% / 99.6% | 100% / 99.6% | 100% / 99.6% | 100% / 99.6% | 100% / 99.8% | 100% / 99.8% | 100% / 99.8% |
| mutants | survivors get better tests | 29 of 30 and 20 of 20 | the same | the same | the same | the same | the same | the same |
| cells as placed | about 50,000 | 45,852 | 49,113 | 50,507 | 49,452 | 47,905 | 47,871 | 47,732 |

The mutant that survives at every level is the corner-level clamp bit
(mutant 15, 14 on the derivative), proved equal at the ports on release
1.0's RTL (`make proof-corner-clamp`).

Closed in 2.6: the APB reset makes no bias, flush or clear request of its
own, with the requests as levels with a four-phase handshake and the masks
sent only in the write's access phase; a pending bias applied as a first
descriptor completes, so a culled or lost patch after a lost last vertex no
longer hangs the block; the interface, specification and integration notes
stating both, with the erratum of the builds as tagged; directed tests of
each case at the ports on the six levels with RTL of their own, which fail
on the RTL of before (`make reset-cases-selftest`, 10 of 10), in CI; the
crossing's proofs following the request levels, with the power-up proof
holding even with a hold of one `pclk` edge (`make
proof-bias-powerup-short`) and its self-test on an APB reset that raises
the request; the review of the change (RH-1 to RH-5 in
`doc/design_review.rst`); releases 1.1 and 2.4 laid out from their RTL with
the levels' flow stages; the closing settings that the new layouts needed
(the shift paths in every closing ECO, the grade's reset release lead, the
low-power grade's setup floor in its hold repair); sign-off of all seven
levels with their own and landing checks; the corrections of the interface
and integration notes on wait states after an APB reset, unnamed bits and
`ID` writes, `pclk` restart after a core reset, `bias_pending`, the age of a
`STATUS` read, the first `pclk` edges after `presetn`, a core reset during
a `FLUSH` write, the orphan rule, the loader's slot order, unsigned texels,
the fill limit of 16 and the vertices taken with `res_ready` low.

Closed in 2.5: the review of the derivative (RD-1 to RD-5 in
`doc/design_review.rst`); the RTL patch with three slots, 128x64 banks, a
64-entry queue and the flush and status fields sized from the slot count,
models of both macros, and the bench patch with the slot count, queue count
and `ID` as its own literals, failing release 2.4's RTL at all three
(`make lite-bench-selftest`); macro names, bank arrangement and address
width taken from each level's settings in the constraints, synthesis,
flow, checks and hand-off, with the released DEFs of W7, E2, G2, L4, C3
and M1 rebuilt byte for byte; the levels' flow-stage rules from one
template (`flow/stages.mk`); the outline of 324 rows and 3,255 sites,
16,532 um2; stacked pairs and two rows of pairs compared to detailed route
by congestion maps, pin access at the bank edges, worst paths by class and
wire, and the choice argued in `doc/specification.rst`; the floorplan
check holding two rows and failing the stacked placement (`make
lite-arrangement-selftest`); spare coverage along a path round the macros'
keep-outs (`--metric path`) with its cases, which supersedes the centre
distance for the new level; the bundle of 2.5 (`make handoff-2.5`) and its
integration notes; `make signoff` running the levels side by side and
reporting its wall time, run as one command on the tagged commit from a
clean clone (R25, 112 minutes, every level `SIGNOFF PASS` with
`--release`); ECO 1's status proofs and the low-power grade's
gate proofs and self-tests moved from CI to `make signoff`.

Closed in 2.4: the review of the metal-only change (RM-1 to RM-5 in
`doc/design_review.rst`); the RTL and bench patches, with the bench failing
release 2.3's RTL on the `ID` and on the limit (`make eco2-bench-selftest`)
and the fill time measured at two latencies on both RTLs; the patch derived
by function in release 2.3's own netlist by a generator, committed as
`eco/eco2/patch.txt` and held to it; the ECO stage from release 2.3's final
DEF with no repair, placement or fill, the trim of the cut pins' wiring,
the scratch session that holds every other net as special wiring, the
splice and the router's check of the whole result; sign-off's frozen table
of base layers and M5 to M7 with its goals; the touched paths before and
after; the changed masks from an own layer comparison with its self-test;
the spare list after the ECO with the coverage left; the bundle of 2.4
(`make handoff-2.4`) and its integration notes; the low-power grade's
floorplan figure traced (below); a failing-class self-test of the path
classes (`make path-classes-selftest`); CI with release 2.3's placement,
floorplan check, placed equivalence and spare coverage moved to `make
signoff` and the levels' source checks run side by side.

The low-power grade's floorplan check reads 52.31% at the start on its
placement and 52.35% on its routed layout, where run L4's figure came from.
The check takes each scan flop's size from the layout it reads, and repair
had resized 616 scan flops of the routed layout to SDFHx2 against 87 placed.
Both figures are right for their input.

Closed in 2.3: the review of the cost-reduced outline (RC-1 to RC-4 in
`doc/design_review.rst`); the die goal, 20,667 um2 on a core of
198.72 x 97.47 um with the floorplan check's 2:1 item unchanged; two places
of the vertex queue compared at global route by congestion maps, worst
paths and wire length, and the choice argued in `doc/specification.rst`;
32 islands of spare cells with the clock choice argued, named by the
floorplan and placement checks, a coverage check of every register's reach
(27.8 um at most against 30 um) with its failing case, and the spare list in
the bundle and in `views/g12cr/`; the root buffers set anew from the
measured leads (one, leads of 54 to 72 ps at FF), with the trade against
the scan input's setup recorded; the macro leads at TT; the grade's path
classes on its retimed registers, so that `make g12-path-classes`, `make
g12lp-path-classes` and `make g12cr-path-classes` pass; the worst
functional path of each class beside the scan input's, and why that input
is timed (`runs/c1_cost_reduced.rst`); the five faults of the gated macro
clocks in the level's fault list and sign-off's faults check; the bundle of
2.3 (`make handoff-2.3`) and its integration notes; CI with the level's
steps in place of the low-power grade's landing steps, which moved to
`make signoff`.

Closed in 2.2: the review of the power recovery (RP-1 to RP-5 in
`doc/design_review.rst`); the power split by group and each macro's duty
measured on release 2.1 (run L0) and the budget in `doc/specification.rst`;
a clock gate on each macro clock pin with its RTL check at the macro's own
enable pin, a proof that the texel store and the vertex queue give the
grade's outputs with gated clocks, and failing copies for both; banks read
only where the footprint needs them, with its RTL check and failing copy;
the clock-tree hooks for the gates, with defaults that leave the DEFs of
1.0, 1.1 and 2.1 byte for byte; the lead bar of 32 ps derived from the
macro inputs' hold, and the clock-skew check extended to all twelve macro
clock pins in both modes with a self-test below the bar; CI within its
20 minutes, with the released grade's synthesis, placement, equivalence and
early run moved to `make signoff`; the bundle of 2.2 (`make handoff-2.2`).

Closed in 2.1: the review of the grade's sign-off (RS-1 to RS-5 in
`doc/design_review.rst`); the clear bound in the interface at both clocks
and in ECO 1's bench patch, with a proof from the RTL and its self-test, and
the bench seen to fail a flag read on an RTL copy that clears early
(`make g12-bench-early-clear`); the bias taken at power-up traced to
register and edge (`doc/verification.rst`, Release 2.1), the power-up order
in `doc/interface.rst` and `doc/integration.rst`, its proof and self-test,
and the bench's power-up following it; the twelve runs of each level from
random starts at seeds 1 to 50 in `make signoff` with no listed miss; the
grade's bench, gate-level runs, coverage and mutants at 0.833 ns from the
plain configuration, whose pending rows, bench-period variable and 0.952 ns
description are gone; the one track of global-route overflow traced (an
iteration's figure, `make g12-grt-trace`); and the bundle of 2.1 with the
verdict PASS (`make handoff-2.1`). Releases 1.0 and 1.1 rebuild to their
DEFs byte for byte and sign off with the changed bench.

Open:

- Parts of release 2.6 read the same `ID` as the builds as tagged, so
  software cannot tell whether a part has the erratum.
- The send of a flush or clear mask only in the write's access phase
  (RH-3) has no test of its own: its case needs flops that take the APB
  reset on different edges, which no zero-delay simulation gives. The review's
  probe showed it. The directed reset tests run one fixed stimulus each, and
  judge the APB side's send of its bias from an internal signal.
- The ECO scripts of releases 1.1 and 2.4 (`eco/eco1/eco.tcl`, `cones.py`,
  `eco/eco2/derive_patch.py`, `splice.py`, `route.tcl`, `final.tcl`,
  `masks.mk`) are outside the build and CI and run at commit 3f626ac. On
  release 2.6's netlists the cone extraction and the patch generator fail.
- The bundles were built after `make signoff` by their own targets, as
  `make signoff` builds none (R25).
- The fill time is far below the plan's estimate of about 5 * (R + 3)
  cycles. The block takes a fill response about every second cycle, so a
  slot fills in about 160 + R cycles with or without the limit, which binds
  only from R of about 29 (`doc/interface.rst`, Fill channel).
- Spare coverage of releases 2.3 and 2.4 is judged by the Manhattan
  distance between centres. Measured by path round the macros' keep-outs on
  the build of 2.3 as tagged, 26 to 55 registers of each kind lay beyond
  30 um, in the column between the queue and the west edge (`make
  g12cr-spares-path`); it was not measured on release 2.6. Spare coverage
  judges distance, not free tracks.
- The hold margin at FF in scan shift is 9.8 ps on release 1.1, 11.2 ps on
  2.2 and 11.8 ps on 2.5 (run H2, H3), a little over the grade's bar of
  10 ps where it applies, and SLVT cells reach 13.0% on 2.5.
- The derivative's IR drop is 1.55% on VDD, worst at the low queue macro on
  the west edge, against 1.01% on release 2.3; the cause was not traced.
  Its power, 71.90 mW, is on its own workload of three resident patches;
  the build of 2.4 as tagged gave 72.36 mW on the same stimulus (`make
  lite-eco2-power`, not run on release 2.6).
- The derivative's bench patch changed the retire case of `lost_patches`,
  which release 2.4's fill limit could leave unmade. Release 2.4's bench
  has the same weakness: the executable of its last bench check misses the
  case at Verilator seed 63 of 1 to 100, though not at seed 1, which
  sign-off runs. `eco/eco2/tb.patch` is unchanged.
- The gate proof is on RTL with zero delays, with a bounded check beside
  its induction of eight cycles. The duty count compares totals, so alone
  it would pass a gate a cycle late (`doc/verification.rst`, Release 2.3).
  The plan's queue bypass was measured (20 of 5,399 vertices found the
  queue empty) and not built.
- The bench's clear bound acts at 0.952 and 0.833 ns only. At any other
  period it takes one edge, and `status_race` fails its stimulus check.
- The power-up proof covers power-up with each reset released once. Its
  value claim is weak at five `clk` edges a `pclk` period, and the effect of
  the builds' erratum on a descriptor accepted between the two bias arrivals
  comes from reasoning, not from a run.
- Of the five faults placed by hand in release 1.1's RTL that its bench
  missed, the busy test without the snapshot's valid and a clear that beats
  all four sets stay open. Both are reachable and change only outcomes that
  the interface leaves free; `make proof-status-clear` proves the clear rule
  on release 1.1 and on the first of them.
- Sign-off's mutants check still lists mutant 15 (a corner-level clamp bit)
  as a survivor in every release, numbered 14 on the derivative. It is equal to the RTL at the ports: `make
  proof-corner-clamp` proves the faulted units equal to the originals at
  their outputs, under four assumptions written in `doc/verification.rst`.
- The bench's stop-edge check is loose for a flush (its limit is the end of
  the `FLUSH` write), and checks the retire limit only when the retiring
  vertex reaches a free head (`doc/verification.rst`, Not covered).
- The random starts run in the simulator's two-state mode, which its release
  marks as a trial, and the bench's own variables are not drawn at random
  there. The Verilator runs with `--x-initial unique` (120 of 120 on the
  grade at 0.833 ns) were made by hand.
- Sign-off's DRC deck runs on a sample of 56 of 276 windows, and its LVS
  traces metal to cell pins with no device extraction, since the kit has no
  LVS deck. The SRAM macros have typical timing views only, so their paths,
  power and IR drop are estimates, and the kit has no layout for them, so
  the hand-off GDS holds them as empty cells of their names.
- The Liberty views are timed on the flow's extraction and cover the
  functional mode only. On the builds as tagged they differed from
  sign-off's extraction by at most 8.0 ps (1.0), 7.8 ps (1.1) and 4.5 ps
  (2.x, `make views-compare-2.0`), not measured on release 2.6, and
  some early clock-to-output arcs read later than on sign-off's extraction,
  which is optimistic for hold at the top.
- The integration SDC gives output budgets without the clock reconvergence
  credit that the project's SDC gets from its reference register (up to
  35.1 ps at SS in 2.x), so output slack reads lower with it.
- Each level keeps 9.8 to 12.9 ps of hold at FF (H2, H3), which leaves
  about 3.8 to 8.9 ps for flat timing at the top after an allowance of 4 to
  6 ps that has not been measured on this block.
- The router's timer reads output budgets and some full-adder arcs lower
  than sign-off's (`runs/r4_path_classes.rst`). Margins are judged on
  sign-off's figures.
- A change to a bench patch makes the grade's and ECO 1's synthesis run
  again, because their stages follow the patched source folder as a whole.
  The result is the same netlist.

## Erratum of the builds tagged v1.0 to v2.5

The builds of releases 1.0 to 2.5 as tagged (`v1.0` to `v2.5`) have three
faults, which release 2.6 mends in every level (`doc/integration.rst`,
Erratum). Parts made from them read the same `ID` as the mended ones.

- An APB reset in mid-traffic makes requests of its own. It reset each
  request toggle with its bus, and a toggle that stood at 1 changed, which
  the core took as a request: bias 0 while `presetn` was still low, a flush
  or clear with whatever mask the reset left, or, just after a core reset, a
  bias that raised `desc_ready` before the APB side had sent its own. The
  workaround is to assert `rst_n` with `presetn`, in the power-up order, and
  write `LOD_BIAS` again after it.
- A descriptor with `first` set, held while a bias was pending until no slot
  was live or draining, could hang the block when its patch was culled or
  lost after a patch whose last vertex was lost. Only `rst_n` freed it.
- At power-up, if the core left reset within about three `clk` edges of the
  APB registers' reset, the falling `bias_toggle` reached the core's unreset
  `bias_seen` outside reset, and the core took bias 0, which software never
  wrote, then held the stored bias as pending. The power-up order that the
  interface states from release 2.1 (both resets held together, with both
  clocks running, for at least four `pclk` and 20 `clk` edges) removes it.
  Release 2.6 keeps that order; its handshakes no longer need it (`make
  proof-bias-powerup-short`).

`make reset-cases-selftest` shows the first two on release 1.0's and 1.1's
sources as tagged.

`runs/signoff.csv` holds the figures of run H2 for `dms`, `dms-g12`,
`dms-g12-cr`, `dms-eco2` and `dms-lite`, and of run H3 for `dms-eco1` and
`dms-g12-lp`. It is written by `make record` (`make signoff` with `signoff
run --record`) after a change that moves the figures, and committed; `make
signoff` compares with it.

Tools: synthesis, layout, simulation and equivalence tools are named in
`tools/README.rst`; sign-off is the machine's `signoff` command (1.6d),
which the project needs and which alone decides what is signed off.

Runs are listed in `runs/README.rst`, each with its record.

## Release 2.6

Release 2.6 is every level of releases 1.0 to 2.5 rebuilt with the mended
APB crossing and bias rule (`doc/integration.rst`, Release 2.6 and
Erratum). Its layouts are runs H2 and H3 (`runs/h1_mend.rst`): `make
record` on commit dac2c84 gave `SIGNOFF PASS` for all seven levels, and
after release 1.1's scan settings and the low-power grade's closing were
mended, `make signoff-level-eco1 signoff-level-g12lp` with `--record` gave
it again for those two on commit f399f96, with the grade's bars of +15 ps
setup and +10 ps hold met by every level of the grade. The own checks
passed 172 to 181 items a level, with none failed, the final netlists of
the grade, the low-power grade, the cost-reduced outline and the derivative
were proved equal to their RTL, every landing check passed, and the random
starts passed 600 of 600 for each level with RTL of its own.

Release run H4 took a clean clone of commit fec997b with an empty
`build/` and ran `make signoff SIGNOFF_RECORD=--release` as one command,
112 minutes in all, with CI of the same commit beside it. Every level gave
`SIGNOFF PASS` with `--release`: `dms` (30 passed), `dms-eco1` (31),
`dms-g12` (31), `dms-g12-lp` (31), `dms-g12-cr` (32), `dms-eco2` (32) and
`dms-lite` (32). The own checks passed 172 to 181 items a level with
none failed, the final netlists of the grade, the low-power grade, the
cost-reduced outline and the derivative were proved equal to their RTL,
every landing check and those on released RTL passed, and the random
starts passed 600 of 600 for each of the six levels with RTL of their own.
The final DEFs equal those of H2 and H3 byte for byte (sha256 1bfc295a,
4d31b0a8, 4669ad7d, 115479b3, 7f1a7edd, 4289505f and b7242f30 for 1.0 to
2.5). The seven bundles were built after it on the same clone with the
verdict PASS (`make handoff-1.0`, `handoff`, `handoff-2.1` to
`handoff-2.5`: 59, 59, 59, 59, 60, 60 and 60 files).

What an integrator needs of each level is that of its release, with the
changes in `doc/integration.rst`, Release 2.6. The sections below describe
the releases as tagged; from this checkout their targets build each level
as release 2.6 has it, and its bundle as before:

    make signoff       # all seven layouts, views, sign-off, own and landing checks, random starts
    make handoff-1.0   # and make handoff, handoff-2.1 to handoff-2.5

## Release 2.5

Release 2.5 is the derivative `dms-lite` (`doc/specification.rst`, The
derivative with other memories), signed off against
`signoff/dms_lite.limits.toml`, release 2.4's limits with the new macros'
IR figures and the die goal of 16,533 um2. Its sources are release 2.4's
with the patches and macro models of `deriv/lite/`, and its layout is run D2
(`runs/d1_lite.rst`): `make signoff-lite SIGNOFF_RECORD=--record` gave
`SIGNOFF PASS dms-lite: 31 passed` on commit daa7b8a, with 172 own checks
passed and the final netlist proved equal to its RTL, and the landing checks
of the level (`make lite-landing-checks`) passed all nine.

Release run R25 took a clean clone of commit 042225c, tagged `v2.5`, with
an empty `build/`, and ran `make signoff SIGNOFF_RECORD=--release` as one
command: the seven layouts in 11 minutes, then the seven sign-offs two at a
time with seven threads each, their landing checks, the landing checks on
frozen RTL and the random starts, 112 minutes in all. Every level gave
`SIGNOFF PASS` with `--release`: `dms` (30 passed), `dms-eco1` (31),
`dms-g12` (31), `dms-g12-lp` (31), `dms-g12-cr` (32), `dms-eco2` (32) and
`dms-lite` (32). The own checks passed 172 to 181 items each with none
failed, the final netlists of the grade, the low-power grade, the
cost-reduced outline and the derivative were proved equal to their RTL, the
landing checks of release 1.0, the grade, the low-power grade, the
cost-reduced outline, ECO 2 and the derivative and those on frozen RTL all
passed, and the random starts of the six levels with RTL of their own
passed 600 of 600 runs each. The final DEFs equal those of W7, E2, G2, L4,
C3, M1 and D2 byte for byte (13204d74, 71a6f0e6, e7504f1c, e19d1158,
739fc349, c6e56260, 3f00241a). A first attempt on commit acd8269 failed
while building the layouts: under `make -j` the flow's own make started
release 2.0's detailed placement and the copy of its result side by side;
commit b8c3979 makes it run its goals in order. After it, the
seven bundles were built on the same clone with the verdict PASS (`make
handoff-1.0`, `handoff`, `handoff-2.1` to `handoff-2.5`: 59, 59, 59, 59,
60, 62 and 60 files).

What an integrator needs of 2.5 is that of 2.4 with the differences in
`doc/integration.rst`, Release 2.5: three slots, the queue's count of 67,
the `ID` value, fill and workload times, the outline, pin places and
straps.

To build release 2.5's bundle from a checkout:

    make signoff       # all seven layouts, views, whole sign-off runs, own and landing checks, random starts
    make handoff-2.5   # build/handoff_2.5 with its MANIFEST and spares.csv

## Release 2.4

Release 2.4 is release 2.3 with ECO 2 (`doc/eco2.rst`), signed off as
`dms-eco2` against `signoff/dms_eco2.limits.toml`, release 2.3's limits.
Its layout is run M1 (`runs/m1_eco2.rst`): `make eco2-final` from release
2.3's final DEF, then `signoff run signoff/dms_eco2.toml --record`, which
gave `SIGNOFF PASS dms-eco2: 31 passed` in 22 minutes on commit 11b98d0.
The own checks passed 173 items and the landing checks all nine
(`make eco2-landing-checks`). Release run R24 took a clean clone, with an empty `build/`,
of commits 467373b to 1c7ac94, which
differ only in make prerequisites, and ran each level's sign-off target with
`signoff run --release` in place of `make signoff`, with its own checks:
`SIGNOFF PASS` for `dms` (30 passed), `dms-eco1` (31), `dms-g12` (31),
`dms-g12-lp` (31), `dms-eco2` (32, with the record check) and
`dms-g12-cr` (32), own checks of 172 to 181 items each with none failed,
and the final netlists of the two grades with gated clocks proved equal to
their RTL. The random starts of the five levels with RTL of their own
passed 600 of 600 runs each, and the DEFs equal W7's, E2's, G2's, L4's,
C3's and M1's byte for byte. The bundles of 1.0, 1.1, 2.1 and 2.4 were
built with the verdict PASS (59, 59, 59 and 62 files), as were those of
2.2 and 2.3 (59 and 60), and the landing checks of release 1.0, the grade
and the low-power grade all passed. Release 2.4 is tagged `v2.4` on the
commit after 1c7ac94 that fixes the path-class self-test (Open, below).
CI of a clean clone of 1c7ac94 passed 26 of 26 steps in
22.3 minutes, all of it alongside the release run on a machine loaded
about twice over; its source checks alone took 411 s against about 860 s
before they ran side by side.

What an integrator needs of 2.4 is that of 2.3 with the differences in
`doc/integration.rst`, Release 2.4: the fill limit and fill time, the `ID`
value and the changed masks.

To build release 2.4's bundle from a checkout:

    make signoff       # all six layouts, views, whole sign-off runs, own checks, random starts
    make handoff-2.4   # build/handoff_2.4 with its MANIFEST, patch.txt, masks.txt and spares.csv

## Release 2.3

Release 2.3 is the low-power grade of release 2.2 on the cost-reduced
outline (`doc/specification.rst`, The cost-reduced outline), signed off as
`dms-g12-cr` against `signoff/dms_g12_cr.limits.toml` at 0.833 ns, with
the goal of a die of at most 20,814 um2. Its layout is run C3
(`runs/c1_cost_reduced.rst`), where `make signoff-g12cr` with `--record`
gave `SIGNOFF PASS dms-g12-cr: 30 passed` in 16 minutes, the own checks
passed 181 items, the final netlist was proved equal to its RTL and
`signoff run --only faults` passed the five faults of the gated clocks.
Release 2.3 is commit 8f8c282, tagged `v2.3`. In run C4, a clean clone
with an empty `build/`, `make signoff` on commit 9cca7ee signed off the
four earlier levels (`SIGNOFF PASS dms: 30 passed`, `dms-eco1: 31`,
`dms-g12: 31`, `dms-g12-lp: 31`), their own checks (172 items each),
landing checks and random starts (600 of 600 for each), and then stopped
at the new level's sign-off target on a make variable named before it was
set. 8f8c282 fixes that line alone, and on the same clone `make
signoff-g12cr` gave `SIGNOFF PASS dms-g12-cr: 32 passed`, with the faults
and record checks. With the release bars, `signoff run --release` gave
`SIGNOFF PASS` for `dms` (30 passed), `dms-eco1` (31), `dms-g12` (31), `dms-g12-lp` (31) and `dms-g12-cr` (32) on the same build. The five bundles were built with the
verdict PASS, and the DEFs of 1.0, 1.1, 2.1 and 2.2 equal W7's, E2's, G2's
and L4's byte for byte.

What an integrator needs of 2.3 is that of 2.2 with the differences in
`doc/integration.rst`, Release 2.3: the outline, every pin place
(`doc/pin_order_2_3.rst`), the 19 supply straps of each rail, the spare
cells, the earlier clock tree (about 20 ps at FF and 34 ps at SS on the
mean) and the port timing.

To build release 2.3's bundle from a checkout:

    make signoff       # all five layouts, views, whole sign-off runs, own checks, random starts
    make handoff-2.3   # build/handoff_2.3 with its MANIFEST and spares.csv

## Release 2.2

Release 2.2 is commit 9c416d7, tagged `v2.2`: the grade of release 2.1 with
`grade/g12lp/rtl.patch` (`doc/specification.rst`, The low-power grade),
signed off as `dms-g12-lp` against `signoff/dms_g12_lp.limits.toml` at
0.833 ns. Its figures come from run L5 (`runs/l1_low_power.rst`): a clean clone of that
commit with an empty `build/`, where `make signoff` (78.8 minutes) gave
`SIGNOFF PASS dms: 30 passed`, `SIGNOFF PASS dms-eco1: 31 passed`,
`SIGNOFF PASS dms-g12: 31 passed` and `SIGNOFF PASS dms-g12-lp: 31 passed`,
each with the lock and record checks. The own checks passed 172 items on
each layout, the landing checks of release 1.0 and the grade passed, both
grades' final netlists were proved equal to their RTL, and the random starts
passed 600 of 600 runs for each level. With the release bars, `signoff run --release` gave `SIGNOFF PASS dms: 30 passed`, `SIGNOFF PASS dms-eco1: 31 passed`, `SIGNOFF PASS dms-g12: 31 passed` and `SIGNOFF PASS dms-g12-lp: 31 passed` on the same build (12 to 15 minutes each). `make handoff-1.0`,
`make handoff`, `make handoff-2.1` and `make handoff-2.2` built the four
bundles, each with the verdict PASS in its `MANIFEST`, and the DEFs of 1.0,
1.1 and 2.1 equal W7's, E2's and G2's byte for byte. The bench ran at
`+period_ns=0.833` in every one of sign-off's 198 command lines for
`dms-g12-lp` that give a period.

The layout is run L4's. What an integrator needs of 2.2 is that of 2.1 with
the differences in `doc/integration.rst`, Release 2.2: the macro clock
gates, the later clock tree (31 ps at FF and 46 ps at SS on the mean), and
the power and IR drop.

To build release 2.2's bundle from a checkout:

    make signoff       # all four layouts, views, whole sign-off runs, own checks, random starts
    make handoff-2.2   # build/handoff_2.2 with its MANIFEST

## Release 2.1

Release 2.1 is commit c28a9db, tagged `v2.1`: the grade of release 2.0
with the corrected bench, signed off against `signoff/dms_g12.limits.toml`
at 0.833 ns. Its figures come from run G4 (`runs/g4_release_2_1.rst`): a
clean clone of that commit with an empty `build/`, where `make signoff`
gave `SIGNOFF PASS dms: 30 passed`, `SIGNOFF PASS dms-eco1: 31 passed` and `SIGNOFF PASS dms-g12: 31 passed`, each with the lock and record checks, the own checks passed 134 items on each layout,
the grade's final netlist was proved equal to its RTL, and the random starts
passed 600 of 600 runs for each level. With the release bars,
`signoff run --release` gave `SIGNOFF PASS dms: 30 passed`, `SIGNOFF PASS dms-eco1: 31 passed` and `SIGNOFF PASS dms-g12: 31 passed`. `make handoff-2.1` built the grade's bundle of 59
files with the verdict PASS, and the DEFs of 1.0, 1.1 and the grade equal
W7's, E2's and G2's byte for byte. The bench ran at `+period_ns=0.833` in
sign-off's own command lines for `dms-g12` (197 command lines of its bench, gate-level, coverage and mutants steps, and no other period).

Every bench change against release 2.0 (commit 5ca2ebc) is listed with its
reason in `doc/verification.rst`, Release 2.1: the clear bound at 0.833 ns
in `eco/eco1/tb.patch`, and the power-up hold in `tb/dms_tb.sv`. What an
integrator needs of 2.1 is that of 2.0 (`doc/integration.rst`, Release 2.0)
with the power-up order of Resets and their ordering.

To build release 2.1's bundle from a checkout:

    make signoff       # all three layouts, views, whole sign-off runs, own checks, random starts
    make handoff-2.1   # build/handoff_2.1 with its MANIFEST

## Release 2.0

Release 2.0 is commit 14a2775, tagged `v2.0`: release 1.1's RTL with the
grade's retiming and bench patches (`grade/g12/`), signed off against
`signoff/dms_g12.limits.toml` at 0.833 ns. It is **not signed off**. Its
figures come from run G3 (`runs/g3_release_2_0.rst`): a clean clone of that
commit with an empty `build/`, where `make signoff` gave
`SIGNOFF PASS dms: 30 passed`, `SIGNOFF PASS dms-eco1: 31 passed` and
`SIGNOFF OPEN dms-g12: 27 passed; open: bench, coverage, mutants, gatesim`,
each with the lock and record checks, the own checks passed 134 items on
each layout, and the grade's final netlist was proved equal to its RTL.
`make handoff-1.0`, `make handoff` and `make handoff-2.0` built the three
bundles of 59 files, the last with the verdict OPEN in its `MANIFEST`. With
the release bars, releases 1.0 and 1.1 gave PASS with 30 and 31 checks (on a
clean clone of 87e0d80, whose inputs for them are the same), and `dms-g12`
gave `SIGNOFF FAIL` on the same four checks, since nothing may be open at a
release. Its layout is G2's, byte for byte in the DEF. The open checks came
from the bench's clear bound at 0.833 ns, which release 2.0 put down to the
trials' offsets; release 2.1 corrects both.

## Release 1.1

Release 1.1 is commit da2595f, tagged `v1.1`: release 1.0 with ECO 1
(`doc/eco1.rst`), a write to `STATUS` that clears the sticky flags of its
bits 5:2 while traffic runs, made as a script on release 1.0's routed
database. Its figures come from run E3 (`runs/r9_release_1_1.rst`): a clean
clone of that commit with an empty `build/`, where `make signoff` gave
`SIGNOFF PASS dms-eco1: 30 passed` with the record check against E2, the
own checks passed 134 items, and `make handoff` built the bundle of 59
files. With the release bars it gave `SIGNOFF PASS dms-eco1: 31 passed`.
From later commits, make still rebuilds its layout byte for byte in the DEF,
and `make handoff` (or `make handoff-1.1`) builds its bundle into
`build/handoff_1.1`.

## Release 1.0

Release 1.0 is commit 33ffc97, tagged `v1.0`. Its figures come from run W8
(`runs/r7_release_1_0.rst`): a clean clone of that commit with an empty
`build/`, where `make signoff` gave `SIGNOFF PASS dms: 29 passed` with the
record check against W7's figures, the own checks passed 134 items, and
`make handoff` built the bundle of 59 files. With the release bars the same
layout gave `SIGNOFF PASS dms: 30 passed`. From later commits, make still
rebuilds this layout byte for byte in the DEF, and `make handoff-1.0` builds
its bundle into `build/handoff`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of release 1.0, one module per file, top `dms`, package `dms_pkg` |
| `tb/` | the self-checking testbench, its reference model, and our own models of the kit's macros and clock-gate cell |
| `constraints/` | SDC for the functional and scan-shift modes, and the grade's functional SDC (`dms_g12_func.sdc`) |
| `flow/` | the seven-layer platform script, the flow settings, the levels' template of flow-stage rules (`stages.mk`), the floorplan, grid, pin, scan, placement and ECO hooks, and the pin order |
| `scripts/` | CI, the own checks, pictures, the path-class report, the hand-off bundle, the integration constraints and the pin table |
| `tests/` | cases for the own checks' self-tests, the bench's early-clear copy and the faults of the gated macro clocks (`tests/cases/gate_faults.txt`), the directed tests of the APB reset and the held first descriptor (`tests/cases/reset_cases_tb.sv`, `tests/reset_cases.mk`) with the patches that restore the handshake of before for their self-test, and the proofs of mutant 15, of the 1.1 faults, of the clear bound, of the power-up order and of the macro clock gates (`tests/proofs/`) |
| `eco/eco1/` | release 1.1: the RTL and bench patches of ECO 1 and the make include that lays the level out; ECO 1's script on release 1.0's routed database, its cone extraction, change list and picture, which run at commit 3f626ac and are outside the build |
| `grade/g12/` | the 1.2 GHz grade of releases 2.0 and 2.1: its RTL and bench patches, design file, flow settings and make include |
| `grade/g12lp/` | the low-power grade of release 2.2: its RTL patch, the model of the macro gates' ICGx4, design file, flow settings and make include |
| `grade/g12cr/` | the cost-reduced outline of release 2.3: its design file, flow settings (outline, spares, clock root) and make include |
| `eco/eco2/` | release 2.4: the RTL and bench patches of ECO 2 and the make includes that lay the level out and run its bench; ECO 2's patch generator and generated patch, trim and splice script, scratch routing session, mask comparison and picture, which run at commit 3f626ac and are outside the build |
| `deriv/lite/` | the derivative of release 2.5: its RTL and bench patches, models of its macros, fault variants, design files, flow settings and make includes |
| `views/` | the abstract and the SS, TT and FF timing views of release 1.0 (`make views`), of 1.1 in `views/eco1/`, of the grade in `views/g12/`, of the low-power grade in `views/g12lp/`, of the cost-reduced outline in `views/g12cr/` with its spare list, of release 2.4 in `views/eco2/` with its spare list, and of the derivative in `views/lite/` with its spare list, each held to its layout by sign-off |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `signoff/` | the sign-off configurations of the seven levels (`dms.toml`, `dms_eco1.toml`, `dms_g12.toml`, `dms_g12_lp.toml`, `dms_g12_cr.toml`, `dms_eco2.toml`, `dms_lite.toml`), the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | the table of runs and their records |

## Building and testing

The project needs the installed `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.

The test command is `bash .ci/run`, which runs `make ci` (`scripts/ci.sh`).
It runs sign-off's lock, design, bench, coverage and mutants checks of the
six levels with RTL of their own, three runs side by side (`make
signoff-ci`, `eco1-signoff-ci`, `lite-signoff-ci`, `g12-signoff-ci`,
`g12lp-signoff-ci`, `eco2-signoff-ci`), and the directed reset tests of
the same six levels with their self-test on the RTL of before (`make
reset-cases` to `reset-cases-lite`, `make reset-cases-selftest`). For
release 1.0 it runs the bench
from random initial values (`make bench-random`), the proof of mutant 15
and its self-test, the flow through detailed placement and the self-tests
of the own checks. For the grade it runs the bench on the early-clear copy
and the clear-bound and power-up proofs on its crossing. For the
cost-reduced outline it runs sign-off's lock and design checks and its
early run, for release 2.4 the bench's self-test on release 2.3's RTL, its
synthesis and early run on its own placement, and for the derivative the
bench's self-test on
release 2.4's RTL, its synthesis, the flow through global placement and its
early run. The released levels' synthesis, placement, floorplan checks,
equivalence and early runs, ECO 1's status proofs, the power-up proofs and
the low-power grade's gate proofs, self-tests and duty count are landing
checks in `make signoff`. CI runs the random starts at seeds 1 to
10; the routing, the whole sign-off runs and the random starts at seeds 1
to 50 are in `make signoff`, outside CI. CI fails on any failed step. On
a clean clone of commit fec997b it passed all 20 steps in 21.2 minutes,
alongside release run H4 on the same machine, whose layouts and sign-offs
kept it loaded about twice over. Release 2.5's 18 steps took 16.0 minutes
with one core of other work beside them.

`make signoff` first builds every level's layout, views, spare lists and
patched sources in one make (`make signoff-inputs`). It then runs the seven
levels' sign-off targets two at a time with seven threads each
(`SIGNOFF_JOBS`, `SIGNOFF_THREADS`): release 1.0 (`make signoff-release`),
release 1.1 (`make signoff-eco1`), the grade (`make signoff-g12`), the
low-power grade (`make signoff-g12lp`), the cost-reduced outline (`make
signoff-g12cr`), release 2.4 (`make signoff-eco2`) and the derivative (`make
signoff-lite`). Each runs the level's sign-off configuration whole in both
modes at every corner (its record check compares the main figures with
`runs/signoff.csv`, and its rebuilt check the committed views and spare
lists with the ones just written), then the own checks on its routed
layout, and, where the level has them, the proof of its final netlist
against its RTL, the lead bar's self-test, the spare coverage with its
self-tests, and its landing checks (synthesis, placement, floorplan check,
equivalence of the placed netlist and the early run, each with its
self-test). The landing checks on released RTL follow, then `make
random-starts`, the twelve bench runs of each of the six levels with RTL
of their own from random starts at seeds 1 to 50 at its own clock, six
levels side by side; the cost-reduced outline shares the low-power grade's.
Each level's summary goes to `build/signoff/levels/`, and the last line
gives the wall time. It fails unless each run ends in SIGNOFF PASS or OPEN,
every own and landing check passes and every random start passes. `make
record` is the same run with `--record`. After a change of a layout, copy
its built views into `views/` and its spare list where it has one, and run
`make record`.

`make handoff-1.0`, `make handoff` (release 1.1), `make handoff-2.1`,
`make handoff-2.2`, `make handoff-2.3`, `make handoff-2.4` and `make
handoff-2.5`, after `make signoff`, build each release's bundle for chip
integration in `build/handoff`, `build/handoff_1.1` and
`build/handoff_2.1` to `build/handoff_2.5`: GDS, abstract,
timing views, netlist, scan chains, sign-off's parasitics and reports, the
integration SDC of each mode and corner with plain port budgets (checked
port by port against the project's SDC), and the pin table (checked against
the pin plan and the committed `doc/pin_order.rst`, or
`doc/pin_order_2_3.rst` for 2.3 and 2.4 and `doc/pin_order_2_5.rst` for
2.5, whose bundles also hold the spare list). Its `MANIFEST` names
each file, where it comes from, the commit and the sign-off verdict. The
target fails when an item is missing or the sign-off run did not pass.

The grade's own targets are `make g12-sources`, `make g12-synth`,
`make g12-gpl`, `make g12-final`, `make g12-path-classes-placed`,
`make g12-path-classes`, `make g12-equivalence-final`,
`make g12-status-proofs`, `make g12-bench-early-clear`,
`make g12-grt-trace`, `make views-compare-2.0` and `make g12-picture`.
The low-power grade's are `make g12lp-sources`, `make g12lp-synth`,
`make g12lp-gpl`, `make g12lp-final`, `make g12lp-path-classes`,
`make g12lp-equivalence-final`, `make g12lp-duty` and `make g12-duty` (each
macro port's accesses in the workload), `make proof-macro-gates`,
`make g12lp-faults` and `make g12lp-picture`. The cost-reduced outline's
are `make g12cr-gpl`, `make g12cr-final`, `make g12cr-maps` (congestion and
density of the placed design), `make g12cr-spares`, `make
g12cr-leads-typical`, `make g12cr-path-classes`, `make
g12cr-equivalence-final` and `make g12cr-picture`; `CR_VARIANT` and
settings on the command line build trials beside the level, as in
`runs/c1_cost_reduced.rst`. Release 1.1's are `make eco1-sources`, `make
eco1-synth`, `make eco1-gpl`, `make eco1-final`, `make views-eco1`, `make
eco1-equivalence` and those of `doc/eco1.rst`. Release 2.4's are `make
eco2-sources`, `make eco2-synth`, `make eco2-gpl`, `make eco2-final`, `make
views-eco2`, `make eco2-spares`, `make eco2-own-checks`, `make
eco2-path-classes`, `make eco2-bench-selftest`, `make eco2-fill-time` and
`make handoff-2.4`. The directed reset tests are `make reset-cases`, `make
reset-cases-eco1` to `reset-cases-lite` and `make reset-cases-selftest`. The derivative's are `make lite-sources`,
`make lite-lint`, `make lite-synth`, `make lite-gpl`, `make lite-grt`,
`make lite-final`, `make views-lite`, `make lite-spares`, `make
lite-maps`, `make lite-picture`, `make lite-path-classes`, `make
lite-leads-typical`, `make lite-bench`, `make lite-bench-selftest`, `make
lite-fill-time`, `make lite-eco2-power` (release 2.4's layout on the
derivative's workload) and `make lite-landing-checks`; `LITE_VARIANT` and
`LITE_ARRANGEMENT` build the other bank arrangement beside the level, as in
`runs/d1_lite.rst`.

Other targets: `make synth`, `make place`, `make final` (routed GDS),
`make own-checks`, `make own-checks-selftest`, `make pictures`, `make tech`,
`make views-compare` (the views timed again on sign-off's extraction), and
`make path-classes`, which reports the worst setup paths at SS and hold
paths at FF of each path class in both modes on the final layout with a
sign-off run's parasitics.

Results go to `build/`, which is never committed. A stage runs again when the
content of its inputs changes, not their dates: it depends on stamps of its
scripts, settings, constraints and RTL under `build/stamps`, which are
rewritten only when a file's checksum changes, so a fresh checkout into a
kept `build/` redoes nothing.
