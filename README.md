# Damietta-GMU

Release 1.0 of Damietta-GMU is signed off at both levels on its own
databases: one `make signoff` run in a fresh clone of commit fe1a323 (runs
lane-12 and top-22 in `runs/runs.csv`) gave SIGNOFF PASS for the partition
`gmu_lane` and the top `gmu`, and `signoff run --release` passed at both
levels. Its record is `runs/release_1_0.rst`.

Release 1.1 mends four faults found at the ports (a commit held after the
refresh of the apply chunk, `COMMIT` bit 0 hiding the ring's own commit
after a reset, a disarming commit that corrupts a word, and an input more
than 511 chunks ahead of the merge), times `scan_en` in the shift mode,
carries the layout fixes that followed the release 1.0.1 attempt and gives
the partition M5 straps every 2.7 um. The partition is **signed off** on its second layout (lane-17). The top's second layout (top-28) is built through its trim stage (+18.7 ps setup and +4.7 ps hold on the flow's own timing) but has no sign-off run yet, so the top and release 1.1 are **not signed off**. Its record is
`runs/release.rst`; the release 1.0.1 attempt's is `runs/release_1_0_1.rst`.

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

![Routed top gmu from its merged GDS, release 1.0 run top-22](runs/pictures/gmu_final.png)

The picture shows the routed top `gmu` of the release run (top-22), drawn
from its merged GDS (`make pictures`, M2 to M7, grid and M1 left out): the
ingress strip on the west edge, the four partitions `u_lane0` to `u_lane3`
in a column with their sixteen buffer macros each (hatched), and the east
region with the four result banks. The partition alone, routed in run
lane-17 of release 1.1, is `runs/pictures/gmu_lane_final.png`.

## Status

Release 1.1 was laid out from commit 39d7f6e by one `make signoff` run in a
fresh clone with an empty HOME and build folder (lane-17 and top-28 in
`runs/runs.csv`). The make was stopped once the top's trim stage had
written its database, so that its sign-off steps run on that build
folder side by side (`runs/release.rst`, section 1); the partition's has
run, the top's and the project's checks have not. The limits are those
of the Damietta-GMU design specification, section 10, in which each
macro's power counts once and the static IR drop of 3% a rail is shared
as 0.7% in a partition and 2.3% at the top.

| Level | `signoff run` | Misses |
|---|---|---|
| `gmu_lane` | SIGNOFF PASS, 28 checks (lane-17) | none |
| `gmu` | not run yet (top-28) | built through the trim stage; sign-off not run |

The table gives each target against what was measured in lane-17 and
top-28.

| Target | Specification | `gmu_lane` | `gmu` | State |
|---|---|---|---|---|
| Sustained input | 4 elements a cycle | 4.000 (test=workload) | not run | open at the top |
| Setup at SS, func | slack >= 0 at 952 ps | +12.6 ps | not run | open at the top |
| Hold, func, all corners | slack >= 0 | +0.17 ps | not run | open at the top |
| Slew and capacitance | 320 ps | met, worst 303.7 ps | not run | open at the top |
| Setup at SS, shift | slack >= 0 at 10 ns | +6.45 ns, `scan_en` timed | not run | open at the top |
| Static IR drop | 0.7% partition, 2.3% top | 0.382% VDD, 0.332% VSS | not run | open at the top |
| DRC, LVS | the kit's deck, extracted netlist | pass, pass | not run | open at the top |
| Cells, synthesis | limit 54,000 partition, 84,000 top | 51,069 | not run | open at the top |
| Die area | goal 24,430 um2 partition, 141,210 um2 top | 24,429 um2 | not run | open at the top |
| Power, workload | | 69.13 mW | not run | |
| Coverage | 90% of lines and branches | 100%, 97.2% | not run | open at the top |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 85% | not run | open at the top |

The project's own checks have not been run on release 1.1. `.ci/run` passed in 2,424 s on a fresh clone of commit 39d7f6e with an empty HOME, held to seven cores beside the layout run.

Release 1.0's databases stay signed off under the same limits; its
figures are in `runs/release_1_0.rst`.

## Open

- The top of release 1.1 (top-28) is built through the trim stage but has no sign-off run, and the project's own checks have not run on release 1.1.
- `signoff run --release` at both levels, `make handoff` and a second
  build of the top, which release 1.0 had, were not run on release 1.1.
- The partition's hold slack at FF is +0.17 ps (lane-17), on a scan input
  that func mode times through the scan multiplexer. Hold inside a
  partition can read a few ps worse in flat timing than alone.
- The trim stage undoes all its swaps when hold falls below 2 ps on the
  flow's own timing, the slew swaps with the setup swaps (design review,
  V5).
- `u_config.capture_mask_q` crossed the die into ingress logic with
  +18.8 ps in top-24 (`runs/long_nets.rst`, section 3). A copy for the
  ingress is not made, and `make long-nets` was not run on top-28.
- The top's placement repeated byte for byte through the trim stage in a
  second build of the release 1.0.1 attempt (`runs/repeatability.rst`);
  release 1.1's top was built once.
- Surviving mutants that no test can reach are argued in
  `runs/function.rst`, section 9, and the testbench's open points are
  listed there and in section 10.
- The macros have typical views only, so every path through them is an
  estimate at the slow and fast corners.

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
| `make final-top`, `make eco-top`, `make trim-top` | the top from synthesis to GDS over the partition's views; re-route stage, repairs from the routed top with every signal wire removed and the top routed again; SLVT swaps on paths under 15 ps that change no wire; each with its GDS again |
| `make signoff` | both levels to GDS, `signoff` on each, and the project's own checks below, with a summary in `build/signoff/summary.txt` |
| `make scan-sim-lane`, `scan-sim-top`, `scan-sim-fault` | scan shift simulation through every chain, and a broken chain that must be caught |
| `make fourstate`, `fourstate-fault` | four-state reset simulation in Icarus |
| `make flat-timing` | both netlists and parasitics in one session, a mode and corner at a time |
| `make check-targets-lane`, `-top`, `clock-report-lane`, `-top` | utilization, channels, SLVT share, chains and layers; insertion delay, skew, macro clock lead and hold buffers on macro inputs |
| `make read-cycle`, `read-cycle-fault` | worst buffer read-cycle slack of the routed partition at SS, TT and FF, and damaged copies that must be caught |
| `make handoff`, `handoff-check`, `handoff-fault` | hand-off views of both levels into `build/handoff/` with a manifest, read back; damaged copies that must be caught |
| `make long-nets` | every net of the routed top that crosses more than a third of the die or runs through more than four repeaters, with its setup slack |
| `make compare-builds COMPARE_A=DIR` | saved stages of the top against another build folder, by content, up to the first that differs |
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
| `tb/` | top-level testbench, SRAM simulation models (locked with the cases), scan shift and four-state testbenches, the list of open items (`tb/pending`) |
| `model/` | reference model, case generator and its tests |
| `tests/` | generated cases, the withdrawn-macro netlist and the floorplan fault |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl by level, driven by the Makefile |
| `signoff/` | signoff configurations and locked limits |
| `mk/` | make rules of the project's own checks |
| `runs/` | run table, run records and layout pictures |
