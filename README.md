# Damietta-GMU

Damietta-GMU is the sparse top-k gradient merge unit of a training-fabric NIC,
one unit per 200 Gb/s fabric port. Up to eight peers send each gradient chunk
as sorted sparse lists of 48-bit elements (32-bit index, BF16 value) in
256-bit flits. Each of four lane partitions (`gmu_lane`, placed as `u_lane0`
to `u_lane3`) buffers the peers' lists in sixteen `fakeram7_128x64` macros,
banked by depth because the memory release withdraws the 256x64 shape, and
merges them in a tournament tree that adds equal indices in FP32. The top
(`gmu`) steers the lanes, keeps the merged chunk in four `fakeram_256x128`
result banks, builds a 64-bin magnitude histogram, picks the threshold that
keeps exactly k elements and sends them east in BF16. An 8-bit register ring
on its own clock holds the configuration. The target is ASAP7 at 1.05 GHz
(952 ps), 68 SRAM macros in all.

![Routed top gmu from its merged GDS, run top-18](runs/pictures/gmu_final.png)

The picture shows the routed top `gmu` of the `make signoff` run (run
top-18), drawn from its merged GDS (`make pictures`, M2 to M7, grid and
M1 left out): the ingress strip on the west edge, the four partitions
`u_lane0` to `u_lane3` in a column with their sixteen buffer macros each
(hatched), and the east region with the four result banks. The partition
alone is `runs/pictures/gmu_lane_final.png`.

## Status

The partition `gmu_lane` is **signed off**. The top `gmu` is **not signed
off**: it misses setup at SS by 24.2 ps in 3 endpoints and the static IR
drop limit. Both stand in `signoff/pending` with their causes.

One `make signoff` ran from a fresh clone with an empty HOME, both levels
in order from synthesis, ECO included. It started on commit 7deef4d and
built both levels to GDS in 2 h 56 min (8 threads; the top's detailed
route was held for 19 minutes while another run routed on the same
machine). Before its top-level check began, the open list and the
recorded figures were brought to the run's own ECO result in the same
checkout (commits 4a1edd4 and 60c2447, which change only
`signoff/pending` and `runs/signoff.csv`), and `make signoff` was started
again there: it rebuilt nothing and ran both sign-offs, then stopped on a
fault of its own summary loop (fixed in commit 034d1be). The project's
checks were then run by `make signoff SIGNOFF_STEPS=...` on 034d1be in
the same checkout. The partition is run lane-10 and the top run top-18
in `runs/runs.csv`; `runs/signoff_gmu.rst` holds the record.

| Level | `signoff` verdict | Misses |
|---|---|---|
| `gmu_lane` | SIGNOFF PASS (also with `--release`) | none |
| `gmu` | SIGNOFF OPEN (27 checks passed; open: slack, IR) | setup -24.2 ps at SS (3 endpoints), IR drop 2.75% VDD and 2.07% VSS against 2.0% |

The partition's databases of this run are identical to those of run
lane-9 (same netlist, same views), and the top's synthesis and flow up to
its ECO repeat run top-16 exactly.

Main holds, beside the run's commits (branch `signoff-run`, merged),
changes to the testbench, the reference model, the specifications, the
hand-off scripts and the ingress's assertions that the run did not use.
Synthesis ignores assertions, but the edit renumbers the canonical
netlist, so a `make signoff` on main's head synthesizes the top again and
its figures can differ from those below. The flow and constraint files
that the run read are unchanged on main, apart from the shared view
script, which writes the partition's views byte for byte as before.

`make ci` runs its groups side by side. `.ci/run` passed in 942 s on a
fresh clone of commit 9f1e1b7 with an empty HOME, against 1,773 s with
the groups one after another on commit 73312bb.

The table gives each target against what was measured.

| Target | Specification | `gmu_lane` | `gmu` | State |
|---|---|---|---|---|
| Sustained input | 4 elements a cycle | 4.000 (test=workload) | 4.000 | met in simulation |
| Setup at SS, func | slack >= 0 at 952 ps | +27.3 ps | -24.2 ps, 3 endpoints (49 in flat timing) | open at the top |
| Hold, func, all corners | slack >= 0 | +2.9 ps | +7.3 ps | met |
| Slew and capacitance | 320 ps | met | met | met |
| Setup at SS, shift | slack >= 0 at 10 ns | met | met | met |
| Static IR drop | 1.0% partition, 2.0% top | 0.68% | 2.75% VDD, 2.07% VSS | open at the top |
| DRC, LVS | the kit's deck, extracted netlist | pass, pass | pass, pass | met |
| Cells, synthesis | limit 54,000 partition, 84,000 top | 50,844 | 42,281 | met |
| Die area | goal 24,430 um2 partition, 141,210 um2 top | 24,429 um2 | 129,813 um2 | met |
| Power, workload | | 88.3 mW | 396.8 mW with the four partitions | |
| Coverage | 90% of lines and branches | 100%, 97.2% | 99.8%, 97.9% | met |
| Mutants | 85% of 30, 70% of 20 in control | met | met | met |
| Scan chains | at most 500 flops | 17 of 454-455 | 15 of 439-440, one `ring_clk` chain of 248 | met |

