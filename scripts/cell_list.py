#!/usr/bin/env python3

import argparse
import itertools
import os
import re
import sys

MAX_INPUTS = 4


# LIBERTY READER

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        yield match.group(0)


def unquote(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


def parse_liberty(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        stream = list(tokens(handle.read()))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(stream):
        word = stream[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else ""
        if following == ":":
            # Simple attribute: name : value ;
            end = position + 2
            value = []
            while end < len(stream) and stream[end] not in (";", "}"):
                value.append(unquote(stream[end]))
                end += 1
            stack[-1].attributes[word] = " ".join(value)
            position = end + 1 if end < len(stream) and stream[end] == ";" else end
            continue
        if following == "(":
            end = position + 2
            args = []
            while stream[end] != ")":
                if stream[end] != ",":
                    args.append(unquote(stream[end]))
                end += 1
            end += 1
            if end < len(stream) and stream[end] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                # Complex attribute: name (args) ;
                stack[-1].attributes.setdefault(word, args)
                position = end + 1 if end < len(stream) and stream[end] == ";" else end
            continue
        raise SystemExit(f"{path}: unexpected token {word!r} near token {position}")
    if len(stack) != 1:
        raise SystemExit(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise SystemExit(f"{path}: expected one library group")
    return libraries[0]


# BOOLEAN FUNCTIONS

# Liberty writes not as ! or a trailing quote, and as *, & or a space, or as + or |.
class Expression:

    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()*&+|^]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.items):
            raise ValueError(f"cannot parse function {text!r}")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.items[self.position]
        self.position += 1
        return item

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.parse_not())
        else:
            node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        item = self.take()
        if item == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return node
        if item in ("0", "1"):
            return ("const", int(item))
        return ("var", item)

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "var":
            return values[node[1]]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


def truth_table(function, inputs):
    expression = Expression(function)
    rows = []
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        rows.append(expression.evaluate(dict(zip(inputs, bits))))
    return tuple(rows)


def squeeze(text):
    return re.sub(r"\s+", "", text or "")


# CELL CLASSIFICATION

class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.group = group
        pins = group.children("pin")
        self.inputs = sorted(pin.args[0] for pin in pins if pin.get("direction") == "input")
        self.outputs = [pin for pin in pins if pin.get("direction") in ("output", "inout")]
        self.registers = group.children("ff") + group.children("ff_bank")
        self.latches = group.children("latch") + group.children("latch_bank")
        self.statetables = group.children("statetable")
        self.clock_gate = group.get("clock_gating_integrated_cell")
        self.keeper = any(pin.get("driver_type") == "bus_hold" for pin in pins)
        self.filler = group.get("is_filler_cell") == "true"
        self.decap = group.get("is_decap_cell") == "true"
        match = re.search(r"_(\d+)$", self.name)
        self.drive = int(match.group(1)) if match else None

    @property
    def sequential(self):
        return bool(self.registers or self.latches or self.statetables)

    @property
    def logic(self):
        return any(pin.get("function") or pin.get("state_function") for pin in self.outputs)

    def physical_kind(self):
        if self.filler:
            return "filler"
        if self.decap:
            return "decap"
        if self.inputs and not self.outputs:
            return "antenna diode"
        return "physical"

    def signature(self):
        """Logic function and sequential behaviour, independent of drive and footprint."""
        storage = []
        for element in self.registers + self.latches:
            fields = tuple(
                (name, squeeze(element.get(name)))
                for name in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset",
                             "clear_preset_var1", "clear_preset_var2")
                if element.get(name) is not None
            )
            storage.append((element.kind, tuple(element.args), fields))
        for table in self.statetables:
            storage.append(("statetable", tuple(table.args), squeeze(table.get("table"))))
        outputs = []
        for pin in self.outputs:
            function = pin.get("function") or pin.get("state_function") or ""
            three_state = pin.get("three_state") or ""
            if self.sequential:
                outputs.append((squeeze(function), squeeze(three_state)))
            else:
                outputs.append((truth_table(function, self.inputs) if function else (),
                                truth_table(three_state, self.inputs) if three_state else ()))
        return (tuple(self.inputs), tuple(sorted(storage)), tuple(sorted(outputs)))

    def describe(self):
        parts = []
        for pin in self.outputs:
            function = pin.get("function") or pin.get("state_function")
            if function:
                parts.append(f"{pin.args[0]} = {function}")
        return ", ".join(parts)


