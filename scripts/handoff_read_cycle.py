#!/usr/bin/env python3
# ============================================================================
# handoff_read_cycle.py : read-cycle table from the corner reports
# ============================================================================

import argparse
import math
import os
import re
import sys

from handoff_manifest import sha256, source_commit

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
BUFFERS = [(peer, bank) for peer in range(8) for bank in (0, 1)]
CHECKS = ("setup", "hold")
HEADER_KEYS = ("corner", "database", "parasitics", "constraints", "macro_view")
ROW_RE = re.compile(r"^buffer (\d+) ([01]) (setup|hold)\s+(-?\d+\.\d)\s+(\S+)$")


class Unparsed(Exception):
    pass


def read_corner(path, corner):
    """Header and {(peer, bank, check): (slack, endpoint)} of one session."""
    if not os.path.isfile(path):
        raise Unparsed(f"{path} not found; the {corner} session did not finish")
    header = {}
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            key, _, value = line.partition(" ")
            if key in HEADER_KEYS and key not in header:
                header[key] = value
                continue
            match = ROW_RE.match(line)
            if not match:
                raise Unparsed(f"{path} line {number} is not understood: {line!r}")
            peer, bank, check, slack, endpoint = match.groups()
            key = (int(peer), int(bank), check)
            if key in rows:
                raise Unparsed(f"{path} line {number} repeats peer {peer} bank {bank} {check}")
            value = float(slack)
            if not math.isfinite(value):
                raise Unparsed(f"{path} line {number}: {slack} is not a finite slack")
            rows[key] = (value, endpoint)
    for key in HEADER_KEYS:
        if key not in header:
            raise Unparsed(f"{path} has no {key} line")
    if header["corner"] != corner:
        raise Unparsed(f"{path} is the {header['corner']} report, not the {corner} one")
    for peer, bank in BUFFERS:
        for check in CHECKS:
            if (peer, bank, check) not in rows:
                raise Unparsed(f"{path} has no {check} row for peer {peer} bank {bank}")
    if len(rows) != len(BUFFERS) * len(CHECKS):
        raise Unparsed(f"{path} has {len(rows)} rows, {len(BUFFERS) * len(CHECKS)} expected")
    return header, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the corner reports")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        sessions = {name: read_corner(os.path.join(args.dir, f"{name}.txt"), name) for name, _ in CORNERS}
    except Unparsed as problem:
        print(f"read cycle: ERROR {problem}")
        sys.exit(1)

    databases = {header["database"] for header, _ in sessions.values()}
    if len(databases) != 1:
        print(f"read cycle: ERROR the corners were timed on different databases: {sorted(databases)}")
        sys.exit(1)
    database = databases.pop()
    first = sessions["slow"][0]

    lines = [
        "Buffer read cycle of gmu_lane",
        "",
        f"database     {os.path.realpath(database)}",
        f"sha256       {sha256(database)}",
        f"commit       {source_commit()}",
        f"parasitics   {first['parasitics']}",
        f"constraints  {first['constraints']}, scan_en held at 0, clocks propagated",
    ]
    for name, label in CORNERS:
        lines.append(f"macro view   {label}: {sessions[name][0]['macro_view']}")
    lines += [
        "",
        "Every figure is an estimate. fakeram7_128x64 has a typical view only, which",
        "times the macro at every corner, with the SDC's 10% derate on its delays.",
        "A path runs from a bank's clock pin through the bank mux to its buffer's",
        "leaf register, and its endpoint is fed by both banks of that buffer.",
        "",
        "Worst buffer at each corner (ps)",
        "",
        f"{'corner':<7} {'check':<6} {'slack':>9}  {'peer':>4}  {'bank':>4}  endpoint",
    ]
    for name, label in CORNERS:
        rows = sessions[name][1]
        for check in CHECKS:
            peer, bank = min(BUFFERS, key=lambda item: rows[(item[0], item[1], check)][0])
            slack, endpoint = rows[(peer, bank, check)]
            lines.append(f"{label:<7} {check:<6} {slack:>+9.1f}  {peer:>4}  {bank:>4}  {endpoint}  (estimate)")

    lines += [
        "",
        "Each buffer's worst slack (ps, estimates)",
        "",
        f"{'peer':>4}  {'bank':>4}" + "".join(f"  {'setup ' + label:>8}" for _, label in CORNERS)
        + "".join(f"  {'hold ' + label:>8}" for _, label in CORNERS),
    ]
    for peer, bank in BUFFERS:
        line = f"{peer:>4}  {bank:>4}"
        for check in CHECKS:
            for name, _ in CORNERS:
                line += f"  {sessions[name][1][(peer, bank, check)][0]:>+8.1f}"
        lines.append(line)

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