The project's own checks of the run pass (scan shift at both levels and
its fault, four-state reset and its fault, targets, clock reports) except
`make flat-timing`, which fails on the same setup miss: -24.2 ps at SS in
49 endpoints of the flat netlists. Hold is met there in both modes at SS
and FF, +19.2 ps at FF on the partition boundary.

Open items, each also in `signoff/pending` or listed here:

- Setup at the top: 3 endpoints miss by up to 24.2 ps at SS, from a
  begun bit of the ingress through a gate that synthesis shares between
  the ingress and `u_config` and that sits in the east region, so the
  path crosses the die twice. The ECO copies such gates beside their
  paths; the version in the run copied only those on failing paths, and
  routing the whole top again moved a neighbouring path of the same
  group from +6.1 ps to -24.2 ps. A fifth version copied all eleven such
  gates and reached -21.8 ps in 31 endpoints, since the copies load the
  begun registers; it is recorded and not committed
  (`runs/closure_gmu.rst`, sections 6 and 7). Three attempts at this
  miss are recorded: the ingress kept in its strip after global
  placement, gate copies on failing paths, and gate copies on paths under
  200 ps.
- The top's static IR drop: 2.75% on VDD and 2.07% on VSS against 2.0%,
  down from 27.6% and 14.1% (`runs/closure_gmu.rst`, section 3, and
  `runs/pictures/gmu_ir_top16_VDD.png`). Sign-off's solve feeds each
  partition's current into the centres of its pin shapes, the middles and
  ends of its 404 um M6 rails. The own check `make ir-spread` repeats that
  solve exactly and, with the current fed along the rails under every
  crossing M7 strap, reads 1.37% on VDD and 0.78% on VSS on the same
  database (`runs/closure_gmu.rst`, section 9). The item stays open in
  `signoff/pending` with a reason that starts with 'tool:', and the own
  check stands in for it.
- A `make signoff` run on commit fa12d74, which copies the gates that the
  ingress shares with the east region at placement, is under way. Its
  figures are not in this file yet.

## Requirements

Tools installed on the machine: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3.11 with pytest, and the `signoff` command, which
is the project's sign-off. Only SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks, in four groups side by side at pinned cores (14 in all): model tests and case check; testbench, coverage and mutants of each level; partition through placement with its checks and the early constraint runs |
| `make final-lane`, `make abstract-lane` | the partition from synthesis to GDS, and its LEF and slow, typical and fast views |
| `make final-top`, `make eco-top` | the top from synthesis to GDS over the partition's views; last repairs on the routed top and its GDS again |
| `make signoff` | both levels to GDS, `signoff` on each, and the project's own checks below, with a summary in `build/signoff/summary.txt` |
| `make scan-sim-lane`, `scan-sim-top`, `scan-sim-fault` | scan shift simulation through every chain, and a broken chain that must be caught |
| `make fourstate`, `fourstate-fault` | four-state reset simulation in Icarus |
| `make flat-timing` | both netlists and parasitics in one session, a mode and corner at a time |
| `make check-targets-lane`, `-top`, `clock-report-lane`, `-top` | utilization, channels, SLVT share, chains and layers; insertion delay, skew, macro clock lead and hold buffers on macro inputs |
| `make read-cycle`, `read-cycle-fault` | worst buffer read-cycle slack of the routed partition at SS, TT and FF, and damaged copies that must be caught |
| `make handoff`, `handoff-check`, `handoff-fault` | hand-off views of both levels into `build/handoff/` with a manifest, read back; damaged copies that must be caught |
| `make pictures` | layout pictures: the partition from its database, the top from its merged GDS |
| `make bench-extra` | testbench runs kept outside the sign-off list |
| `make check-macros`, `make check-macros-fault` | every netlist and database uses released macros only; the withdrawn shape is caught |
| `python3 model/gen_cases.py` | rewrites the testbench cases in `tests/cases/` from the reference model |

The test command is `make ci`. `build/` holds every result and is never
committed. Flow runs pin `NUM_CORES` (4 unless given).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | interface specification, design specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, SRAM simulation models, scan shift and four-state testbenches |
| `model/` | reference model, case generator and its tests |
| `tests/` | generated cases, the withdrawn-macro netlist and the floorplan fault |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl by level, driven by the Makefile |
| `signoff/` | signoff configurations, locked limits and open items |
| `mk/` | make rules of the project's own checks |
| `runs/` | run table, run records and layout pictures |
