# Damietta-GMU

Release 1.0 of Damietta-GMU is signed off at both levels on its own
databases: one `make signoff` run in a fresh clone of commit fe1a323 (runs
lane-12 and top-22 in `runs/runs.csv`) gave SIGNOFF PASS for the partition
`gmu_lane` and the top `gmu`, and `signoff run --release` passed at both
levels. Its record is `runs/release_1_0.rst`. A rebuild of that design
(commit 8e542d6, records only apart) **failed** at the top by 10.5 ps of
setup, on ingress registers reset by the single core reset register, which
placement had put in the east region (lane-13, top-23).

Release 1.0.1 is **not signed off**. It distributes the core reset by
region and makes the top's build repeatable. Its first `make signoff` run,
on a fresh clone of commit 5c4ab15 (lane-14, top-24), passed the partition
and **missed setup at the top by 1.5 ps**, on the configuration unit's
offer register, which placement left in the east region although every load
of it is ingress logic, and on the slew limit of one net. The head of
`main` moves such registers into the ingress strip (from commit 720f3c2,
built through global routing only) and carries the fixes of a review of
the change, some of them open (below). The release run must be made again
on it. `runs/release.rst` holds the attempt's record.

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
region with the four result banks. The partition alone is
`runs/pictures/gmu_lane_final.png`.

## Status

Release 1.0's databases are **signed off** under the limits of the
Damietta-GMU design specification, section 10, in which each macro's power
counts once and the static IR drop of 3% a rail is shared as 0.7% in a
partition and 2.3% at the top. The first two tables and the paragraph after
them give its release run (lane-12, top-22) of commit fe1a323.

The design at the head of `main` is **not signed off** at the top. It
differs from release 1.0 by the reset copies, the top's fixed mirroring
order, the fence rule for the offer register and the trim stage's slew
swaps. The last two came after the release 1.0.1 attempt and have been
built through global routing only. The list of open items, `tb/pending`,
is empty, because no failing item of the head is known from a run; the
open items are listed under Open below.

| Level | `make signoff` | `--release` | Misses |
|---|---|---|---|
| `gmu_lane` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | none |
| `gmu` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | none |

The table gives each target against what was measured.

| Target | Specification | `gmu_lane` | `gmu` | State |
|---|---|---|---|---|
| Sustained input | 4 elements a cycle | 4.000 (test=workload) | 4.000 | met in simulation |
| Setup at SS, func | slack >= 0 at 952 ps | +27.3 ps | +18.2 ps | met |
| Hold, func, all corners | slack >= 0 | +2.9 ps | +6.6 ps | met |
| Slew and capacitance | 320 ps | met | met | met |
| Setup at SS, shift | slack >= 0 at 10 ns | +6.57 ns | +7.46 ns | met |
| Static IR drop | 0.7% partition, 2.3% top | 0.683% VDD, 0.642% VSS | 2.151% VDD, 1.623% VSS | met |
| DRC, LVS | the kit's deck, extracted netlist | pass, pass | pass, pass | met |
| Cells, synthesis | limit 54,000 partition, 84,000 top | 50,844 | 42,322 | met |
| Die area | goal 24,430 um2 partition, 141,210 um2 top | 24,429 um2 | 129,813 um2 | met |
| Power, workload | | 69.05 mW, 47.31 mW of it in the 16 macros | 308.8 mW with the four partitions | |
| Coverage | 90% of lines and branches | 100%, 97.2% | 99.8%, 97.9% | met |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 85% | 93.3%, 90% | met |
| Scan chains | at most 500 flops | 17 of 454-455 | 16 of 248 to 440, one of them the `ring_clk` chain | met |

Every project check of the run passes: scan shift at both levels and its
fault, four-state reset and its fault, targets, clock reports and flat
timing. Flat timing of both routed netlists reads setup +9.4 ps at SS and
hold +2.9 ps at FF, with +13.0 ps at FF on the partition boundary.
`make handoff` built every view in the same clone in 644 s, and `make
handoff-check` read each back, the clock tree paths of the top's Liberty
views among them. `.ci/run` passed in 915 s on a fresh clone of commit
a7c3a2a with an empty HOME.

The release 1.0.1 attempt (lane-14, top-24, commit 5c4ab15, 22:54 to 03:18
UTC) gave these results. Every project check of it passed but flat timing,
which read the same setup miss. Its record is `runs/release.rst`.

| Level | `make signoff` | Misses |
|---|---|---|
| `gmu_lane` | SIGNOFF PASS, 28 checks | none; database equal to release 1.0's |
| `gmu` | SIGNOFF FAIL, 26 passed | setup -1.5 ps at SS (`u_config.offer` to `apply_chunk[9]`); slew 327 ps at SS and 342 ps at FF on one net of 91 gate inputs (limit 320 ps); `record` |

## Open

- Release 1.0.1 needs its `make signoff` run again on the head, then
  `--release` at both levels, the hand-off and a second build of the top.
- The fence rule (offer register into the ingress strip) read +5.0 ps after
  global routing in a build at 4 threads, against -2.7 ps in top-24. It is
  not yet routed or signed off.
- The trim stage's SLVT swap of that net's driver cures SS (317.8 ps) but not
  FF (339.1 ps). Its load must be split on extracted wires; that is not done.
- The fence rule leaves the offer register's input gates in the east, so
  its input from `land` crosses the die twice (-77 ps in one estimate on
  the placed top before routing repair). Synchronizer and `ring_clk` flops
  are not excluded from the rule.
- The reset synchronizer's inverter between its two stages is now moved
  with them (`flow/gmu/reset.tcl`); in top-24 it stayed at their old place,
  and the path between the stages took 351 ps of wire (443 ps of slack).
- The trim stage undoes all its swaps when hold falls below 2 ps on the
  flow's own timing, the slew swaps with the setup swaps.
- `u_config.capture_mask_q` crosses the die into ingress logic with +18.8 ps
  in top-24 (`runs/long_nets.rst`, section 3). A copy for the ingress is not
  made.

Known weaknesses of release 1.0, listed in full in `runs/release_1_0.rst`,
section 7:

- The partition's IR drop on VDD leaves 0.017% to its share (0.683% in
  lane-14 too).
- The top's detailed placement was not repeatable, so a rebuild of release
  1.0 differs from it (lane-13, top-23 failed). The top of the release
  1.0.1 attempt repeated byte for byte through the trim stage in a second
  build
  (`runs/repeatability.rst`), and the partition always has.
- Surviving mutants that no test can reach are argued in
  `runs/function.rst`, section 9, and the testbench's open points are
  listed there and in section 10.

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
| `tb/` | top-level testbench, SRAM simulation models (both locked with the cases), scan shift and four-state testbenches, the list of open items (`tb/pending`) |
| `model/` | reference model, case generator and its tests |
| `tests/` | generated cases, the withdrawn-macro netlist and the floorplan fault |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl by level, driven by the Makefile |
| `signoff/` | signoff configurations and locked limits |
| `mk/` | make rules of the project's own checks |
| `runs/` | run table, run records and layout pictures |
