# Damietta-GMU

Release 1.0 of Damietta-GMU is signed off at both levels on its own
databases: one `make signoff` run in a fresh clone of commit fe1a323 (runs
lane-12 and top-22 in `runs/runs.csv`) gave SIGNOFF PASS for the partition
`gmu_lane` and the top `gmu`, and `signoff run --release` passed at both
levels. Its record is `runs/release_1_0.rst`.

Release 1.1 mends six faults found at the ports (a commit held after the
refresh of the apply chunk, `COMMIT` bit 0 hiding the ring's own commit
after a reset, a disarming commit that corrupts a word, an input more than
511 chunks ahead of the merge, peers that release each other in turn past
the chunk window, and a commit held back by a stream of one-flit chunks),
times `scan_en` in the shift mode, carries the layout fixes that followed
the release 1.0.1 attempt and gives the partition M5 straps every 2.7 um.
Both levels are **signed off** on the current RTL and testbench: the
partition on its layout lane-17 and the top on its layout top-29 after its
fix stage, each with SIGNOFF PASS from `signoff run`. Both layouts were
built again in an empty build folder at commits 7340221 (partition) and
3a6c49c (top), whose layout inputs equal those of commit 9a2ece2 (later
commits change the testbench and records only), and repeated lane-17 and
top-29 figure for figure; both sign-off runs then ran on that build at
commit 3a6c49c, with the testbench's W1C checks, and the figures below
come from that build. The release bars
(`signoff run --release`) were not run on release 1.1. Its record is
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

![Routed top gmu from its merged GDS, release 1.1 run top-29 after its fix stage](runs/pictures/gmu_final.png)

The picture shows the routed top `gmu` of release 1.1 (top-29, after its
fix stage), drawn from its merged GDS (`make pictures`, M2 to M7, grid and
M1 left out): the ingress strip on the west edge, the four partitions
`u_lane0` to `u_lane3` in a column with their sixteen buffer macros each
(hatched), and the east region with the four result banks. The partition
alone, routed in run lane-17, is `runs/pictures/gmu_lane_final.png`.

## Status

Release 1.1 was laid out from the current RTL in an empty build folder
(runs lane-17 and top-29 in `runs/runs.csv`): the partition by
`make abstract-lane NUM_CORES=8`, which repeated lane-17 figure for
figure, and the top by `make fix-top NUM_CORES=12`, through the re-route,
trim and fix stages. The fix stage adds a repeater on each net left within
5% of the slew limit and a BUFx2 in front of each pin left with under
12 ps of hold at the slow corner, and routes only the changed nets. Both
levels' sign-off and the project's own checks then ran side by side on
that build folder (`runs/release.rst`, sections 3.5 and 7). After the
testbench gained its W1C checks (`runs/function.rst`, section 13), both
levels were built once more in an empty build folder, repeated every
stage's figures and both pictures, and passed sign-off and the project's
own checks again on the new testbench (`runs/release.rst`, section 3.6). The RTL patch
stage that was tried before this layout is kept outside the build in
`flow/gmu/retired/`, which names the commit at which it runs (6557df7). The limits are
those of the Damietta-GMU design specification, section 10, in which each
macro's power counts once and the static IR drop of 3% a rail is shared
as 0.7% in a partition and 2.3% at the top.

| Level | `signoff run` | Misses |
|---|---|---|
| `gmu_lane` | SIGNOFF PASS, 28 checks (lane-17, rebuilt at commit 7340221; `-j 3 --record`, commit 3a6c49c) | none |
| `gmu` | SIGNOFF PASS, 29 checks (top-29 after its fix stage, rebuilt at commit 3a6c49c; `-j 11 --record`) | none |

The table gives each target against what was measured in lane-17 and in
top-29 after its fix stage.

