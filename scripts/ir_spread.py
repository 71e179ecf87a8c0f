#!/usr/bin/env python3
# ============================================================================
# ir_spread.py : top IR drop with partition current along its rails
# ============================================================================

import argparse
import csv
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

SUPPLY = 0.7


def load_toml(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def instance_powers(signoff_dir, lane_report, macro_mw):
    """Watts of each instance, as the top's power run gives them, with
    the specification's SRAM power added and each partition at its own
    run's power."""
    lane_watts = json.loads(Path(lane_report).read_text())["figures"]["power_mw"] * 1e-3
    powers = {}
    with open(Path(signoff_dir) / "power" / "instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            watts = float(row["total_w"])
            if row["cell"] == "gmu_lane":
                watts = lane_watts
            elif row["cell"] in macro_mw:
                watts += macro_mw[row["cell"]] * 1e-3
            powers[row["instance"]] = watts
    if not powers:
        sys.exit("ir_spread: no instance power read")
    return powers


def worst_drop(voltage_file, net):
    worst = None
    with open(voltage_file) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"])
    if worst is None:
        sys.exit(f"ir_spread: {voltage_file} has no node")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--signoff-dir", required=True, help="the top's sign-off output")
    parser.add_argument("--lane-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--models", nargs="+", default=["pins", "spread"], choices=["pins", "spread"])
    parser.add_argument("--scale", type=float, default=1.0, help="power multiplier, for the fault run")
    args = parser.parse_args()

    config = load_toml("signoff/gmu.toml")
    limits = load_toml("signoff/gmu.limits.toml")
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    sources = config["power"]["sources"]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    powers = instance_powers(args.signoff_dir, args.lane_report, macro_mw)
    powers = {name: watts * args.scale for name, watts in powers.items()}
    power_file = out / "powers.txt"
    power_file.write_text("".join(f"{{{name}}} {watts:.6e}\n" for name, watts in powers.items()))

    results = {}
    for net in args.nets:
        sites = " ".join(f"{{{x} {y}}}" for layer, x, y in sources[net])
        for spread in [model == "spread" for model in args.models]:
            run_dir = out / f"{net}_{'spread' if spread else 'pins'}"
            env = dict(os.environ, IR_ODB=args.odb, IR_POWER=str(power_file), IR_NET=net,
                       IR_OUT=str(run_dir), IR_SPREAD=str(spread), IR_SOURCES=sites)
            log = out / f"{run_dir.name}.log"
            with open(log, "w") as handle:
                code = subprocess.call(["openroad", "-exit", "-no_splash", "scripts/ir_spread.tcl"],
                                       env=env, stdout=handle, stderr=subprocess.STDOUT)
            voltage_file = run_dir / f"{net}.voltage.csv"
            if code != 0 or not voltage_file.exists():
                sys.exit(f"ir_spread: {net} solve failed, see {log}")
            drop, where = worst_drop(voltage_file, net)
            results[(net, spread)] = (drop, where)

    lines = ["net  model                 drop_mV  drop_pct  worst node"]
    failed = False
    for (net, spread), (drop, where) in results.items():
        pct = 100.0 * drop / SUPPLY
        model = "current along rails" if spread else "current at pin centres"
        lines.append(f"{net:<4} {model:<22} {drop * 1e3:7.2f}  {pct:7.2f}%  {where}")
        if spread and pct > args.limit_pct:
            failed = True
    if not any(spread for net, spread in results):
        sys.exit("ir_spread: no solve with current along the rails, so no verdict")
    lines.append(f"limit {args.limit_pct:.1f}% of {SUPPLY} V at the top; "
                 + ("FAIL" if failed else "PASS") + " with current along the rails")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
