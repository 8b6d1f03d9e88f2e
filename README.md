# Crossbill-TWE

Crossbill-TWE is the hashed oct-tree walk engine of an N-body tree-code accelerator, in ASAP7 at 850 MHz. It takes walks (a target group and a start key) and cells from the tree memory at its west edge, walks the tree for each group with the opening test, and streams the cells that each group interacts with to four force pipelines at its east edge. Eight identical walk slices (`twe_slice`, 9 SRAM macros each) do the walking and cache the cells they touch. The top (`twe_top`) hands out walks, merges the slices' misses into requests to the tree memory, broadcasts the returned cells and gathers the interactions onto four lanes.

![The routed top: eight slices in two rows about the spine, the upper row mirrored](doc/images/twe_top.png)

The picture is the routed top of the closing layout (run rt-38), drawn by `make pictures` with the placement density shown, since a cell is under a pixel at this scale. The routed slice is in `doc/images/twe_slice.png`.

## Status

The RTL was frozen at commit 1097910. Three changes followed. Since commit 5d50853 the slices' `miss_valid` and `interaction_valid` reach registers in the top and no clock gate's enable, so that no pair across the slice ports ends on a gate (`runs/port_skew_gates.rst`). Since commit d2736f0 the coalescer counts an entry as sent only from the edge at which `req` takes its key, and the register crossing keeps its held buses through either reset, so that a read acknowledged in a core reset carries the word that was read (`runs/top_faults.rst`). Since commit 5c8d9c3 each slice has 5 walk contexts: the workload run now uses the all-local workload of the plan's estimate (a 300-body tree at 1.46 probes a lookup, where the old case was a best case at 1.09), on which 4 contexts give 3,509 tests per 1000 cycles (`runs/contexts.rst`). Both levels are laid out on the frozen outlines that the limits lock: the slice at 160 x 130 um (20,800 um2) and the top at 761.2 x 311.6 um (237,170 um2). The closing layout is run rt-38 (`runs/five_contexts_layout.rst`). The release 1.7 run (`runs/release-1.7.rst`) rebuilt both levels from a clean clone of a38ac1b with `make signoff`, ran the sign-off command whole at each level and every own check, the scan shift with the layouts' delays among them.

