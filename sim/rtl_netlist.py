#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

parser = argparse.ArgumentParser(description="gate netlist of the RTL for the four-state simulations")
parser.add_argument("--top", required=True)
parser.add_argument("--design", help="design description whose file list is read")
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--blackbox", nargs="*", default=[], help="modules left as black boxes, netlisted on their own")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    if args.design and os.path.exists(args.design):
        with open(args.design) as stream:
            files = json.load(stream)["files"]
    else:
        files = sorted(glob.glob("rtl/*.sv"))
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise netlist.Failure("missing RTL files: " + " ".join(missing))
    if not files:
        raise netlist.Failure("no RTL files")

    build = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(build, exist_ok=True)
    stem = os.path.splitext(os.path.basename(args.out))[0]
    lines = [f"read_liberty -lib {path}" for path in netlist.kit_liberty()]
    lines += [f"read_verilog -sv -lib {path}" for path in args.models]
    blackboxes = "".join(f"--blackboxed-module {name} " for name in args.blackbox)
    lines.append(f"read_slang --top {args.top} {blackboxes}" + " ".join(files))
    lines.append(f"hierarchy -top {args.top}")
    lines.append(f"synth -top {args.top} -flatten -nofsm")

    # sync resets and enables become gates, as they are in the kit's netlist
    lines.append("dfflegalize -cell $_DFF_P_ 01 -cell $_DFF_PN0_ 01 -cell $_DFF_PN1_ 01 -cell $_DLATCH_P_ 01 -cell $_DLATCH_N_ 01")
    lines.append("opt_clean")
    lines.append("stat")
    lines.append(f"write_verilog -noattr -noexpr {args.out}")
    script = os.path.join(build, f"{stem}.ys")
    netlist.write_lines(script, lines)
    netlist.run(["yosys", "-s", script], os.path.join(build, f"{stem}.log"), 3600)

    # a hardened block takes no parameters, and its own netlist is built with the defaults
    if args.blackbox:
        with open(args.out) as stream:
            text = stream.read()
        dropped = set()
        for name in args.blackbox:
            pattern = re.compile(r"(^\s*" + re.escape(name) + r"\s*)#\((.*?)\)\s*(\S+\s*\()", re.M | re.S)
            dropped |= {f"{name} {setting.strip()}" for match in pattern.finditer(text)
                        for setting in match.group(2).split(",")}
            text = pattern.sub(r"\1\3", text)
        with open(args.out, "w") as stream:
            stream.write(text)
        for setting in sorted(dropped):
            print(f"rtl_netlist: dropped parameter {setting}")

        # a value that differs from the default would give the block another netlist
        for setting in dropped:
            match = re.match(r"(\S+) \.(\w+)\(\d+'d(\d+)\)", setting)
            if match is None:
                raise netlist.Failure(f"unparsed parameter {setting}")
            name, parameter, value = match.groups()
            source = [path for path in files if os.path.basename(path) == f"{name}.sv"]
            if not source:
                raise netlist.Failure(f"no RTL file for the black box {name}")
            with open(source[0]) as stream:
                default = re.search(r"\bparameter\s+(?:int\s+)?" + parameter + r"\s*=\s*(\d+)", stream.read())
            if default and int(default.group(1)) != int(value):
                raise netlist.Failure(f"{name} is instantiated with {parameter} {value}, its default is "
                                      f"{default.group(1)}")
    print(f"rtl_netlist: {args.out} from {len(files)} files")
except netlist.Failure as problem:
    netlist.fail(f"rtl_netlist: {problem}")
