#!/usr/bin/env python3
# ============================================================================
# check_macros.py : reject macro masters outside the release list
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "parameter", "localparam", "always", "initial", "generate",
    "endgenerate", "genvar", "function", "endfunction", "task", "endtask",
    "supply0", "supply1", "tri", "integer", "real", "specify", "endspecify",
}

STATEMENT_RE = re.compile(
    r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
    re.S)


class CheckError(Exception):
    pass


def read_release(path):
    if not os.path.exists(path):
        raise CheckError(f"release list {path} not found (run 'make macros')")
    names = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.add(line.split()[0])
    if not names:
        raise CheckError(f"release list {path} is empty")
    return names


def kit_cells(kit):
    # Standard cells are every CLASS CORE macro of the kit
    cells = set()
    lef_dir = os.path.join(kit, "lef")
    if not os.path.isdir(lef_dir):
        raise CheckError(f"no LEF folder under {kit}")
    for lef in os.listdir(lef_dir):
        if not lef.endswith(".lef"):
            continue
        with open(os.path.join(lef_dir, lef)) as handle:
            name = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "CORE":
                    cells.add(name)
    return cells


def netlist_instances(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    defined = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    instances = []
    module = None
    for statement in text.split(";"):
        head = re.match(r"\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", statement)
        if head:
            module = head.group(1)
            continue
        statement = re.sub(r"^\s*endmodule\b", "", statement)
        match = STATEMENT_RE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        instances.append((module, match.group(2), match.group(1)))
    return [(f"{module}/{inst}" if module else inst, master)
            for module, inst, master in instances if master not in defined]


def def_instances(path):
    instances = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
            elif inside and words[0] == "-" and len(words) >= 3:
                instances.append((words[1], words[2]))
    return instances


def odb_instances(path):
    script = (
        f"read_db {{{os.path.abspath(path)}}}\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "  set master [$inst getMaster]\n"
        "  if {[$master isBlock]} { puts \"MACRO [$inst getName] [$master getName]\" }\n"
        "}\n"
        "puts CHECK_DONE\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script_path],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad could not read {path}: {error}")
    finally:
        os.unlink(script_path)
    if result.returncode != 0 or "CHECK_DONE" not in result.stdout:
        raise CheckError(f"openroad could not read {path}:\n{result.stdout}{result.stderr}")
    return [tuple(line.split()[1:3]) for line in result.stdout.splitlines()
            if line.startswith("MACRO ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="netlists (.v), DEF or odb databases")
    parser.add_argument("--list", default="build/release/macros.txt")
    parser.add_argument("--allow", action="append", default=[],
                        help="project block that may stand as a macro (a hardened partition)")
    parser.add_argument("--kit", help="ASAP7 platform folder (default: $FLOW_HOME/platforms/asap7)")
    args = parser.parse_args()

    try:
        released = read_release(args.list)
        kit = args.kit or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
        cells = kit_cells(kit)
        faults = 0
        for path in args.files:
            if not os.path.exists(path):
                raise CheckError(f"{path} not found")
            if path.endswith(".v"):
                instances = netlist_instances(path)
            elif path.endswith(".def"):
                instances = def_instances(path)
            elif path.endswith(".odb"):
                instances = odb_instances(path)
            else:
                raise CheckError(f"{path}: unknown kind of file")
            macros = 0
            for inst, master in instances:
                if master in cells or master in args.allow:
                    continue
                macros += 1
                if master not in released:
                    print(f"{path}: instance {inst} uses {master}, which is not on the release list")
                    faults += 1
            print(f"{path}: {macros} macro instances checked")
    except CheckError as error:
        print(f"check_macros: cannot check: {error}", file=sys.stderr)
        sys.exit(2)

    if faults:
        print(f"check_macros: FAIL, {faults} instances of masters outside the release")
        sys.exit(1)
    print("check_macros: PASS")


if __name__ == "__main__":
    main()
