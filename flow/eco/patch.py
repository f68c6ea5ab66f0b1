#!/usr/bin/env python3
"""Functional patch of a resynthesized netlist against a routed database, as JSON for apply.tcl.

usage: patch.py BASE_DUMP VARIANT_DUMP OUT_FOLDER
"""

import gzip
import json
import os
import re
import subprocess
import sys
import time
import zlib

import numpy as np

WORDS = 256
CEC_SECONDS = 60
BATCH = 64
PROCESSES = int(os.environ.get("NUM_CORES", "4"))
SEED = 20261227
HELD = {"scan_en": 0}
INSERTED_OUTPUTS = re.compile(r"scan_out\[\d+\]$")
SCAN_PINS = {"SI", "SE"}


def fail(message):
    sys.exit(f"patch.py: {message}")


def liberty_files():
    """The slow corner's cell views of every flavour, as the flow reads them."""
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            files += [os.path.join(folder, name) for name in os.listdir(folder)
                      if name.startswith(f"asap7sc7p5t_{group}_{flavour}_SS_") and name.endswith(".lib.gz")]
        files += [os.path.join(folder, name) for name in os.listdir(folder)
                  if name.startswith(f"asap7sc7p5t_SEQ_{flavour}_SS_") and name.endswith(".lib")]
    if len(files) != 15:
        fail(f"found {len(files)} Liberty files of the slow corner, not 15")
    return sorted(files)


