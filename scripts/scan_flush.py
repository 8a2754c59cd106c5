#!/usr/bin/env python3
# Scan flush of a netlist

import argparse
import json
import os
import re
import sys

CHAINS = 9
KIT_MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
MAX_STAGES = 32

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Fail(Exception):
    pass


def say(text, step="scan"):
    print(f"{step}: {text}", flush=True)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, comment, mark = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def read_netlist(path):
    """Return the top's instances as (master, name, {pin: [net bits]}) and its assigns."""
    if not os.path.isfile(path):
        raise Fail(f"no netlist at {path}")
    try:
        return parse_netlist(list(tokens(open(path).read())), path)
    except (IndexError, ValueError):
        raise Fail(f"unparsed netlist {path}")


def parse_netlist(stream, path):
    position = 0

    def take():
        nonlocal position
        item = stream[position]
        position += 1
        return item

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def expression():
        """A net, a bit or part select, a constant, or a concatenation of these, as a list of bits."""
        kind, value = take()
        if kind == "mark" and value == "{":
            bits = []
            while True:
                bits += expression()
                kind, value = take()
                if value == "}":
                    return bits
                if value != ",":
                    raise Fail(f"unparsed connection near '{value}' in {path}")
        if kind == "const":
            return [value]
        if kind != "name":
            raise Fail(f"unparsed connection near '{value}' in {path}")
        if peek() == ("mark", "["):
            take()
            high = int(take()[1])
            if peek() == ("mark", ":"):
                take()
                low = int(take()[1])
                take()
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            take()
            return [f"{value}[{high}]"]
        return [value]

    instances = []
    assigns = []
    buses = {}
    modules = 0
    while position < len(stream):
        kind, value = take()
        if kind != "name":
            continue
        if value == "module":
            modules += 1
            while take() != ("mark", ";"):
                pass
        elif value in ("input", "output", "inout", "wire"):
            width = None
            if peek() == ("mark", "["):
                take()
                high = int(take()[1])
                take()
                low = int(take()[1])
                take()
                width = (high, low)
            while True:
                kind, name = take()
                if kind == "name" and width:
                    buses[name] = width
                if name == ";":
                    break
        elif value == "assign":
            left = expression()
            take()
            right = expression()
            take()
            if len(left) != len(right):
                raise Fail(f"assign of unequal widths in {path}")
            assigns += list(zip(left, right))
        elif value == "endmodule":
            continue
        else:
            master = value
            kind, name = take()
            if kind != "name" or take() != ("mark", "("):
                raise Fail(f"unparsed statement at '{master} {name}' in {path}")
            pins = {}
            while peek() != ("mark", ")"):
                if take() != ("mark", "."):
                    raise Fail(f"unparsed pin list of {name} in {path}")
                pin = take()[1]
                take()
                pins[pin] = [] if peek() == ("mark", ")") else expression()
                take()
                if peek() == ("mark", ","):
                    take()
            take()
            if take() != ("mark", ";"):
                raise Fail(f"unparsed end of {name} in {path}")
            instances.append((master, name, pins))
    if modules != 1:
        raise Fail(f"{path} holds {modules} modules, not one flat top")

    # Expand whole-bus connections to their bits
    for master, name, pins in instances:
        for pin, bits in pins.items():
            if len(bits) == 1 and bits[0] in buses:
                high, low = buses[bits[0]]
                step = -1 if high >= low else 1
                pins[pin] = [f"{bits[0]}[{bit}]" for bit in range(high, low + step, step)]
    return instances, assigns


