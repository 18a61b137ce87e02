#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_offlist.py  Counts instances of cells off the approved list
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

KEYWORDS = {
    "module", "macromodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam",
    "defparam", "genvar", "integer", "real", "specify", "primitive", "function",
    "task", "initial", "always", "timescale",
}


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers: each returns a list of (cell, instance)
# -----------------------------------------------------------------------------

def read_verilog(path):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`[^\n]*", " ", text)

    defined = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    if not defined:
        raise Unreadable(f"{path}: no module found")

    instances = []
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] in ("endmodule", "end", "begin"):
            words = words[1:]
        if len(words) < 2 or words[0] in KEYWORDS:
            continue
        cell = words[0]
        rest = statement[statement.index(cell) + len(cell):].lstrip()
        if rest.startswith("#"):
            rest = skip_parameters(rest[1:].lstrip())
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(", rest)
        if not match:
            continue
        if cell in defined:
            continue
        instances.append((cell.lstrip("\\"), match.group(1).lstrip("\\")))
    return instances


def skip_parameters(text):
    if not text.startswith("("):
        return text
    depth = 0
    for index, char in enumerate(text):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return text[index + 1:].lstrip()
    return ""


def read_def(path):
    text = path.read_text(errors="replace")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    instances = []
    for record in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", record)
        if match:
            instances.append((match.group(2), match.group(1).replace("\\", "")))
    if len(instances) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS says {section.group(1)}, found {len(instances)}")
    return instances


def read_odb(path):
    script = (
        f"read_db {{{path}}}\n"
        "set block [ord::get_db_block]\n"
        "foreach inst [$block getInsts] {\n"
        '  puts "INST [[$inst getMaster] getName] [$inst getName]"\n'
        "}\n"
        'puts "INST_END [llength [$block getInsts]]"\n'
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", script_path],
            capture_output=True, text=True, check=False,
            env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")),
        )
    except FileNotFoundError as error:
        raise Unreadable(f"openroad not found: {error}") from error
    finally:
        os.unlink(script_path)
    instances = []
    expected = None
    for line in result.stdout.splitlines():
        if line.startswith("INST "):
            _, cell, name = line.split(" ", 2)
            instances.append((cell, name))
        elif line.startswith("INST_END "):
            expected = int(line.split()[1])
    if result.returncode != 0 or expected is None or expected != len(instances):
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
        raise Unreadable(f"{path}: openroad could not list the instances\n{tail}")
    return instances


def read_netlist(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    suffix = path.suffix.lower()
    if suffix == ".odb":
        instances = read_odb(path)
    elif suffix == ".def":
        instances = read_def(path)
    elif suffix in (".v", ".sv", ".vg"):
        instances = read_verilog(path)
    else:
        raise Unreadable(f"{path}: unknown netlist type")
    if not instances:
        raise Unreadable(f"{path}: no cell instances found")
    return instances


def read_list(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    names = {line.split("#")[0].strip() for line in path.read_text().splitlines()}
    names.discard("")
    if not names:
        raise Unreadable(f"{path}: the list is empty")
    return names


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Fails when a netlist holds a cell that is off the approved list.")
    parser.add_argument("--approved", required=True, type=Path, help="approved cell list")
    parser.add_argument("--macro", action="append", default=[],
                        help="macro cell that may stand in the netlist (repeatable)")
    parser.add_argument("netlists", nargs="+", type=Path, help="Verilog, DEF or .odb files")
    args = parser.parse_args()

    try:
        allowed = read_list(args.approved) | set(args.macro)
    except Unreadable as error:
        print(f"OFFLIST ERROR {error}")
        return 2

    failed = False
    for path in args.netlists:
        try:
            instances = read_netlist(path)
        except Unreadable as error:
            print(f"OFFLIST ERROR {error}")
            failed = True
            continue
        off = [(cell, name) for cell, name in instances if cell not in allowed]
        if not off:
            print(f"OFFLIST PASS {path}: {len(instances)} instances, 0 off-list")
            continue
        failed = True
        counts = Counter(cell for cell, _ in off)
        print(f"OFFLIST FAIL {path}: {len(off)} of {len(instances)} instances off-list")
        for cell, count in sorted(counts.items()):
            examples = [name for other, name in off if other == cell][:3]
            print(f"  {cell:28} {count:6}  e.g. {' '.join(examples)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
