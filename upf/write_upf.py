#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
NLDM = os.path.join(KIT, "lib", "NLDM")
MAPPING = ("asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
           "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz")
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
MACROS = ("fakeregfile_128x64", "fakeram_256x128", "fakeram7_64x256")
SLICE = "wqf_slice"
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
CLAMP_GATE = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
ENABLE = re.compile(r"^u_(clamp\d+_\w+)/g_group\[(\d+)\]/pass$")
INTERFACE_CELLS = [f"AND2x{drive}_ASAP7_75t_{flavour}" for flavour in ("R", "L", "SL") for drive in (2, 4, 6)]


class Failure(Exception):
    pass


def run_yosys(files, build):
    lines = [f"read_liberty -lib {os.path.join(NLDM, name)}" for name in MAPPING + (SEQUENTIAL,)]
    lines += [f"read_liberty -lib {os.path.join(NLDM, macro + '.lib')}" for macro in MACROS]
    lines.append(f"read_slang --top wqf_top --blackboxed-module {SLICE} " + " ".join(files))
    lines.append("hierarchy -top wqf_top")
    lines.append("synth -top wqf_top -flatten -nofsm")
    lines.append(f"dfflibmap -liberty {os.path.join(NLDM, SEQUENTIAL)}")
    lines.append("abc " + " ".join(f"-liberty {os.path.join(NLDM, name)}" for name in MAPPING[:2]))
    lines.append("opt_clean")
    lines.append("hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L")
    lines.append("check -assert -mapped")
    lines.append(f"write_verilog -noattr {os.path.join(build, 'wqf_top.v')}")
    lines.append(f"write_json {os.path.join(build, 'wqf_top.json')}")
    script = os.path.join(build, "wqf_top.ys")
    with open(script, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    log = os.path.join(build, "yosys.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        raise Failure("yosys is not installed")
    if result.returncode != 0:
        raise Failure(f"yosys exit {result.returncode}, see {log}: " + " ".join(result.stderr.split()[-20:]))

    # slang gives the black box every parameter of the slice's RTL, which a hardened block does not take
    path = os.path.join(build, "wqf_top.v")
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"(^\s*" + SLICE + r"\s*)#\(.*?\)\s*(\w+\s*\()", r"\1\2", text, flags=re.M | re.S)
    with open(path, "w") as stream:
        stream.write(text)
    with open(os.path.join(build, "wqf_top.json")) as stream:
        return json.load(stream)


def hierarchical(name, attributes):
    # UPF names every scope, generate blocks too, with a slash
    if "hdlname" in attributes:
        return "/".join(attributes["hdlname"].split())
    return name


def groups_of(design):
    top = design["modules"]["wqf_top"]
    ports = design["modules"][SLICE]["ports"]
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or net["hide_name"] < names[bit][1]):
                names[bit] = (hierarchical(name, net.get("attributes", {})), net["hide_name"])
    loads = {}
    for name, cell in top["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((name, cell, pin))

    groups = {}
    open_outputs = []
    problems = []
    for instance in SLICES:
        cell = top["cells"].get(instance)
        if cell is None or cell["type"] != SLICE:
            raise Failure(f"no {SLICE} instance {instance} in wqf_top")
        for port, entry in ports.items():
            if entry["direction"] != "output":
                continue
            bits = cell["connections"].get(port, [None] * len(entry["bits"]))
            for index, bit in enumerate(bits):
                element = f"{instance}/{port}" + (f"[{index}]" if len(bits) > 1 else "")
                found = loads.get(bit, [])
                if not found:
                    open_outputs.append(element)
                    continue
                if len(found) != 1 or not CLAMP_GATE.match(found[0][1]["type"]) or found[0][2] != "A":
                    problems.append(f"{element} loads " + ", ".join(f"{load[1]['type']} {load[0]}/{load[2]}"
                                                                    for load in found))
                    continue
                enable_bit = found[0][1]["connections"]["B"][0]
                if enable_bit not in names or names[enable_bit][1]:
                    problems.append(f"the enable of the clamp of {element} has no name")
                    continue
                groups.setdefault(names[enable_bit][0], []).append(element)
    if problems:
        raise Failure("; ".join(problems[:6]))
    return groups, open_outputs


def strategy_name(enable):
    match = ENABLE.match(enable)
    if not match:
        raise Failure(f"clamp enable {enable} is not a group's pass net")
    return f"iso_{match.group(1)}_{match.group(2)}"


def wrapped(words, indent, width=110):
    lines = []
    line = ""
    for word in words:
        if line and len(indent) + len(line) + len(word) + 3 > width:
            lines.append(line)
            line = ""
        line = f"{line} {word}" if line else word
    lines.append(line)
    return (" \\\n" + indent).join(lines)


def write_upf(groups, open_outputs, path):
    strategies = sorted(((strategy_name(enable), enable, elements) for enable, elements in groups.items()),
                        key=lambda entry: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", entry[0])])
    lines = ["# written by upf/write_upf.py from the clamp gates of the RTL; change the script, not this file",
             "upf_version 2.1",
             "",
             "# domains",
             "create_power_domain PD_AON -elements {.}",
             f"create_power_domain PD_SLICE -elements {{{' '.join(SLICES)}}}",
             "",
             "# supplies",
             "# the board regulator switches VDDS, so no power switch is described",
             "create_supply_port VDD", "create_supply_port VDDS", "create_supply_port VSS",
             "",
             "create_supply_net VDD", "create_supply_net VDDS", "create_supply_net VSS",
             "",
             "connect_supply_net VDD -ports VDD", "connect_supply_net VDDS -ports VDDS",
             "connect_supply_net VSS -ports VSS",
             "",
             "set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS",
             "set_domain_supply_net PD_SLICE -primary_power_net VDDS -primary_ground_net VSS",
             "",
             "# isolation",
             "# Every slice output that the top uses is clamped to 0 in the parent domain, on VDD, by an AND2",
             "# that the RTL instantiates in a group of u_clamp<N>_wqe, _req or _status. The gate's B input is",
             "# the group's pass net, low while the slice is isolated in every mode, so each group has a",
             "# strategy of its own. No cell is inserted for these strategies.",
             "# The flow may size a clamp or change its threshold voltage (its enable drives long nets),",
             "# which keeps the function, so every AND2 of the kit's R, L and SL libraries is an isolation cell."]
    if open_outputs:
        lines.append("# nothing loads these outputs, so they are not isolated:")
        lines.append("# " + wrapped(open_outputs, "# ").replace(" \\\n", "\n"))
    for name, enable, elements in strategies:
        lines.append(f"set_isolation {name} -domain PD_SLICE -applies_to outputs -clamp_value 0 -location parent \\")
        lines.append(f"  -isolation_signal {enable} -isolation_sense low \\")
        lines.append("  -elements {" + wrapped(elements, "    ") + "}")
    lines.append("")
    lines.append("use_interface_cell iso_and -domain PD_SLICE \\")
    lines.append("  -strategy {" + wrapped([name for name, _, _ in strategies], "    ") + "} \\")
    lines.append("  -lib_cells {" + wrapped(INTERFACE_CELLS, "    ") + "}")
    lines += ["",
              "# power states",
              "add_port_state VDD -state {ON 0.63 0.70 0.77}",
              "add_port_state VDDS -state {ON 0.63 0.70 0.77} -state {OFF off}",
              "add_port_state VSS -state {GND 0.0}",
              "",
              "create_pst wqf_pst -supplies {VDD VDDS VSS}",
              "add_pst_state all_on -pst wqf_pst -state {ON ON GND}",
              "add_pst_state slices_off -pst wqf_pst -state {ON OFF GND}"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return strategies


def write_slice_views(design, build):
    # port-only views of the slice, so that the RTL netlist links before the slice has a layout
    ports = design["modules"][SLICE]["ports"]
    lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', f"MACRO {SLICE}", "  CLASS BLOCK ;",
           "  ORIGIN 0 0 ;", "  SIZE 100 BY 100 ;"]
    liberty = [f"library ({SLICE}_slow) {{", '  time_unit : "1ps" ;', '  capacitive_load_unit (1, ff) ;']
    widths = sorted({len(entry["bits"]) for entry in ports.values() if len(entry["bits"]) > 1})
    for width in widths:
        liberty.append(f"  type (bus_{width}) {{ base_type : array ; data_type : bit ; bit_width : {width} ; "
                       f"bit_from : {width - 1} ; bit_to : 0 ; downto : true ; }}")
    liberty.append(f"  cell ({SLICE}) {{")
    offset = 0
    for port, entry in ports.items():
        direction = entry["direction"]
        width = len(entry["bits"])
        for index in range(width):
            pin = f"{port}[{index}]" if width > 1 else port
            y = 0.1 + 0.05 * offset
            offset += 1
            lef += [f"  PIN {pin}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                    "      LAYER M4 ;", f"        RECT 0 {y:.3f} 0.024 {y + 0.024:.3f} ;", "    END", f"  END {pin}"]
        if width > 1:
            liberty.append(f"    bus ({port}) {{ bus_type : bus_{width} ; direction : {direction} ; }}")
        else:
            liberty.append(f"    pin ({port}) {{ direction : {direction} ; }}")
    lef += [f"END {SLICE}", "END LIBRARY"]
    liberty += ["  }", "}"]
    with open(os.path.join(build, f"{SLICE}.lef"), "w") as stream:
        stream.write("\n".join(lef) + "\n")
    with open(os.path.join(build, f"{SLICE}_slow.lib"), "w") as stream:
        stream.write("\n".join(liberty) + "\n")


parser = argparse.ArgumentParser(description="power intent of wqf_top, with one isolation strategy a clamp group")
parser.add_argument("--design", default="designs/wqf_top.json", help="design description whose file list is read")
parser.add_argument("--build", required=True, help="folder for the RTL netlist and the slice's port-only views")
parser.add_argument("--out", required=True)
options = parser.parse_args()

try:
    with open(options.design) as stream:
        files = json.load(stream)["files"]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise Failure("missing RTL files: " + " ".join(missing))
    os.makedirs(options.build, exist_ok=True)
    design = run_yosys(files, options.build)
    write_slice_views(design, options.build)
    groups, open_outputs = groups_of(design)
    strategies = write_upf(groups, open_outputs, options.out)
    print(f"write_upf: {options.out} with {len(strategies)} strategies over "
          f"{sum(len(elements) for elements in groups.values())} slice outputs, "
          f"{len(open_outputs)} outputs without a load; RTL netlist and slice views in {options.build}")
except (Failure, OSError, KeyError, ValueError) as problem:
    print(f"FAIL write_upf: {problem}")
    sys.exit(1)
