..
   ===========================================================================
   synthesis.rst : first synthesis of gmu_lane and gmu
   ===========================================================================

==========================
Synthesis of both levels
==========================

Both levels were synthesized with Yosys and ABC inside OpenROAD-flow-scripts
on the ASAP7 kit, against the slow (SS, 0.63 V, 100 C) Liberty of the LVT and
SLVT cells. The partition ``gmu_lane`` is synthesized flat with its sixteen
``fakeram7_128x64`` macros as black boxes. The top ``gmu`` takes the
partition as the Liberty cell of its slow view and its four
``fakeram_256x128`` banks as black boxes. The commands were
``make synth-lane`` and ``make synth-top`` with ``NUM_CORES=4``.

1 Settings
==========

The settings that differ from the platform's are listed below. They stand in
``flow/<level>/config.mk``.

=====================  ======================  ==================================
Setting                Value                   Reason
=====================  ======================  ==================================
``ASAP7_USE_VT``       ``LVT SLVT``            LVT first, so flops and ties are LVT
``CORNER``             ``WC``                  map against the slow corner
``ADDER_MAP_FILE``     empty                   the kit's FAx1/HAxp5 map is slow
``SYNTH_ARGS``         ``-noabc``              no early ABC pass inside ``synth``
``ABC_AREA``           ``1``                   its script (``map -B 0.9``) maps for delay
``DONT_USE_CELLS``     platform list and       DFFHQx4 has no scan twin
                       ``DFFHQx4*``
``SYNTH_HDL_FRONTEND`` ``slang``               the RTL's assertions and casts
=====================  ======================  ==================================

2 Results
=========

The counts below are Yosys's, before the scan swap, for the netlists that
the placed databases were built from. They count standard cells only
(macros and partitions are listed apart).

=====================  ==============  ==============
Figure                 ``gmu_lane``    ``gmu``
=====================  ==============  ==============
standard cells         50,687          41,301
flops (DFFHQNx1)       7,725           6,615
buffers                3,108           2,584
inverters              5,124           6,060
SLVT cells             4,849 (9.6%)    3,415 (8.3%)
cell area              6,115 um2       4,975 um2
macros                 16 x 128x64     4 x 256x128
partitions             none            4 x ``gmu_lane``
planned cells          27,000          14,000
cell ceiling (limits)  54,000          28,000
=====================  ==============  ==============

The RTL changed while the partition was first synthesized. The earlier
netlists are kept for comparison.

=============================  ==============  ==========
``gmu_lane`` RTL               cells           flops
=============================  ==============  ==========
first complete lane            47,034          7,521
with ``cfg_*`` inputs          50,293          7,570
17 scan chains                 51,132          7,725
placed netlist                 50,687          7,725
=============================  ==============  ==========

3 Sizes derived
===============

Scan adds the difference between SDFHx1 and DFFHQNx1 (0.0729 um2) to every
flop. The partition outline follows from the floorplan's area after the
swap (cells, taps, end caps and the macros' LEF area) at 52% of the rows,
which stop one row short of the north and south edges (59.94 um of 60.48).

=================================  ===============
Item                               ``gmu_lane``
=================================  ===============
cells after scan swap              6,678 um2
macros (16 x 16.72 x 21.6 um)      5,778 um2
floorplan area with taps           12,586 um2
rows needed at 52%                 24,204 um2
width at 59.94 um of rows          403.8 um
outline in ``config.mk``           403.92 x 60.48 um
utilization after placement        52.1%
=================================  ===============

The width is a multiple of 0.432 um, so that the outline lies on both the
site grid and the M5 track grid. The die then becomes 494.64 x 262.44 um:
the 15.12 um ingress strip, the partition column and the 75.6 um east
region, with four partition rows of 60.48 um and 4.32 um channels from
4.32 um above the south edge.

The chain count follows from the flop count at 450 flops a chain.

=================  ========  ======================  =============================
Level              Flops     Chains at 450           Declared in the RTL
=================  ========  ======================  =============================
``gmu_lane``       7,725     18 (17 keep 455)        17 (``SCAN_CHAINS``)
``gmu``            6,615     15, ring_clk apart      16 (``TOP_CHAINS``), 15 + 1
=================  ========  ======================  =============================

4 Open points
=============

- Both levels are far above their planned size: the partition's netlist is
  at 94% of its cell ceiling, the top's at 148%. Placement repair brings
  them to 50,188 and 41,902 cells, and the tree will add more, so the cell
  count of the RTL or the ceilings must change.
- 39 of the partition's flops and one of the top's drive only unnamed
  wires, so Yosys gives them no register name (``_85025_`` and the like).
  Every other flop keeps its RTL name.
- The SLVT share is 9.6% and 8.3% here. Global placement removes Yosys's
  buffers and repair rebuilds them on placed wires, so the placed databases
  hold 5.3% and 4.0%. The share is measured on each placed database.
