#!/usr/bin/env python3
"""Gives the tile's flat netlist and SDF plain names for Icarus, with the cell models that they need.

Icarus splits SDF instance paths at every dot and slash, escaped or not, so the flat names of the tile
(path[0].cic/_123_) cannot be annotated as they are. Every instance becomes u<n> and every internal net
n<n>; ports keep their names. The tables written beside them lead back to the original names.
"""

import argparse
import glob
import math
import re
import sys

TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")
CONSTANT = re.compile(r"\d+'[sS]?[bBoOdDhH]")


def fail(message):
    sys.exit(f"glitch_netlist: FAIL {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_models(folder):
    """The kit's regular-threshold models, as {cell: text} and {primitive: text}."""
    files = sorted(glob.glob(f"{folder}/asap7sc7p5t_*_RVT_TT_*.v"))
    if len(files) != 5:
        fail(f"expected the five model files of the kit in {folder}, found {len(files)}")
    modules = {}
    primitives = {}
    for path in files:
        text = open(path).read()
        for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(found.group(1), found.group(0))
        for found in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules[found.group(1)] = found.group(0)
    if not modules:
        fail(f"no cell models in {folder}")
    return modules, primitives


def model_outputs(text):
    outputs = []
    for found in re.finditer(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", text, re.M):
        outputs += [pin.strip() for pin in found.group(1).split(",") if pin.strip()]
    return outputs


def write_cells(path, used, modules, primitives):
    """Models of the used cells, each flavour a renamed copy of the regular one."""
    needed = set()
    with open(path, "w") as out:
        # The kit's files give 10 ps precision, which would round every annotated delay.
        out.write("`timescale 1ns/100fs\n\n")
        for cell in sorted(used):
            found = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", cell)
            if not found or found.group(1) not in modules:
                fail(f"no simulation model for {cell}")
            text = modules[found.group(1)]
            # Icarus refuses ifnone on an edge-sensitive path; the conditional paths beside it stay.
            text = re.sub(r"^\s*ifnone\s*\(\s*(posedge|negedge)\b.*\n", "", text, flags=re.M)
            out.write(text.replace(f"{found.group(1)}_ASAP7_75t_R", cell, 1) + "\n\n")
            needed.update(re.findall(r"^\s*(altos_\w+)\s", text, re.M))
        for name in sorted(needed):
            if name not in primitives:
                fail(f"no primitive {name} among the kit's models")
            out.write(primitives[name] + "\n\n")


def read_netlist(path):
    tokens = TOKEN.findall(open(path).read())
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path} ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def bus_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def expression():
        if peek() == ")":
            return None
        parts = [take()]
        if CONSTANT.match(parts[0]):
            return parts[0]
        if peek() == "[":
            parts += [take("["), take(), take("]")]
        return plain("".join(parts))

    take("module")
    top = plain(take())
    while take() != ";":
        pass

    ports = {}
    wires = []
    assigns = []
    instances = []
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout"):
            width = 1
            if peek() == "[":
                high, low = bus_range()
                if low != 0 or high < low:
                    fail(f"port range [{high}:{low}] is not handled")
                width = high - low + 1
            name = plain(take())
            take(";")
            ports[name] = (word, width)
        elif word == "wire":
            bits = None
            if peek() == "[":
                bits = bus_range()
            name = plain(take())
            take(";")
            if name in ports:
                continue
            if bits is None:
                wires.append(name)
            else:
                high, low = bits
                step = 1 if high >= low else -1
                wires += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            assigns.append((left, right))
        else:
            name = plain(take())
            take("(")
            pins = []
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                wire = expression()
                take(")")
                if wire is not None:
                    pins.append((pin, wire))
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            instances.append((word, name, pins))
    return top, ports, wires, assigns, instances


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width == 1:
            bits[name] = direction
        else:
            for bit in range(width):
                bits[f"{name}[{bit}]"] = direction
    return bits


def write_netlist(path, top, ports, net_names, assigns, instances, outputs):
    """Writes the tile in parts of about the square root of its size.

    Icarus finds each SDF instance by a linear search of its scope, which takes a quarter of an hour for
    the tile's 40,000 cells in one module and seconds in parts. A net that one part alone uses is declared
    inside it. Returns the SDF path of each instance and the simulated name of each net inside a part.
    """
    size = max(1, math.isqrt(len(instances)))
    parts = [instances[index:index + size] for index in range(0, len(instances), size)]
    users = {}
    for number, part in enumerate(parts):
        for _, _, pins in part:
            for _, wire in pins:
                users.setdefault(wire, set()).add(number)
    shared = {name for pair in assigns for name in pair}

    def net(name):
        return net_names.get(name, name)

    paths = {}
    local = {}
    crossings = []
    with open(path, "w") as out:
        out.write("`timescale 1ns/100fs\n\n")
        for number, part in enumerate(parts):
            inside = []
            crossing = {}
            driven = set()
            for cell, name, pins in part:
                for pin, wire in pins:
                    if CONSTANT.match(wire):
                        continue
                    if pin in outputs[cell]:
                        driven.add(wire)
                    if wire in net_names and users[wire] == {number} and wire not in shared:
                        if wire not in local:
                            local[wire] = f"p{number}.{net_names[wire]}"
                            inside.append(wire)
                    elif wire not in crossing:
                        crossing[wire] = f"x{len(crossing)}"
            crossings.append(crossing)

            def inner(name):
                return name if CONSTANT.match(name) else crossing.get(name) or net_names[name]

            out.write(f"module {top}_part{number} ({', '.join(crossing.values())});\n")
            for wire, port in crossing.items():
                out.write(f"  {'output' if wire in driven else 'input'} {port};\n")
            for wire in inside:
                out.write(f"  wire {net_names[wire]};\n")
            for cell, name, pins in part:
                paths[name] = f"p{number}/u{len(paths)}"
                connections = ", ".join(f".{pin}({inner(wire)})" for pin, wire in pins)
                out.write(f"  {cell} u{len(paths) - 1} ({connections});\n")
            out.write("endmodule\n\n")

        out.write(f"module {top} ({', '.join(ports)});\n")
        for name, (direction, width) in ports.items():
            bits = f"[{width - 1}:0] " if width > 1 else ""
            out.write(f"  {direction} {bits}{name};\n")
        for name, simulated in net_names.items():
            if name not in local:
                out.write(f"  wire {simulated};\n")
        for left, right in assigns:
            out.write(f"  assign {net(left)} = {net(right)};\n")
        for number, crossing in enumerate(crossings):
            connections = ", ".join(f".{port}({net(wire)})" for wire, port in crossing.items())
            out.write(f"  {top}_part{number} p{number} ({connections});\n")
        out.write("endmodule\n")
    return paths, local


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    # the pin follows the last slash that is not escaped
    found = re.match(r"^(.*[^\\])/([^/]+)$", path)
    if not found:
        return None, path
    return unescape(found.group(1)), found.group(2)


def rename_sdf(source, target, paths):
    """Rewrites OpenSTA's SDF in the plain names, in ns and with one value a field, for Icarus.

    Icarus cannot place an INTERCONNECT delay on a net that runs through the ports of the netlist's parts,
    so each wire delay is added to the arcs of its load cell that start at that pin, as the mean of its rise
    and fall. A load pin without such an arc (a flip-flop's D) loses its wire delay.
    """
    text = open(source).read()
    unit = re.search(r"\(TIMESCALE\s+([0-9.]+)\s*(ps|ns)\)", text)
    if not unit:
        fail(f"{source} gives no time scale")
    scale = float(unit.group(1)) * (1e-3 if unit.group(2) == "ps" else 1.0)
    design = re.search(r'\(DESIGN "([^"]+)"\)', text)
    if not design:
        fail(f"{source} names no design")

    def value(field):
        # OpenSTA leaves the typical value out and writes min::max, so the delay is their mean
        parts = field.split(":")
        if len(parts) not in (1, 3):
            fail(f"unexpected delay field ({field}) in {source}")
        if len(parts) == 3 and parts[1] != "":
            return float(parts[1]) * scale
        numbers = [float(part) for part in parts if part != ""]
        if not numbers:
            return None
        return sum(numbers) / len(numbers) * scale

    def fields(rest):
        found = re.findall(r"\(([-0-9.:]*)\)", rest)
        if len(found) == 1:
            found = found * 2
        if len(found) != 2:
            fail(f"expected one delay, or a rise and a fall, in '{rest.strip()}' of {source}")
        return [value(field) for field in found]

    def written(pair):
        return " ".join("()" if number is None else f"({number:.6f})" for number in pair)

    port = r"(\((?:posedge|negedge)\s+\S+\)|\S+)"
    blocks = re.split(r"\n\s*\(CELL\s*\n", text)
    if len(blocks) < 2:
        fail(f"{source} holds no cells")
    counts = {"cells": 0, "arcs": 0, "interconnects": 0, "to_ports": 0, "folded": 0, "conditional": 0, "merged": 0}

    # wire delays by load pin
    wires = {}
    for block in blocks[1:]:
        if not re.search(r"\(INSTANCE\s*\)", block):
            continue
        for found in re.finditer(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)", block.split("(TIMINGCHECK")[0]):
            inst, pin = split_pin(found.group(2))
            # an output port has no pin to delay, and nothing inside the tile loads it
            if inst is None:
                counts["to_ports"] += 1
                continue
            if inst not in paths:
                fail(f"SDF names instance {inst}, which the netlist lacks")
            numbers = [number for number in fields(found.group(3)) if number is not None]
            wires[(inst, pin)] = sum(numbers) / len(numbers) if numbers else 0.0
            counts["interconnects"] += 1
    folded = set()

    with open(target, "w") as out:
        out.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "%s")\n (DIVIDER /)\n (TIMESCALE 1ns)\n'
                  % design.group(1))
        for block in blocks[1:]:
            celltype = re.search(r'\(CELLTYPE\s+"([^"]+)"\)', block)
            instance = re.search(r"\(INSTANCE\s*([^)\s]*)\s*\)", block)
            if not celltype or not instance:
                fail(f"a cell of {source} lacks its type or instance")
            if instance.group(1) == "":
                continue
            body = block.split("(TIMINGCHECK")[0]

            name = unescape(instance.group(1))
            if name not in paths:
                fail(f"SDF names instance {name}, which the netlist lacks")
            plain_arcs = {}
            conditional_arcs = {}
            for found in re.finditer(rf"(\(COND[^\n]*\n\s*)?\(IOPATH\s+{port}\s+(\S+)\s+(.*)", body):
                arc = (found.group(2), found.group(3))
                pair = fields(found.group(4))
                if found.group(1):
                    conditional_arcs.setdefault(arc, []).append(pair)
                    counts["conditional"] += 1
                else:
                    plain_arcs[arc] = pair
            # Icarus reads no COND, so an arc that the library gives only under conditions gets their mean
            for arc, pairs in conditional_arcs.items():
                if arc in plain_arcs:
                    continue
                merged = []
                for edge in range(2):
                    numbers = [pair[edge] for pair in pairs if pair[edge] is not None]
                    merged.append(sum(numbers) / len(numbers) if numbers else None)
                plain_arcs[arc] = merged
                counts["merged"] += 1
            if not plain_arcs:
                continue
            out.write(' (CELL\n  (CELLTYPE "%s")\n  (INSTANCE %s)\n  (DELAY\n   (ABSOLUTE\n'
                      % (celltype.group(1), paths[name]))
            for (source_pin, target_pin), pair in plain_arcs.items():
                pin = re.sub(r"^\((?:posedge|negedge)\s+(\S+)\)$", r"\1", source_pin)
                wire = wires.get((name, pin), 0.0)
                if (name, pin) in wires:
                    folded.add((name, pin))
                pair = [None if number is None else number + wire for number in pair]
                out.write(f"    (IOPATH {source_pin} {target_pin} {written(pair)})\n")
                counts["arcs"] += 1
            out.write("   )\n  )\n )\n")
            counts["cells"] += 1
        out.write(")\n")
    counts["folded"] = len(folded)
    lost = sorted(wires[key] for key in wires.keys() - folded)
    counts["lost"] = len(lost)
    counts["lost_max"] = lost[-1] * 1e3 if lost else 0.0
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules, primitives = read_models(args.models)
    top, ports, wires, assigns, instances = read_netlist(args.netlist)
    bits = port_bits(ports)

    # cells without connections are taps, fill and decaps
    physical = [cell for cell, _, pins in instances if not pins]
    instances = [instance for instance in instances if instance[2]]
    if not instances:
        fail(f"{args.netlist} holds no connected cells")
    used = {cell for cell, _, _ in instances}
    write_cells(f"{args.out}/cells.v", used, modules, primitives)
    outputs = {cell: model_outputs(modules[re.sub(r"_ASAP7_75t_\w+$", "", cell)]) for cell in used}

    if len({name for _, name, _ in instances}) != len(instances):
        fail("two instances share a name")
    net_names = {name: f"n{index}" for index, name in enumerate(wires)}

    connected = {wire for _, _, pins in instances for _, wire in pins if not CONSTANT.match(wire)}
    connected |= {name for pair in assigns for name in pair if not CONSTANT.match(name)}
    unknown = connected - set(net_names) - set(bits)
    if unknown:
        fail(f"{len(unknown)} connections name neither a wire nor a port, for example {sorted(unknown)[0]}")

    paths, local = write_netlist(f"{args.out}/tile.v", top, ports, net_names, assigns, instances, outputs)

    # one line a net: simulation name, original name, driving pin, then the timer's name of every pin on it
    drivers = {}
    pins_on = {}
    for cell, name, pins in instances:
        for pin, wire in pins:
            if pin in outputs[cell]:
                if wire in drivers:
                    fail(f"net {wire} has two drivers, {drivers[wire]} and {name}/{pin}")
                drivers[wire] = f"{name}/{pin}"
            pins_on.setdefault(wire, []).append(f"{name}/{pin}")
    with open(f"{args.out}/nets.tsv", "w") as out:
        for name in list(bits) + wires:
            keys = pins_on.get(name, [])
            if bits.get(name) == "input":
                keys = [name] + keys
                driver = f"port:{name}"
            else:
                driver = drivers.get(name, "")
            simulated = local.get(name) or net_names.get(name, name)
            out.write("\t".join([simulated, name, driver] + keys) + "\n")
    with open(f"{args.out}/instances.tsv", "w") as out:
        for cell, name, pins in instances:
            out.write(f"{paths[name]}\t{name}\t{cell}\n")

    counts = rename_sdf(args.sdf, f"{args.out}/delay.sdf", paths)
    if counts["cells"] == 0:
        fail(f"{args.sdf} gives no cell delays")

    # clock to output of every register, so that zero-delay registers never race their own clock tree
    registers = 0
    with open(f"{args.out}/zero.sdf", "w") as out:
        out.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "%s")\n (DIVIDER /)\n (TIMESCALE 1ns)\n' % top)
        for cell, name, pins in instances:
            if re.match(r"(SDF|DFF)", cell):
                for pin in outputs[cell]:
                    out.write(f" (CELL (CELLTYPE \"{cell}\") (INSTANCE {paths[name]})"
                              f" (DELAY (ABSOLUTE (IOPATH CLK {pin} (0.0001) (0.0001)))))\n")
                registers += 1
        out.write(")\n")
    if registers == 0:
        fail(f"{args.netlist} holds no registers")

    print(f"NETLIST {len(instances)} instances of {len(used)} cells in {len(set(path.split('/')[0] for path in paths.values()))} "
          f"parts, {len(physical)} physical cells left out, {len(wires)} nets ({len(local)} inside parts), "
          f"{len(ports)} ports, {len(assigns)} assigns")
    print(f"SDF {counts['cells']} cells with {counts['arcs']} arcs, {counts['conditional']} conditional arcs, "
          f"{counts['merged']} arcs merged from conditions; {counts['interconnects']} wire delays, "
          f"{counts['folded']} added to the arcs of their load pins, {counts['lost']} on pins without arcs "
          f"(at most {counts['lost_max']:.2f} ps), {counts['to_ports']} to output ports left out; "
          f"zero-delay SDF {registers} registers")


if __name__ == "__main__":
    main()
