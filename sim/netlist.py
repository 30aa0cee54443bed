import json
import os
import re
import subprocess
import sys

KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
KIT_FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}

FLOP_KIT = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
FLOP_YOSYS = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR)_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^((BUFx|HB)\w*_ASAP7_75t_(R|L|SL)|\$_BUF_)$")
INVERTER = re.compile(r"^(INVx\w*_ASAP7_75t_(R|L|SL)|\$_NOT_)$")
AND_GATE = re.compile(r"^(AND2x\w*_ASAP7_75t_(R|L|SL)|\$_AND_)$")

CONSTANT = {"0": -1, "1": -2, "x": -3, "z": -4}


class Failure(Exception):
    pass


def kit_home():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise Failure("FLOW_HOME is not set")
    return os.path.join(home, "platforms", "asap7")


def kit_liberty():
    folder = os.path.join(kit_home(), "lib", "NLDM")
    files = []
    for flavour in KIT_FLAVOURS:
        for group in KIT_GROUPS:
            found = [name for name in sorted(os.listdir(folder))
                     if name.startswith(f"asap7sc7p5t_{group}_{flavour}_TT_nldm")]
            if not found:
                raise Failure(f"no TT Liberty file for {group} {flavour} in {folder}")
            files.append(os.path.join(folder, found[0]))
    return files


