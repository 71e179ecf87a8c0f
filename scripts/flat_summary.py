#!/usr/bin/env python3
# ============================================================================
# flat_summary.py
# Verdict and summary lines of the flat timing sessions
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SUMMARY_KEYS = ("mode", "corner", "clocks", "tighten_ps", "setup_wns", "setup_tns", "hold_wns",
                "hold_tns", "setup_failing", "hold_failing", "unannotated_loaded", "partly_annotated")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
SKEW_CLOCK = re.compile(r"^Clock (\S+)\s*$")
SKEW_VALUE = re.compile(r"^\s*(-?\d+\.\d+) (setup|hold) skew\s*$")

# report_checks prints one decimal, the summary one as well
ROUNDING_PS = 0.15


class Unparsed(Exception):
    pass


def read_summary(path):
    if not path.is_file():
        raise Unparsed(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise Unparsed(f"{path}: line '{line}' is not a key and a value")
        values[fields[0]] = fields[1]
    missing = [key for key in SUMMARY_KEYS if key not in values]
    if missing:
        raise Unparsed(f"{path}: no {', '.join(missing)}")
    return values


def worst_slack(path):
    if not path.is_file():
        raise Unparsed(f"{path} is missing")
    slacks = []
    for line in path.read_text().splitlines():
        match = SLACK.match(line)
        if match:
            slacks.append(float(match.group(1)))
    if not slacks:
        raise Unparsed(f"{path} holds no path with a slack")
    return min(slacks)


def skews(path, kind):
    if not path.is_file():
        raise Unparsed(f"{path} is missing")
    found = {}
    clock = None
    for line in path.read_text().splitlines():
        match = SKEW_CLOCK.match(line)
        if match:
            clock = match.group(1)
            continue
        match = SKEW_VALUE.match(line)
        if match and match.group(2) == kind:
            if clock is None:
                raise Unparsed(f"{path}: a skew before any clock name")
            found[clock] = float(match.group(1))
            clock = None
    if "clk" not in found:
        raise Unparsed(f"{path} gives no {kind} skew for clk")
    return found


def judge(session):
    summary = read_summary(session / "summary.rpt")
    name = f"{summary['mode']} {summary['corner']}"
    figures = {key: float(summary[key]) for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")}

    for kind in ("setup", "hold"):
        reported = worst_slack(session / f"{kind}.rpt")
        if abs(reported - figures[f"{kind}_wns"]) > ROUNDING_PS:
            raise Unparsed(f"{session}/{kind}.rpt: worst path {reported} ps, summary {figures[kind + '_wns']} ps")
    boundary_setup = worst_slack(session / "boundary_setup.rpt")
    boundary_hold = worst_slack(session / "boundary_hold.rpt")
    registers_setup = worst_slack(session / "boundary_registers_setup.rpt")
    registers_hold = worst_slack(session / "boundary_registers_hold.rpt")
    setup_skew = skews(session / "skew_setup.rpt", "setup")
    hold_skew = skews(session / "skew_hold.rpt", "hold")

    check_path = session / "check_setup.rpt"
    if not check_path.is_file():
        raise Unparsed(f"{check_path} is missing")
    check_items = [line for line in check_path.read_text().splitlines() if line.strip()]

    skew_text = ", ".join(f"{clock} {setup_skew[clock]:.1f}/{hold_skew.get(clock, float('nan')):.1f} ps"
                          for clock in sorted(setup_skew))
    if summary["clocks"] != "propagated":
        skew_text = "not measured without a propagated tree"
    line = (f"flat {name}: setup WNS {figures['setup_wns']:.1f} ps (TNS {figures['setup_tns']:.1f}, "
            f"{summary['setup_failing']} endpoints), hold WNS {figures['hold_wns']:.1f} ps "
            f"(TNS {figures['hold_tns']:.1f}, {summary['hold_failing']} endpoints), boundary setup "
            f"{boundary_setup:.1f} hold {boundary_hold:.1f} ps (register to register {registers_setup:.1f} "
            f"and {registers_hold:.1f}), skew setup/hold {skew_text}")

    faults = []
    if figures["setup_wns"] < 0:
        faults.append(f"setup WNS {figures['setup_wns']:.1f} ps is negative")
    if figures["hold_wns"] < 0:
        faults.append(f"hold WNS {figures['hold_wns']:.1f} ps is negative")
    if int(summary["unannotated_loaded"]) or int(summary["partly_annotated"]):
        faults.append(f"{summary['unannotated_loaded']} loaded drivers without parasitics and "
                      f"{summary['partly_annotated']} partly annotated")
    if check_items:
        faults.append(f"check_setup lists {len(check_items)} lines, first '{check_items[0].strip()}'")
    if summary["clocks"] != "propagated":
        faults.append("clocks are ideal, so the figures are estimates only")
    return line, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder holding one folder per mode and corner")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER names expected")
    arguments = parser.parse_args()

    lines = []
    failed = False
    for name in arguments.sessions:
        try:
            line, faults = judge(arguments.run / name)
        except Unparsed as error:
            line, faults = f"flat {name.replace('_', ' ')}: ERROR {error}", []
            failed = True
        for fault in faults:
            line += f"\n  FAIL {fault}"
            failed = True
        lines.append(line)

    verdict = "flat-timing: FAIL" if failed else "flat-timing: PASS"
    text = "\n".join(lines + [verdict]) + "\n"
    (arguments.run / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
