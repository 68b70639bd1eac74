#!/usr/bin/env python3

import argparse
import re
import sys

CAPACITANCE_SECTIONS = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*$")
SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)((?: \d+)*)\s*$")
OVER_UNDER = re.compile(r"^Metal (\d+) OVER \d+ UNDER \d+\s*$")
HEADER = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|DensityRate .*|DensityModel \d+|END DensityModel \d+"
                    r"|WIDTH Table \d+ entries:.*)\s*$")


class KitError(Exception):
    pass


def routing_layers(lef_path):
    layers = []
    name = None
    with open(lef_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
            elif name and words[:2] == ["TYPE", "ROUTING"] and name not in layers:
                layers.append(name)
            elif words[:1] == ["END"] and words[1:] == [name]:
                name = None
    if not layers:
        raise KitError(f"{lef_path}: no routing layer")
    return layers


# "M1-M4=1.12" gives {M1: 1.12, ..., M4: 1.12}, ranges in the LEF's order
def layer_range(text, layers):
    parts = text.split("-")
    for part in parts:
        if part not in layers:
            raise KitError(f"layer {part} is not a routing layer of the technology LEF ({' '.join(layers)})")
    first, last = layers.index(parts[0]), layers.index(parts[-1])
    if len(parts) > 2 or last < first:
        raise KitError(f"layer range {text} is not in the LEF's order")
    return layers[first:last + 1]


# the layers that signal and clock nets route on, from the flow's set_routing_layers
def routing_spans(path, layers):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["set_routing_layers"]:
                settings = options(words[1:], path)
                return {name[1:]: (span, layer_range(span, layers))
                        for name, span in settings.items() if name in ("-signal", "-clock")}
    raise KitError(f"{path}: no set_routing_layers line")


def scale_factors(specifications, layers):
    factors = {}
    for specification in specifications:
        span, _, value = specification.partition("=")
        for layer in layer_range(span, layers):
            if layer in factors:
                raise KitError(f"{layer} is given two factors")
            factors[layer] = float(value)
    return factors


def scale_rules(path, layers, factors):
    rows_scaled = {layer: 0 for layer in factors}
    output = []
    section = None
    distances = None
    expected = 0
    layer_count = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if distances is not None:
            if line.strip() == "END DIST":
                if distances != expected:
                    raise KitError(f"{where}: {distances} rows where DIST count gives {expected}")
                distances = None
                output.append(line)
                continue
            row = ROW.match(line)
            if not row:
                raise KitError(f"{where}: unparsed row in {section[1]} of Metal {section[0]}: {line.strip()!r}")
            distances += 1
            layer = layers[section[0] - 1]
            if section[1] in CAPACITANCE_SECTIONS and layer in factors:
                distance, coupling, fringe, resistance = row.groups()
                factor = factors[layer]
                line = f"{distance} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} {resistance}"
                rows_scaled[layer] += 1
            output.append(line)
            continue
        match = SECTION.match(line) or OVER_UNDER.match(line)
        count = re.match(r"^DIST count (\d+) width " + NUMBER + r"\s*$", line)
        layer_line = re.match(r"^LayerCount (\d+)\s*$", line)
        if match:
            if layer_count is None:
                raise KitError(f"{where}: a Metal section before LayerCount")
            metal = int(match.group(1))
            if not 1 <= metal <= layer_count:
                raise KitError(f"{where}: Metal {metal} beyond LayerCount {layer_count}")
            section = (metal, match.group(2) if match.re is SECTION else "OVERUNDER")
        elif count:
            if section is None:
                raise KitError(f"{where}: DIST outside a Metal section")
            distances = 0
            expected = int(count.group(1))
        elif layer_line:
            layer_count = int(layer_line.group(1))
            if layer_count != len(layers):
                raise KitError(f"{where}: LayerCount {layer_count}, but the technology LEF has "
                               f"{len(layers)} routing layers")
        elif line.strip() and not HEADER.match(line):
            raise KitError(f"{where}: unparsed line {line.strip()!r}")
        output.append(line)
    if distances is not None:
        raise KitError(f"{path}: ends inside a DIST table")
    for layer, rows in rows_scaled.items():
        if rows == 0:
            raise KitError(f"{path}: layer {layer} (Metal {layers.index(layer) + 1}) not found "
                           "in any capacitance section")
    return output, rows_scaled


def options(words, where):
    if len(words) % 2:
        raise KitError(f"{where}: unparsed line {' '.join(words)!r}")
    return dict(zip(words[0::2], words[1::2]))


# set_layer_rc and set_wire_rc with their capacitance scaled, vias and resistance as they are
def scale_layer_rc(path, factors, wire_layers):
    output = []
    scaled = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split()
        if not words or words[0].startswith("#"):
            output.append(line)
            continue
        flags = [word for word in words[1:] if word in ("-signal", "-clock")]
        settings = options([word for word in words[1:] if word not in flags], where)
        if words[0] == "set_layer_rc" and "-via" in settings:
            output.append(line)
        elif words[0] == "set_layer_rc" and "-layer" in settings and "-capacitance" in settings:
            layer = settings["-layer"]
            if layer in factors:
                settings["-capacitance"] = f"{float(settings['-capacitance']) * factors[layer]:.6E}"
                scaled[layer] = settings["-capacitance"]
            output.append(" ".join([words[0]] + [item for pair in settings.items() for item in pair]))
        elif words[0] == "set_wire_rc" and "-capacitance" in settings:
            kind = flags[0][1:] if len(flags) == 1 else None
            if kind not in wire_layers:
                raise KitError(f"{where}: no routing layers given for {line.strip()!r}")
            span, layers = wire_layers[kind]
            factor = max(factors.get(layer, 1.0) for layer in layers)
            output.append(f"# {kind} nets route on {span}: the largest factor of those layers, "
                          f"{factor:g}, keeps the estimate on the safe side")
            words[words.index("-capacitance") + 1] = f"{float(settings['-capacitance']) * factor:.6E}"
            output.append(" ".join(words))
            scaled[f"set_wire_rc -{kind}"] = f"x{factor:g}"
        else:
            raise KitError(f"{where}: unparsed line {line.strip()!r}")
    for layer in factors:
        if layer not in scaled:
            raise KitError(f"{path}: layer {layer} not found in any set_layer_rc line")
    for kind in wire_layers:
        if f"set_wire_rc -{kind}" not in scaled:
            raise KitError(f"{path}: no set_wire_rc -{kind} line")
    return output, scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--scale", action="append", required=True, metavar="M1-M4=1.12")
    parser.add_argument("--routing", required=True, help="flow script with the set_routing_layers line")
    parser.add_argument("--rules-out", required=True)
    parser.add_argument("--layer-rc-out", required=True)
    arguments = parser.parse_args()

    try:
        layers = routing_layers(arguments.lef)
        factors = scale_factors(arguments.scale, layers)
        wire_layers = routing_spans(arguments.routing, layers)
        rules, rows_scaled = scale_rules(arguments.rules, layers, factors)
        layer_rc, scaled = scale_layer_rc(arguments.layer_rc, factors, wire_layers)
    except (OSError, ValueError, KitError) as error:
        sys.exit(f"scale_rc: {error}")

    with open(arguments.rules_out, "w") as stream:
        stream.write("\n".join(rules) + "\n")
    with open(arguments.layer_rc_out, "w") as stream:
        stream.write("\n".join(layer_rc) + "\n")
    for layer, factor in factors.items():
        print(f"scale_rc: {layer:<3} Metal {layers.index(layer) + 1:<2} x{factor:g}  "
              f"{rows_scaled[layer]:4d} rows  layer capacitance {scaled[layer]}")
    for kind in wire_layers:
        print(f"scale_rc: set_wire_rc -{kind} {scaled['set_wire_rc -' + kind]}")
    print(f"scale_rc: wrote {arguments.rules_out} and {arguments.layer_rc_out}")


if __name__ == "__main__":
    main()
