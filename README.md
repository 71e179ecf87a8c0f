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

![Routed partition gmu_lane, run lane-8](runs/pictures/gmu_lane_final.png)

The picture shows the routed partition `gmu_lane` (run lane-8): the sixteen
buffer macros in two rows of eight, the write bus and merge tree between
them, and the output stage at the east end. The top as routed in run top-10 is `runs/pictures/gmu_final.png`: the ingress strip on the west edge, the four partitions in a column, and the east region with the result banks. Pictures are
written by `make pictures` (`scripts/layout_picture.tcl`) from the final
databases.

## Status

The partition `gmu_lane` is **signed off**: `signoff run signoff/gmu_lane.toml`
gives SIGNOFF PASS on the routed partition of run lane-8, built on the RTL of
commit d5723a6 and checked against the frozen RTL of commit 660d528, which
adds only simulation counters to the assertions. Its figures stand in
`runs/signoff.csv`. The top `gmu` is **not signed off**. Its routed database of run top-10 passes 20 of sign-off's checks, DRC and LVS among them, and misses setup, static IR drop, slew and the netlist checks. Each miss stands in `signoff/pending` with its figure and cause, and `runs/signoff_gmu.rst` gives the details.

**RTL freeze** is declared at commit 660d528. Later RTL changes need a
reason from a report, a review or a failing test. The measured outlines are
403.92 x 60.48 um for the partition and 494.64 x 262.44 um for the die.

The table gives each target against what was measured. Partition figures are
sign-off's on run lane-8. Top figures are from run top-10 and sign-off's run on it.
Function figures are from sign-off's runs on the frozen RTL.

| Target | Specification | `gmu_lane` (lane-8) | `gmu` (top-10) | State |
|---|---|---|---|---|
| Sustained input | 4 elements a cycle | 4.000 (test=workload) | 4.000 | met in simulation |
| Setup at SS, func | slack >= 0 at 952 ps | +22.8 ps | -148.6 ps, 342 endpoints | open at the top |
| Hold at FF, func | slack >= 0 | +2.2 ps | -0.6 ps, 2 endpoints | open at the top |
| Setup at SS, shift | slack >= 0 at 10 ns | +6,532.5 ps | +7,302.2 ps | |
| Static IR drop | 1.0% partition, 2.0% top | 0.72% | 27.6% VDD, 14.1% VSS (open) | |
| DRC | no class beyond a stock block's | 0 | pass | |
| Cells, synthesis | ceiling 54,000 partition, 42,000 top | 51,073 | 41,407 | |
| SLVT share | at most 25% | 5.8% | 4.4% | met |
| Partition utilization | 52% | 52.2% placed, 53.7% routed | | met (48 to 57% window) |
| Channels | at most 12 um | | 4.32 um | met |
| Scan chains | at most 500 flops | 17 of 454-455, shifted in simulation | 15 of 424-425, one `ring_clk` chain of 248 | met; the top's shift simulation does not build on run top-10 |
| Buffer clock lead | at least 45 ps at FF | -24.4 ps | 33.3 ps (result banks) | open (`signoff/pending`) |
| Buffer read-cycle slack | reported | +469.4 ps SS, +564.1 ps FF (estimates) | | `make read-cycle` |
| Coverage | 90% of lines and branches | 100%, 97.2% | 99.8%, 97.9% | met |
| Mutants | 26 of 30, 14 of 20 in control | 86.7%, 80% | 86.7%, 85% | met |
| Power, workload | | 88.2 mW | 396.0 mW | |
| Clock insertion and skew, SS | | 309 ps, 33 ps (sign-off) | top flops 464 ps mean, partition flops 512 ps mean, 98.5 ps over all (`make clock-report-top`) | |

Flat timing across the hierarchy (`make flat-timing`) reads hold -23.0 ps
at FF in 193 endpoints, 14.9 ps of it on the partition boundary, and its
slow-corner report does not parse because of the 38 loops of the top's
scan outputs. Sign-off times the partitions by their views.

Open items of the project's own checks, also in `signoff/pending`:

- The buffer macros of the partition are clocked with their launching
  registers, not 45 ps ahead of them. The tree builder balances their
  branch to the registers, four ways of moving them ahead were tried
  (`runs/clock_gmu_lane.rst`), and hold repair covers the macro inputs.
- test=wrap_masked (`make bench-extra`) fails on the ingress's own at-begun
  assertion when a peer stays disabled while the chunk number passes 1,024.
  The outputs are correct. The other extra runs, test=disarm and
  test=commit_cut, pass since the RTL fixes of commit d5723a6.
- The top's `in_ready` decision spans the 262 um ingress strip and misses
  setup after the tree (`runs/clock_gmu.rst`).
- The top's result banks lead their writers by 33.3 ps at FF, short of 45 ps.
- `make scan-sim-top` does not build on run top-10, and `make flat-timing`
  fails, both on the 38 scan output loops. The flow's fix for them has not
  been through a build yet.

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
| `make final-top` | the top from synthesis to GDS over the partition's views |
| `make signoff` | both levels to GDS, `signoff` on each, and the project's own checks below, with a summary in `build/signoff/summary.txt` |
| `make scan-sim-lane`, `scan-sim-top`, `scan-sim-fault` | scan shift simulation through every chain, and a broken chain that must be caught |
| `make fourstate`, `fourstate-fault` | four-state reset simulation in Icarus |
| `make flat-timing` | both netlists and parasitics in one session, a mode and corner at a time |
| `make check-targets-lane`, `-top`, `clock-report-lane`, `-top` | utilization, channels, SLVT share, chains and layers; insertion delay, skew and macro clock lead |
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
