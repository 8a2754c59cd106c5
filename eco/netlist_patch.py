#!/usr/bin/env python3
# Functional patch of a routed netlist
#
# Finds the changed registers' next-state and clock-enable cones in the resynthesized netlist, and the
# nets of the routed netlist that already carry the same functions, by random simulation of both
# netlists from the same register and port values. Only the gates above those nets are copied. The
# result is a list of edits for the layout script, which the equivalence checks then judge.

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys

SIGNATURE_BITS = 4096
MASK = (1 << SIGNATURE_BITS) - 1


def log(message):
    print(f"patch: {message}", flush=True)


# Read Liberty pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            pins = {}
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins[bus.group(1)] = (bus.group(2), None)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pos = pin_start
                while depth and pos < len(body):
                    brace = body.find("{", pos)
                    close = body.find("}", pos)
                    if brace != -1 and brace < close:
                        depth += 1
                        pos = brace + 1
                    else:
                        depth -= 1
                        pos = close + 1
                pin_body = body[pin_start:pos]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells.setdefault(name, {"sequential": sequential, "pins": pins})
    return cells


# Turn a Liberty function into a Python expression over masked integers
def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(f"({expression}) & MASK", function, "eval")


# Read a flat structural netlist: instances with named pin connections, ports and assigns
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    body = module.group(2)
    inputs, outputs = [], []
    assigns = []
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = []
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for name in width.group(3).split(","):
                    name = name.strip()
                    names += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                names = [name.strip() for name in rest.split(",")]
            if keyword == "input":
                inputs += names
            elif keyword == "output":
                outputs += names
            continue
        if keyword == "assign":
            left, right = words[1].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, name = match.group(1), match.group(2)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        instances[instance_name(name)] = (master, pins)
    return inputs, outputs, assigns, instances


# Read the place of every component of a DEF
def read_places(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(2)), int(match.group(3)))
    return places


def direction_of(cell, pin):
    entry = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
    return entry[0] if entry else "input"


def function_of(cell, pin):
    entry = cell["pins"].get(pin)
    return entry[1] if entry else None


