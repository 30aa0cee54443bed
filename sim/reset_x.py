#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

TOP_CONTROLS = ["hreq_valid", "hcpl_ready", "wqe_valid", "ret_credit", "reg_ack", "reg_err"]
SLICE_CONTROLS = ["req_valid", "wqe_valid", "stat_ack", "stat_ready", "stat_qp_error"]

parser = argparse.ArgumentParser(description="four-state reset simulation of the control outputs")
parser.add_argument("--netlists", nargs="+", required=True)
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--top", default="wqf_top", choices=["wqf_top", "wqf_slice"])
parser.add_argument("--build", required=True)
args = parser.parse_args()

try:
    os.makedirs(args.build, exist_ok=True)
    netlists = netlist.snapshot(args.netlists, args.build)
    design = netlist.load(netlists, args.models, args.top, args.build)
    here = os.path.dirname(os.path.abspath(__file__))

    if args.top == "wqf_top":
        names = list(TOP_CONTROLS)
        instances = design.slice_instances()
        if sorted(instances) != [0, 1, 2, 3]:
            raise netlist.Failure(f"expected slice instances 0 to 3, found {sorted(instances)}")
        probes = []
        for number in sorted(instances):
            for port in SLICE_CONTROLS:
                probes.append(netlist.verilog_path("dut", instances[number], port))
                names.append(f"{'.'.join(instances[number])}.{port}")
        lines = [f"localparam int SLICE_PROBES = {len(probes)};",
                 f"wire [SLICE_PROBES-1:0] slice_probe = {{{', '.join(reversed(probes))}}};"]
        netlist.write_lines(os.path.join(args.build, "slice_probes.svh"), lines)
        bench = "reset_x_top_tb"
    else:
        names = list(SLICE_CONTROLS)
        bench = "reset_x_slice_tb"

    sources = netlist.kit_models(args.build) + [netlist.simcells()] + args.models + netlists
    sources.append(os.path.join(here, f"{bench}.sv"))
    log = netlist.simulate(sources, bench, args.build, "reset_x", timeout=7200)

    first = {}
    counts = {}
    errors = []
    for line in log:
        match = re.match(r"XCTRL (\d+) ([\d.]+) (\S+)", line)
        if match:
            first[int(match.group(1))] = (float(match.group(2)), match.group(3))
        match = re.match(r"XCOUNT (\d+) samples (\d+) unknown (\d+)", line)
        if match:
            counts[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        if line.startswith("ERROR"):
            errors.append(line)
        if line.startswith(("ERROR", "TRAFFIC", "PHASE")):
            print(line)
    if sorted(counts) != list(range(len(names))):
        raise netlist.Failure("the simulation reported on the wrong signals")

    print(f"{'signal':<28} {'samples':>8} {'unknown':>8}  first unknown")
    bad = []
    for index, name in enumerate(names):
        samples, unknown = counts[index]
        where = f"{first[index][0]:.3f} ns ({first[index][1]})" if index in first else ""
        print(f"{name:<28} {samples:8d} {unknown:8d}  {where}")
        if unknown or not samples:
            bad.append(name)
    if bad:
        targets = []
        for index, name in enumerate(names):
            if name not in bad[:4] or index not in first:
                continue
            if "." in name:
                path, port = name.rsplit(".", 1)
                net = design.instance_ports[tuple(path.split("."))][port][0]
            else:
                net = design.ports[name][1][0]
            period = 4.0 if name.startswith("reg_") else 1.0
            targets.append((name, net, first[index][0], period))
        until = max(time for _, _, time, _ in targets) + 2.0
        events = netlist.onset(design, args.build, sources, bench, until)
        if events:
            print(f"first flops to go from known to unknown ({len(events)} by {until:.0f} ns):")
            for time, (leaf, pin) in events[:8]:
                print(f"  {time:10.3f} ns  {design.describe(leaf)}")
            for time, (leaf, pin) in events[:3]:
                targets.append((f"flop {leaf.name()}", leaf.pins[pin][0], time, 1.0))
        print("cause, from a run that samples the fan-in of each signal and of the first flops:")
        for line in netlist.explain(design, targets, args.build, sources, bench):
            print(line)
        netlist.fail(f"reset_x: unknown after reset: {' '.join(bad)}")
    if errors:
        netlist.fail(f"reset_x: the traffic did not complete ({len(errors)} errors)")
    print(f"PASS reset_x: {len(names)} control outputs of {args.top} known in every cycle after reset")
except netlist.Failure as problem:
    netlist.fail(f"reset_x: {problem}")
