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

![Placement density of the top, run top-6](runs/pictures/gmu_place.png)

The picture shows the placement density of the top (run top-6): the four
partitions in a column, the result banks in facing pairs at the east edge.
The partition's own picture is `runs/pictures/gmu_lane_place.png` (run
lane-5). Both are written by `scripts/layout_picture.tcl` from the placed
databases.

## Status

The design is **not signed off**. Both levels are synthesized and placed on
the designed floorplan. The clock trees, routing, GDS and a whole `signoff`
run have not been done yet. The RTL is not frozen.

The table gives each target against what was measured. Placement figures are
from runs lane-5 and top-6 (`runs/runs.csv`) at the slow corner with ideal
clocks and placement parasitics; the function figures are from the `make ci` run on commit 9798f16.

| Target | Specification | Measured | State |
|---|---|---|---|
| Sustained input | 4 elements a cycle | 4.000 (test=workload) | met in simulation |
| Core clock, setup at SS | 952 ps, WNS >= 0 | lane -29.1 ps, top +0.7 ps on data pins, placed | open (no tree, no routing) |
| Scan enable paths in the flow's func timing | | lane -72.6 ps at SE pins | open, see below |
| Hold at FF | >= 0 | -15.9 ps at both levels with ideal clocks | open (repaired after the tree) |
| Cells, partition | about 27,000 planned | 50,188 placed (synthesis 50,687) | above plan, under the 81,000 ceiling |
| Cells, top's own | about 14,000 planned | 41,902 placed (synthesis 41,309) | above plan, 691 under the 42,000 ceiling |
| SRAM macros | 68 | 68 (4 x 16 + 4) | met |
| SLVT share | at most 25% | 5.3% lane, 4.0% top | met at placement |
| Partition utilization | 52% | 52.1% | met |
| Channels | at most 12 um | 4.32 um | met |
| Scan chains | at most 500 flops | lane 17 of 454-455, top 15 of 424-425 and one ring_clk chain of 248 | met at placement |
| Mutants | 85% of 30, 70% of 20 in control logic | top 76.7% (23 of 30) and 75%, lane 83.3% (25 of 30) and 80% | control met, all modules open (signoff/pending) |
| Static IR drop | 1.0% lane, 2.0% top | not run | open |
| DRC, LVS, antennas | clean | not run | open |

The top's placement leaves 68.6% of its routability tiles overflowed,
because its cells, three times the plan, are packed into the east region,
the ingress strip and the channels. That is the main risk for routing.

## Requirements

Tools installed on the machine: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3.11 with pytest, and the `signoff` command, which
is the project's sign-off. Only SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model tests, case check, testbench and mutants at both levels, partition through placement with its checks, early constraint runs |
| `make place-lane`, `make place-top` | synthesis, floorplan and placement of a level under `build/` |
| `make check-floorplan-lane` | utilization, keep-outs, pin sides, macro places, chains, routing layers of the placed partition |
| `make check-macros`, `make check-macros-fault` | every netlist and database uses released macros only; the withdrawn shape is caught |
| `python3 model/gen_cases.py` | rewrites the testbench cases in `tests/cases/` from the reference model |
| `signoff run signoff/gmu.toml` | sign-off of the top (and `signoff/gmu_lane.toml` for the partition) |

The test command is `make ci`. `build/` holds every result and is never
committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | interface specification, design specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM simulation models |
| `model/` | reference model, case generator and its tests |
| `tests/` | generated cases, the withdrawn-macro netlist and the floorplan fault |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl by level, driven by the Makefile |
| `signoff/` | signoff configurations, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