# Liberty: pin directions, output functions and sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with opener(path, "rt") as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
                if match:
                    cell = {"pins": {}, "functions": {}, "sequential": False, "clocks": set()}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable)\s*\(", text):
                        cell["sequential"] = True
                    elif pin is not None:
                        match = re.match(r"direction\s*:\s*(\w+)", text)
                        if match:
                            cell["pins"][pin] = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                        if match:
                            cell["functions"][pin] = match.group(1)
                        if re.match(r"clock\s*:\s*true", text):
                            cell["clocks"].add(pin)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def python_expression(function, inputs):
    """A Liberty function as a Python expression over numpy words."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|\S", function)
    out = []
    for token in tokens:
        if token in ("!",):
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token in inputs:
            out.append(f"v[{inputs.index(token)}]")
        else:
            fail(f"cannot read Liberty function '{function}' (token '{token}')")
    return "".join(out)


class MacroPins(dict):
    """fakeram7 pins: rd_out is the read data, every other pin an input."""

    def __missing__(self, pin):
        match = re.match(r"(\w+?)(\[\d+\])?$", pin)
        if not match or match.group(1) not in ("clk", "ce_in", "we_in", "addr_in", "wd_in", "w_mask_in", "rd_out"):
            fail(f"unknown fakeram pin {pin}")
        return "output" if match.group(1) == "rd_out" else "input"

    def get(self, pin, default=None):
        return self[pin]

    def __contains__(self, pin):
        return self[pin] is not None


MACRO_PINS = MacroPins()


class Design:
    """One netlist cut at registers, clock gates, macros and ports."""

    def __init__(self, dump, liberty):
        self.ports = {}
        self.instances = {}
        current = None
        with open(dump) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port" and len(fields) == 4:
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "instance" and len(fields) == 3:
                    current = {"master": fields[2], "pins": {}}
                    self.instances[fields[1]] = current
                elif fields[0] == "pin" and len(fields) == 3 and current is not None:
                    current["pins"][fields[1]] = fields[2]
                else:
                    fail(f"{dump}:{number}: cannot read '{line.strip()}'")
        self.liberty = liberty
        self.classify()

    def kind(self, master):
        if master.startswith("fakeram"):
            return "macro"
        if re.match(r"TIE(HI|LO)x", master):
            return "tie"
        cell = self.liberty.get(master)
        if cell is None:
            fail(f"master {master} has no Liberty view")
        if not cell["sequential"]:
            return "logic"
        if master.startswith("ICG"):
            return "gate"
        if re.match(r"(DFFHQN|SDFH)x", master):
            return "register"
        fail(f"sequential master {master} is not handled")

    def classify(self):
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, instance in self.instances.items():
            master = instance["master"]
            instance["kind"] = self.kind(master)
            directions = self.directions(master)
            for pin, net in instance["pins"].items():
                if not net:
                    continue
                if pin not in directions:
                    fail(f"{name}: master {master} has no pin {pin}")
                if directions[pin] == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if instance["kind"] == "register":
                register = register_name(name)
                if register in self.registers:
                    fail(f"two registers are named {register}")
                self.registers[register] = name
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT" and net:
                if net in self.driver:
                    fail(f"input port {port} shares net {net} with a driver")
                self.driver[net] = (None, port)

    def directions(self, master):
        if master.startswith("fakeram"):
            return MACRO_PINS
        if re.match(r"TIE(HI|LO)x", master):
            return {"H": "output", "L": "output"}
        return self.liberty[master]["pins"]

    def startpoint(self, net):
        """The startpoint key that drives a net directly, or None for logic."""
        instance_name, pin = self.driver.get(net, (None, None))
        if pin is None:
            fail(f"net {net} has no driver")
        if instance_name is None:
            return ("port", pin)
        instance = self.instances[instance_name]
        if instance["kind"] == "register":
            return ("state", register_name(instance_name), pin)
        if instance["kind"] in ("macro", "gate"):
            return ("output", instance_name, pin)
        return None

    def endpoints(self):
        """Endpoint key -> net."""
        points = {}
        for name, instance in self.instances.items():
            kind = instance["kind"]
            if kind not in ("register", "gate", "macro"):
                continue
            directions = self.directions(instance["master"])
            clocks = {"clk"} if kind == "macro" else self.liberty[instance["master"]]["clocks"]
            for pin, net in instance["pins"].items():
                if directions.get(pin) != "input" or pin in clocks:
                    continue
                if kind == "register" and pin in SCAN_PINS:
                    continue
                key = ("register", register_name(name), pin) if kind == "register" else ("pin", name, pin)
                points[key] = net
        for port, (direction, net) in self.ports.items():
            if direction == "OUTPUT" and not INSERTED_OUTPUTS.match(port):
                points[("port", port)] = net
        return points

    def simulate(self):
        """Random words on every net, with startpoints seeded by their keys so that both designs agree."""
        values = {}
        order = self.logic_order()
        for net, (instance_name, pin) in self.driver.items():
            key = self.startpoint(net)
            if key is None:
                continue
            if key[0] == "port" and key[1] in HELD:
                values[net] = np.full(WORDS, -1 if HELD[key[1]] else 0, dtype=np.int64).view(np.uint64)
                continue
            if key[0] == "state":
                value = random_words(("state", key[1]))
                values[net] = ~value if key[2] == "QN" else value
            else:
                values[net] = random_words(key)
        for name in order:
            instance = self.instances[name]
            master = instance["master"]
            if instance["kind"] == "tie":
                for pin, net in instance["pins"].items():
                    if net:
                        values[net] = np.full(WORDS, -1 if pin == "H" else 0, dtype=np.int64).view(np.uint64)
                continue
            inputs, outputs = self.logic_pins(master)
            arguments = [values[instance["pins"][pin]] if instance["pins"].get(pin) else fail(
                f"{name}: input {pin} is unconnected") for pin in inputs]
            for pin, code in outputs:
                net = instance["pins"].get(pin)
                if net:
                    values[net] = eval(code, {}, {"v": arguments})
        return values

    def logic_pins(self, master):
        cache = self.__dict__.setdefault("_pins", {})
        if master not in cache:
            cell = self.liberty[master]
            inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
            outputs = []
            for pin, direction in sorted(cell["pins"].items()):
                if direction == "output":
                    if pin not in cell["functions"]:
                        fail(f"{master}: output {pin} has no function")
                    outputs.append((pin, compile(python_expression(cell["functions"][pin], inputs), master, "eval")))
            cache[master] = (inputs, outputs)
        return cache[master]

    def structure(self, net):
        """A hash of a net's cone that ignores buffers, inverter pairs, sizes, flavours and swapped pins."""
        memo = self.__dict__.setdefault("_structure", {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.startpoint(current)
            if key is not None:
                memo[current] = hash(("state", key[1], key[2]) if key[0] == "state" else key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            instance = self.instances[name]
            if instance["kind"] == "tie":
                memo[current] = hash(("constant", pin))
                stack.pop()
                continue
            inputs, outputs = self.logic_pins(instance["master"])
            nets = [instance["pins"][input_pin] for input_pin in inputs]
            missing = [input_net for input_net in nets if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            code = dict(outputs)[pin]
            hashes = [memo[input_net] for input_net in nets]
            table = truth_table_bits(code, len(inputs))
            if len(inputs) == 1 and table == 0b10:
                memo[current] = hashes[0]
                continue
            if len(inputs) == 1 and table == 0b01 and hashes[0] in self.__dict__.setdefault("_inverse", {}):
                memo[current] = self._inverse[hashes[0]]
                continue
            order = sorted(range(len(inputs)), key=lambda index: hashes[index])
            position = {index: rank for rank, index in enumerate(order)}
            table = truth_table_bits(code, len(inputs), [position[index] for index in range(len(inputs))])
            memo[current] = hash((table, tuple(hashes[index] for index in order)))
            if len(inputs) == 1 and table == 0b01:
                self._inverse[memo[current]] = hashes[0]
        return memo[net]

    def logic_order(self):
        """Logic and tie cells in topological order; a combinational loop is an error."""
        pending = {}
        users = {}
        ready = []
        for name, instance in self.instances.items():
            if instance["kind"] not in ("logic", "tie"):
                continue
            count = 0
            if instance["kind"] == "logic":
                inputs, _ = self.logic_pins(instance["master"])
                for pin in inputs:
                    net = instance["pins"].get(pin)
                    if not net:
                        fail(f"{name}: input {pin} is unconnected")
                    if self.startpoint(net) is None:
                        count += 1
                        users.setdefault(net, []).append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for pin, net in self.instances[name]["pins"].items():
                if net and self.driver.get(net) == (name, pin):
                    for user in users.get(net, []):
                        pending[user] -= 1
                        if pending[user] == 0:
                            ready.append(user)
        if len(order) != len(pending):
            fail(f"{len(pending) - len(order)} logic cells lie on a combinational loop or hang off an undriven net")
        return order


def register_name(instance_name):
    """A register's name without the cell type that synthesis appends ($_SDFFE_PP0P_ and the like)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance_name)


def random_words(key):
    generator = np.random.default_rng([SEED, zlib.crc32(repr(key).encode())])
    return generator.integers(0, 2**64, size=WORDS, dtype=np.uint64)


# Proof of the endpoints that simulation found equal: both designs as BLIF over the same inputs and outputs,
# compared by ABC's cec
def write_blif(design, path, inputs, outputs, endpoints):
    """The cones of the given endpoints as BLIF, inputs and outputs in the given order."""
    cone = set()
    stack = [endpoints[key] for key in outputs]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        if design.startpoint(net) is None:
            name, _ = design.driver[net]
            instance = design.instances[name]
            if instance["kind"] == "logic":
                stack.extend(instance["pins"][pin] for pin in design.logic_pins(instance["master"])[0])
    with open(path, "w") as stream:
        stream.write(".model cut\n.inputs " + " ".join(inputs.values()) + "\n")
        stream.write(".outputs " + " ".join(outputs.values()) + "\n")
        names = {}

        def signal(net):
            if net not in names:
                key = design.startpoint(net)
                if key is None:
                    names[net] = f"n{len(names)}"
                elif key[0] == "port" and key[1] in HELD:
                    names[net] = f"held_{key[1]}"
                elif key[0] == "state":
                    names[net] = inputs[("state", key[1])] + ("_n" if key[2] == "QN" else "")
                else:
                    names[net] = inputs[key]
            return names[net]

        for port, value in HELD.items():
            stream.write(f".names held_{port}\n" + ("1\n" if value else ""))
        for key in inputs:
            if key[0] == "state":
                stream.write(f".names {inputs[key]} {inputs[key]}_n\n0 1\n")
        for name in design.logic_order():
            instance = design.instances[name]
            if not any(net in cone for net in instance["pins"].values()
                       if net and design.driver.get(net, (None,))[0] == name):
                continue
            if instance["kind"] == "tie":
                for pin, net in instance["pins"].items():
                    if net:
                        stream.write(f".names {signal(net)}\n" + ("1\n" if pin == "H" else ""))
                continue
            inputs_of, outputs_of = design.logic_pins(instance["master"])
            arguments = [signal(instance["pins"][pin]) for pin in inputs_of]
            for pin, code in outputs_of:
                net = instance["pins"].get(pin)
                if net:
                    stream.write(f".names {' '.join(arguments)} {signal(net)}\n" + truth_table(code, len(inputs_of)))
        for key, output in outputs.items():
            stream.write(f".names {signal(endpoints[key])} {output}\n1 1\n")
        stream.write(".end\n")


TABLES = {}
MASKS = [0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0, 0xFF00FF00FF00FF00, 0xFFFF0000FFFF0000,
         0xFFFFFFFF00000000]


def truth_table_bits(code, width, positions=None):
    """A function's truth table as an integer, input i taking variable positions[i]."""
    if width > 6:
        fail(f"a cell with {width} inputs is not handled")
    positions = positions or list(range(width))
    key = (code, tuple(positions))
    if key not in TABLES:
        value = eval(code, {}, {"v": [np.uint64(MASKS[position]) for position in positions]})
        TABLES[key] = int(value) & ((1 << (1 << width)) - 1)
    return TABLES[key]


def truth_table(code, width):
    """The on-set of an output function as BLIF rows."""
    if code not in TABLES:
        ones = np.uint64(0xFFFFFFFFFFFFFFFF)
        rows = []
        for row in range(1 << width):
            bits = [ones if (row >> index) & 1 else np.uint64(0) for index in range(width)]
            if int(eval(code, {}, {"v": bits})) & 1:
                rows.append("".join(str((row >> index) & 1) for index in range(width)) + " 1\n")
        TABLES[code] = "".join(rows)
    return TABLES[code]


def wait_for_cec(process, log_path):
    """False when ABC gives up: its new engine leaves the miter undecided (it then falls back to the old engine,
    which ignores time limits) or the time runs out."""
    deadline = time.monotonic() + CEC_SECONDS
    while process.poll() is None:
        with open(log_path) as stream:
            given_up = "UNDECIDED after the new CEC engine" in stream.read()
        if given_up or time.monotonic() > deadline:
            process.kill()
            process.wait()
            return False
        time.sleep(0.5)
    return process.returncode == 0


def prove(base, variant, keys, base_points, variant_points, folder):
    """The keys that ABC's &cec proves equal, in batches of related endpoints run side by side. A refuted key is
    dropped and its batch tried again; a batch that is not decided in time is halved, and a single key that is not
    decided is dropped, so that its cone is patched."""
    inputs = {}
    for design in (base, variant):
        for net in design.driver:
            key = design.startpoint(net)
            if key is None or (key[0] == "port" and key[1] in HELD):
                continue
            key = ("state", key[1]) if key[0] == "state" else key
            inputs.setdefault(key, f"i{len(inputs)}")
    ordered = sorted(keys)
    batches = [ordered[start:start + BATCH] for start in range(0, len(ordered), BATCH)]
    proved = []
    serial = 0
    while batches:
        running = []
        while batches and len(running) < PROCESSES:
            batch = batches.pop()
            if not batch:
                continue
            serial += 1
            work = os.path.join(folder, f"cec_{serial}")
            os.makedirs(work, exist_ok=True)
            outputs = {key: f"o{index}" for index, key in enumerate(batch)}
            write_blif(base, os.path.join(work, "base.blif"), inputs, outputs, base_points)
            write_blif(variant, os.path.join(work, "variant.blif"), inputs, outputs, variant_points)
            script = ("read_blif base.blif; strash; write_aiger base.aig; read_blif variant.blif; strash; "
                      "write_aiger variant.aig; &cec -v base.aig variant.aig")
            with open(os.path.join(work, "endpoints.txt"), "w") as stream:
                stream.writelines("\t".join(key) + "\n" for key in batch)
            log = open(os.path.join(work, "cec.log"), "w")
            running.append((batch, work, log, subprocess.Popen(["stdbuf", "-oL", "yosys-abc", "-c", script], cwd=work, stdout=log,
                                                                stderr=subprocess.STDOUT)))
        for batch, work, log, process in running:
            decided = wait_for_cec(process, os.path.join(work, "cec.log"))
            log.close()
            text = open(os.path.join(work, "cec.log")).read()
            refuted = re.search(r"Disproved at least one output of the miter \(zero-based number (\d+)\)", text)
            if decided and re.search(r"^Networks are equivalent", text, re.M):
                proved += batch
            elif decided and refuted and "Networks are NOT EQUIVALENT" in text:
                index = int(refuted.group(1))
                print(f"&cec refutes {batch[index]}, which simulation passed", flush=True)
                batches.append(batch[:index] + batch[index + 1:])
            elif decided and not re.search(r"^Networks are UNDECIDED", text, re.M):
                fail(f"cannot read ABC's answer in {work}/cec.log")
            elif len(batch) > 1:
                batches += [batch[:len(batch) // 2], batch[len(batch) // 2:]]
            else:
                print(f"&cec does not decide {batch[0]} in {CEC_SECONDS} s; its cone is patched", flush=True)
    return proved


class Patch:
    def __init__(self, base, variant):
        self.base = base
        self.variant = variant
        self.buffers_left_out = 0
        self.nets = {}
        self.cells = {}
        self.new_nets = []
        self.new_cells = []
        self.flops = []
        self.connect = []

    def new_net(self):
        name = f"eco_net_{len(self.new_nets) + 1}"
        self.new_nets.append(name)
        return name

    def net(self, variant_net):
        """The patch's net for a variant net: a release 2.0 net at a startpoint, else a new net from copied logic."""
        if variant_net in self.nets:
            return self.nets[variant_net]
        key = self.variant.startpoint(variant_net)
        if key is None:
            instance_name, _ = self.variant.driver[variant_net]
            self.copy(instance_name)
            return self.nets[variant_net]
        if key[0] == "port":
            direction, net = self.base.ports.get(key[1], (None, None))
            if direction != "INPUT" or not net:
                fail(f"input port {key[1]} is missing from release 2.0 or unconnected")
            self.nets[variant_net] = net
        elif key[0] == "state":
            base_name = self.base.registers.get(key[1])
            if base_name is None:
                self.add_flop(key[1])
                return self.nets[variant_net]
            net = self.base.instances[base_name]["pins"].get(key[2])
            if not net:
                fail(f"register {base_name} has no net on {key[2]}")
            self.nets[variant_net] = net
        else:
            instance = self.base.instances.get(key[1])
            if instance is None or not instance["pins"].get(key[2]):
                fail(f"{key[1]}/{key[2]} is missing from release 2.0")
            self.nets[variant_net] = instance["pins"][key[2]]
        return self.nets[variant_net]

    def copy(self, instance_name):
        instance = self.variant.instances[instance_name]

        # Synthesis buffers are left out: they were sized for no placement, and the stage's repair buffers the
        # patch's nets where they are placed
        inputs, outputs = self.variant.logic_pins(instance["master"]) if instance["kind"] == "logic" else ([], [])
        if len(inputs) == 1 and len(outputs) == 1 and truth_table_bits(outputs[0][1], 1) == 0b10:
            self.nets[instance["pins"][outputs[0][0]]] = self.net(instance["pins"][inputs[0]])
            self.buffers_left_out += 1
            return
        name = f"eco_cell_{len(self.new_cells) + 1}"
        cell = {"name": name, "master": instance["master"], "pins": {}, "from": instance_name}
        self.new_cells.append(cell)
        directions = self.variant.directions(instance["master"])
        for pin, net in instance["pins"].items():
            if net and directions[pin] == "output":
                self.nets[net] = self.new_net()
                cell["pins"][pin] = self.nets[net]
        for pin, net in instance["pins"].items():
            if net and directions[pin] != "output":
                cell["pins"][pin] = self.net(net)

    def add_flop(self, register):
        instance_name = self.variant.registers[register]
        instance = self.variant.instances[instance_name]
        flop = {"name": instance_name, "master": instance["master"], "pins": {}, "clock_gate": None}
        self.flops.append(flop)
        for pin in ("Q", "QN"):
            net = instance["pins"].get(pin)
            if net:
                self.nets[net] = self.new_net()
                flop["pins"][pin] = self.nets[net]
        clock = instance["pins"].get("CLK")
        driver = self.variant.driver.get(clock, (None, None))
        if driver[0] is None:
            if driver[1] != "clk":
                fail(f"register {instance_name} is clocked by {clock}, not by clk or a clock gate")
        else:
            if self.variant.instances[driver[0]]["kind"] != "gate":
                fail(f"register {instance_name} is clocked through {driver[0]}, not a clock gate")
            if driver[0] not in self.base.instances:
                fail(f"clock gate {driver[0]} of new register {instance_name} is missing from release 2.0")
            flop["clock_gate"] = driver[0]
        flop["pins"]["D"] = self.net(instance["pins"]["D"])

    def endpoint(self, key, variant_net):
        net = self.net(variant_net)
        if key[0] == "register":
            base_name = self.base.registers.get(key[1])
            if base_name is None:
                return
            self.connect.append({"inst": base_name, "pin": key[2], "net": net})
        elif key[0] == "pin":
            self.connect.append({"inst": key[1], "pin": key[2], "net": net})
        else:
            self.connect.append({"port": key[1], "net": net})


# Cones are copied whole, down to the registers. Reusing release 2.0's own nets inside them saved a tenth of the
# cells, but its count adder, sized for its own register, then left the repeat test 167 ps short at SS.
def build_patch(base, variant, changed, only_variant, variant_points):
    patch = Patch(base, variant)
    for key in changed:
        patch.endpoint(key, variant_points[key])
    for key in only_variant:
        register = key[1]
        if all(flop["name"] != variant.registers[register] for flop in patch.flops):
            patch.net(variant.instances[variant.registers[register]]["pins"].get("QN")
                      or variant.instances[variant.registers[register]]["pins"]["Q"])
    return patch


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[-1])
    base_dump, variant_dump, folder = sys.argv[1:]
    os.makedirs(folder, exist_ok=True)
    liberty = read_liberty(liberty_files())
    base = Design(base_dump, liberty)
    variant = Design(variant_dump, liberty)
    base_points = base.endpoints()
    variant_points = variant.endpoints()

    # The clock tree stage copies clock gates (NAME_copy_N): each copy's inputs are compared with its original's
    for key in list(base_points):
        copy = re.match(r"(.*)_copy_\d+$", key[1]) if key[0] == "pin" else None
        if copy and key not in variant_points and ("pin", copy.group(1), key[2]) in variant_points:
            variant_points[key] = variant_points[("pin", copy.group(1), key[2])]

    # Endpoints of one design only: registers that synthesis merged or that the change adds
    only_base = sorted(set(base_points) - set(variant_points))
    only_variant = sorted(set(variant_points) - set(base_points))
    for key in only_variant:
        if key[0] != "register" or key[1] in base.registers:
            fail(f"endpoint {key} of the variant is missing from release 2.0")
    for key in only_base:
        if key[0] != "register" or key[1] not in base.registers or key[1] in variant.registers:
            fail(f"endpoint {key} of release 2.0 is missing from the variant")
    merged = sorted({base.registers[key[1]] for key in only_base})

    # Registers whose cell type in their name changed, such as an enable that synthesis now folds into the logic:
    # the final netlist takes the variant's names, since equivalence pairs registers by their whole name
    renamed = sorted([base.registers[register], variant.registers[register]]
                     for register in set(base.registers) & set(variant.registers)
                     if base.registers[register] != variant.registers[register])

    base_values = base.simulate()
    variant_values = variant.simulate()
    shared = sorted(set(base_points) & set(variant_points))
    differ = [key for key in shared
              if not np.array_equal(base_values[base_points[key]], variant_values[variant_points[key]])]
    differ_set = set(differ)
    same_structure = [key for key in shared if key not in differ_set
                      and base.structure(base_points[key]) == variant.structure(variant_points[key])]
    print(f"structure: {len(same_structure)} endpoints have the same cone in both", flush=True)
    agree = [key for key in shared if key not in differ_set and key not in set(same_structure)]
    print(f"endpoints: {len(shared)} in both, {len(differ)} differ in simulation, "
          f"{len(only_base)} only in release 2.0, {len(only_variant)} only in the variant", flush=True)
    proved = prove(base, variant, agree, base_points, variant_points, folder)
    changed = sorted(set(shared) - set(proved) - set(same_structure))

    patch = build_patch(base, variant, changed, only_variant, variant_points)
    for flop in patch.flops:
        flop["pins"] = {pin: net for pin, net in flop["pins"].items() if net}

    with open(os.path.join(folder, "patch.json"), "w") as stream:
        json.dump({"nets": patch.new_nets, "cells": patch.new_cells, "flops": patch.flops,
                   "connect": patch.connect, "remove": merged, "rename": renamed}, stream, indent=1)
    with open(os.path.join(folder, "endpoints.txt"), "w") as stream:
        for key in changed:
            stream.write("changed\t" + "\t".join(key) + "\n")
        for key in only_variant:
            stream.write("added\t" + "\t".join(key) + "\n")
        for key in only_base:
            stream.write("removed\t" + "\t".join(key) + "\n")
        for old_name, new_name in renamed:
            stream.write(f"renamed\t{old_name}\t{new_name}\n")
    print(f"patch: {len(changed)} endpoints changed, {len(patch.flops)} registers added, "
          f"{len(patch.new_cells)} cells and {len(patch.new_nets)} nets copied "
          f"({patch.buffers_left_out} synthesis buffers left out), "
          f"{len(merged)} release 2.0 registers that the variant merged removed, {len(renamed)} registers renamed")


if __name__ == "__main__":
    main()
