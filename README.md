# Crossbill-TWE

Crossbill-TWE is the hashed oct-tree walk engine of an N-body tree-code accelerator, in ASAP7 at 850 MHz. It takes walks (a target group and a start key) and cells from the tree memory at its west edge, walks the tree for each group with the opening test, and streams the cells that each group interacts with to four force pipelines at its east edge. Eight identical walk slices (`twe_slice`, 9 SRAM macros each) do the walking and cache the cells they touch. The top (`twe_top`) hands out walks, merges the slices' misses into requests to the tree memory, broadcasts the returned cells and gathers the interactions onto four lanes.

![The routed top: eight slices in two rows about the spine, the upper row mirrored](doc/images/twe_top.png)

The picture is the routed top of the closing layout (run rt-25), drawn by `make pictures` with the placement density shown, since a cell is under a pixel at this scale. The routed slice is in `doc/images/twe_slice.png`.

## Status

The RTL was frozen at commit 1097910. One change followed, at the top only, with the port skew check as its reason: since commit 5d50853 the slices' `miss_valid` and `interaction_valid` reach registers in the top and no clock gate's enable, so that no pair across the slice ports ends on a gate (`runs/port_skew_gates.rst`). Since commit 10321e5 the top's far miss station is fenced mid-spine, where the plan puts it, and `miss_key` of `u_slice_6` needs 246 ps of its 700 ps budget instead of 678 ps (`runs/miss_station.rst`). Both levels are laid out on the frozen outline that the limits lock: the slice at 160 x 130 um (20,800 um2) and the top at 761.2 x 311.6 um (237,170 um2). The release 1.6 run (`runs/release-1.6.rst`) rebuilt both levels from a clean clone of 8d4e625 with `make signoff`, the layout of run rt-25, and ran the sign-off command whole at each level and every own check, the scan shift with the layouts' delays among them. Its DEF and GDS of both levels are byte for byte those of release 1.5 and the rt-25 build. Release 1.6 adds the testbench runs `counter_carry` and `issue_turns`, which catch the top's mutants 21 and 22. Regions for the status and walk-done stations were tried and not kept (`runs/spine_stations.rst`). The slice is that of release 1.3, down to its netlist.

