# Crossbill-TWE

Crossbill-TWE is the hashed oct-tree walk engine of an N-body tree-code accelerator, in ASAP7 at 850 MHz. It takes walks (a target group and a start key) and cells from the tree memory at its west edge, walks the tree for each group with the opening test, and streams the cells that each group interacts with to four force pipelines at its east edge. Eight identical walk slices (`twe_slice`, 9 SRAM macros each) do the walking and cache the cells they touch. The top (`twe_top`) hands out walks, merges the slices' misses into requests to the tree memory, broadcasts the returned cells and gathers the interactions onto four lanes.

![The top after placement: eight slices in two rows about the spine, the upper row mirrored](doc/images/twe_top_placed.png)

The picture is the top after placement (run pl-4), drawn by `make pictures`, with placement density shown, since a cell is under a pixel at this scale. The routed slice (run rt-3) is in `doc/images/twe_slice.png`.

## Status

The whole design exists at full size, is tested against a reference model, is constrained in both modes, and is placed at both levels on a designed floorplan. The slice is also routed to GDS and has had one whole sign-off run (rt-3), which passed every layout, timing and deck check but ended SIGNOFF FAIL on gatesim and record. The top is routed to GDS too, but has had only a run of the timing and layout checks, which fails on setup. The design is therefore **not signed off**. Every open item stands in `signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tests per cycle on the all-local workload | at least 4 (4000 per 1000 cycles) | 4046 per 1000 cycles | bench workload, 3404b62 |
| Slice setup at SS, extracted | no violation at 1.176 ns | +60 ps, TNS 0 | rt-3, 312ab14 |
| Slice hold, extracted | no violation | +41 ps at SS, +12.6 ps at FF | rt-3, 312ab14 |
| Slice shift mode, scan_en free, extracted | no violation, every scan flop clocked | hold +41 ps (SS), +12.7 ps (FF), 8,529 of 8,529 clocked | shift timing on rt-3 |
| Slice static IR drop | 0.5% | 0.28% | rt-3 |
| Slice DRC and LVS | clean | 0 markers, LVS clean | rt-3 |
| Top setup at SS, placed | 1.176 ns (WNS no worse than -59 ps at placement) | +79 ps, TNS 0 | top_route.rst, 59b04b4 |
| Top setup and hold, routed and extracted | no violation in any mode | core_clk setup +49.5 ps at SS, hold +12 ps at FF; scan chain 20 (cfg_clk) misses by 35 ps in func and 4.0 ns in shift, because the constraints time it on core_clk | sign-off timing and layout run, 59b04b4 |
| Top static IR drop | 2.5% | 0.15% (bump sources not yet in the configuration) | same run |
| Setup and hold flat across both levels | no violation | not run | next milestone |
| Returned cell to the wake of a parked walk in the farthest slice | at most 8 cycles | 6 cycles | make wake-latency, ee38ff5 |
| Westmost slice's output register to the east output register | at most 6 cycles | 3 cycles | make interaction-latency, ee38ff5 |
| SLVT share | at most 35% of cells | 5.2% slice, 3.6% top, 5.0% in all | make slvt-share on rt-3 and pl-4 |
| No control output unknown after reset | none | none | make x-after-reset, 5999b5d |
| Slice utilization | 52% at RTL freeze | 51% placed, 56% routed (160 x 130 um) | pl-5, rt-3 |
| Slice size | about 24,000 cells (ceiling 48,000) | 31,517 at synthesis, 41,250 placed after routing | syn-3, rt-3 |
| Top's own logic | about 18,000 cells (ceiling 36,000) | 32,551 at synthesis | 1097910 |
| Walk contexts per slice | 4 to 8 | 4 | runs/contexts.rst |
| Coverage (lines, branches) | 90% each | slice 100%, 100%; top 99.0%, 97.9% | sign-off coverage, d1c908b |
| Mutants caught | 85% of 30, 70% of 20 in control | slice passes; top 28 of 30, 20 of 20 | sign-off mutants, 3404b62 |

The slice is larger than the plan's estimate: eight slices and the top come to about 370,000 cells against the requirements' estimate of about 210,000 (runs/contexts.rst). Timing figures are at SS with 5% derates and 10% on the SRAMs, whose views are typical only, so every figure that rests on them, power and IR drop included, is an estimate. The runs are listed in `runs/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the ports and registers (`interface.rst`), the design review table and integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers sit behind wrappers |
| `macros/model/` | simulation models of the three SRAM macros and the clock gate |
| `model/` | the reference model of the walk, the case generator and the Murphi models of the miss protocol |
| `tests/cases/` | test cases written by `model/gen_cases.py` (generated: rerun it, never edit them) |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (func, shift) and the flow's versions |
| `flow/`, `scripts/` | the layout flow per level, scan insertion, pictures and the floorplan check |
| `tools/` | everything that names a synthesis, layout, simulation or equivalence tool; see `tools/README.rst` |
| `signoff/`, `designs/` | the sign-off configurations, the locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the tools listed in `tools/README.rst`, Verilator, OpenROAD and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the checks run on every landing: model self-test, cases check, lock, design, bench, coverage and mutants at both levels, the four-state and latency checks, the slice flow through placement with its equivalence and floorplan checks, the slice views, and the early sign-off of both levels |
| `make synth-slice synth-top` | synthesis of both levels |
| `make place-slice place-top` | floorplan, scan and placement of both levels |
| `make route-slice slice-views` | the slice's clock tree, routing, GDS and its views for the top |
| `make x-after-reset wake-latency interaction-latency slvt-share shift-timing-slice` | the project's own checks of targets that the sign-off command does not measure |
| `make model` | the Murphi models of the miss, fill and wake protocol (outside CI) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make pictures` | the layout pictures in `doc/images/` from the placed levels |

The test command is `make test`, which `.ci/run` calls after installing what it needs.
