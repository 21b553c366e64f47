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

The design is **not signed off**. The RTL, the testbench and the flow through
detailed placement are in place at full size; the clock tree, routing, GDS
and the whole sign-off run are open. Open items stand in `signoff/pending`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 0.952 ns, WNS >= 0 | +14.1 ps at placement, ideal clocks | P1 |
| hold at SS and FF | >= 0 | not measured (no tree yet) | |
| throughput while resident | >= 0.99 of one vertex a cycle | 1689 vertices in 1689 cycles (1.00) | bench, workload |
| latency, resident slot | <= 20 cycles | 18 cycles | bench, workload |
| outline | about 2:1 at 52% | 222.1 x 111.2 um core, 1.997, 52.00% | P1 |
| SLVT share | <= 25% of cells | 8.7% (synthesis) | P1 |
| M6 / M7 grid tracks | <= 20% / <= 25% | 16.0% / 12.8% (grid script figures) | P1 |
| static IR drop | <= 2.5% per rail | not measured | |
| GDS above M7 | none | no GDS yet | |
| cells as placed | about 50,000 | 40,409 and 4,874 taps before the tree | P1 |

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
design and bench checks, synthesis, the flow through global placement with
its checks, the floorplan check and its self-test, equivalence of the placed
netlist with the RTL and its self-test, and sign-off's early checks on the
placed DEF.

Other targets: `make synth`, `make place`, `make pictures`, `make tech`.
Results go to `build/`, which is never committed.
