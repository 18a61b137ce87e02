#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# approved_cells.py  Yield-approved cell list from the kit's Liberty
# -----------------------------------------------------------------------------

import argparse
import itertools
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_liberty(path):
    words = tokens(Path(path).read_text(errors="replace"))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            value = words[position + 2]
            stack[-1].attrs[word] = unquote(value)
            position += 3
            if position < len(words) and words[position] == ";":
                position += 1
            continue
        if following == "(":
            end = words.index(")", position)
            args = [unquote(item) for item in words[position + 2:end] if item != ","]
            position = end + 1
            if position < len(words) and words[position] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            elif position < len(words) and words[position] == ";":
                position += 1
            continue
        position += 1
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if not libraries:
        raise ValueError(f"{path}: no library group")
    return libraries[0]


# -----------------------------------------------------------------------------
# Boolean functions
# -----------------------------------------------------------------------------

def truth_table(function, inputs):
    expression = function.replace("!", " not ").replace("*", " and ")
    expression = expression.replace("&", " and ").replace("+", " or ").replace("|", " or ")
    expression = expression.replace("^", " != ")
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{re.escape(name)}\b", f"v_{name}", expression)
    # Postfix complement (A') is not used by this kit
    code = compile(expression.strip(), "<function>", "eval")
    rows = []
    for values in itertools.product((False, True), repeat=len(inputs)):
        scope = {f"v_{name}": value for name, value in zip(inputs, values)}
        rows.append(bool(eval(code, {"__builtins__": {}}, scope)))
    return tuple(rows)


def is_nand(table):
    return all(value == (not all(bits)) for value, bits in zip(table, rows_of(table)))


def is_nor(table):
    return all(value == (not any(bits)) for value, bits in zip(table, rows_of(table)))


def rows_of(table):
    count = (len(table) - 1).bit_length()
    return list(itertools.product((False, True), repeat=count))


def is_mux4(table, count):
    if count != 6:
        return False
    rows = rows_of(table)
    for selects in itertools.permutations(range(count), 2):
        data = [index for index in range(count) if index not in selects]
        used = set()
        for code in range(4):
            high = bool(code & 2)
            low = bool(code & 1)
            picked = None
            for candidate in data:
                if all(
                    value == bits[candidate]
                    for value, bits in zip(table, rows)
                    if bits[selects[0]] == high and bits[selects[1]] == low
                ):
                    picked = candidate
                    break
            if picked is None or picked in used:
                break
            used.add(picked)
        if len(used) == 4:
            return True
    return False


def and_or_shape(function):
    # AOI is !(sum of products), OAI is !(product of sums), each with a
    # multi-input term; read from the expression as written in the Liberty
    text = function.replace(" ", "")
    match = re.fullmatch(r"!\((.*)\)", text)
    if not match:
        return ""
    body = match.group(1)
    sums = split_top(body, "+")
    products = split_top(body, "*")
    if len(sums) > 1 and any("*" in strip_parens(term) for term in sums):
        return "aoi"
    if len(products) > 1 and any("+" in strip_parens(term) for term in products):
        return "oai"
    return ""


def strip_parens(term):
    while term.startswith("(") and term.endswith(")") and len(split_top(term[1:-1], "")) == 1:
        term = term[1:-1]
    return term


def split_top(text, operator):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == operator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