def classify(cells):
    families = {}
    for cell in cells:
        if cell.logic and cell.drive is not None:
            families.setdefault(cell.signature(), []).append(cell)

    excluded = {}
    kept = {}
    for cell in cells:
        if cell.clock_gate:
            kept[cell.name] = f"integrated clock gate ({cell.clock_gate})"
            continue
        if cell.latches or cell.statetables:
            excluded[cell.name] = "latch: level-sensitive storage other than an integrated clock gate"
            continue
        if cell.keeper:
            excluded[cell.name] = "latch: bus keeper, holds its node's level as a latch does"
            continue
        if not cell.sequential and cell.logic and len(cell.inputs) > MAX_INPUTS:
            excluded[cell.name] = (f"more than {MAX_INPUTS} inputs: combinational gate with "
                                   f"{len(cell.inputs)} ({' '.join(cell.inputs)})")
            continue
        if not cell.logic:
            kept[cell.name] = f"{cell.physical_kind()} cell, no logic function, so no drive rule applies"
            continue
        if cell.drive is None:
            if not cell.inputs:
                kept[cell.name] = f"tie cell ({cell.describe()}), a single variant"
            else:
                kept[cell.name] = "single variant of its function"
            continue
        family = families[cell.signature()]
        drives = sorted({member.drive for member in family})
        stronger = [member.name for member in family if member.drive > cell.drive]
        if cell.drive == drives[0] and stronger:
            excluded[cell.name] = (f"lowest drive of its function ({cell.describe()}), "
                                   f"stronger: {' '.join(sorted(stronger))}")
        elif len(family) == 1:
            kept[cell.name] = f"only drive of its function ({cell.describe()})"
        elif cell.drive == drives[0]:
            kept[cell.name] = (f"lowest drive of its function, no stronger variant "
                               f"({' '.join(sorted(m.name for m in family))})")
        else:
            weaker = sorted(member.name for member in family if member.drive < cell.drive)
            kept[cell.name] = f"drive {cell.drive}, above {' '.join(weaker)}"
    return kept, excluded


# OUTPUT

def write_lines(path, lines):
    with open(path, "w", encoding="utf-8") as handle:
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="approved cell list from the kit's Liberty")
    parser.add_argument("liberty", help="slow-corner Liberty of the standard cells")
    parser.add_argument("--out", default="build/cells", help="output folder")
    options = parser.parse_args()

    library = parse_liberty(options.liberty)
    cells = [Cell(group) for group in library.children("cell")]
    if not cells:
        raise SystemExit(f"{options.liberty}: no cells found")
    kept, excluded = classify(cells)
    missing = [cell.name for cell in cells if cell.name not in kept and cell.name not in excluded]
    if missing:
        raise SystemExit(f"cells without a verdict: {' '.join(missing)}")

    os.makedirs(options.out, exist_ok=True)
    approved = sorted(kept)
    banned = sorted(excluded)
    write_lines(os.path.join(options.out, "approved.txt"), approved)
    write_lines(os.path.join(options.out, "excluded.tsv"),
                ["cell\trule"] + [f"{name}\t{excluded[name]}" for name in banned])
    write_lines(os.path.join(options.out, "kept.tsv"),
                ["cell\tbasis"] + [f"{name}\t{kept[name]}" for name in approved])
    write_lines(os.path.join(options.out, "dont_use.txt"), banned)
    write_lines(os.path.join(options.out, "dont_use.tcl"),
                ["set_dont_use [get_lib_cells {"] + [f"  */{name}" for name in banned] + ["}]"])

    print(f"{os.path.basename(options.liberty)}: {len(cells)} cells, "
          f"{len(approved)} approved, {len(banned)} excluded")
    for name in banned:
        print(f"  excluded {name:24s} {excluded[name]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
