#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

TOP = "reg_reset_top"
NET = "core_ready"
COPIES = "core_ready_load"
FRONT = "rtl/wqf_reg_front.sv"

parser = argparse.ArgumentParser(description="core reset at the register acknowledge, with each load of core_ready "
                                             "taking its fall before or after the edge")
parser.add_argument("--design", default="designs/wqf_top.json")
parser.add_argument("--front", help="register front end read in place of " + FRONT)
parser.add_argument("--edges", type=int, default=8, help="reg_clk edges swept, ending at the acknowledge")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--build", required=True)
args = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))


def output_pin(pin):
    return pin in ("Y", "Q")


def cell_kind(cell):
    kind = cell["type"].lstrip("\\")
    if not kind.startswith("$_"):
        raise netlist.Failure(f"cell type {kind} is not a gate of the RTL mapping")
    return kind


def net_names(module):
    names = {}
    for name, entry in sorted(module["netnames"].items(), key=lambda item: ("$" in item[0], item[0].count("."))):
        width = len(entry["bits"])
        for position, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, name + (f"[{position}]" if width > 1 else ""))
    return names


def split(source, target):
    # Every flop whose data cone holds core_ready gets a copy of that cone of its own, fed by its own input
    # bit. The bench can then move the fall of core_ready before or after a clock edge for each flop alone.
    with open(source) as stream:
        data = json.load(stream)
    module = data["modules"][TOP]
    data["modules"] = {TOP: module}
    cells = module["cells"]
    names = net_names(module)
    found = [entry["bits"] for name, entry in module["netnames"].items() if name == NET]
    if len(found) != 1 or len(found[0]) != 1:
        raise netlist.Failure(f"no one-bit net {NET} in {source}")
    root = found[0][0]

    loads = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if not output_pin(pin):
                for bit in bits:
                    loads.setdefault(bit, []).append((name, pin))
    outputs = {bit for entry in module["ports"].values() if entry["direction"] == "output" for bit in entry["bits"]}

    gates = set()
    endpoints = {}
    stack = [root]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in outputs:
            raise netlist.Failure(f"{NET} reaches an output port without a flop")
        for name, pin in loads.get(bit, []):
            kind = cell_kind(cells[name])
            if netlist.FLOP_YOSYS.match(kind):
                if pin == "C":
                    raise netlist.Failure(f"{NET} reaches the clock of {name}")
                endpoints.setdefault(name, set()).add(pin)
                continue
            gates.add(name)
            for out_pin, bits in cells[name]["connections"].items():
                if output_pin(out_pin):
                    stack.extend(bits)
    if not endpoints:
        raise netlist.Failure(f"{NET} reaches no flop")

    driver = {}
    for name in gates:
        for pin, bits in cells[name]["connections"].items():
            if output_pin(pin):
                for bit in bits:
                    driver[bit] = name
    next_bit = 1 + max(bit for entry in module["netnames"].values() for bit in entry["bits"] if isinstance(bit, int))
    copies = []
    described = []
    for index, flop in enumerate(sorted(endpoints)):
        copy = {root: next_bit}
        copies.append(next_bit)
        next_bit += 1
        needed = set()
        stack = [bit for pin in endpoints[flop] for bit in cells[flop]["connections"][pin]]
        while stack:
            bit = stack.pop()
            name = driver.get(bit)
            if name is None or name in needed:
                continue
            needed.add(name)
            for pin, bits in cells[name]["connections"].items():
                if not output_pin(pin):
                    stack.extend(bits)
        for name in needed:
            for pin, bits in cells[name]["connections"].items():
                if output_pin(pin):
                    for bit in bits:
                        copy[bit] = next_bit
                        next_bit += 1
        for name in sorted(needed):
            cell = json.loads(json.dumps(cells[name]))
            cell["connections"] = {pin: [copy.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
                                   for pin, bits in cell["connections"].items()}
            cells[f"{name}_load{index}"] = cell
        for pin in endpoints[flop]:
            bits = cells[flop]["connections"][pin]
            cells[flop]["connections"][pin] = [copy.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
        flop_output = cells[flop]["connections"].get("Q", [None])[0]
        described.append((names.get(flop_output, flop), "/".join(sorted(endpoints[flop])), len(needed)))
    module["ports"][COPIES] = {"direction": "input", "bits": copies}
    module["netnames"][COPIES] = {"hide_name": 0, "bits": copies, "attributes": {}}
    with open(target, "w") as stream:
        json.dump(data, stream)
    return described, len(gates)


def instances(path, names):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    found = {}
    for name in names:
        match = re.search(r"\b" + name + r"\s*\((.*?)\);", text, re.S)
        if match is None:
            raise netlist.Failure(f"no instance {name} in {path}")
        found[name] = dict((port, re.sub(r"\s+", "", net))
                           for port, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(1)))
    return found


def same_wiring(top, wrapper):
    # the wrapper must connect the synchronizers and the register file as the top does
    names = ["u_core_reset_sync", "u_reg_reset_sync", "u_core_ready_sync", "u_regs"]
    shown = instances(top, names)
    built = instances(wrapper, names)
    for name in names:
        ports = built[name] if name != "u_regs" else ["reg_clk", "reg_rst_n", "core_ready", "clk", "rst_n"]
        for port in ports:
            if shown[name].get(port) != built[name].get(port):
                raise netlist.Failure(f"{wrapper} connects {name}.{port} to {built[name].get(port)}, {top} to "
                                      f"{shown[name].get(port)}")


def parse(lines):
    rules = []
    acks = {}
    for line in lines:
        match = re.match(r"RULE (\S+) (.*)", line)
        if match:
            rules.append((match.group(1), match.group(2)))
        match = re.match(r"ACK (\d+) EDGE (\d+)", line)
        if match:
            acks.setdefault(int(match.group(1)), int(match.group(2)))
    return rules, acks


RULES = {
    "unacknowledged": "an access never acknowledged",
    "unrequested": "an acknowledge without an access",
    "long": "reg_ack high for two cycles",
    "unknown": "reg_ack or its data unknown",
    "late": "reg_ack more than three reg_clk edges into a core reset",
    "data": "access 1 acknowledged without the ID value",
    "error": "reg_err set on an access",
    "lost": "an acknowledged write of SWEEP_GAP not made",
}

try:
    os.makedirs(args.build, exist_ok=True)
    with open(args.design) as stream:
        files = json.load(stream)["files"]
    if FRONT not in files:
        raise netlist.Failure(f"{args.design} does not list {FRONT}")
    if args.front:
        if not os.path.exists(args.front):
            raise netlist.Failure(f"missing file {args.front}")
        files = [args.front if path == FRONT else path for path in files]
    wrapper = os.path.join(here, f"{TOP}.sv")
    same_wiring("rtl/wqf_top.sv", wrapper)
    files.append(wrapper)
    design = os.path.join(args.build, f"{TOP}.json")
    with open(design, "w") as stream:
        json.dump({"files": files}, stream, indent=2)

    mapped = os.path.join(args.build, f"{TOP}.v")
    netlist.run([sys.executable, "-B", os.path.join(here, "rtl_netlist.py"), "--top", TOP, "--design", design,
                 "--out", mapped], os.path.join(args.build, "rtl_netlist.log"), 1800)

    gates = os.path.join(args.build, "gates.json")
    netlist.write_lines(os.path.join(args.build, "gates.ys"),
                        [f"read_verilog {mapped}", f"hierarchy -top {TOP}", f"write_json {gates}"])
    netlist.run(["yosys", "-q", "-s", os.path.join(args.build, "gates.ys")], os.path.join(args.build, "gates.log"),
                600)
    described, cone = split(gates, os.path.join(args.build, "split.json"))
    loads = len(described)
    print(f"{NET} reaches {loads} flop{'s' if loads > 1 else ''} through {cone} gates, each with a copy of its own:")
    for index, (name, pins, count) in enumerate(described):
        print(f"  load {index:2d}  {name} ({pins}, {count} gates copied)")

    split_netlist = os.path.join(args.build, f"{TOP}_split.v")
    netlist.write_lines(os.path.join(args.build, "split.ys"),
                        [f"read_json {os.path.join(args.build, 'split.json')}",
                         f"write_verilog -noattr -noexpr {split_netlist}"])
    netlist.run(["yosys", "-q", "-s", os.path.join(args.build, "split.ys")], os.path.join(args.build, "split.log"),
                600)
    netlist.write_lines(os.path.join(args.build, "reg_reset_loads.svh"), [f"localparam int LOADS = {loads};"])

    sources = [netlist.simcells(), split_netlist, os.path.join(here, "reg_reset_tb.sv")]
    binary = netlist.compile_bench(sources, "reg_reset_tb", args.build, "reg_reset")

    # without a core reset the acknowledge edge of access 1, counted from its request
    reference = netlist.execute(binary, os.path.join(args.build, "reference.log"), ["+edge=0"], 600)
    rules, acks = parse(reference)
    if rules:
        raise netlist.Failure(f"without a core reset: {RULES.get(rules[0][0], rules[0][0])}: {rules[0][1]}")
    if sorted(acks) != [0, 1, 2, 3]:
        raise netlist.Failure(f"without a core reset, accesses {sorted(acks)} were acknowledged")
    acknowledge = acks[1]
    edges = list(range(max(1, acknowledge - args.edges + 1), acknowledge + 1))
    print(f"access 1 is acknowledged at reg_clk edge {acknowledge} of its request; rst_n falls before edges "
          f"{edges[0]} to {edges[-1]}")

    if loads <= 4:
        patterns = [[(value >> index) & 1 for index in range(loads)] for value in range(1 << loads)]
    else:
        patterns = [[0] * loads, [1] * loads]
        patterns += [[int(index == one) for index in range(loads)] for one in range(loads)]
        patterns += [[int(index != one) for index in range(loads)] for one in range(loads)]
    runs = [(edge, pattern) for edge in edges for pattern in patterns]
    folder = os.path.join(args.build, "runs")
    os.makedirs(folder, exist_ok=True)

    def simulate(run):
        edge, pattern = run
        late = "".join(str(bit) for bit in reversed(pattern))
        log = os.path.join(folder, f"edge{edge}_{late}.log")
        return run, parse(netlist.execute(binary, log, [f"+edge={edge}", f"+late={late}"], 600))[0]

    broken = {}
    first = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for (edge, pattern), rules in pool.map(simulate, runs):
            for tag, detail in rules:
                broken.setdefault(tag, set()).add((edge, tuple(pattern)))
                first.setdefault(tag, (edge, pattern, detail))

    print(f"{len(runs)} runs: {len(edges)} edges x {len(patterns)} choices of the loads that see the fall late")
    failing = set().union(*broken.values()) if broken else set()
    for tag in sorted(broken, key=lambda tag: -len(broken[tag])):
        edge, pattern, detail = first[tag]
        late = [described[index][0] for index, bit in enumerate(pattern) if bit]
        shown = ", ".join(late[:4]) + (f" and {len(late) - 4} more" if len(late) > 4 else "") if late else "none"
        print(f"  {RULES.get(tag, tag)}: {len(broken[tag])} runs, first at edge {edge} "
              f"({acknowledge - edge} before the acknowledge) with late loads {shown}: {detail}")
    if broken:
        found = "; ".join(f"{RULES.get(tag, tag)} ({len(broken[tag])})"
                          for tag in sorted(broken, key=lambda tag: -len(broken[tag])))
        netlist.fail(f"reg_reset: {len(failing)} of {len(runs)} runs break the register port rules: {found}")
    print(f"PASS reg_reset: {len(runs)} runs with a core reset before reg_clk edges {edges[0]} to {edges[-1]} of "
          f"access 1 and {loads} load{'s' if loads > 1 else ''} of {NET} split, every access acknowledged once "
          f"with its data")
except netlist.Failure as problem:
    netlist.fail(f"reg_reset: {problem}")