**Both levels are signed off.** The release 1.7 run ended `SIGNOFF PASS` at both levels: timing in both modes at every corner, electrical limits, clocks, crossings, equivalence, gate-level simulation, LVS, DRC, routing, the grid and static IR drop, power, coverage, mutants, the faults of the own checks and the levels, and every own check passed. Some margins are thin: hold at FF is +1.8 ps in the slice and +1.9 ps at the top, the largest port register pair is 23.4 ps against 25 ps, and the slice's key gap places at 60.0% against the 60% region limit, so any growth of the slice fails the floorplan check. The top's flow still times the slice pins against the slice's views and not against the port budgets, so the spine stations are placed freely unless a box holds them. `signoff/pending` holds no open item. Release 1.7 is the tag `v1.7` on a38ac1b, release 1.6 the tag `v1.6` on 8d4e625 (`runs/release-1.6.rst`), release 1.5 the tag `v1.5` on 1e212c8 (`runs/release-1.5.rst`), release 1.4 the tag `v1.4` on fcf1fba (`runs/release-1.4.rst`), release 1.3 the tag `v1.3` on 69e73f4 (`runs/release-1.3.rst`), release 1.2 the tag `v1.2` on f4beb7c (`runs/release-1.2.rst`), release 1.1 the tag `v1.1` on 989b449 (`runs/release-1.1.rst`), and release 1.0 the tag `v1.0` (`runs/release-1.0.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tests per cycle on the all-local workload (the plan's workload, 1.46 probes a lookup) | at least 4 (4000 per 1000 cycles) | 4240 per 1000 cycles at 5 contexts (3509 at 4) | sign-off bench, release 1.7 run, a38ac1b |
| Slice setup at SS, extracted, func and shift | no violation at 1.176 ns and 10 ns | +49.3 ps and +4.78 ns | release 1.7 run, a38ac1b |
| Slice hold at SS and FF, both modes | no violation | +21.9 ps and +1.8 ps | release 1.7 run, a38ac1b |
| Slice static IR drop | 0.5% per rail | 0.28% VDD, 0.28% VSS | release 1.7 run, a38ac1b |
| Slice DRC, LVS, router markers | clean | 0, clean, 0 | release 1.7 run, a38ac1b |
| Slice outline | 20,590 to 21,010 um2 | 160 x 130 um, 20,800 um2 | release 1.7 run, a38ac1b |
| Slice port budgets, both orientations | one set for every instance, met on both sides | per port group, met at all eight instances in R0 and MX, tightest margin +12.0 ps (interaction, hold at SS, at u_slice_2 and u_slice_3), tightest setup +26.4 ps (scan_in of u_slice_6) | make budget-check, release 1.7 run, a38ac1b |
| Top setup at SS, extracted, func and shift | no violation at 1.176 ns and 10 ns | +74.8 ps and +838.0 ps | release 1.7 run, a38ac1b |
| Top hold at SS and FF, both modes | no violation | +33.9 ps and +1.9 ps | release 1.7 run, a38ac1b |
| Top static IR drop | 2.5% per rail | 2.10% VDD, 2.24% VSS | release 1.7 run, a38ac1b |
| Top DRC, LVS, router markers | clean | 0, clean, 0 | release 1.7 run, a38ac1b |
| Top die | 234,800 to 239,700 um2 | 761.2 x 311.6 um, 237,170 um2 (2.44 to 1) | release 1.7 run, a38ac1b |
| Static IR drop of slice and top by the sign-off command, added | 3% per rail | 2.39% VDD, 2.52% VSS | make ir-split, release 1.7 run, a38ac1b |
| Setup and hold flat across both levels, func and shift | no violation | setup +43.3 ps at SS, hold +26.0 ps at SS and +3.2 ps at FF | make flat-timing, release 1.7 run, a38ac1b |
| Port register skew across the levels | 25 ps (own limit, derived in the plan's check table) | 9,420 pairs in func, largest 23.4 ps at SS and 19.5 ps at FF; no pair ends on a clock gate since rt-22 (runs/port_skew_gates.rst) | make port-skew, release 1.7 run, a38ac1b |
| Returned cell to the wake of a parked walk in the farthest slice | at most 8 cycles | 6 cycles | make wake-latency, release 1.7 run, a38ac1b |
| Westmost slice's output register to the east output register | at most 6 cycles | 3 cycles | make interaction-latency, release 1.7 run, a38ac1b |
| SLVT share | at most 35% of cells | 8.8% slice, 5.2% top, 8.3% in all | make slvt-share, release 1.7 run, a38ac1b |
| No control output unknown after reset | none | none | make x-after-reset, release 1.7 run, a38ac1b |
| Scan shift through every chain | every chain | 4 slice chains and 21 top chains, each bit back after its traced length | make scan-shift, release 1.7 run, a38ac1b |
| Scan shift with the final layouts' delays | every chain, no timing check violated | 4 slice and 21 top chains shift at SS (largest delays) and FF (smallest), no timing check violated; the simulator's checks are approximate where their limits are negative (runs/scan_shift_delays.rst) | make scan-shift-delays, release 1.7 run, a38ac1b |
| Slice utilization | 52% within a point, placed | 51.9% placed (6,140 of 11,836 um2), each region within 60% (the key gap at 60.0% by the floorplan check); 55.1% routed, reported | make utilization, make floorplan-check, release 1.7 run, a38ac1b |
| Hold buffers | none set | 735 a slice and 2,013 at the top, against 5,153 and 9,554 in the first pass | release 1.7 run, a38ac1b |
| Slice size | about 24,000 cells (ceiling 48,000) | 31,934 at synthesis, 37,138 placed after routing | release 1.7 run, a38ac1b |
| Top's own logic | about 18,000 cells (ceiling 36,000) | 32,800 at synthesis | release 1.7 run, a38ac1b |
| Coverage (lines, branches) | 90% each | slice 100%, 100%; top 99.0%, 97.9% | sign-off coverage, release 1.7 run, a38ac1b |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 96.7% and 95%; top 96.7% and 100% (survivors explained in tb/README.rst) | sign-off mutants, release 1.7 run, a38ac1b |
| Power in the workload | estimate | 77.2 mW a slice, 630.2 mW the top with its slices | sign-off power, release 1.7 run, a38ac1b |

Timing figures are at SS with 5% derates and 10% on the SRAMs, whose views are typical only, so every figure that rests on them, power and IR drop included, is an estimate. The slice is larger than the plan's estimate: eight slices and the top come to about 352,000 placed cells against the requirements' estimate of about 210,000 (runs/contexts.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the ports and registers (`interface.rst`), the design review table and integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers sit behind wrappers |
| `macros/model/` | simulation models of the three SRAM macros and the clock gate |
| `model/` | the reference model of the walk, the case generator and the Murphi models of the miss protocol |
| `tests/cases/` | test cases written by `model/gen_cases.py` (generated: rerun it, never edit them) and the bad inputs on which each own check was seen to fail |
| `handoff/` | the hand-off text views of both levels, written by `make handoff-commit` |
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
| `make test` | the checks run on every landing: model self-test, cases check, lock, design, bench, coverage and mutants at both levels, the four-state and latency checks, the slice flow to its views with its equivalence check, the top's placement, the floorplan checks of both levels, and the early sign-off of both levels on their placed layouts |
| `make signoff` | both levels from the checkout to GDS, the whole sign-off run at each level, then every own check, with a summary that marks each miss as pending or failed |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, self-contained SDC per mode and corner), the pin orders of all four top edges and the slice's pin map, in `build/handoff/` |
| `make handoff-commit` | copies the text views (LEF, Liberty, SDC, pin orders) into `handoff/`, which the sign-off run compares with a fresh build |
| `make synth-slice synth-top` | synthesis of both levels |
| `make route-slice slice-views route-top` | both levels to GDS, with the slice's views for the top |
| `make scan-shift scan-shift-delays x-after-reset wake-latency interaction-latency slvt-share utilization ir-split flat-timing port-skew budget-check` | the project's own checks of targets that the sign-off command does not measure |
| `make model` | the Murphi models of the miss, fill and wake protocol (outside CI) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make pictures` | the layout pictures in `doc/images/` from the latest stage of each level |

The sign-off configurations name the build folder as `build/`, so `make signoff` runs with the default `BUILD`. The layout repeats exactly for the same inputs and thread count, and a stage reruns only when the content of its inputs changes.

The test command is `make test`, which `.ci/run` calls after installing what it needs.