**The design is not signed off.** Every check that the sign-off command makes on the layouts passed at both levels in the release 1.6 run: timing in both modes at every corner, electrical limits, clocks, crossings, equivalence, gate-level simulation, LVS, DRC, routing, the grid and static IR drop, power, coverage and mutants. The run ended `SIGNOFF OPEN` at both levels all the same, for one cause. The project's own utilization check misses its band (50.5% placed against 52% within a point), so its fault entry cannot show the check failing on a bad input, which leaves the slice's `faults` check open. The top's `levels` check then does not pass on the slice's report, and the own IR split, which reads the top's report, with it. Three flows were measured against the utilization figure and none reached it (`runs/utilization.rst`), so it stays open with its best figure and cause, and the hand-off and the release went on from the closing layout. Every other own check passes, port skew included. Every open item stands in `signoff/pending` with its figure. Release 1.6 is the tag `v1.6` on 8d4e625, release 1.5 the tag `v1.5` on 1e212c8 (`runs/release-1.5.rst`), release 1.4 the tag `v1.4` on fcf1fba (`runs/release-1.4.rst`), release 1.3 the tag `v1.3` on 69e73f4 (`runs/release-1.3.rst`), release 1.2 the tag `v1.2` on f4beb7c (`runs/release-1.2.rst`), release 1.1 the tag `v1.1` on 989b449 (`runs/release-1.1.rst`), and release 1.0 the tag `v1.0` (`runs/release-1.0.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tests per cycle on the all-local workload | at least 4 (4000 per 1000 cycles) | 4046 per 1000 cycles | sign-off bench, release 1.6 run, 8d4e625 |
| Slice setup at SS, extracted, func and shift | no violation at 1.176 ns and 10 ns | +38.0 ps and +4.79 ns | release 1.6 run, 8d4e625 |
| Slice hold at SS and FF, both modes | no violation | +8.2 ps and +2.6 ps | release 1.6 run, 8d4e625 |
| Slice static IR drop | 0.5% per rail | 0.28% VDD, 0.28% VSS | release 1.6 run, 8d4e625 |
| Slice DRC, LVS, router markers | clean | 0, clean, 0 | release 1.6 run, 8d4e625 |
| Slice outline | 20,590 to 21,010 um2 | 160 x 130 um, 20,800 um2 | release 1.6 run, 8d4e625 |
| Slice port budgets, both orientations | one set for every instance, met on both sides | per port group, met at all eight instances in R0 and MX, tightest margin +2.0 ps (interaction, hold at SS, at u_slice_4); miss of u_slice_6 at 246 of 700 ps | make budget-check, release 1.6 run, 8d4e625 |
| Top setup at SS, extracted, func and shift | no violation at 1.176 ns and 10 ns | +111.7 ps and +932.1 ps | release 1.6 run, 8d4e625 |
| Top hold at SS and FF, both modes | no violation | +19.6 ps and +3.0 ps | release 1.6 run, 8d4e625 |
| Top static IR drop | 2.5% per rail | 2.09% VDD, 2.23% VSS | release 1.6 run, 8d4e625 |
| Top DRC, LVS, router markers | clean | 0, clean, 0 | release 1.6 run, 8d4e625 |
| Top die | 234,800 to 239,700 um2 | 761.2 x 311.6 um, 237,170 um2 (2.44 to 1) | release 1.6 run, 8d4e625 |
| Static IR drop of slice and top by the sign-off command, added | 3% per rail | 2.38% VDD, 2.51% VSS (the own check fails on the top's levels check, see pending) | release 1.6 run, 8d4e625 |
| Setup and hold flat across both levels, func and shift | no violation | setup +48.0 ps at SS, hold +21.0 ps at SS and +3.3 ps at FF | make flat-timing, release 1.6 run, 8d4e625 |
| Port register skew across the levels | 25 ps (own limit, derived in the plan's check table) | 9,420 pairs in func, largest 18.5 ps at SS and 17.0 ps at FF; no pair ends on a clock gate since rt-22 (runs/port_skew_gates.rst) | make port-skew, release 1.6 run, 8d4e625 |
| Returned cell to the wake of a parked walk in the farthest slice | at most 8 cycles | 6 cycles | make wake-latency, release 1.6 run, 8d4e625 |
| Westmost slice's output register to the east output register | at most 6 cycles | 3 cycles | make interaction-latency, release 1.6 run, 8d4e625 |
| SLVT share | at most 35% of cells | 7.3% slice, 7.3% top, 7.3% in all | make slvt-share, release 1.6 run, 8d4e625 |
| No control output unknown after reset | none | none | make x-after-reset, release 1.6 run, 8d4e625 |
| Scan shift through every chain | every chain | 4 slice chains and 21 top chains, each bit back after its traced length | make scan-shift, release 1.6 run, 8d4e625 |
| Scan shift with the final layouts' delays | every chain, no timing check violated | 4 slice and 21 top chains shift at SS (largest delays) and FF (smallest), no timing check violated; the simulator's checks are approximate where their limits are negative (runs/scan_shift_delays.rst, run sd-1: 361,388 and 3,479,363 checks on the release 1.2 layout) | make scan-shift-delays, release 1.6 run, 8d4e625 |
| Slice utilization | 52% within a point, placed | fails: 50.5% placed (5,980 of 11,836 um2); 52.8% routed, reported; three flows measured, none reaches it (runs/utilization.rst) | make utilization, release 1.6 run, 8d4e625 |
| Hold buffers | none set | 691 a slice and 2,257 at the top, against 5,153 and 9,554 in the first pass | runs/hold_cause.rst (rt-13), runs/miss_station.rst (rt-25) |
| Slice size | about 24,000 cells (ceiling 48,000) | 30,914 at synthesis, 36,239 placed after routing | release 1.6 run, 8d4e625 |
| Top's own logic | about 18,000 cells (ceiling 36,000) | 32,596 at synthesis | release 1.6 run, 8d4e625 |
| Coverage (lines, branches) | 90% each | slice 100%, 100%; top 99.0%, 97.7% | sign-off coverage, release 1.6 run, 8d4e625 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 93% and 95%; top 97% and 100% (29 of 30; survivor 25 explained in tb/README.rst) | sign-off mutants, release 1.6 run, 8d4e625 |
| Power in the workload | estimate | 76.8 mW a slice, 627.0 mW the top with its slices | sign-off power, release 1.6 run, 8d4e625 |

Timing figures are at SS with 5% derates and 10% on the SRAMs, whose views are typical only, so every figure that rests on them, power and IR drop included, is an estimate. The slice is larger than the plan's estimate: eight slices and the top come to about 343,000 placed cells against the requirements' estimate of about 210,000 (runs/contexts.rst).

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