def kit_models(build):
    # The kit has models of its RVT cells only, so the LVT and SLVT models are
    # renamed copies. Flop and latch outputs get 10 ps, because in zero delay a
    # flop behind clock buffers samples its neighbour's new value.
    source = os.path.join(kit_home(), "verilog", "stdcell")
    target = os.path.join(build, "cells")
    os.makedirs(target, exist_ok=True)
    files = []
    for group in KIT_GROUPS + ("empty",):
        if group == "empty":
            found = ["empty.v"] if os.path.exists(os.path.join(source, "empty.v")) else []
        else:
            found = [name for name in sorted(os.listdir(source))
                     if name.startswith(f"asap7sc7p5t_{group}_RVT_TT") and name.endswith(".v")]
        if len(found) != 1:
            raise Failure(f"expected one RVT model of {group} in {source}, found {found}")
        with open(os.path.join(source, found[0])) as stream:
            text = stream.read()
        if group == "SEQ":
            text, count = re.subn(r"^(\s*buf) (\((Q|QN), int_fwire_IQN?\);)", r"\1 #0.01 \2", text, flags=re.M)
            if count == 0:
                raise Failure(f"no flop output found in {found[0]}")
        for flavour in KIT_FLAVOURS.values():
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            path = os.path.join(target, f"{group}_{flavour}.v")
            with open(path, "w") as stream:
                stream.write(renamed)
            files.append(path)
    return files


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise Failure(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


def read_json(netlists, models, top, build):
    for path in list(netlists) + list(models):
        if not os.path.exists(path):
            raise Failure(f"missing file {path}")
    lines = [f"read_liberty -lib {path}" for path in kit_liberty()]
    lines += [f"read_verilog -sv -lib {path}" for path in models]
    lines.append(f"read_verilog -lib {simcells()}")
    lines += [f"read_verilog {path}" for path in netlists]
    lines += [f"hierarchy -top {top}", f"write_json {os.path.join(build, 'netlist.json')}"]
    script = os.path.join(build, "netlist.ys")
    with open(script, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", script], os.path.join(build, "netlist_json.log"), 1800)
    with open(os.path.join(build, "netlist.json")) as stream:
        return json.load(stream)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def verilog_path(root, path, pin=None):
    parts = [root] + [verilog_name(name) for name in path]
    if pin is not None:
        parts.append(verilog_name(pin))
    return ".".join(parts)


class Leaf:
    __slots__ = ("path", "type", "pins", "directions")

    def __init__(self, path, kind, pins, directions):
        self.path = path
        self.type = kind
        self.pins = pins
        self.directions = directions

    def name(self):
        return ".".join(self.path)

    def output_nets(self):
        return [bits[0] for pin, bits in self.pins.items() if self.directions.get(pin) == "output" and bits]


class Design:
    def __init__(self, data, top, slice_type):
        self.modules = data["modules"]
        if top not in self.modules:
            raise Failure(f"top module {top} is not in the netlist")
        self.top = top
        self.slice_type = slice_type
        self.parent = {}
        self.leaves = []
        self.slices = []
        self.ports = {}
        self.next_net = 0

        module = self.modules[top]
        mapping = {}
        for port, entry in module["ports"].items():
            bits = [self.bit(mapping, bit) for bit in entry["bits"]]
            self.ports[port] = (entry["direction"], bits)
        self.labels = []
        self.instance_ports = {}
        self.expand(top, (), mapping)
        self.slice_paths = {slice_path for slice_path, _ in self.slices}
        self.slice_outputs = {}
        for slice_path, kind in self.slices:
            ports = self.modules.get(kind, {}).get("ports", {})
            for port, bits in self.instance_ports.get(slice_path, {}).items():
                if ports.get(port, {}).get("direction") == "output":
                    for position, net in enumerate(bits):
                        self.slice_outputs.setdefault(self.find(net), (slice_path, port, position, len(bits)))
        self.net_name = {}
        for depth, net, label in sorted(self.labels, key=lambda entry: entry[0]):
            self.net_name.setdefault(self.find(net), label)
        del self.labels

        self.drivers = {}
        self.loads = {}
        for index, leaf in enumerate(self.leaves):
            for pin, bits in leaf.pins.items():
                direction = leaf.directions.get(pin)
                table = self.drivers if direction == "output" else self.loads
                for position, net in enumerate(bits):
                    table.setdefault(self.find(net), []).append((index, pin, position))
        self.port_of = {}
        for port, (direction, bits) in self.ports.items():
            for position, net in enumerate(bits):
                self.port_of.setdefault(self.find(net), []).append((port, position, direction))

    def find(self, net):
        if net < 0:
            return net
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first < 0 or second < 0:
            if first >= 0:
                self.parent[first] = second
            elif second >= 0:
                self.parent[second] = first
            return
        self.parent[second] = first

    def bit(self, mapping, bit):
        if isinstance(bit, str):
            return CONSTANT.get(bit, -3)
        if bit not in mapping:
            mapping[bit] = self.next_net
            self.next_net += 1
        return mapping[bit]

    def defined(self, kind):
        module = self.modules.get(kind)
        if module is None:
            return False
        return not int(module.get("attributes", {}).get("blackbox", "0"), 2)

    def is_slice(self, kind):
        return kind == self.slice_type or kind.startswith(f"$paramod\\{self.slice_type}\\")

    def expand(self, kind, path, mapping):
        module = self.modules[kind]
        for name, entry in module.get("netnames", {}).items():
            if entry.get("hide_name") or re.fullmatch(r"_\d+_", name):
                continue
            width = len(entry["bits"])
            for position, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    label = ".".join(path + (name,)) + (f"[{position + entry.get('offset', 0)}]" if width > 1 else "")
                    self.labels.append((len(path), self.bit(mapping, bit), label))
        for name, cell in module["cells"].items():
            cell_type = cell["type"]
            cell_path = path + (name,)
            connections = {pin: [self.bit(mapping, bit) for bit in bits]
                           for pin, bits in cell["connections"].items()}
            if self.is_slice(cell_type):
                self.slices.append((cell_path, cell_type))
                self.instance_ports[cell_path] = connections
            if self.defined(cell_type):
                self.instance_ports[cell_path] = connections
                child = self.modules[cell_type]
                child_mapping = {}
                for port, entry in child["ports"].items():
                    outer = connections.get(port)
                    for position, bit in enumerate(entry["bits"]):
                        inner = self.bit(child_mapping, bit)
                        # a port tied off inside stays its own net, so that the outside still sees a slice output
                        if outer is not None and position < len(outer) and inner >= 0:
                            self.union(outer[position], inner)
                self.expand(cell_type, cell_path, child_mapping)
                continue
            directions = dict(cell.get("port_directions", {}))
            if not directions and cell_type in self.modules:
                directions = {port: entry["direction"]
                              for port, entry in self.modules[cell_type]["ports"].items()}
            self.leaves.append(Leaf(cell_path, cell_type.lstrip("\\"), connections, directions))

    def describe(self, leaf):
        names = [self.net_name.get(self.find(net)) for net in leaf.output_nets()]
        names = [name for name in names if name]
        return f"{leaf.name()} ({leaf.type}" + (f", drives {names[0]})" if names else ")")

    def slice_ports(self):
        module = self.modules.get(self.slice_type)
        if module is None:
            raise Failure(f"module {self.slice_type} is not in the netlist")
        return [(port, len(entry["bits"])) for port, entry in module["ports"].items()
                if entry["direction"] == "output"]

    def slice_instances(self):
        found = {}
        for path, _ in self.slices:
            match = re.search(r"(\d+)$", path[-1])
            if match is None:
                raise Failure(f"slice instance {'.'.join(path)} has no number in its name")
            number = int(match.group(1))
            if number in found:
                raise Failure(f"two slice instances numbered {number}")
            found[number] = path
        return found

    def inside_slice(self, path):
        return any(path[:length] in self.slice_paths for length in range(1, len(path) + 1))

    def top_flops(self):
        flops = []
        for leaf in self.leaves:
            if not self.is_flop(leaf) or self.inside_slice(leaf.path):
                continue
            pin = "QN" if "QN" in leaf.pins else "Q"
            if pin not in leaf.pins:
                raise Failure(f"flop {leaf.name()} of type {leaf.type} has neither Q nor QN")
            flops.append((leaf, pin))
        flops.sort(key=lambda entry: entry[0].path)
        return flops

    def driver(self, net):
        net = self.find(net)
        if net < 0:
            return ("constant", {-1: "0", -2: "1"}.get(net, "x"))
        for port, position, direction in self.port_of.get(net, []):
            if direction == "input":
                return ("port", port, position)
        found = self.drivers.get(net, [])
        if not found:
            return ("undriven",)
        if len(found) > 1:
            names = ", ".join(f"{self.leaves[index].name()}/{pin}" for index, pin, _ in found)
            return ("multiple", names)
        index, pin, position = found[0]
        return ("cell", self.leaves[index], pin)

    def trace_chain(self, index, in_port="scan_in", out_port="scan_out"):
        # from scan_out back to scan_in, since every net has one driver
        direction, bits = self.ports[out_port]
        problems = []
        result = self.walk(bits[index], in_port, index, 0, problems, 0)
        if result is None:
            raise Failure(f"chain {index}: " + (problems[0] if problems else "no path"))
        flops, inverted, cells = result
        through_slice = any(self.inside_slice(leaf.path) for leaf in cells)
        return flops, inverted, cells, through_slice

    def walk(self, net, in_port, index, depth, problems, and_depth):
        flops = 0
        inverted = 0
        cells = []
        while True:
            source = self.driver(net)
            if source[0] == "port":
                if source[1] == in_port and source[2] == index:
                    return flops, inverted, cells
                problems.append(f"reaches input {source[1]}[{source[2]}] after {flops} scan flops")
                return None
            if source[0] != "cell":
                where = cells[-1].name() if cells else "the output port"
                problems.append(f"net before {where} is {source[0]} {' '.join(map(str, source[1:]))}".rstrip())
                return None
            _, leaf, pin = source
            cells.append(leaf)
            if len(cells) > 200000:
                problems.append("no end after 200000 cells")
                return None
            if SCAN_FLOP.match(leaf.type) and pin in ("QN", "Q"):
                flops += 1
                inverted ^= pin == "QN"
                net = leaf.pins["SI"][0]
            elif BUFFER.match(leaf.type):
                net = leaf.pins["A"][0]
            elif INVERTER.match(leaf.type):
                inverted ^= 1
                net = leaf.pins["A"][0]
            elif AND_GATE.match(leaf.type) and and_depth < 4:
                for data_pin in ("A", "B"):
                    result = self.walk(leaf.pins[data_pin][0], in_port, index, depth + 1, problems, and_depth + 1)
                    if result is not None:
                        return flops + result[0], inverted ^ result[1], cells + result[2]
                return None
            else:
                problems.append(f"scan path meets {leaf.name()} ({leaf.type}, pin {pin}) after {flops} scan flops")
                return None

    def slice_cone(self, net, limit=20000):
        # slices whose outputs reach net through gates, and whether a clamp cell is on the way
        reached = set()
        seen = set()
        stack = [(self.find(net), False)]
        while stack and len(seen) < limit:
            net, clamped = stack.pop()
            if (net, clamped) in seen:
                continue
            seen.add((net, clamped))
            for index, pin, position in self.drivers.get(net, []):
                leaf = self.leaves[index]
                if self.inside_slice(leaf.path):
                    reached.add((".".join(leaf.path[:1]), clamped))
                    continue
                if self.is_flop(leaf) or leaf.type.startswith("fake"):
                    continue
                gate = clamped or any("clamp" in part for part in leaf.path)
                for input_pin, bits in leaf.pins.items():
                    if leaf.directions.get(input_pin) == "input":
                        for bit in bits:
                            stack.append((self.find(bit), gate))
        return reached

    def is_flop(self, leaf):
        return bool(FLOP_KIT.match(leaf.type) or FLOP_YOSYS.match(leaf.type))

    def is_source(self, leaf, through_slices=False):
        return (self.is_flop(leaf) or leaf.type.startswith("fake")
                or (self.inside_slice(leaf.path) and not through_slices)
                or not any(d == "input" for d in leaf.directions.values()))

    def sources(self, net, limit=2000, through_slices=False):
        found = []
        seen = set()
        stack = [self.find(net)]
        while stack and len(seen) < limit:
            net = stack.pop()
            if net in seen or net < 0:
                continue
            seen.add(net)
            for port, position, direction in self.port_of.get(net, []):
                if direction == "input":
                    found.append(("port", port, position))
            if net in self.slice_outputs and not through_slices:
                found.append(("slice",) + self.slice_outputs[net])
                continue
            for index, pin, position in self.drivers.get(net, []):
                leaf = self.leaves[index]
                if self.is_source(leaf, through_slices):
                    found.append(("cell", leaf, pin, position))
                    continue
                for input_pin, bits in leaf.pins.items():
                    if leaf.directions.get(input_pin) == "input":
                        stack.extend(self.find(bit) for bit in bits)
        return found

    def reference(self, source, root="dut"):
        if source[0] == "slice":
            _, path, port, position, width = source
            return verilog_path(root, path, port) + (f"[{position}]" if width > 1 else "")
        if source[0] == "port":
            _, port, position = source
            return verilog_name(port) + (f"[{position}]" if len(self.ports[port][1]) > 1 else "")
        _, leaf, pin, position = source
        return verilog_path(root, leaf.path, pin) + (f"[{position}]" if len(leaf.pins[pin]) > 1 else "")

    def source_name(self, source):
        if source[0] == "slice":
            _, path, port, position, width = source
            return f"slice output {'.'.join(path)}.{port}" + (f"[{position}]" if width > 1 else "")
        if source[0] == "port":
            return f"input {source[1]}" + (f"[{source[2]}]" if len(self.ports[source[1]][1]) > 1 else "")
        _, leaf, pin, position = source
        if self.inside_slice(leaf.path) and not self.is_flop(leaf):
            return f"slice output from {leaf.name()}"
        return self.describe(leaf)


def explain(design, targets, build, sources, bench, plusargs=(), timeout=14400):
    # samples the sources behind each target net at its time, and those behind its flops a cycle earlier
    probes = []
    plan = []
    for label, net, time, period in targets:
        first = design.sources(net)[:40]
        entry = {"label": label, "time": time, "first": [], "second": []}
        for source in first:
            entry["first"].append((len(probes), source))
            probes.append((time, design.reference(source)))
            if source[0] == "cell" and design.is_flop(source[1]):
                leaf = source[1]
                inside = design.inside_slice(leaf.path)
                for pin, bits in leaf.pins.items():
                    if leaf.directions.get(pin) == "input" and pin not in ("CLK", "C") and bits:
                        for behind in design.sources(bits[0], through_slices=inside)[:20]:
                            entry["second"].append((len(probes), leaf, behind))
                            probes.append((time - period, design.reference(behind)))
        plan.append(entry)
    lines = [f"initial begin #({time:.3f}); $display(\"EXPLAIN {index} %b\", {reference}); end"
             for index, (time, reference) in enumerate(probes)]
    last = max(time for time, _ in probes) + 1.0 if probes else 1.0
    lines.append(f"initial begin #({last:.3f}); $display(\"DONE\"); $finish; end")
    write_lines(os.path.join(build, "explain.svh"), lines)
    binary = compile_bench(sources, bench, build, "explain", timeout, defines=["EXPLAIN"])
    values = {}
    for line in execute(binary, os.path.join(build, "explain.log"), plusargs, timeout):
        match = re.match(r"EXPLAIN (\d+) (\S+)", line)
        if match:
            values[int(match.group(1))] = match.group(2)
    report = []
    for entry in plan:
        report.append(f"  {entry['label']} at {entry['time']:.3f} ns, fan-in:")
        for index, source in entry["first"]:
            if values.get(index) not in ("0", "1"):
                report.append(f"    {design.source_name(source)} = {values.get(index, '?')}")
        behind = []
        for index, leaf, source in entry["second"]:
            line = f"      one cycle earlier, behind {leaf.name()}: {design.source_name(source)} = {values.get(index)}"
            if values.get(index) not in ("0", "1") and line not in behind:
                behind.append(line)
        report += behind[:6]
        if all(values.get(index) in ("0", "1") for index, _ in entry["first"]):
            report.append("    every fan-in source is known")
    return report


def onset(design, build, sources, bench, until, plusargs=(), timeout=14400):
    # every flop of the design, reported when it first goes from known to unknown
    flops = [(leaf, "QN" if "QN" in leaf.pins else "Q") for leaf in design.leaves if design.is_flop(leaf)]
    refs = [verilog_path("dut", leaf.path, pin) for leaf, pin in flops]
    lines = [f"localparam int ONSET_FLOPS = {len(flops)};",
             "wire [ONSET_FLOPS-1:0] onset_state = {" + ",\n  ".join(reversed(refs)) + "};",
             "bit [ONSET_FLOPS-1:0] onset_known;",
             "bit [ONSET_FLOPS-1:0] onset_seen = '0;",
             "bit [ONSET_FLOPS-1:0] onset_reported = '0;",
             "always @(negedge clk) begin",
             "  onset_known = onset_state | ~onset_state;",
             "  if ((onset_seen & ~onset_known & ~onset_reported) != '0) begin",
             "    for (int index = 0; index < ONSET_FLOPS; index++) begin",
             "      if (onset_seen[index] && !onset_known[index] && !onset_reported[index])"
             " $display(\"XONSET %0d %0.3f\", index, $realtime);",
             "    end",
             "    onset_reported |= onset_seen & ~onset_known;",
             "  end",
             "  onset_seen |= onset_known;",
             "end",
             f"initial begin #({until:.3f}); $display(\"DONE\"); $finish; end"]
    write_lines(os.path.join(build, "onset.svh"), lines)
    binary = compile_bench(sources, bench, build, "onset", timeout, defines=["ONSET"])
    events = []
    for line in execute(binary, os.path.join(build, "onset.log"), plusargs, timeout):
        match = re.match(r"XONSET (\d+) ([\d.]+)", line)
        if match:
            events.append((float(match.group(2)), flops[int(match.group(1))]))
    return sorted(events, key=lambda event: event[0])


def load(netlists, models, top, build, slice_type="wqf_slice"):
    data = read_json(netlists, models, top, build)
    return Design(data, top, slice_type)


def snapshot(netlists, build):
    # Every netlist is copied first, so that a rebuild during a long run cannot
    # mix two versions. A module name already defined by an earlier netlist is
    # renamed in the copy.
    seen = {}
    result = []
    folder = os.path.join(build, "netlists")
    os.makedirs(folder, exist_ok=True)
    for number, path in enumerate(netlists):
        if not os.path.exists(path):
            raise Failure(f"missing netlist {path}")
        with open(path) as stream:
            text = stream.read()
        names = re.findall(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", text, flags=re.M)
        clashes = [name for name in names if name in seen]
        for name in names:
            seen.setdefault(name, path)
        for name in clashes:
            plain = name.lstrip("\\")
            pattern = r"(?<![\w$\\])" + re.escape(name) + r"(?![\w$])"
            text = re.sub(pattern, f"\\{plain}__{number}" if name.startswith("\\") else f"{plain}__{number}", text)
        copy = os.path.join(folder, f"{number}_{os.path.basename(path)}")
        with open(copy, "w") as stream:
            stream.write(text)
        result.append(copy)
    return result


def write_lines(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def force_tasks(design, root="dut"):
    ports = design.slice_ports()
    instances = design.slice_instances()
    lines = []
    for name, body in (("force_slice", "force"), ("release_slice", "release")):
        lines.append(f"task automatic {name}(input int number);")
        lines.append("  case (number)")
        for number in sorted(instances):
            lines.append(f"    {number}: begin")
            for port, width in ports:
                target = verilog_path(root, instances[number], port)
                if body == "force":
                    lines.append(f"      force {target} = {{{width}{{1'bx}}}};")
                else:
                    lines.append(f"      release {target};")
            lines.append("    end")
        lines.append("  endcase")
        lines.append("endtask")
    return lines


def simcells():
    try:
        folder = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise Failure("yosys-config is not installed")
    path = os.path.join(folder, "simcells.v")
    if not os.path.exists(path):
        raise Failure(f"missing {path}")
    return path


def compile_bench(sources, top, build, name, timeout=3600, defines=()):
    here = os.path.dirname(os.path.abspath(__file__))
    binary = os.path.join(build, f"{name}.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", top, "-I", build, "-I", here]
    command += [f"-D{define}" for define in defines] + list(sources)
    run(command, os.path.join(build, f"{name}_compile.log"), timeout)
    return binary


def execute(binary, log, plusargs=(), timeout=3600):
    with open(log, "w") as stream:
        try:
            subprocess.run(["vvp", "-n", binary] + list(plusargs), stdout=stream, stderr=subprocess.STDOUT,
                           timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"vvp timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise Failure("vvp is not installed")
    with open(log) as stream:
        lines = stream.read().splitlines()
    if not any(line.startswith("DONE") for line in lines):
        raise Failure(f"the simulation did not finish, see {log}")
    return lines


def simulate(sources, top, build, name, plusargs=(), timeout=3600):
    binary = compile_bench(sources, top, build, name, timeout)
    return execute(binary, os.path.join(build, f"{name}.log"), plusargs, timeout)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
