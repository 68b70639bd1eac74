#!/usr/bin/env python3

import argparse
import concurrent.futures
import gzip
import itertools
import re
import sys

MINIMUM_INPUTS = 5
WORKERS = 4

COMMENT = re.compile(r"/\*.*?\*/", re.S)
TABLE = re.compile(r'\b(?:values|index_[0-9])\s*\((?:[^()"]|"[^"]*")*\)\s*;?')

# A simple attribute ends at its semicolon or, as some kit files have it, at the end of the line.
STATEMENT = re.compile(
    r'(?P<group>\w+)\s*\((?P<args>(?:[^()"]|"[^"]*")*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|$)'
    r'|(?P<complex>\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;?'
    r'|(?P<space>\s+|\\\n)', re.M)
VARIABLE = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]")


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as stream:
        return stream.read()


# groups as nested dicts, with the tables left out
def parse(path):
    text = TABLE.sub(" ", COMMENT.sub(" ", read_text(path)))
    root = {"type": "", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = STATEMENT.match(text, position)
        if not match:
            raise LibertyError(f"{path}: unparsed text {text[position:position + 40]!r}")
        position = match.end()
        if match.group("group"):
            args = [arg.strip().strip('"') for arg in match.group("args").split(",") if arg.strip()]
            group = {"type": match.group("group"), "args": args, "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced '}}'")
            stack.pop()
        elif match.group("name"):
            stack[-1]["attributes"][match.group("name")] = match.group("value").strip('"')
    if len(stack) != 1:
        raise LibertyError(f"{path}: ends inside a {stack[-1]['type']} group")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1 or not libraries[0]["args"]:
        raise LibertyError(f"{path}: no library group")
    return libraries[0]


def pins(cell):
    found = {}
    for group in cell["groups"]:
        if group["type"] in ("pin", "bus", "bundle"):
            for name in group["args"]:
                found[name] = group["attributes"]
    return found


# Liberty function syntax: ! and a trailing ' negate, * & and juxtaposition are and, + | or, ^ xor
def evaluate(expression, values):
    text = expression.replace("|", "+").replace("&", "*")
    position = 0

    def skip():
        nonlocal position
        while position < len(text) and text[position] == " ":
            position += 1

    def primary():
        nonlocal position
        skip()
        if position >= len(text):
            raise LibertyError(f"function ends early: {expression}")
        if text[position] == "!":
            position += 1
            value = not primary()
        elif text[position] == "(":
            position += 1
            value = disjunction()
            skip()
            if position >= len(text) or text[position] != ")":
                raise LibertyError(f"unbalanced function: {expression}")
            position += 1
        else:
            match = VARIABLE.match(text, position)
            if not match or (match.group(0) not in "01" and match.group(0) not in values):
                raise LibertyError(f"unparsed function: {expression}")
            position = match.end()
            name = match.group(0)
            value = bool(int(name)) if name in "01" else values[name]
        skip()
        while position < len(text) and text[position] == "'":
            value = not value
            position += 1
            skip()
        return value

    def conjunction():
        nonlocal position
        value = primary()
        while True:
            skip()
            if position < len(text) and text[position] in "*^":
                operator = text[position]
                position += 1
                right = primary()
                value = (value and right) if operator == "*" else (value != right)
            elif position < len(text) and (text[position].isalnum() or text[position] in "!(_"):
                value = primary() and value
            else:
                return value

    def disjunction():
        nonlocal position
        value = conjunction()
        skip()
        while position < len(text) and text[position] == "+":
            position += 1
            value = conjunction() or value
            skip()
        return value

    value = disjunction()
    skip()
    if position != len(text):
        raise LibertyError(f"unparsed function: {expression}")
    return value


# true where the table is combine(g(X), h(Y)) for some split of the inputs into X and Y
def splits(table, count, combine, neutral):
    for mask in range(1, 2 ** (count - 1)):
        left = [bool(mask >> index & 1) for index in range(count)]
        holds = True
        for bits, value in table.items():
            left_only = tuple(bit if side else neutral for bit, side in zip(bits, left))
            right_only = tuple(neutral if side else bit for bit, side in zip(bits, left))
            if value != combine(table[left_only], table[right_only]):
                holds = False
                break
        if holds:
            return True
    return False


# The complement of an AOI or OAI rises with every input and depends on each, and is neither
# a single product (NAND) nor a single sum (NOR). Its outermost operator tells AOI from OAI.
def and_or_invert_class(function, inputs):
    complement = {bits: not evaluate(function, dict(zip(inputs, bits)))
                  for bits in itertools.product((False, True), repeat=len(inputs))}
    for index in range(len(inputs)):
        depends = False
        for bits, value in complement.items():
            if bits[index]:
                continue
            raised = complement[bits[:index] + (True,) + bits[index + 1:]]
            if value and not raised:
                return None
            depends = depends or raised != value
        if not depends:
            return None
    if sum(complement.values()) in (1, len(complement) - 1):
        return None
    if splits(complement, len(inputs), lambda left, right: left or right, False):
        return "aoi"
    if splits(complement, len(inputs), lambda left, right: left and right, True):
        return "oai"
    return "and_or_invert"


def classify(cell, flavour):
    group_types = {group["type"] for group in cell["groups"]}
    if flavour == "SLVT":
        if "clock_gating_integrated_cell" in cell["attributes"]:
            return "slvt_clock_gate"
        if group_types & {"ff", "ff_bank"}:
            return "slvt_flip_flop"
        if group_types & {"latch", "latch_bank"}:
            return "slvt_latch"
    if group_types & {"ff", "ff_bank", "latch", "latch_bank", "statetable"}:
        return None
    cell_pins = pins(cell)
    inputs = [name for name, attributes in cell_pins.items() if attributes.get("direction") == "input"]
    outputs = [attributes for attributes in cell_pins.values() if attributes.get("direction") == "output"]
    if len(inputs) < MINIMUM_INPUTS or len(outputs) != 1 or "function" not in outputs[0]:
        return None
    return and_or_invert_class(outputs[0]["function"], inputs)


def scan(path):
    library = parse(path)
    flavour = re.search(r"_(LVT|RVT|SLVT|SRAM)_", library["args"][0])
    if not flavour:
        raise LibertyError(f"{path}: no threshold flavour in the library name {library['args'][0]}")
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if not cells:
        raise LibertyError(f"{path}: no cell group")
    found = [(cell["args"][0], classify(cell, flavour.group(1))) for cell in cells]
    return path, len(cells), [(name, kind) for name, kind in found if kind]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    banned = {}
    cells_read = 0
    try:
        with concurrent.futures.ProcessPoolExecutor(max_workers=WORKERS) as pool:
            for path, count, found in pool.map(scan, arguments.liberty):
                cells_read += count
                for name, kind in found:
                    if banned.get(name, kind) != kind:
                        raise LibertyError(f"{path}: {name} is {kind} here and {banned[name]} elsewhere")
                    banned[name] = kind
    except (OSError, LibertyError) as error:
        sys.exit(f"banned_cells: {error}")

    counts = {}
    for kind in banned.values():
        counts[kind] = counts.get(kind, 0) + 1
    files = f"{len(arguments.liberty)} Liberty files"
    if not any(kind.startswith("slvt_") for kind in counts):
        sys.exit(f"banned_cells: no SLVT sequential cell found in {files}")
    for kind in ("aoi", "oai"):
        if not counts.get(kind):
            sys.exit(f"banned_cells: no {kind.upper()} cell of {MINIMUM_INPUTS} inputs or more found in {files}")

    with open(arguments.output, "w") as stream:
        for name in sorted(banned):
            stream.write(f"{name:<28} {banned[name]}\n")
    print(f"banned_cells: {cells_read} cells read from {files}")
    for kind in sorted(counts):
        print(f"banned_cells: {kind:<16} {counts[kind]:4d}")
    print(f"banned_cells: {len(banned)} cells in {arguments.output}")


if __name__ == "__main__":
    main()