def trace_chains(instances, assigns):
    """Follow each chain from scan_in[i] through SI and QN, and through buffers and inverters, to scan_out[i]."""
    loads = {}
    for index, (master, name, pins) in enumerate(instances):
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(bit, []).append((index, pin))
    assign_loads = {}
    for left, right in assigns:
        assign_loads.setdefault(right, []).append(left)

    def next_stage(net):
        """The scan inputs and scan outputs reached from a net, with the inverters passed on the way."""
        found = []
        frontier = [(net, 0)]
        seen = {net}
        for _ in range(MAX_STAGES):
            following = []
            for current, inversions in frontier:
                match = re.fullmatch(r"scan_out\[(\d+)\]", current)
                if match:
                    found.append(("port", int(match.group(1)), inversions))
                for target in assign_loads.get(current, []):
                    following.append((target, inversions))
                for index, pin in loads.get(current, []):
                    master, name, pins = instances[index]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", index, inversions))
                    elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                        output = pins.get("Y", [])
                        if len(output) == 1:
                            following.append((output[0], inversions + bool(INVERTER.match(master))))
            frontier = []
            for current, inversions in following:
                if current not in seen:
                    seen.add(current)
                    frontier.append((current, inversions))
            if not frontier:
                break
        return found

    flops = [index for index, (master, name, pins) in enumerate(instances) if SCAN_FLOP.match(master)]
    owner = {}
    chains = []
    for chain in range(CHAINS):
        members = []
        inverters = 0
        net = f"scan_in[{chain}]"
        where = "scan_in"
        while True:
            found = next_stage(net)
            if not found:
                raise Fail(f"chain {chain} breaks after {where}: its output reaches no scan input or scan_out")
            if len(found) > 1:
                names = [instances[item][1] if kind == "flop" else f"scan_out[{item}]" for kind, item, _ in found]
                raise Fail(f"chain {chain} forks after {where} into {', '.join(names[:4])}")
            kind, item, inversions = found[0]
            inverters += inversions
            if kind == "port":
                if item != chain:
                    raise Fail(f"chain {chain} ends on scan_out[{item}]")
                break
            name = instances[item][1]
            if item in owner:
                raise Fail(f"chain {chain} reaches {name} a second time, which chain {owner[item]} holds")
            owner[item] = chain
            members.append(name)
            qn = instances[item][2].get("QN", [])
            if len(qn) != 1:
                raise Fail(f"chain {chain} stops at {name}, whose QN is not connected")
            net = qn[0]
            where = name
        if not members:
            raise Fail(f"chain {chain} holds no flop")
        chains.append({
            "chain": chain,
            "length": len(members),
            "inverters": inverters,
            "inverts": (len(members) + inverters) % 2 == 1,
            "first": members[0],
            "last": members[-1],
        })

    missed = [instances[index][1] for index in flops if index not in owner]
    return chains, len(flops), missed


def kit_modules(kit_dir):
    """Module names of the kit's models, with their port declarations."""
    modules = {}
    for file_name in KIT_MODEL_FILES:
        path = os.path.join(kit_dir, file_name)
        if not os.path.isfile(path):
            raise Fail(f"no cell models at {path}")
        text = open(path).read()
        for match in re.finditer(r"^module (\w+) \(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, ports, body = match.groups()
            declarations = re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M)
            modules[name] = (ports, declarations)
    return modules


