#!/usr/bin/env python3
# =============================================================================
# eco_plan.py : netlist patch from the start netlist to a new synthesis
# =============================================================================
import argparse
import gzip
import json
import math
import random
import re
import sys

WIDTH = 16384
SEGMENT = 512
BIASES = (1 / 16, 1 / 4, 1 / 2, 1 / 2, 3 / 4, 15 / 16)
MAX_FANOUT_CONE = 4000
CANDIDATES = 12


class PlanError(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================
def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def compile_function(text, pins):
    """Liberty function -> Python expression over v['PIN'] and mask M."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*+^&|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise PlanError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif token == "!":
            result = f"(M ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token in pins:
            result = f"v[{token!r}]"
        else:
            raise PlanError(f"unknown name {token!r} in function {text!r}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise PlanError(f"unparsed function {text!r}")
    return expression


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end(): pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("\n    pin")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            ff = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
            latch = re.search(r"\blatch\s*\(", body)
            cell = {"inputs": [p for p, (d, _) in pins.items() if d == "input"],
                    "outputs": {p: f for p, (d, f) in pins.items() if d == "output"},
                    "ff": None, "latch": bool(latch)}
            if ff:
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff.group(3))
                clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", ff.group(3))
                cell["ff"] = (ff.group(1), next_state.group(1), clocked_on.group(1))
            cells.setdefault(name, cell)
    return cells


class CellModel:
    """Evaluation of one master: combinational outputs, or a register."""

    def __init__(self, name, cell):
        self.name = name
        self.inputs = cell["inputs"]
        self.register = None
        self.outputs = {}
        names = set(self.inputs)
        if cell["ff"]:
            state, next_state, clock = cell["ff"]
            if state != "IQN":
                raise PlanError(f"{name}: register state {state}, expected IQN")
            self.clock = clock
            self.register = eval(f"lambda v, M: {compile_function(next_state, names)}")
            names = names | {state}
        for pin, function in cell["outputs"].items():
            if function is None:
                raise PlanError(f"{name}/{pin} has no function")
            self.outputs[pin] = eval(f"lambda v, M: {compile_function(function, names)}")


# =============================================================================
# Netlist
# =============================================================================
def plain(name):
    """A name without the escapes that OpenROAD puts before brackets, and with
    the dots of Yosys where OpenROAD divides hierarchy by slashes."""
    return name.replace("\\", "").replace("/", ".")


class Netlist:
    """A flat netlist from Yosys JSON, with its signals simulated."""

    def __init__(self, path, top, models, held):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.models = models
        self.names = {}
        for name, entry in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
            name = plain(name)
            for bit in entry["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, name if len(entry["bits"]) == 1
                                          else f"{name}[{entry['bits'].index(bit) + entry.get('offset', 0)}]")
        self.ports = {}
        self.port_direction = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                key = name if len(port["bits"]) == 1 else f"{name}[{index + port.get('offset', 0)}]"
                self.ports[key] = bit
                self.port_direction[key] = port["direction"]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for name, cell in module["cells"].items():
            name = plain(name)
            directions = cell.get("port_directions")
            if directions is None:
                raise PlanError(f"{name} ({cell['type']}) has no port directions")
            pins = {}
            for pin, bits in cell["connections"].items():
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{index}]"] = bit
                    directions.update({f"{pin}[{index}]": directions[pin] for index in range(len(bits))})
            self.cells[name] = {"type": cell["type"], "pins": pins, "dir": directions}
            for pin, bit in pins.items():
                if not isinstance(bit, int):
                    continue
                if directions[pin] == "output":
                    if bit in self.driver:
                        raise PlanError(f"net {self.names.get(bit, bit)} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))
        self.held = held

    def kind(self, cell):
        model = self.models.get(self.cells[cell]["type"])
        if model is None:
            return "macro"
        return "register" if model.register else "gate"

    # -------------------------------------------------------------------------
    # Simulation
    # -------------------------------------------------------------------------
    def simulate(self, stimulus):
        """Values of every net; stimulus(key) gives each free input."""
        M = (1 << WIDTH) - 1
        value = {}
        for key, bit in self.ports.items():
            if self.port_direction[key] == "input" and isinstance(bit, int):
                value[bit] = 0 if key in self.held else stimulus(f"port:{key}")
        self.state = {}
        order = []
        for name, cell in self.cells.items():
            kind = self.kind(name)
            if kind == "gate":
                order.append(name)
                continue
            for pin, bit in cell["pins"].items():
                if not isinstance(bit, int) or cell["dir"][pin] != "output":
                    continue
                if kind == "register":
                    state = stimulus(f"reg:{name}")
                    self.state[name] = state
                    model = self.models[cell["type"]]
                    value[bit] = model.outputs[pin]({"IQN": state}, M)
                else:
                    value[bit] = stimulus(f"macro:{name}/{pin}")
        self.order = self.levelize(order, value)
        for name in self.order:
            self.evaluate(name, value, M)
        self.value = value
        return value

    def levelize(self, gates, known):
        ready = set(known)
        waiting = {}
        pending = {}
        queue = []
        for name in gates:
            inputs = {bit for pin, bit in self.cells[name]["pins"].items()
                      if isinstance(bit, int) and self.cells[name]["dir"][pin] == "input"}
            missing = {bit for bit in inputs if bit not in ready}
            pending[name] = len(missing)
            for bit in missing:
                waiting.setdefault(bit, []).append(name)
            if not missing:
                queue.append(name)
        order = []
        while queue:
            name = queue.pop()
            order.append(name)
            for pin, bit in self.cells[name]["pins"].items():
                if isinstance(bit, int) and self.cells[name]["dir"][pin] == "output" and bit not in ready:
                    ready.add(bit)
                    for load in waiting.pop(bit, []):
                        pending[load] -= 1
                        if pending[load] == 0:
                            queue.append(load)
        if len(order) != len(gates):
            stuck = sorted(set(gates) - set(order))[:5]
            raise PlanError(f"combinational loop or undriven input at {stuck}")
        return order

    def input_value(self, bit, value, M):
        if bit in ("0", 0):
            return 0
        if bit == "1":
            return M
        if not isinstance(bit, int):
            raise PlanError(f"constant {bit!r} in a cone")
        if bit not in value:
            raise PlanError(f"net {self.names.get(bit, bit)} has no driver")
        return value[bit]

    def evaluate(self, name, value, M):
        cell = self.cells[name]
        model = self.models[cell["type"]]
        inputs = {pin: self.input_value(cell["pins"].get(pin, "0"), value, M) for pin in model.inputs}
        for pin, function in model.outputs.items():
            bit = cell["pins"].get(pin)
            if isinstance(bit, int):
                value[bit] = function(inputs, M)

    def next_state(self, name, value, M):
        cell = self.cells[name]
        model = self.models[cell["type"]]
        inputs = {pin: self.input_value(cell["pins"].get(pin, "0"), value, M) for pin in model.inputs}
        return model.register(inputs, M)

    # -------------------------------------------------------------------------
    # Endpoints
    # -------------------------------------------------------------------------
    def endpoints(self, value):
        """Signature of every register's next state, output port and macro input."""
        M = (1 << WIDTH) - 1
        result = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            if kind == "register":
                result[f"reg:{name}"] = self.next_state(name, value, M)
            elif kind == "macro":
                for pin, bit in cell["pins"].items():
                    if cell["dir"][pin] == "input":
                        result[f"macro:{name}/{pin}"] = self.input_value(bit, value, M)
        for key, bit in self.ports.items():
            if self.port_direction[key] == "output":
                result[f"port:{key}"] = self.input_value(bit, value, M)
        return result

    def fanout_gates(self, bit, limit):
        """Gates in the transitive fanout of a net, in evaluation order."""
        seen = set()
        frontier = [bit]
        while frontier:
            current = frontier.pop()
            for cell, pin in self.loads.get(current, []):
                if cell in seen or self.kind(cell) != "gate":
                    continue
                seen.add(cell)
                if len(seen) > limit:
                    return None
                for out_pin, out_bit in self.cells[cell]["pins"].items():
                    if self.cells[cell]["dir"][out_pin] == "output" and isinstance(out_bit, int):
                        frontier.append(out_bit)
        return [name for name in self.order if name in seen]

    def fanout_endpoints(self, bit, gates):
        nets = {bit}
        for name in gates:
            for pin, out_bit in self.cells[name]["pins"].items():
                if self.cells[name]["dir"][pin] == "output":
                    nets.add(out_bit)
        found = set()
        for net in nets:
            for cell, pin in self.loads.get(net, []):
                kind = self.kind(cell)
                if kind == "register":
                    found.add(f"reg:{cell}")
                elif kind == "macro":
                    found.add(f"macro:{cell}/{pin}")
        for key, port_bit in self.ports.items():
            if self.port_direction[key] == "output" and port_bit in nets:
                found.add(f"port:{key}")
        return found

    def endpoint_pin(self, key):
        """(cell, pin) or port name of an endpoint."""
        kind, name = key.split(":", 1)
        if kind == "reg":
            cell = self.cells[name]
            model = self.models[cell["type"]]
            data = [pin for pin in model.inputs if pin == "D"]
            if not data:
                raise PlanError(f"register {name} has no D pin")
            return (name, "D")
        if kind == "macro":
            cell, pin = name.rsplit("/", 1)
            return (cell, pin)
        return ("port", name)

    def net_of_pin(self, cell, pin):
        if cell == "port":
            return self.ports[pin]
        return self.cells[cell]["pins"][pin]

    def net_of(self, key):
        cell, pin = self.endpoint_pin(key)
        if cell == "port":
            return self.ports[pin]
        return self.cells[cell]["pins"][pin]

    def cone_size(self, bit, limit=200):
        seen = set()
        frontier = [bit]
        while frontier and len(seen) < limit:
            current = frontier.pop()
            source = self.driver.get(current)
            if source is None or source[0] in seen or self.kind(source[0]) != "gate":
                continue
            seen.add(source[0])
            cell = self.cells[source[0]]
            frontier += [b for p, b in cell["pins"].items() if cell["dir"][p] == "input" and isinstance(b, int)]
        return len(seen)


# =============================================================================
# Stimulus
# =============================================================================
class Stimulus:
    """The same random value for a name in both netlists.

    Functions such as a wide OR of burst marks are almost always 1 under
    uniform inputs, which would hide a change behind them. Most segments of
    the patterns therefore give every input one shared bias, low or high,
    and the rest a bias of its own. Registers that only the new synthesis
    has stay uniform, so that their effect shows in every segment.
    """

    SHARED = (1 / 2, 1 / 64, 63 / 64, 1 / 8, 7 / 8, 1 / 256, 255 / 256)

    def __init__(self, seed):
        self.seed = seed
        self.cache = {}
        self.alias = {}
        self.uniform = set()

    def __call__(self, key):
        key = self.alias.get(key, key)
        if key not in self.cache:
            generator = random.Random(f"{self.seed}:{key}")
            value = 0
            for segment in range(WIDTH // SEGMENT):
                if key in self.uniform:
                    bias = 1 / 2
                elif segment < 2 * len(self.SHARED):
                    bias = self.SHARED[segment % len(self.SHARED)]
                else:
                    bias = generator.choice(BIASES)
                bits = 0
                for index in range(SEGMENT):
                    if generator.random() < bias:
                        bits |= 1 << index
                value |= bits << (segment * SEGMENT)
            self.cache[key] = value
        return self.cache[key]


# =============================================================================
# Patch
# =============================================================================
def distance(a, b):
    if a is None or b is None:
        return 0.0
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Planner:
    def __init__(self, start, new, places, avoid, report, new_ports=False):
        self.new_ports = new_ports
        self.start = start
        self.new = new
        self.places = places
        self.avoid = avoid
        self.report = report
        self.M = (1 << WIDTH) - 1
        self.by_signature = {}
        for bit, signature in start.value.items():
            self.by_signature.setdefault(signature, []).append(bit)
        self.new_cells = []
        self.new_nets = 0
        self.built = {}
        self.moves = []
        self.substitutions = []
        self.tainted = set()
        self.narrow_taps = set()

    def say(self, text):
        print(text, file=self.report)

    # -------------------------------------------------------------------------
    # Start-netlist references
    # -------------------------------------------------------------------------
    def start_ref(self, bit):
        """A start net named by its driver pin or input port."""
        if bit in self.start.driver:
            cell, pin = self.start.driver[bit]
            return {"driver": f"{cell}/{pin}"}
        for key, port_bit in self.start.ports.items():
            if port_bit == bit and self.start.port_direction[key] == "input":
                return {"port": key}
        raise PlanError(f"start net {self.start.names.get(bit, bit)} has no driver")

    def place_of_net(self, bit):
        driver = self.start.driver.get(bit)
        if driver is None:
            return None
        return self.places.get(driver[0])

    def choose(self, candidates, anchor):
        """The nearest start net of a function, off the narrow nets where possible."""
        usable = [bit for bit in candidates if bit not in self.tainted]
        wide = [bit for bit in usable if self.start.names.get(bit) not in self.avoid]
        if not usable:
            return None
        best = min(wide or usable, key=lambda bit: (distance(self.place_of_net(bit), anchor),
                                                    self.start.names.get(bit, "")))
        if not wide and anchor is not None and best not in self.narrow_taps:
            self.narrow_taps.add(best)
            self.say(f"narrow net tapped, no other of its function: {self.start.names.get(best, best)}")
        return best

    # -------------------------------------------------------------------------
    # Copy of a new-synthesis cone, cut at start nets of the same function
    # -------------------------------------------------------------------------
    def build(self, bit, anchor):
        if bit in ("0", "1"):
            return {"constant": int(bit)}
        if bit in self.built:
            return self.built[bit]
        signature = self.new.value[bit]
        match = self.choose(self.by_signature.get(signature, []), anchor)
        if match is not None:
            reference = self.start_ref(match)
            self.built[bit] = reference
            return reference
        source = self.new.driver.get(bit)
        if source is None:
            raise PlanError(f"new net {self.new.names.get(bit, bit)} has no driver and no match")
        cell_name, out_pin = source
        kind = self.new.kind(cell_name)
        cell = self.new.cells[cell_name]
        if kind == "macro":
            raise PlanError(f"macro output {cell_name}/{out_pin} has no match in the start netlist")
        net = f"eco1_net_{self.new_nets}"
        self.new_nets += 1
        reference = {"new": net}
        self.built[bit] = reference
        entry = {"origin": cell_name, "master": cell["type"], "pins": {}, "output": out_pin, "net": net}
        if kind == "register":
            if cell_name in self.start.cells:
                raise PlanError(f"register {cell_name} exists but its output has no match")
            entry["name"] = cell_name
            entry["register"] = True
        else:
            entry["name"] = f"eco1_cell_{len(self.new_cells)}"
        self.new_cells.append(entry)
        for pin, input_bit in cell["pins"].items():
            if cell["dir"][pin] == "input":
                if kind == "register" and pin == self.new.models[cell["type"]].clock:
                    ports = [key for key, port_bit in self.new.ports.items() if port_bit == input_bit]
                    if len(ports) != 1:
                        raise PlanError(f"the clock of {cell_name} is not a port")
                    entry["pins"][pin] = {"clock_port": ports[0]}
                else:
                    entry["pins"][pin] = self.build(input_bit, anchor)
        for pin, output_bit in cell["pins"].items():
            if cell["dir"][pin] == "output" and pin != out_pin and output_bit in self.new.loads:
                raise PlanError(f"{cell_name} drives loads from two outputs")
        return reference

    # -------------------------------------------------------------------------
    # Search
    # -------------------------------------------------------------------------
    def substitute(self, old_bit, new_signature, want, limit):
        """Endpoint signatures after replacing one start net, or None."""
        gates = self.start.fanout_gates(old_bit, limit)
        if gates is None:
            return None, None
        value = dict(self.start.value)
        value[old_bit] = new_signature
        for name in gates:
            self.start.evaluate(name, value, self.M)
        touched = self.start.fanout_endpoints(old_bit, gates)
        result = {}
        for key in touched:
            kind, name = key.split(":", 1)
            if kind == "reg":
                result[key] = self.start.next_state(name, value, self.M)
            else:
                result[key] = value[self.start.net_of(key)]
        return result, value

    def run(self):
        start_end = self.start.endpoints(self.start.value)
        new_end = self.new.endpoints(self.new.value)
        inserted = {key for key in start_end if key.startswith("port:scan_out")}
        missing = sorted(key for key in start_end if key not in new_end and key not in inserted
                         and not key.startswith("macro:"))
        if missing:
            raise PlanError(f"endpoints gone in the new synthesis: {missing[:5]}")
        added = sorted(key for key in new_end if key not in start_end)
        changed = sorted(key for key in new_end if key in start_end and key not in inserted
                         and new_end[key] != start_end[key])
        self.say(f"endpoints compared       {len(new_end)}")
        self.say(f"endpoints changed        {len(changed)}")
        self.say(f"registers added          {len([key for key in added if key.startswith('reg:')])}")
        for key in added:
            if not key.startswith("reg:") and not self.new_ports:
                raise PlanError(f"new endpoint {key} is not a register")
        for key in changed:
            self.say(f"  changed  {key}")
        for key in added:
            self.say(f"  added    {key}")

        # Cone alignment. From each changed endpoint back, a start gate is kept
        # where the new synthesis has a gate of the same cell on a net of the
        # new function and every load of its output wants that function. Its
        # differing inputs are followed further. Where the cones part, the
        # loads move to a copy of the new net, cut at start nets of the same
        # function.
        rank = {name: index for index, name in enumerate(self.start.order)}
        requests = {}
        for key in changed:
            cell, pin = self.start.endpoint_pin(key)
            old_bit = self.start.net_of(key)
            requests.setdefault(old_bit, {}).setdefault(self.new.net_of(key), []).append((cell, pin))
        claimed = {}
        kept = 0
        leaves = []

        def level(bit):
            source = self.start.driver.get(bit)
            return rank.get(source[0], -1) if source else -1

        while requests:
            old_bit = max(requests, key=lambda bit: (level(bit), str(bit)))
            wanted = requests.pop(old_bit)
            anchor = self.anchor_of(old_bit)
            if len(wanted) == 1:
                new_bit, pins = next(iter(wanted.items()))
                if self.start.value[old_bit] == self.new.value.get(new_bit):
                    continue
                old_source = self.start.driver.get(old_bit)
                new_source = self.new.driver.get(new_bit)
                all_loads = sorted(self.start.loads.get(old_bit, []))
                if (old_source and new_source and self.start.kind(old_source[0]) == "gate"
                        and self.new.kind(new_source[0]) == "gate"
                        and self.start.cells[old_source[0]]["type"] == self.new.cells[new_source[0]]["type"]
                        and old_source[1] == new_source[1]
                        and sorted(pins) == all_loads
                        and old_source[0] not in claimed
                        and not any(port_bit == old_bit for port_bit in self.start.ports.values())):
                    claimed[old_source[0]] = new_source[0]
                    kept += 1
                    old_cell = self.start.cells[old_source[0]]
                    new_cell = self.new.cells[new_source[0]]
                    for pin, input_bit in old_cell["pins"].items():
                        if old_cell["dir"][pin] != "input":
                            continue
                        new_input = new_cell["pins"].get(pin)
                        if not isinstance(input_bit, int) or not isinstance(new_input, int):
                            if input_bit != new_input:
                                leaves.append((old_source[0], pin, new_input, anchor))
                            continue
                        if self.start.value[input_bit] != self.new.value[new_input]:
                            requests.setdefault(input_bit, {}).setdefault(new_input, []).append((old_source[0], pin))
                    continue
            for new_bit, pins in sorted(wanted.items(), key=lambda item: str(item[0])):
                if self.start.value[old_bit] == self.new.value.get(new_bit):
                    continue
                for cell, pin in sorted(pins):
                    leaves.append((cell, pin, new_bit, anchor))
        self.say(f"start gates kept in changed cones {kept}")

        # Every gate with a moved input changes its function, and so does its
        # fanout, so none of those nets may serve as a cut.
        for cell, pin, _, _ in leaves:
            if cell == "port" or self.start.kind(cell) != "gate":
                continue
            outputs = [bit for out_pin, bit in self.start.cells[cell]["pins"].items()
                       if self.start.cells[cell]["dir"][out_pin] == "output"]
            for bit in outputs:
                self.tainted.add(bit)
                for name in self.start.fanout_gates(bit, len(self.start.cells)):
                    for out_pin, out_bit in self.start.cells[name]["pins"].items():
                        if self.start.cells[name]["dir"][out_pin] == "output":
                            self.tainted.add(out_bit)
        resubstituted = 0
        for cell, pin, new_bit, anchor in leaves:
            old_bit = self.start.net_of_pin(cell, pin)
            reference = self.resubstitute(old_bit, new_bit, anchor)
            if reference is None:
                reference = self.build(new_bit, anchor)
            else:
                resubstituted += 1
            self.moves.append({"pin": f"{cell}/{pin}", "to": reference, "what": "input"})
        self.say(f"inputs moved             {len(leaves)}, {resubstituted} of them to one gate on the old net")
        bad = set()

        # Endpoints left over, and new registers, take their own cone.
        for key in sorted(bad):
            cell, pin = self.start.endpoint_pin(key)
            anchor = self.places.get(cell)
            reference = self.build(self.new.net_of(key), anchor)
            self.moves.append({"pin": f"{cell}/{pin}", "to": reference, "what": "endpoint"})
            self.say(f"endpoint {key}: own cone")
        for key in added:
            if not key.startswith("reg:"):
                reference = self.build(self.new.net_of(key), None)
                self.moves.append({"pin": f"port/{key.split(':', 1)[1]}", "to": reference, "what": "input"})
                continue
            name = key.split(":", 1)[1]
            bit = [b for p, b in self.new.cells[name]["pins"].items() if self.new.cells[name]["dir"][p] == "output"]
            if not any(entry.get("name") == name for entry in self.new_cells):
                self.build(bit[0], None)
        return changed, added

    # -------------------------------------------------------------------------
    # One gate on the old net
    # -------------------------------------------------------------------------
    GATES = (
        ("AND2x2_ASAP7_75t_R", ("A", "B"), lambda o, a, b, M: o & a),
        ("OR2x2_ASAP7_75t_R", ("A", "B"), lambda o, a, b, M: o | a),
        ("AO21x1_ASAP7_75t_R", ("A1", "A2", "B"), lambda o, a, b, M: (o & a) | b),
        ("OA21x2_ASAP7_75t_R", ("A1", "A2", "B"), lambda o, a, b, M: (o | a) & b),
    )

    def added_outputs(self):
        """Outputs of registers that only the new synthesis has, and of their inverters."""
        if not hasattr(self, "_added_outputs"):
            found = []
            for name, cell in self.new.cells.items():
                if self.new.kind(name) != "register" or name in self.start.cells:
                    continue
                for pin, bit in cell["pins"].items():
                    if cell["dir"][pin] != "output":
                        continue
                    found.append(bit)
                    for load, _ in self.new.loads.get(bit, []):
                        load_cell = self.new.cells[load]
                        inputs = [p for p in load_cell["pins"] if load_cell["dir"][p] == "input"]
                        if self.new.kind(load) == "gate" and len(inputs) == 1:
                            found += [b for p, b in load_cell["pins"].items() if load_cell["dir"][p] == "output"]
            self._added_outputs = found
        return self._added_outputs

    def divisors(self, bit, depth=6, limit=120):
        """Nets of a new cone, each with the cells that its copy would add."""
        found = []
        seen = set()
        frontier = [(bit, 0)]
        while frontier and len(found) < limit:
            current, distance_from = frontier.pop(0)
            if current in seen or not isinstance(current, int):
                continue
            seen.add(current)
            if current != bit:
                cost = 0 if self.choose(self.by_signature.get(self.new.value[current], []), None) is not None \
                    else self.copy_cost(current)
                found.append((cost, current))
            if distance_from >= depth:
                continue
            source = self.new.driver.get(current)
            if source is None:
                continue
            cell = self.new.cells[source[0]]
            frontier += [(b, distance_from + 1) for p, b in cell["pins"].items() if cell["dir"][p] == "input"]
        return sorted(found, key=lambda item: (item[0], str(item[1])))

    def resubstitute(self, old_bit, new_bit, anchor):
        """The new net as one gate on the old net and one or two others, if cheaper."""
        if not isinstance(old_bit, int) or old_bit in self.tainted or not isinstance(new_bit, int):
            return None
        if new_bit in self.built:
            return None
        target = self.new.value[new_bit]
        old = self.start.value[old_bit]
        budget = self.copy_cost(new_bit)
        if budget <= 1:
            return None
        divisors = self.divisors(new_bit)
        seen = {bit for _, bit in divisors}
        for bit in self.added_outputs():
            if bit not in seen:
                seen.add(bit)
                divisors.append((self.copy_cost(bit), bit))
        divisors.sort(key=lambda item: (item[0], str(item[1])))
        best = None
        for master, pins, function in self.GATES:
            if len(pins) == 2:
                for cost, bit in divisors:
                    if best is not None and cost + 1 >= best[0]:
                        break
                    if function(old, self.new.value[bit], 0, self.M) == target:
                        best = (cost + 1, master, pins, (bit,))
            else:
                for cost_a, bit_a in divisors:
                    for cost_b, bit_b in divisors:
                        total = cost_a + cost_b + 1
                        if best is not None and total >= best[0]:
                            break
                        if function(old, self.new.value[bit_a], self.new.value[bit_b], self.M) == target:
                            best = (total, master, pins, (bit_a, bit_b))
        # A select k with its complement: the old value where k is 0, b where
        # k is 1
        by_value = {}
        for cost, bit in divisors:
            by_value.setdefault(self.new.value[bit], (cost, bit))
        for cost_k, bit_k in divisors:
            complement = by_value.get(self.M ^ self.new.value[bit_k])
            if complement is None:
                continue
            cost_n, bit_n = complement
            for cost_b, bit_b in divisors:
                total = cost_k + cost_n + cost_b + 1
                if best is not None and total >= best[0]:
                    break
                value_k = self.new.value[bit_k]
                if (old & (self.M ^ value_k)) | (self.new.value[bit_b] & value_k) == target:
                    best = (total, "AO22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2"), (bit_n, bit_b, bit_k))
        if best is None or best[0] >= budget:
            return None
        _, master, pins, bits = best
        net = f"eco1_net_{self.new_nets}"
        self.new_nets += 1
        entry = {"name": f"eco1_cell_{len(self.new_cells)}", "origin": "resubstitution", "master": master,
                 "pins": {pins[0]: self.start_ref(old_bit)}, "output": "Y", "net": net}
        self.new_cells.append(entry)
        for pin, bit in zip(pins[1:], bits):
            entry["pins"][pin] = self.build(bit, anchor)
        reference = {"new": net}
        self.built[new_bit] = reference
        return reference

    def dissimilarity(self, first, second):
        """Differing patterns against the patterns where either net is active."""
        def active(value):
            ones = value.bit_count()
            return min(ones, WIDTH - ones)
        return (first ^ second).bit_count() / max(1, active(first) + active(second))

    def copy_cost(self, bit):
        """Gates that a copy of a new net's cone would add."""
        seen = set()
        frontier = [bit]
        while frontier:
            current = frontier.pop()
            if current in seen or not isinstance(current, int) or current in self.built:
                continue
            seen.add(current)
            if self.by_signature.get(self.new.value[current]):
                continue
            source = self.new.driver.get(current)
            if source is None:
                continue
            cell = self.new.cells[source[0]]
            frontier += [b for p, b in cell["pins"].items() if cell["dir"][p] == "input"]
        return len([b for b in seen if not self.by_signature.get(self.new.value[b])])

    def fanin_nets(self, bits):
        """Start nets driven by gates in the fan-in cones of some nets."""
        seen = set()
        frontier = list(bits)
        while frontier:
            bit = frontier.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            source = self.start.driver.get(bit)
            if source is None or self.start.kind(source[0]) != "gate":
                continue
            seen.add(bit)
            cell = self.start.cells[source[0]]
            frontier += [b for p, b in cell["pins"].items() if cell["dir"][p] == "input"]
        return sorted(seen)

    def anchor_of(self, old_bit):
        points = [self.places[cell] for cell, _ in self.start.loads.get(old_bit, []) if cell in self.places]
        if not points:
            return self.place_of_net(old_bit)
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="start netlist as Yosys JSON")
    parser.add_argument("--new", required=True, help="new synthesis as Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--places", required=True, help="JSON of start cell centres in um")
    parser.add_argument("--avoid", required=True, help="start nets that take no new load, one a line")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0")
    parser.add_argument("--seed", default="eco1")
    parser.add_argument("--new-ports", action="store_true", help="allow new output ports (module trials)")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Clock gates and latches stay opaque, as macros are: their outputs are
    # free inputs and their inputs are endpoints.
    library = read_liberty(args.liberty)
    used = set()
    for path in (args.start, args.new):
        with open(path) as handle:
            used |= {cell["type"] for cell in json.load(handle)["modules"][args.top]["cells"].values()}
    models = {}
    for name in sorted(used & set(library)):
        cell = library[name]
        if (cell["outputs"] or cell["ff"]) and not cell["latch"] and not name.startswith("ICG"):
            models[name] = CellModel(name, cell)
    with open(args.places) as handle:
        places = {name: tuple(point) for name, point in json.load(handle).items()}
    with open(args.avoid) as handle:
        avoid = {line.strip() for line in handle if line.strip() and not line.startswith("#")}

    stimulus = Stimulus(args.seed)
    start = Netlist(args.start, args.top, models, set(args.hold))
    new = Netlist(args.new, args.top, models, set(args.hold))
    for netlist in (start, new):
        unknown = sorted({cell["type"] for cell in netlist.cells.values()
                          if cell["type"] not in models and cell["pins"]
                          and not cell["type"].startswith(("dfe_lane", "fakeregfile", "ICG"))})
        if unknown:
            raise PlanError(f"cells without a model: {unknown[:8]}")
    stimulus.uniform = {f"reg:{name}" for name in new.cells
                        if new.kind(name) == "register" and name not in start.cells}
    start.simulate(stimulus)
    new.simulate(stimulus)
    renamed = match_renamed(start, new, stimulus)

    with open(args.report, "w") as report:
        for old_name, new_name in renamed:
            print(f"register renamed         {old_name} is {new_name} in the new synthesis", file=report)
        planner = Planner(start, new, places, avoid, report, args.new_ports)
        changed, added = planner.run()

        # Start gates left without loads
        removed = sweep(start, planner)
        planner.say(f"cells added              {len(planner.new_cells)}")
        planner.say(f"cells removed            {len(removed)}")
        for entry in planner.new_cells:
            planner.say(f"  new      {entry['name']:36s} {entry['master']}")
        for name in removed:
            planner.say(f"  removed  {name}")
        check_plan(args, models, stimulus, planner, removed)

    plan = {"cells": planner.new_cells, "moves": planner.moves, "removed": removed,
            "changed": changed, "added": added, "renamed": renamed}
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)


