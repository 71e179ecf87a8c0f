#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py : top GDS with its partitions, and read-back
# ============================================================================

import argparse
import shutil
import sys

import klayout.db as kdb


def fail(text):
    print(f"handoff gds: FAIL  {text}")
    sys.exit(1)


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as problem:
        fail(f"{path} does not read: {problem}")
    return layout


def content(layout, cell):
    """Shape count by layer, child instances and size of one cell."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    box = cell.dbbox()
    return shapes, cell.child_instances(), (round(box.width(), 3), round(box.height(), 3))


def describe(shapes, instances, size):
    return f"{sum(shapes.values())} shapes on {len(shapes)} layers, {instances} instances, {size[0]} x {size[1]} um"


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

def merge(args):
    top = read(args.top)
    partition = read(args.partition)
    part_cell = partition.cell(args.partition_cell)
    if part_cell is None:
        fail(f"{args.partition} has no cell {args.partition_cell}")
    wanted = content(partition, part_cell)

    cell = top.cell(args.partition_cell)
    if cell is None:
        fail(f"{args.top} has no cell {args.partition_cell}")
    found = content(top, cell)

    # The flow merges the partition's GDS into the top's when it is listed
    # in ADDITIONAL_GDS. The file is then copied as it is.
    if found == wanted:
        shutil.copyfile(args.top, args.output)
        print(f"handoff gds: {args.top} already holds {args.partition_cell} as in {args.partition} "
              f"({describe(*found)}), copied")
        return
    if found[0] or found[1]:
        fail(f"{args.partition_cell} in {args.top} ({describe(*found)}) differs from "
             f"{args.partition} ({describe(*wanted)})")

    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    top.read(args.partition, options)
    top.write(args.output)
    print(f"handoff gds: {args.partition_cell} was empty in {args.top}, merged from {args.partition}")


# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

def check(args):
    layout = read(args.gds)
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top_cell]:
        failures.append(f"top cells are {tops}, not [{args.top_cell}]")

    cell = layout.cell(args.partition_cell)
    if cell is None:
        failures.append(f"no cell {args.partition_cell}")
    else:
        shapes, instances, size = content(layout, cell)
        print(f"handoff gds: {args.gds}: {args.partition_cell} holds {describe(shapes, instances, size)}")
        if not shapes or not instances:
            failures.append(f"{args.partition_cell} is empty ({describe(shapes, instances, size)})")
        if args.size and size != tuple(args.size):
            failures.append(f"{args.partition_cell} is {size[0]} x {size[1]} um, not {args.size[0]} x {args.size[1]}")
        if args.instances is not None:
            placed = sum(1 for _ in cell.each_parent_inst())
            print(f"handoff gds: {args.gds}: {placed} placements of {args.partition_cell} in {args.top_cell}")
            if placed != args.instances:
                failures.append(f"{placed} placements of {args.partition_cell}, {args.instances} expected")

    for text in failures:
        print(f"handoff gds: FAIL  {args.gds}: {text}")
    if failures:
        sys.exit(1)
    print(f"handoff gds: ok    {args.gds}")


# ----------------------------------------------------------------------------
# Fault run
# ----------------------------------------------------------------------------

def clear(args):
    layout = read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        fail(f"{args.gds} has no cell {args.cell}")
    cell.clear()
    layout.write(args.output)
    print(f"handoff gds: {args.cell} emptied in {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    joined = commands.add_parser("merge")
    joined.add_argument("--top", required=True, help="top GDS of the flow")
    joined.add_argument("--partition", required=True, help="partition GDS of the flow")
    joined.add_argument("--partition-cell", default="gmu_lane")
    joined.add_argument("--output", required=True)

    read_back = commands.add_parser("check")
    read_back.add_argument("--gds", required=True)
    read_back.add_argument("--top-cell", required=True)
    read_back.add_argument("--partition-cell", required=True,
                           help="cell that must hold shapes and instances")
    read_back.add_argument("--instances", type=int, help="placements of the partition cell expected")
    read_back.add_argument("--size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))

    emptied = commands.add_parser("clear", help="empty one cell, for the fault run")
    emptied.add_argument("--gds", required=True)
    emptied.add_argument("--cell", required=True)
    emptied.add_argument("--output", required=True)

    args = parser.parse_args()
    {"merge": merge, "check": check, "clear": clear}[args.command](args)


if __name__ == "__main__":
    main()