def write_models(instances, kit_dir, model_dir, out_dir, step):
    """Write the file list for the simulator, with LVT wrappers and empty physical cells."""
    kit = kit_modules(kit_dir)
    used = {}
    for master, name, pins in instances:
        used.setdefault(master, False)
        if pins:
            used[master] = True

    # Take the kit's model of a cell that both define, such as the clock gate, to avoid a second definition
    project_models = {}
    for path in sorted(os.listdir(model_dir)):
        match = re.match(r"(\w+)\.s?v$", path)
        if not match:
            continue
        if match.group(1) in kit:
            if match.group(1) in used:
                say(f"{match.group(1)} from the kit's models, not from {model_dir}", step)
        else:
            project_models[match.group(1)] = os.path.abspath(os.path.join(model_dir, path))

    lines = ["// LVT cells as wrappers around the RVT models of the same function", ""]
    files = [os.path.join(kit_dir, name) for name in KIT_MODEL_FILES]
    missing = []
    for master in sorted(used):
        if master in kit:
            continue
        if master in project_models:
            files.append(project_models[master])
            continue
        twin = re.sub(r"_ASAP7_75t_L$", "_ASAP7_75t_R", master)
        if twin != master and twin in kit:
            ports, declarations = kit[twin]
            names = [port.strip() for port in ports.split(",")]
            lines.append(f"module {master} ({', '.join(names)});")
            for direction, port_list in declarations:
                lines.append(f"  {direction} {port_list.strip()};")
            hookup = ", ".join(f".{port}({port})" for port in names)
            lines.append(f"  {twin} model ({hookup});")
            lines.append("endmodule")
            lines.append("")
        elif not used[master]:
            lines.append(f"module {master};")
            lines.append("endmodule")
            lines.append("")
        else:
            missing.append(master)
    if missing:
        raise Fail(f"no simulation model for {', '.join(missing)}")

    wrappers = os.path.join(out_dir, "cells_lvt.v")
    with open(wrappers, "w") as handle:
        handle.write("\n".join(lines))
    files.append(os.path.abspath(wrappers))
    with open(os.path.join(out_dir, "cells.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    say(f"{len(used)} cell types, models listed in {os.path.join(out_dir, 'cells.f')}", step)


def command_models(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    say(f"reading {arguments.netlist}", "models")
    instances, assigns = read_netlist(arguments.netlist)
    write_models(instances, arguments.kit, arguments.models, arguments.out, "models")


def command_trace(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    say(f"reading {arguments.netlist}")
    instances, assigns = read_netlist(arguments.netlist)
    say(f"{len(instances)} instances, tracing {CHAINS} chains")
    chains, flop_count, missed = trace_chains(instances, assigns)
    for chain in chains:
        parity = "inverted" if chain["inverts"] else "true"
        say(f"chain {chain['chain']} traced: {chain['length']} flops, {chain['inverters']} inverters between them, "
            f"arrives {parity}")
    total = sum(chain["length"] for chain in chains)
    if missed:
        raise Fail(f"{len(missed)} scan flops are on no chain, such as {', '.join(missed[:3])}")
    if total != flop_count:
        raise Fail(f"the chains hold {total} flops, the netlist {flop_count}")
    say(f"the chains hold all {flop_count} scan flops of the netlist")

    # Make each part of the pattern longer than the longest chain
    segment = max(chain["length"] for chain in chains) + 16
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump({"netlist": arguments.netlist, "flops": flop_count, "segment": segment, "chains": chains},
                  handle, indent=1)
    with open(os.path.join(arguments.out, "segment"), "w") as handle:
        handle.write(f"{segment}\n")
    write_models(instances, arguments.kit, arguments.models, arguments.out, "scan")


def read_shift_log(path, cycles):
    """Scan inputs and outputs by edge, as the testbench prints them."""
    if not os.path.isfile(path):
        raise Fail(f"no simulation log at {path}")
    inputs = {}
    outputs = {}
    finished = False
    for line in open(path):
        if line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 4 or not re.fullmatch(r"[01xXzZ]{9}", fields[2]) or \
                    not re.fullmatch(r"[01]{9}", fields[3]):
                raise Fail(f"unparsed line in {path}: {line.strip()}")
            edge = int(fields[1])
            # Reverse each vector, since bit 0 is printed last
            outputs[edge] = fields[2].lower()[::-1]
            inputs[edge + 1] = fields[3][::-1]
        elif line.startswith("SHIFT-DONE"):
            finished = True
    if not finished or len(outputs) != cycles + 1:
        raise Fail(f"the simulation ended after {len(outputs)} of {cycles + 1} samples, see {path}")
    return inputs, outputs


def lone_bit_latency(column, inputs, chain, first, last):
    """Latency of the lone bit that the inputs carry between two edges, and whether it arrives inverted.

    The lone bit is found at the output as the only known bit whose two known neighbours both differ
    from it, within one segment of edges after it was sent.
    """
    sent = [inputs[edge][chain] for edge in range(first, last + 1)]
    background = max("01", key=sent.count)
    lone = next((first + place for place, bit in enumerate(sent) if bit != background), None)
    if lone is None:
        return None, None
    arrivals = [edge for edge in range(lone, min(lone + last - first + 1, len(column) - 1))
                if column[edge] in "01" and column[edge - 1] == column[edge + 1] in "01"
                and column[edge] != column[edge - 1]]
    if len(arrivals) != 1:
        return None, None
    return arrivals[0] - lone + 1, column[arrivals[0]] != inputs[lone][chain]


def command_check(arguments):
    chains_file = os.path.join(arguments.out, "chains.json")
    if not os.path.isfile(chains_file):
        raise Fail(f"no traced chains at {chains_file}")
    record = json.load(open(chains_file))
    segment = record["segment"]
    cycles = 4 * segment
    inputs, outputs = read_shift_log(arguments.log, cycles)
    failures = 0
    for chain in record["chains"]:
        number = chain["chain"]
        length = chain["length"]
        inverts = chain["inverts"]
        column = [outputs[edge][number] for edge in range(cycles + 1)]

        # Count the edges until the first known bit leaves the chain
        known = [edge for edge, bit in enumerate(column) if bit in "01"]
        flush_latency = known[0] if known else None

        # Time the lone one and the lone zero
        one_latency, one_inverts = lone_bit_latency(column, inputs, number, 1, segment)
        zero_latency, zero_inverts = lone_bit_latency(column, inputs, number, segment + 1, 2 * segment)

        # Compare every bit after the chain fills with the input of length edges before
        wrong = []
        first = max(length, 1)
        for edge in range(first, cycles + 1):
            expected = inputs[edge - first + 1][number]
            if inverts:
                expected = "1" if expected == "0" else "0"
            if column[edge] != expected:
                wrong.append((edge, column[edge], expected))
        compared = cycles + 1 - first

        def shown(value):
            return "none" if value is None else str(value)

        def polarity(value):
            return "unseen" if value is None else "inverted" if value else "true"

        problems = []
        if {flush_latency, one_latency, zero_latency} != {length}:
            problems.append(f"latency {shown(flush_latency)} edges by flush, {shown(one_latency)} by lone one, "
                            f"{shown(zero_latency)} by lone zero, traced length {length}")
        if {one_inverts, zero_inverts} != {inverts}:
            problems.append(f"arrives {polarity(one_inverts)} by lone one and {polarity(zero_inverts)} by lone zero, "
                            f"traced {polarity(inverts)}")
        if wrong:
            edge, got, expected = wrong[0]
            problems.append(f"{len(wrong)} of {compared} bits wrong, the first at edge {edge} as {got} for {expected}")
        if problems:
            failures += 1
            say(f"FAIL chain {number}: " + "; ".join(problems))
        else:
            say(f"chain {number}: latency {length} edges by flush, lone one and lone zero, "
                f"{compared} bits intact, {'inverted' if inverts else 'true'}")
    if failures:
        raise Fail(f"{failures} of {CHAINS} chains failed the flush")
    say(f"PASS: {CHAINS} chains of {record['flops']} flops shift {cycles} bits intact")


def main():
    parser = argparse.ArgumentParser(description="Scan flush of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("trace", "models"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
        command.add_argument("--models", default="sim/models", help="folder of the project's macro models")
        command.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--out", required=True)
    check.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        {"trace": command_trace, "models": command_models, "check": command_check}[arguments.command](arguments)
    except Fail as failure:
        say(f"FAIL: {failure}", "models" if arguments.command == "models" else "scan")
        sys.exit(1)


if __name__ == "__main__":
    main()