# -----------------------------------------------------------------------------
# Cell families
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, group):
        self.name = group.name()
        self.attrs = group.attrs
        self.latch = bool(group.children("latch") or group.children("latch_bank"))
        self.flop = bool(group.children("ff") or group.children("ff_bank"))
        self.statetable = bool(group.children("statetable"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attrs
        self.pad = group.attrs.get("pad_cell", "false") == "true" or any(
            pin.attrs.get("is_pad", "false") == "true" for pin in group.children("pin"))
        self.inputs = []
        self.outputs = {}
        self.other_pins = []
        for pin in group.children("pin"):
            direction = pin.attrs.get("direction", "")
            if pin.attrs.get("pg_type"):
                continue
            if direction == "input":
                self.inputs.append(pin.name())
            elif direction == "output" and "function" in pin.attrs:
                self.outputs[pin.name()] = pin.attrs["function"]
            else:
                self.other_pins.append(pin.name())
        suffix = re.search(r"_(\d+)$", self.name)
        self.drive = int(suffix.group(1)) if suffix else 0
        self.tables = {
            output: truth_table(function, self.inputs)
            for output, function in self.outputs.items()
            if not (self.flop or self.latch or self.clock_gate)
        }

    def kind(self):
        if self.clock_gate:
            return "clock gate"
        if self.latch:
            return "latch"
        if self.flop:
            return "flop"
        if not self.inputs and self.outputs and all(
                function.strip() in ("0", "1") for function in self.outputs.values()):
            return "tie"
        if not self.outputs:
            return "fill"
        return "logic"

    def family(self):
        # One family: the name without its drive suffix, the same pins and the
        # same truth tables or state groups. The stem keeps the delay cells
        # apart from the buffers, whose function they share.
        stem = re.sub(r"_\d+$", "", self.name)
        if self.kind() == "logic":
            tables = tuple(sorted(self.tables.items()))
        else:
            tables = tuple(sorted(self.outputs.items()))
        return (stem, self.kind(), tuple(self.inputs), tuple(sorted(self.other_pins)), tables)


def removal_reason(cell, families):
    kind = cell.kind()
    if kind == "latch":
        return "latch"
    if kind != "logic":
        return ""
    count = len(cell.inputs)
    tables = list(cell.tables.values())
    if len(tables) == 1:
        table = tables[0]
        if count == 4 and is_nand(table):
            return "4-input NAND"
        if count == 4 and is_nor(table):
            return "4-input NOR"
        if is_mux4(table, count):
            return "4:1 mux"
        shape = and_or_shape(next(iter(cell.outputs.values())))
        if shape and count > 4:
            return f"{shape.upper()} with {count} inputs"
    if cell.drive == 1 and any(other.drive == 2 for other in families[cell.family()]):
        return "drive 1 where drive 2 exists"
    return ""


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Derives the approved cell list and its complement.")
    parser.add_argument("--liberty", required=True, help="typical Liberty that decides")
    parser.add_argument("--same-cells", nargs="*", default=[],
                        help="other corners, which must hold the same cells")
    parser.add_argument("--out", required=True, help="folder for approved.txt and dont_use.txt")
    args = parser.parse_args()

    library = parse_liberty(args.liberty)
    cells = [Cell(group) for group in library.children("cell")]
    if not cells:
        sys.exit(f"error: no cells in {args.liberty}")
    names = {cell.name for cell in cells}

    for path in args.same_cells:
        other = {group.name() for group in parse_liberty(path).children("cell")}
        if other != names:
            missing = sorted(names - other)
            extra = sorted(other - names)
            sys.exit(f"error: {path} differs from {args.liberty}: missing {missing}, extra {extra}")

    families = {}
    for cell in cells:
        families.setdefault(cell.family(), []).append(cell)

    approved, removed = [], []
    for cell in sorted(cells, key=lambda item: item.name):
        if cell.pad:
            print(f"{cell.name:24} not a core cell, left out of both lists")
            continue
        reason = removal_reason(cell, families)
        if reason:
            removed.append(cell.name)
            print(f"{cell.name:24} removed: {reason}")
        else:
            approved.append(cell.name)

    # An unchanged list keeps its time stamp, so make does not resynthesize
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, cells_out in (("approved.txt", approved), ("dont_use.txt", removed)):
        text = "".join(f"{cell}\n" for cell in cells_out)
        path = out / name
        if not path.is_file() or path.read_text() != text:
            path.write_text(text)
    print(f"{len(approved)} approved, {len(removed)} removed, from {len(cells)} cells")


if __name__ == "__main__":
    main()