def match_renamed(start, new, stimulus):
    """Registers that synthesis named anew, found by their next state.

    A start register missing from the new synthesis is taken to be a new
    register of the same next state when both hold the same random state.
    The new one then takes the start name, since the layout keeps it.
    """
    M = (1 << WIDTH) - 1
    start_regs = {name for name in start.cells if start.kind(name) == "register"}
    new_regs = {name for name in new.cells if new.kind(name) == "register"}
    missing = sorted(start_regs - new_regs)
    added = sorted(new_regs - start_regs)
    renamed = []
    for old_name in missing:
        want = start.next_state(old_name, start.value, M)
        for new_name in added:
            stimulus.alias[f"reg:{new_name}"] = f"reg:{old_name}"
            new.simulate(stimulus)
            if new.next_state(new_name, new.value, M) == want:
                renamed.append((old_name, new_name))
                added.remove(new_name)
                break
            del stimulus.alias[f"reg:{new_name}"]
    for old_name, new_name in renamed:
        del stimulus.alias[f"reg:{new_name}"]
        new.cells[old_name] = new.cells.pop(new_name)
        for bit, (cell, pin) in list(new.driver.items()):
            if cell == new_name:
                new.driver[bit] = (old_name, pin)
        for bit, loads in new.loads.items():
            new.loads[bit] = [(old_name if cell == new_name else cell, pin) for cell, pin in loads]
    if renamed:
        new.simulate(stimulus)
    return renamed