def instance_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def net_name(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    if re.match(r"\d+'b[01]$", net):
        return "1'b" + net[-1]
    return net


class Netlist:
    def __init__(self, path, cells, label):
        self.label = label
        self.inputs, self.outputs, assigns, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if direction_of(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        log(f"{label}: {len(self.instances)} instances, {len(self.inputs)} inputs, {len(self.outputs)} outputs")

    # Registers, clock gates and macros bound the cones; a cell with an output but no function is a macro
    def is_boundary(self, name):
        master = self.instances[name][0]
        cell = self.cells.get(master)
        if cell is None or cell["sequential"]:
            return True
        return any(direction == "output" and function is None for direction, function in cell["pins"].values())

    # Sources are register, clock-gate and macro outputs, and input ports
    def sources(self):
        keys = {}
        for port in self.inputs:
            keys[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            if self.is_boundary(name):
                cell = self.cells.get(master)
                if cell is None:
                    raise SystemExit(f"patch: FAIL no library cell {master} for {name}")
                for pin, net in pins.items():
                    if direction_of(cell, pin) == "output":
                        keys[net] = ("pin", name, pin)
        return keys

    # Simulate every combinational net from the given source values
    def simulate(self, source_values):
        values = dict(source_values)
        values["1'b0"] = 0
        values["1'b1"] = MASK
        order = self.topological_order()
        for name in order:
            master, pins = self.instances[name]
            cell = self.cells[master]
            inputs = {pin: values.get(net, 0) for pin, net in pins.items() if direction_of(cell, pin) != "output"}
            for pin, (direction, function) in cell["pins"].items():
                if direction == "output" and pin in pins:
                    if function is None:
                        values[pins[pin]] = 0
                    else:
                        values[pins[pin]] = eval(cell.setdefault("compiled", {}).setdefault(
                            pin, compile_function(function)), {"MASK": MASK}, {"v": inputs})
        for left, right in self.alias.items():
            values[left] = values.get(right, 0)
        return values

    def topological_order(self):
        if hasattr(self, "_order"):
            return self._order
        combinational = [name for name in self.instances
                         if not self.is_boundary(name) and self.cells.get(self.instances[name][0])]
        pending = {}
        users = {}
        for name in combinational:
            master, pins = self.instances[name]
            cell = self.cells[master]
            count = 0
            for pin, net in pins.items():
                if direction_of(cell, pin) == "output":
                    continue
                driver = self.driver.get(net)
                if driver and not self.is_boundary(driver[0]):
                    count += 1
                    users.setdefault(driver[0], []).append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(combinational):
            raise SystemExit(f"patch: FAIL {self.label} has a combinational loop")
        self._order = order
        return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--register", action="append", required=True, help="changed registers, glob patterns")
    parser.add_argument("--def", dest="defin", help="routed DEF, for the places of the cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    places = read_places(args.defin) if args.defin else {}
    log(f"{len(places)} placed cells in the routed layout")
    log(f"{len(cells)} library cells")
    new = Netlist(args.new, cells, "resynthesized")
    old = Netlist(args.old, cells, "routed")

    # Give both netlists the same random values at every source they share
    random.seed(args.seed)
    new_sources = new.sources()
    old_sources = old.sources()
    old_by_key = {key: net for net, key in old_sources.items()}
    source_values = {}
    shared = 0
    for key in sorted(set(new_sources.values()) | set(old_sources.values())):
        source_values[key] = random.getrandbits(SIGNATURE_BITS)
    new_values = new.simulate({net: source_values[key] for net, key in new_sources.items()})
    old_values = old.simulate({net: source_values[key] for net, key in old_sources.items()})
    for key in new_sources.values():
        if key in old_by_key:
            shared += 1
    log(f"{shared} of {len(new_sources)} sources of the resynthesized netlist are in the routed one")

    # Index the routed nets by function. Hold buffers and ports come last, then the nearest driver wins.
    by_signature = {}
    for net, value in old_values.items():
        if net.startswith("1'b"):
            continue
        driver = old.driver.get(net)
        if driver is None and net not in old_sources:
            continue
        master = old.instances[driver[0]][0] if driver else ""
        rank = 1 if re.match(r"HB", master) else 0
        if driver is None and old_sources.get(net, ("",))[0] == "port":
            rank = 2
        place = places.get(driver[0]) if driver else None
        by_signature.setdefault(value, []).append((rank, net, place))

    def nearest(value, near):
        candidates = by_signature[value]
        best_rank = min(candidate[0] for candidate in candidates)
        candidates = [candidate for candidate in candidates if candidate[0] == best_rank]
        if near is None:
            return sorted(candidates, key=lambda candidate: candidate[1])[0][1]
        def distance(candidate):
            place = candidate[2] or near
            return (abs(place[0] - near[0]) + abs(place[1] - near[1]), candidate[1])
        return min(candidates, key=distance)[1]

    # Changed registers of the resynthesized netlist, and the pins whose cones changed
    registers = sorted(name for name in new.instances
                       if new.is_boundary(name) and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.register))
    if not registers:
        raise SystemExit("patch: FAIL no register matches the changed list")
    # A clock gate is found from the register it gates, through the clock tree's buffers, because synthesis
    # numbers the gates anew in each run
    def clock_gate(netlist, register):
        net = netlist.instances[register][1].get("CLK")
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None:
                return None
            master, pins = netlist.instances[driver[0]]
            if master.startswith("ICG"):
                return driver[0]
            inputs = [pin_net for pin, pin_net in pins.items()
                      if direction_of(cells[master], pin) != "output" and pin_net not in ("VDD", "VSS")]
            if len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    targets = []
    for name in registers:
        master, pins = new.instances[name]
        if "D" in pins:
            targets.append((name, "D", pins["D"]))
        new_gate = clock_gate(new, name)
        if new_gate and name in old.instances:
            old_gate = clock_gate(old, name)
            if old_gate is None:
                raise SystemExit(f"patch: FAIL {name} has a clock gate in the new netlist only")
            targets.append((old_gate, "ENA", new.instances[new_gate][1]["ENA"]))
    targets = sorted(set(targets))
    for gate in sorted({target[0] for target in targets if target[1] == "ENA"}):
        gated = sorted(name for name in registers if name in old.instances and clock_gate(old, name) == gate)
        log(f"clock gate {gate} of {len(gated)} changed registers, such as {gated[0]}")
    log(f"{len(registers)} changed registers, {len(targets)} cone roots")

    edits = {"cells": [], "nets": [], "connect": [], "remove": [], "registers": registers, "cones": {}}
    realized = {}

    # Copy a gate of the new cone, or use the routed net that already carries its function
    def realize(net):
        if net in realized:
            return realized[net]
        value = new_values.get(net)
        key = new_sources.get(net)
        if key is not None and key in old_by_key:
            realized[net] = old_by_key[key]
            # Take an input port after its input buffer, and a register's output from the copy nearest the cone
            if value in by_signature:
                realized[net] = nearest(value, current_place[0])
            return realized[net]
        if value is not None and value in by_signature and value not in (0, MASK):
            realized[net] = nearest(value, current_place[0])
            return realized[net]
        if net in ("1'b0", "1'b1"):
            return net
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"patch: FAIL net {net} has no driver and no match")
        gate, out_pin = driver
        master, pins = new.instances[gate]
        # New registers keep their RTL names; new gates take the prefix
        copy_name = gate if cells[master]["sequential"] else args.prefix + re.sub(r"[^\w]", "_", gate)
        copy_net = args.prefix + "n" + str(len(edits["nets"]))
        realized[net] = copy_net
        edits["nets"].append(copy_net)
        connections = {}
        cell = cells[master]
        outer_target = current_target[0]
        if cell["sequential"]:
            current_target[0] = gate
        for pin, pin_net in pins.items():
            if pin == out_pin:
                connections[pin] = copy_net
            elif direction_of(cell, pin) == "output":
                continue
            elif cell["sequential"] and pin == "CLK":
                connections[pin] = "@clock:" + pin_net
            else:
                connections[pin] = realize(pin_net)
        edits["cells"].append({"name": copy_name, "master": master, "pins": connections,
                               "register": cell["sequential"], "from": gate, "target": current_target[0]})
        current_target[0] = outer_target
        return copy_net

    current_target = [None]
    current_place = [None]
    for name, pin, net in targets:
        current_target[0] = f"{name}/{pin}"
        current_place[0] = places.get(name)
        if name not in old.instances:
            continue
        old_net = old.instances[name][1].get(pin)
        if old_net is not None and new_values.get(net) == old_values.get(old_net):
            log(f"{name}/{pin} unchanged")
            continue
        before = len(edits["cells"])
        source = realize(net)

        # Keep the buffers that drive only this pin, such as hold buffers, and move the head of their chain
        head = (name, pin)
        while True:
            driver = old.driver.get(old_net)
            if driver is None or len(old.loads.get(old_net, [])) != 1:
                break
            master, pins = old.instances[driver[0]]
            if not re.match(r"(BUF|HB)", master) or "A" not in pins:
                break
            head = (driver[0], "A")
            old_net = pins["A"]
        edits["connect"].append({"inst": head[0], "pin": head[1], "net": source, "old": old_net,
                                 "target": f"{name}/{pin}"})
        edits["cones"][f"{name}/{pin}"] = len(edits["cells"]) - before
        log(f"{name}/{pin}: from {old_net} to {source}, {len(edits['cells']) - before} new cells")

    # New registers in the resynthesized netlist, such as a new synchronizer
    for name in registers:
        current_target[0] = name
        if name not in old.instances:
            master, pins = new.instances[name]
            for pin, net in pins.items():
                if direction_of(cells[master], pin) == "output":
                    realize(net)

    # Gates of the routed netlist that drive nothing once the changed pins are moved
    def dead_gates(moved, added):
        loads = {net: [load for load in sinks if load not in moved] for net, sinks in old.loads.items()}
        for net, load in added:
            loads.setdefault(net, []).append(load)
        output_nets = set(old.outputs)
        dead = set()
        changed = True
        while changed:
            changed = False
            for name, (master, pins) in old.instances.items():
                if name in dead or old.is_boundary(name) or name.startswith("spare_"):
                    continue
                cell = cells.get(master)
                outputs = [net for pin, net in pins.items() if direction_of(cell, pin) == "output"]
                if not outputs or any(loads.get(net) or net in output_nets for net in outputs):
                    continue
                dead.add(name)
                changed = True
                for net in pins.values():
                    if net in loads:
                        loads[net] = [load for load in loads[net] if load[0] != name]
        return dead

    moved = {(edit["inst"], edit["pin"]) for edit in edits["connect"]}
    added = [(edit["net"], (edit["inst"], edit["pin"])) for edit in edits["connect"]]
    added += [(net, (new_cell["name"], pin)) for new_cell in edits["cells"] for pin, net in new_cell["pins"].items()]
    already_dead = dead_gates(set(), [])
    removed = dead_gates(moved, added) - already_dead
    if already_dead:
        log(f"{len(already_dead)} gates of the routed netlist drove nothing before the patch and are left alone")
    # Rewire a dead gate of the same cell in place of a new one, first from the same cone
    def old_cone(net, seen):
        driver = old.driver.get(net)
        if driver is None or driver[0] in seen or driver[0] not in removed:
            return []
        seen.add(driver[0])
        gates = [driver[0]]
        for pin, pin_net in old.instances[driver[0]][1].items():
            if direction_of(cells[old.instances[driver[0]][0]], pin) != "output":
                gates += old_cone(pin_net, seen)
        return gates

    free = {}
    seen = set()
    cone_of = {}
    for edit in edits["connect"]:
        for gate in old_cone(edit["old"], seen):
            cone_of[gate] = edit["target"]
    for gate in sorted(removed):
        free.setdefault(old.instances[gate][0], []).append(gate)
    for same_cone in (True, False):
        for new_cell in edits["cells"]:
            if new_cell.get("reuse") or new_cell["register"]:
                continue
            candidates = free.get(new_cell["master"], [])
            module = new_cell["target"].split(".")[0]
            for gate in candidates:
                if cone_of.get(gate) == new_cell["target"] or (
                        not same_cone and cone_of.get(gate, "").split(".")[0] == module):
                    new_cell["reuse"] = gate
                    candidates.remove(gate)
                    removed.discard(gate)
                    break
    reused = sum(1 for new_cell in edits["cells"] if new_cell.get("reuse"))
    log(f"{reused} new cells take the place of dead gates of the same cell")
    edits["remove"] = sorted(removed)
    log(f"{len(edits['cells']) - reused} new cells, {reused} rewired dead gates, {len(edits['connect'])} pins moved, "
        f"{len(removed)} dead gates removed")
    for new_cell in edits["cells"]:
        log(f"  {'rewired ' + new_cell['reuse'] if new_cell.get('reuse') else 'new'} {new_cell['name']} {new_cell['master']}")
    for name in edits["remove"]:
        log(f"  dead {name} {old.instances[name][0]}")
    with open(args.out, "w") as handle:
        json.dump(edits, handle, indent=1)
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as handle:
        handle.write("# Edits of the functional patch, written by eco/netlist_patch.py\n")
        handle.write(f"set edits {tcl_value(edits)}\n")
    log(f"wrote {args.out} and its Tcl copy")


# Write a value as a Tcl dict or list literal
def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if not text or re.search(r"[\s{}\\\[\]$\";]", text):
        return "{" + text + "}"
    return text


if __name__ == "__main__":
    main()
