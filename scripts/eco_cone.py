#!/usr/bin/env python3
"""Functional ECO cone extraction"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_connection(text):
    """Return the bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def read_netlist(path):
    with open(path) as netlist:
        source = netlist.read()
    source = re.sub(r"//[^\n]*", "", source)
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    inputs = set()
    outputs = set()
    cells = {}
    for statement in source.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            body = statement[len(head):].strip()
            width = 1
            low = 0
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body, re.S)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                width = high - low + 1
                body = match.group(3)
            for name in body.split(","):
                name = net_name(name)
                bits = [name] if not match else [f"{name}[{low + i}]" for i in range(width)]
                (inputs if head == "input" else outputs).update(bits)
            continue
        if head in ("module", "endmodule", "wire", "assign"):
            if head == "assign":
                raise SystemExit(f"eco-cone: assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco-cone: unparsed statement: {statement[:80]}")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            bits = split_connection(connection)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        cells[name] = (master, pins)
    return inputs, outputs, cells


def matches(name, pattern):
    """Match a glob in which only * is special, since register names hold brackets."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def register_name(instance):
    """Strip the synthesis suffix from a register instance name."""
    return instance.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", default=[], help="changed register, glob on the base name")
    parser.add_argument("--output", action="append", default=[], help="changed output port")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    inputs, outputs, cells = read_netlist(arguments.netlist)
    print(f"eco-cone: {len(cells)} cells, {len(inputs)} input and {len(outputs)} output bits read")

    # find the driver of every net
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            raise SystemExit(f"eco-cone: no LEF for {master}")
        for pin, net in pins.items():
            base_pin = pin.split("[", 1)[0]
            direction = directions[master].get(pin, directions[master].get(base_pin))
            if direction is None:
                raise SystemExit(f"eco-cone: no direction for {master}/{pin}")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)

    # collect the endpoints
    endpoints = []
    for name, (master, pins) in sorted(cells.items()):
        if not SEQUENTIAL.match(master) or master.startswith(("ICG", "fakeram")):
            continue
        base = register_name(name)
        if any(matches(base, pattern) for pattern in arguments.register):
            endpoints.append(("register", base, "D", pins["D"]))
    for port in arguments.output:
        if port not in outputs:
            raise SystemExit(f"eco-cone: no output port {port}")
        endpoints.append(("port", port, "", port))
    if len(endpoints) != len(arguments.output) + sum(
            1 for name, (master, _) in cells.items()
            if SEQUENTIAL.match(master) and not master.startswith(("ICG", "fakeram"))
            and any(matches(register_name(name), pattern) for pattern in arguments.register)):
        raise SystemExit("eco-cone: endpoint count mismatch")
    for pattern in arguments.register:
        if not any(kind == "register" and matches(base, pattern) for kind, base, _, _ in endpoints):
            raise SystemExit(f"eco-cone: no register matches {pattern}")

    # walk the fan-in cones back to registers, macros and input ports
    cone = {}
    leaves = {}

    def reference(net):
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return f"const {net[-1]}"
        if net in leaves:
            return leaves[net]
        if net in inputs:
            leaves[net] = f"port {{{net}}}"
            return leaves[net]
        if net not in drivers:
            raise SystemExit(f"eco-cone: net {net} has no driver")
        instance, pin = drivers[net]
        master = cells[instance][0]
        if SEQUENTIAL.match(master):
            leaves[net] = f"cell {{{register_name(instance)}}} {pin}"
            return leaves[net]
        return f"new {{{net}}}"

    pending = [net for _, _, _, net in endpoints]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if not reference(net).startswith("new"):
            continue
        instance, _ = drivers[net]
        if instance in cone:
            continue
        master, pins = cells[instance]
        cone[instance] = (master, pins)
        for pin, input_net in pins.items():
            if directions[master].get(pin) == "INPUT":
                pending.append(input_net)

    # write the edit for the layout session
    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/eco_cone.py from the resynthesized netlist; do not edit by hand.\n")
        tcl.write(f"set eco_prefix {arguments.prefix}\n")
        tcl.write("set eco_endpoints {\n")
        for kind, base, pin, net in endpoints:
            tcl.write(f"  {{{kind} {{{base}}} {{{pin}}} {{{reference(net)}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_cells {\n")
        for index, (instance, (master, pins)) in enumerate(sorted(cone.items())):
            connections = " ".join(f"{{{pin} {{{reference(net)}}}}}" for pin, net in sorted(pins.items()))
            tcl.write(f"  {{{arguments.prefix}_cell_{index} {master} {{{connections}}}}}\n")
        tcl.write("}\n")

    kinds = {}
    for text in leaves.values():
        kinds[text.split()[0]] = kinds.get(text.split()[0], 0) + 1
    print(f"eco-cone: {len(endpoints)} endpoints, {len(cone)} cells in their cones, "
          f"{len(leaves)} leaves ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    for kind, base, pin, net in endpoints:
        print(f"eco-cone: endpoint {kind} {base} {pin}")
    print(f"eco-cone: edit written to {arguments.tcl}")


if __name__ == "__main__":
    sys.exit(main())