def check_plan(args, models, stimulus, planner, removed):
    """The patched start netlist, simulated, must give every new endpoint."""
    patched = Netlist(args.start, args.top, models, set(args.hold))
    bits = {}
    next_bit = [max([b for b in patched.driver] + [b for b in patched.loads] + [0]) + 1]

    def resolve(reference):
        if "constant" in reference:
            return str(reference["constant"])
        if "port" in reference:
            return patched.ports[reference["port"]]
        if "driver" in reference:
            cell, pin = reference["driver"].rsplit("/", 1)
            return patched.cells[cell]["pins"][pin]
        if reference["new"] not in bits:
            bits[reference["new"]] = next_bit[0]
            next_bit[0] += 1
        return bits[reference["new"]]

    clock = patched.ports.get("rx_clk", 0)
    for entry in planner.new_cells:
        model = models[entry["master"]]
        pins = {}
        directions = {}
        for pin in model.inputs:
            reference = entry["pins"].get(pin)
            pins[pin] = clock if reference is None or "clock_port" in reference else resolve(reference)
            directions[pin] = "input"
        pins[entry["output"]] = resolve({"new": entry["net"]})
        directions[entry["output"]] = "output"
        patched.cells[entry["name"]] = {"type": entry["master"], "pins": pins, "dir": directions}
    for move in planner.moves:
        target = resolve(move["to"])
        if move["what"] == "loads":
            cell, pin = move["from"]["driver"].rsplit("/", 1)
            old = patched.cells[cell]["pins"][pin]
            for name, cell_entry in patched.cells.items():
                for load_pin, bit in cell_entry["pins"].items():
                    if bit == old and cell_entry["dir"][load_pin] == "input":
                        cell_entry["pins"][load_pin] = target
        elif move["pin"].startswith("port/"):
            patched.ports[move["pin"][5:]] = target
            patched.port_direction[move["pin"][5:]] = "output"
        else:
            cell, pin = move["pin"].rsplit("/", 1)
            patched.cells[cell]["pins"][pin] = target
    for name in removed:
        del patched.cells[name]
    patched.driver = {}
    patched.loads = {}
    for name, cell in patched.cells.items():
        for pin, bit in cell["pins"].items():
            if not isinstance(bit, int):
                continue
            if cell["dir"][pin] == "output":
                if bit in patched.driver:
                    raise PlanError(f"patched net {bit} has two drivers")
                patched.driver[bit] = (name, pin)
            else:
                patched.loads.setdefault(bit, []).append((name, pin))
    patched.simulate(stimulus)
    got = patched.endpoints(patched.value)
    want = planner.new.endpoints(planner.new.value)
    wrong = sorted(key for key in want if not key.startswith("port:scan_out")
                   and got.get(key) != want[key])
    planner.say(f"patched endpoints differing from the new synthesis: {len(wrong)}")
    if wrong:
        raise PlanError(f"the patched netlist differs at {wrong[:5]}")


