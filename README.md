# Procyon-DMS

Procyon-DMS is the displacement-map sampler of one graphics cluster. It takes
patch descriptors and tessellated vertices, loads each patch's texel windows
into eight SRAM banks over its fill channel, and returns one bicubic
B-spline-filtered height for every vertex, so that patches that share an edge
return bit-identical heights along it. It is built flat in ASAP7 at 1.05 GHz
on a seven-layer stack (M1 to M7).

![placement](doc/pictures/place.png)

Placement of run P1 (commit c965455), made by `scripts/pictures.tcl` from the
detailed-placement DEF: the eight banks in four mirrored pairs on the north
edge, the two vertex-queue macros in the south-west, all wide buses on the
south edge.

## Status

The design is **not signed off**. It is built at full size from RTL to a
routed GDS by `make final`, and the whole sign-off run (`make signoff`,
`signoff run signoff/dms.toml`) on the layout of commit 2353baa (run W3,
record `runs/r1_first_routed.rst`) returned SIGNOFF FAIL with 20 checks
passed and two real misses, both in `signoff/pending`: a removal miss of
1.8 ps in the scan-shift mode, and crossings not yet listed for sign-off.
The rows of its other failures were stale pending rows, since removed.
Figures are from W3 unless a row says otherwise.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 0.952 ns, setup slack >= 0 | +45.2 ps, worst over modes and corners | W3 |
| hold and removal at every corner | >= 0 | -1.8 ps (removal, shift mode, FF, rst_n); functional hold met | W3 |
| throughput while resident | >= 0.99 of one vertex a cycle | 1698 vertices in 1698 cycles (1.00) | W3, bench workload |
| latency, resident slot | <= 20 cycles | 18 cycles | W3, bench workload |
| outline | about 2:1 at 52% | die 226.42 x 115.56 um (26,073 um2), core 222.10 x 111.24 um, 1.997, 52.00% at the start | P1, W3 |
| routing | M1 to M7, no overflow, no violation | 0 overflow, 0 router violations, 326 mm of signal wire | W3 |
| static IR drop | <= 2.5% per rail | 1.44% (10.1 mV), fed at the M7 strap pins | W3 |
| power, workload at 0.952 ns | reported | 80.2 mW, of it 67.5 mW in the ten macros | W3 |
| SLVT share | <= 25% of cells | 7.6% (synthesis, commit c0e9989) | synthesis |
| M6 / M7 grid tracks | <= 20% / <= 25% | 16.0% / 12.9% (own check, layout of commit 1a4b4f6) | own check |
| GDS above M7 | none | none (own check, GDS of commit 1a4b4f6); DRC deck passed on its sample | own check, W3 |
| cells as placed | about 50,000 | 47,819 standard cells and 4,868 taps, without fill (flow report, layout of commit f4bcb15) | flow report |

Closed: the RTL and its bench (lock, design, bench, coverage and mutants
pass in CI), the flow to GDS, setup at every mode and corner, functional
hold, the clock tree (clocks 16 of 16), routing, DRC and LVS as sign-off
runs them, gate-level simulation, equivalence of the layout netlist,
parasitics, electrical limits, power and IR drop.

Open: the shift-mode removal miss and the crossing entries (`signoff/pending`);
the project's own checks have not been run again on the W3 layout; the
routed layout picture is not committed yet; RTL freeze is not declared.
`runs/signoff.csv` is written by `signoff run --record` and holds W3's figures.

Tools: synthesis, layout, simulation and equivalence tools are named in
`tools/README.rst`; sign-off is the machine's `signoff` command (1.6d).

Runs are listed in `runs/README.rst`, each with its record.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `dms`, package `dms_pkg` |
| `tb/` | the self-checking testbench, its reference model, and our own models of the kit's macros and clock-gate cell |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the seven-layer platform script, the flow settings and the floorplan, grid, pin, scan and placement hooks, and the pin order |
| `scripts/` | CI, the floorplan and placement checks, pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | the table of runs and their records |

## Building and testing

The project needs the installed `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.

The test command is `bash .ci/run`, which runs `make ci`: sign-off's lock,
design, bench, coverage and mutants checks, synthesis, the flow through global placement with
its checks, the floorplan check and its self-test, equivalence of the placed
netlist with the RTL and its self-test, and sign-off's early checks on the
placed DEF.

Other targets: `make synth`, `make place`, `make final` (routed GDS), `make signoff` (the whole sign-off run), `make own-checks`, `make pictures`, `make tech`.
Results go to `build/`, which is never committed.