| Target | Specification | `gmu_lane` | `gmu` | State |
|---|---|---|---|---|
| Sustained input | 4 elements a cycle | 4.000 (test=workload) | 4.000 (test=workload) | met |
| Setup at SS, func | slack >= 0 at 952 ps | +12.6 ps | +24.1 ps | met |
| Hold, func, all corners | slack >= 0 | +0.17 ps | +5.6 ps (FF), +9.7 ps (SS), +8.4 ps (TT) | met |
| Slew and capacitance | 320 ps | met, worst 303.7 ps | met, worst 285.8 ps (FF), 275.0 ps (SS) | met |
| Setup at SS, shift | slack >= 0 at 10 ns | +6.45 ns, `scan_en` timed | +7.02 ns, `scan_en` timed | met |
| Static IR drop | 0.7% partition, 2.3% top | 0.382% VDD, 0.332% VSS | 2.155% VDD, 1.623% VSS | met |
| DRC, LVS | the kit's deck, extracted netlist | pass, pass | pass, pass | met |
| Cells, synthesis | limit 54,000 partition, 84,000 top | 51,069 | 42,375 | met |
| Die area | goal 24,430 um2 partition, 141,210 um2 top | 24,429 um2 | 129,813 um2 | met |
| Power, workload | | 69.13 mW | 308.96 mW | |
| Coverage | 90% of lines and branches | 100%, 97.2% | 99.8%, 98.0% | met |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 85% | 93.3%, 90% | met |

The project's own checks (scan shift simulation, four-state reset, flat
timing, targets and clock reports, and the fault cases of all but flat
timing) all passed on the same build folder, run with `make signoff
NUM_CORES=4` and `SIGNOFF_STEPS` set to them at commit d2bd02c, which
differs from 9a2ece2 by records only. Flat timing read +12.6 ps of setup
at SS and +0.2 ps of hold at FF. `.ci/run` passed in 1,399 s on a fresh
clone of commit 0a950dc with an empty HOME; the later commits change the
fix stage, which CI does not run, and records.

Release 1.0's databases stay signed off under the same limits; its
figures are in `runs/release_1_0.rst`.

## Open

- The sign-off steps of `make signoff` ran as separate commands side by
  side on one build folder, not as one `make signoff` run, and the top
  was built at 12 threads and the partition at 8, so a rebuild that is
  to repeat them byte for byte pins the same counts.
- The fix stage's first run on top-29 missed hold by 2.0 ps at SS into
  `u_lane0/scan_in[4]`, where the flow's own timing read +2.0 ps; the
  hold rule that mended it keeps 12 ps at the slow corner on the flow's
  timing, and the flow does not time TT.
- `signoff run --release` at both levels, `make handoff` and a second
  build of the top, which release 1.0 had, were not run on release 1.1.
- The partition's hold slack at FF is +0.17 ps (lane-17), on a scan input
  that func mode times through the scan multiplexer. Hold inside a
  partition can read a few ps worse in flat timing than alone.
- The fix stage leaves ports to the trim stage's driver swap:
  `out_flit[76]` reads 325.8 ps on the flow's own timing of top-29 and
  passes at sign-off, whose worst slew is 285.8 ps; the cause of the
  difference, seen on `out_flit[31]` in top-28 too, was not traced.
- The fix stage's handling of DRT-1231 (removing the stopped net's wires
  and routing again, then a whole new route after four stops) was not
  exercised: neither of its runs on top-29 met DRT-1231.
- The trim stage undoes all its swaps when hold falls below 2 ps on the
  flow's own timing, the slew swaps with the setup swaps (design review,
  V5).
- `u_config.capture_mask_q` crossed the die into ingress logic with
  +18.8 ps in top-24 (`runs/long_nets.rst`, section 3). A copy for the
  ingress is not made, and `make long-nets` was not run on top-29.
- The top's placement repeated byte for byte through the trim stage in a
  second build of the release 1.0.1 attempt (`runs/repeatability.rst`);
  release 1.1's top (top-29) was built once.
- Surviving mutants that no test can reach are argued in
  `runs/function.rst`, section 9, and the testbench's open points are
  listed there and in sections 10, 12 and 13; the W1C checks read
  `STATUS` only, and no run checks a parity bit set behind a W1C frame.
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
| `make final-top`, `make eco-top`, `make trim-top`, `make fix-top` | the top from synthesis to GDS over the partition's views; re-route stage, repairs from the routed top with every signal wire removed and the top routed again; SLVT swaps on paths under 15 ps that change no wire; fix stage, a repeater on the route of each pin left within 5% of the slew limit, with only the changed nets routed again; each with its GDS again |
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