def sweep(start, planner):
    """Start gates whose every load moved away, repeated back through their cones."""
    moved_pins = set()
    dead_nets = set()
    for move in planner.moves:
        if move["what"] == "loads":
            cell, pin = move["from"]["driver"].rsplit("/", 1)
            dead_nets.add(start.cells[cell]["pins"][pin])
        elif not move["pin"].startswith("port/"):
            moved_pins.add(tuple(move["pin"].rsplit("/", 1)))
    removed = []
    load_count = {bit: len(loads) for bit, loads in start.loads.items()}

    # Cut nets that new cells or moved pins read stay alive.
    def alive(reference):
        if "driver" in reference:
            cell, pin = reference["driver"].rsplit("/", 1)
            bit = start.cells[cell]["pins"][pin]
            load_count[bit] = load_count.get(bit, 0) + 1

    for entry in planner.new_cells:
        for reference in entry["pins"].values():
            alive(reference)
    for move in planner.moves:
        alive(move["to"])
    for cell, pin in moved_pins:
        bit = start.cells[cell]["pins"][pin]
        load_count[bit] -= 1
        if load_count[bit] == 0:
            dead_nets.add(bit)
    frontier = sorted(dead_nets, key=str)
    while frontier:
        bit = frontier.pop()
        if any(port_bit == bit for port_bit in start.ports.values()):
            continue
        source = start.driver.get(bit)
        if source is None or start.kind(source[0]) != "gate" or source[0] in removed:
            continue
        cell = start.cells[source[0]]
        outputs = [b for p, b in cell["pins"].items() if cell["dir"][p] == "output"]
        if any(load_count.get(b, 0) and b not in dead_nets for b in outputs):
            continue
        removed.append(source[0])
        for pin, input_bit in cell["pins"].items():
            if cell["dir"][pin] == "input" and isinstance(input_bit, int):
                load_count[input_bit] -= 1
                if load_count[input_bit] == 0:
                    dead_nets.add(input_bit)
                    frontier.append(input_bit)
    return sorted(removed)


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        print(f"eco_plan: {error}", file=sys.stderr)
        sys.exit(1)
