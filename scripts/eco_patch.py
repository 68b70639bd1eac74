#!/usr/bin/env python3
"""Functional patch of a routed database from a new synthesis.

usage: eco_patch.py NEW_NETLIST DATABASE_NETLIST REGISTERS OUT_TCL REPORT

Every net of both netlists gets a structural value: registers, ports and constants are leaves,
buffers pass their input on, inverters flip a parity, and every other gate is its function over
the values of its inputs, with like inputs sorted. REGISTERS names the registers whose next state
the RTL change touches, one RTL name a line; synthesis restructures other logic from run to run,
so structure alone can't tell which registers changed. A listed register that the database
already computes the same way is left as it is. For each other one the gates of the new netlist
are copied from its D pin backwards, and
the copy stops at every net whose value the database already has, with an inverter where it has
only the complement. The output is a Tcl file of lists that the patch stage applies to the
database, and a report of what changed and why.
"""
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fakeram")
INVERTED = {"NAND": "AND", "NOR": "OR", "AOI": "AO", "OAI": "OA", "XNOR": "XOR"}
CELL = re.compile(r"^([A-Z]+?)([0-9]*)(x[p0-9]+|xp[0-9]+|x[0-9]+)(f|DC)?_ASAP7_75t_(L|R|SL)$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def parse(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    insts = {}
    body = text[text.index(";") + 1:]
    for cell, name, pins in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        connections = {}
        concatenated = False
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
            if "{" in net:
                concatenated = True
                continue
            if net.strip():
                connections[pin] = net_name(net)
        insts[net_name(name)] = (cell, connections, concatenated)
    return ports, insts


class Netlist:
    def __init__(self, path, tag, table):
        self.tag = tag
        self.table = table
        self.ports, self.insts = parse(path)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins, _) in self.insts.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            pending = self.inputs_pending(top)
            if pending:
                stack.extend(pending)
                continue
            self.values[top] = self.compute(top)
            stack.pop()
        return self.values[net]

    def kind(self, net):
        if net in ("1'b0", "1'b1"):
            return "constant", None
        if self.ports.get(net) == "input":
            return "port", None
        if net not in self.driver:
            return "open", None
        inst, pin = self.driver[net]
        cell = self.insts[inst][0]
        if cell.startswith(SEQUENTIAL):
            return "register", (inst, pin)
        return "gate", (inst, pin)

    def inputs_pending(self, net):
        kind, where = self.kind(net)
        if kind != "gate":
            return []
        inst, _ = where
        return [n for p, n in self.insts[inst][1].items() if p not in OUTPUTS and n not in self.values]

    def compute(self, net):
        kind, where = self.kind(net)
        if kind == "constant":
            return (self.intern(("constant",)), int(net[-1]))
        if kind == "port":
            return (self.intern(("port", net)), 0)
        if kind == "open":
            return (self.intern(("open", self.tag, net)), 0)
        inst, pin = where
        if kind == "register":
            return (self.intern(("register", inst, pin)), 0)
        cell, pins, _ = self.insts[inst]
        match = CELL.match(cell)
        function = match.group(1) + match.group(2) if match else cell
        if function.startswith("TIEHI"):
            return (self.intern(("constant",)), 1)
        if function.startswith("TIELO"):
            return (self.intern(("constant",)), 0)
        inputs = {p: self.values[n] for p, n in pins.items() if p not in OUTPUTS}
        if function.startswith(("BUF", "HB", "CKBUF")) and len(inputs) == 1:
            return next(iter(inputs.values()))
        if function.startswith(("INV", "CKINV")) and len(inputs) == 1:
            value, parity = next(iter(inputs.values()))
            return (value, parity ^ 1)
        parity = 0
        for prefix, plain in INVERTED.items():
            if function.startswith(prefix):
                function = plain + function[len(prefix):]
                parity = 1
                break
        if function.startswith("XOR"):
            for value, flip in inputs.values():
                parity ^= flip
            inputs = {p: (v, 0) for p, (v, f) in inputs.items()}
        groups = {}
        for p, value in inputs.items():
            groups.setdefault(re.match(r"[A-Z]+", p).group(0) if len(p) > 1 and p[-1].isdigit() else "", []).append(value)
        canonical = tuple(sorted((tuple(sorted(g)) for g in groups.values()), key=lambda g: (len(g), g)))
        return (self.intern(("gate", function, pin, canonical)), parity)


