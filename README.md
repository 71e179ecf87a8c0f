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

![Routed partition gmu_lane, run lane-9](runs/pictures/gmu_lane_final.png)

The picture shows the routed partition `gmu_lane` (run lane-9): the sixteen
buffer macros in two rows of eight, the write bus and merge tree between
them, and the output stage at the east end. The top as routed in run top-16 is `runs/pictures/gmu_final.png`: the ingress strip on the west edge, the four partitions in a column, and the east region with the result banks. Pictures are
written by `make pictures` (`scripts/layout_picture.tcl`) from the final
databases.

## Status

The partition `gmu_lane` is **signed off**: `signoff run signoff/gmu_lane.toml`
gives SIGNOFF PASS on the routed partition of run lane-9, built from the
frozen RTL (commit 660d528; the one later change to a partition file is a
comment, and its synthesis input is unchanged). Its figures stand in
`runs/signoff.csv`.

The top `gmu` is **not signed off**. Run top-16 rebuilt it from the RTL of
this session (the ingress's `in_ready` decision pipelined per lane, the one
change after the freeze, `runs/rtl_freeze.rst`) over the views of run lane-9,
with the ingress kept in the west strip, stock global routing with repair
and the new power grid, and `make eco-top` repairs its last timing,
slew and port-buffer misses on the routed database but does not yet
route (see below). Sign-off's checks run on it before the ECO pass the netlist, crossing, gate-simulation and layout-versus-schematic checks and miss setup by 44.5 ps, hold by 10.5 ps and the IR drop limit. Each miss
stands in `signoff/pending` with its figure and cause; the causes found
after run top-10 and their fixes are in `runs/closure_gmu.rst`, and the
sign-off of the top in `runs/signoff_gmu.rst`. Figures in this section are
from runs lane-9 and top-16, whose top was built on commit 40c233a.

No `make signoff` was run from a clean checkout in this session: the levels
were built and signed off stage by stage in one build folder (lane-9, then
top-16 and its ECO). `make ci` passed on a fresh clone of commit 5897103
with an empty HOME.

**RTL freeze** is declared at commit 660d528. The measured outlines are
403.92 x 60.48 um for the partition and 494.64 x 262.44 um for the die,
within the area goals of 24,430 um2 and 141,210 um2.

The table gives each target against what was measured. Partition figures are
sign-off's on run lane-9. Top figures are sign-off's on run top-16 before its
ECO, whose run was stopped after its timing, electrical, IR, netlist and
LVS checks.

| Target | Specification | `gmu_lane` (lane-9) | `gmu` (top-16, before its ECO) | State |
|---|---|---|---|---|
| Sustained input | 4 elements a cycle | 4.000 (test=workload) | 4.000 | met in simulation |
| Setup at SS, func | slack >= 0 at 952 ps | +27.3 ps | -44.5 ps, 71 endpoints (before the ECO) | open at the top |
| Hold, func | slack >= 0 | +2.9 ps at FF | -10.5 ps at SS, -3.2 ps at FF, 7 endpoints (before the ECO) | open at the top |
| Slew | 320 ps | met | 7 pins over, worst 912 ps (before the ECO) | open at the top |
| Setup at SS, shift | slack >= 0 at 10 ns | +6,572.9 ps | +7,465.3 ps | met |
| Static IR drop | 1.0% partition, 2.0% top | 0.68% | 2.75% VDD, 2.07% VSS | open at the top |
| DRC, LVS | no class beyond a stock block's | 0, pass | LVS pass; DRC not run on top-16 | |
| Cells, synthesis | limit 54,000 partition, 84,000 top | 50,844 | 42,289 | met |
| Die area | goal 24,430 um2 partition, 141,210 um2 top | 24,429 um2 | 129,814 um2 | met |
| SLVT share | at most 25% | 5.8% | 5.3% placed | met |
| Partition utilization | 52% | 53.8% routed | | met (48 to 57% window) |
| Channels | at most 12 um | | 4.32 um | met |
| Scan chains | at most 500 flops | 17 of 454-455 | 15 of 439-440, one `ring_clk` chain of 248; `make scan-sim-top` passes on top-16 | met |
| Coverage | 90% of lines and branches | 100%, 97.2% | 99.8%, 97.9% | met |
| Mutants | 26 of 30, 14 of 20 in control | 86.7%, 80% | 86.7%, 90% (bench runs of this session) | met |
| Power, workload | | 88.3 mW | not recorded for top-16 | |
| Clock insertion and skew, SS | | 311 ps, 41 ps (sign-off) | top registers 401 ps mean, partition pins 173 ps against 167 ps wanted (flow) | |

Open items, each also in `signoff/pending` or listed here:

- The top's last setup, hold, slew and port-buffer misses of run top-16.
  `make eco-top` repairs them on the routed database (setup to +13.4 ps with
  an 8 ps margin and 367 hold buffers on its own extracted timing), but its
  detailed route stopped on a histogram flop's scan-enable pin that had no
  access point (DRT-1231) in each of three tries: after a free
  legalization, with every neighbour of a changed cell rerouted, and with
  every cell but the new and resized ones held in place. The cause is not
  found, so the top has no routed database after an ECO.
- The top's static IR drop: 2.75% on VDD and 2.07% on VSS against 2.0%,
  down from 27.6% and 14.1% (`runs/closure_gmu.rst`, section 3, and
  `runs/pictures/gmu_ir_top16_VDD.png`). About 40% of each partition's
  current enters at the middle of its M6 pins in the partition's view.
- Sign-off's mutant, DRC and levels checks were not run on the rebuilt top.
- test=wrap_masked (`make bench-extra`) fails on the ingress's own at-begun
  assertion when a peer stays disabled while the chunk number passes 1,024.
  The outputs are correct.
- `make flat-timing` (both netlists with their parasitics, lane-9 and
  top-16 before its ECO) reads the same setup miss of -44.5 ps at SS and
  hold -2.6 ps at SS in one endpoint. On the partition boundary it reads
  hold +28.8 ps at SS and +9.6 ps at FF, so the rewritten views are
  conservative there. `make scan-sim-top` passes on top-16.


## Requirements

Tools installed on the machine: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3.11 with pytest, and the `signoff` command, which
is the project's sign-off. Only SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model tests, case check, testbench, coverage and mutants at both levels, partition through placement with its checks, early constraint runs |
| `make final-lane`, `make abstract-lane` | the partition from synthesis to GDS, and its LEF and slow, typical and fast views |
| `make final-top`, `make eco-top` | the top from synthesis to GDS over the partition's views; last repairs on the routed top and its GDS again |
| `make signoff` | both levels to GDS, `signoff` on each, and the project's own checks below, with a summary in `build/signoff/summary.txt` |
| `make scan-sim-lane`, `scan-sim-top`, `scan-sim-fault` | scan shift simulation through every chain, and a broken chain that must be caught |
| `make fourstate`, `fourstate-fault` | four-state reset simulation in Icarus |
| `make flat-timing` | both netlists and parasitics in one session, a mode and corner at a time |
| `make check-targets-lane`, `-top`, `clock-report-lane`, `-top` | utilization, channels, SLVT share, chains and layers; insertion delay, skew, macro clock lead and hold buffers on macro inputs |
| `make read-cycle` | worst buffer read-cycle slack of the routed partition |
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
