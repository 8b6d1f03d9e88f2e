# Crossbill-TWE

Crossbill-TWE is the hashed oct-tree walk engine of an N-body tree-code accelerator, in ASAP7 at 850 MHz. It takes walks (a target group and a start key) and cells from the tree memory at its west edge, walks the tree for each group with the opening test, and streams the cells that each group interacts with to four force pipelines at its east edge. Eight identical walk slices (`twe_slice`, 9 SRAM macros each) do the walking and cache the cells they touch. The top (`twe_top`) hands out walks, merges the slices' misses into requests to the tree memory, broadcasts the returned cells and gathers the interactions onto four lanes.

![The top after placement: eight slices in two rows about the spine, the upper row mirrored](doc/images/twe_top_placed.png)

The picture is the top after placement (run pl-4), drawn by `make pictures`, with placement density shown, since a cell is under a pixel at this scale. The slice alone is in `doc/images/twe_slice_placed.png`.

## Status

This is the trial netlist: the whole design at full size, tested against a reference model, constrained in both modes and placed at both levels on a designed floorplan. Neither level has been routed, so the design is **not signed off**, and no level has a whole sign-off run yet. Open items stand in `signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tests per cycle on the all-local workload | at least 4 (4000 per 1000 cycles) | 4046 per 1000 cycles | bench workload, f8fa7a9 |
| Core clock at SS, slice, placed | 1.176 ns (WNS no worse than -59 ps at this stage) | WNS +98 ps, TNS 0 | pl-3, f8fa7a9 |
| Core clock at SS, top, placed | 1.176 ns (WNS no worse than -59 ps at this stage) | WNS -27 ps, TNS -40 ps | pl-4, f8fa7a9 |
| Slice size | about 24,000 cells (ceiling 48,000) | 31,517 cells at synthesis | syn-3, f8fa7a9 |
| Top's own logic | about 18,000 cells (ceiling 36,000) | 32,779 cells at synthesis | syn-4, f8fa7a9 |
| Walk contexts per slice | 4 to 8 | 4 | runs/contexts.rst |
| Returned cell to the wake of a parked walk in the farthest slice | at most 8 cycles | cycle 6 (slice 7's fill register in cycle 4, wake two cycles later) | seen in the RTL's own harnesses at 7998b68, not yet an own check |
| Westmost slice's output register to the east output register | at most 6 cycles | cycle 3 | seen in the top RTL's own harness at 7998b68, not yet an own check |
| SLVT share | at most 35% of cells | 7.6% slice, 4.3% top | pl-3, pl-4 (after placement only) |
| Slice utilization at RTL freeze | 52% | 37% on the trial outline of 176 x 143 um | pl-3 |
| Setup and hold in every mode, per level and flat | no violation | not run | next milestone |
| Static IR drop | 0.5% slice plus 2.5% top | not run | next milestone |

Timing figures are at SS with 5% derates and 10% on the SRAMs, whose views are typical only, so every figure that rests on them is an estimate. The runs are listed in `runs/README.rst`.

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
| `make test` | the checks run on every landing: model self-test, cases check, lock, design and bench (and mutants) at both levels, the slice flow through placement with its equivalence and floorplan checks, and the early sign-off of both levels |
| `make synth-slice synth-top` | synthesis of both levels |
| `make place-slice place-top` | floorplan, scan and placement of both levels |
| `make model` | the Murphi models of the miss, fill and wake protocol (outside CI) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make pictures` | the layout pictures in `doc/images/` from the placed levels |

The test command is `make test`, which `.ci/run` calls after installing what it needs.