def main():
    new_path, base_path, list_path, out_path, report_path = sys.argv[1:6]
    listed = []
    for line in open(list_path):
        line = line.split("#")[0].strip()
        if line:
            listed.append(line)
    table = {}
    new = Netlist(new_path, "new", table)
    base = Netlist(base_path, "base", table)

    def registers(netlist):
        return {n for n, (c, p, _) in netlist.insts.items() if c.startswith(("DFF", "SDF")) and "D" in p}

    base_registers = registers(base)
    new_registers = registers(new)

    # values that the database has, and on which nets; the patch stage takes the one whose
    # driver stands nearest the register that needs it
    where = {}
    for net in sorted(set(base.driver) | {n for n in base.ports if base.ports[n] == "input"}):
        where.setdefault(base.value(net), []).append(net)

    def rtl_name(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    changed = []
    unmatched = set(listed)
    for name in sorted(new_registers):
        stem = rtl_name(name)
        hits = [item for item in listed if stem == item or re.sub(r"\[\d+\]$", "", stem) == item]
        if not hits:
            continue
        unmatched.difference_update(hits)
        target = new.value(new.insts[name][1]["D"])
        if name not in base_registers:
            changed.append((name, "new register"))
        elif base.value(base.insts[name][1]["D"]) != target:
            changed.append((name, "next state differs"))
    if unmatched:
        raise SystemExit("eco_patch: no register of the new netlist is named " + ", ".join(sorted(unmatched)))
    lost = sorted(base_registers - new_registers)

    cells = []
    nets = []
    connections = []
    realized = {}
    inverters = {}
    counter = [0]
    owner = [None]

    def fresh(kind):
        counter[0] += 1
        return f"rev1_{kind}_{counter[0]}"

    new_names = {name for name, _ in changed if name not in base_registers}

    def realize(net):
        if net in realized:
            return realized[net]
        value = new.value(net)
        kind, origin = new.kind(net)
        complement = (value[0], value[1] ^ 1)
        if kind == "register" and origin[0] in new_names:
            result = ("new_register", origin[0], origin[1])
        elif value in where:
            result = ("nets", where[value])
        elif complement in where:
            if value not in inverters:
                inst = fresh("inv")
                out = inst + "_y"
                cells.append((inst, "INVx1_ASAP7_75t_R", owner[0]))
                nets.append(out)
                connections.append((inst, "A", ("nets", where[complement])))
                connections.append((inst, "Y", out))
                inverters[value] = out
            result = ("net", inverters[value])
        elif kind == "gate":
            inst_name, out_pin = origin
            cell, pins, _ = new.insts[inst_name]
            inst = fresh("gate")
            out = inst + "_" + out_pin.lower()
            cells.append((inst, cell, owner[0]))
            nets.append(out)
            connections.append((inst, out_pin, out))
            realized[net] = ("net", out)
            for pin, source in sorted(pins.items()):
                if pin in OUTPUTS:
                    continue
                connections.append((inst, pin, realize(source)))
            return realized[net]
        else:
            raise SystemExit(f"eco_patch: the database has no net for {net} ({kind}), which the new logic needs")
        realized[net] = result
        return result

    targets = []
    for name, reason in changed:
        owner[0] = name
        targets.append((name, realize(new.insts[name][1]["D"])))

    def tcl_net(item):
        if isinstance(item, str):
            return "{" + item + "}"
        if item[0] == "net":
            return "{" + item[1] + "}"
        if item[0] == "nets":
            return "{" + " ".join("{" + n + "}" for n in item[1][:20]) + "}"
        return "{@" + item[1] + "/" + item[2] + "}"

    with open(out_path, "w") as out:
        out.write("# written by scripts/eco_patch.py from the new synthesis and the database; not edited by hand\n")
        out.write("set patch_registers {\n")
        for name, reason in changed:
            cell, pins, _ = new.insts[name]
            state = "new" if name in new_names else "changed"
            out.write(f"  {{{{{name}}} {state} {cell} {{{pins.get('CLK', '')}}}}}\n")
        out.write("}\n")
        out.write("set patch_cells {\n")
        for inst, cell, near in cells:
            out.write(f"  {{{inst} {cell} {{{near}}}}}\n")
        out.write("}\n")
        out.write("set patch_nets {\n")
        for net in nets:
            out.write(f"  {net}\n")
        out.write("}\n")
        out.write("set patch_connections {\n")
        for inst, pin, net in connections:
            out.write(f"  {{{inst} {pin} {tcl_net(net)}}}\n")
        out.write("}\n")
        out.write("set patch_targets {\n")
        for name, net in targets:
            out.write(f"  {{{{{name}}} {tcl_net(net)}}}\n")
        out.write("}\n")

    with open(report_path, "w") as report:
        report.write(f"registers in the new netlist: {len(new_registers)}, in the database: {len(base_registers)}\n")
        report.write(f"changed registers: {len(changed)}\n")
        for name, reason in changed:
            report.write(f"  {name}: {reason}\n")
        report.write(f"registers of the database that the new netlist lacks: {len(lost)}\n")
        for name in lost:
            report.write(f"  {name}\n")
        report.write(f"gates copied: {len(cells)}\n")
        for inst, cell, near in cells:
            report.write(f"  {inst} {cell}, beside {near}\n")
    print(open(report_path).read(), end="")
    if lost:
        raise SystemExit("eco_patch: the new netlist drops registers of the database")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
