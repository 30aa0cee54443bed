"""Holds a placed level and its flow settings to the floorplan and scan targets (openroad -python)."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--settings", action="append", default=[], required=True,
                        help="ORFS settings files (config.mk and the generated floorplan.mk)")
    parser.add_argument("--utilization", type=float, required=True, help="target, percent of the core")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from the target, points")
    parser.add_argument("--group", action="append", default=[], metavar="EDGE:FROM-TO:PATTERN,...",
                        help="ports on one edge, within a span of it given as fractions of its length")
    parser.add_argument("--top-layer", required=True, help="highest signal routing layer")
    parser.add_argument("--halo", type=float, required=True, help="cell-free distance around macros, um")
    parser.add_argument("--channel", type=float, default=0.0,
                        help="least width between two macros whose pin edges face each other, um")
    parser.add_argument("--chains", type=int, required=True, help="scan chains, 0 before stitching")
    parser.add_argument("--bands", help="floorplan.json whose band_regions give the pin-edge bands "
                        "(x1 y1 x2 y2 um, density percent); their blockages are gone before legalization")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="largest SLVT share of the cells, percent")
    return parser.parse_args(sys.argv[1:])


class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            found = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else None


def pin_edge(orientation):
    """Side of the placed macro that holds the fakeram pins, which the LEF has on its left edge."""
    return {"R0": "left", "MX": "left", "MY": "right", "R180": "right"}.get(orientation)


def main():
    options = arguments()
    report = Report()
    db = odb.dbDatabase.create()
    odb.read_db(db, options.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    settings = read_settings(options.settings)

    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()
             and not inst.getMaster().getType().startswith("CORE_SPACER")]

    # utilization: cells, taps and macros over the core
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells + macros) / units ** 2
    utilization = 100.0 * used / core_area
    report.rule("utilization", abs(utilization - options.utilization) <= options.tolerance,
                f"{utilization:.1f}% of {core_area:.0f} um2, target {options.utilization}% "
                f"within {options.tolerance} points")
    flavours = [re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName()) for inst in cells
                if inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP")]
    flavours = [found.group(1) for found in flavours if found]
    slvt = 100.0 * flavours.count("SL") / max(len(flavours), 1)
    report.rule("slvt share", bool(flavours) and slvt <= options.slvt_max,
                f"{slvt:.1f}% of {len(flavours)} cells (LVT {100.0 * flavours.count('L') / max(len(flavours), 1):.1f}%, "
                f"RVT {100.0 * flavours.count('R') / max(len(flavours), 1):.1f}%), at most {options.slvt_max}%")
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    report.rule("placed", not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:3]}")

    # keep-outs: no cell but taps inside a macro's halo; pin-edge bands under their density
    halo = round(options.halo * units)
    intruders = []
    for macro in macros:
        box = macro.getBBox()
        for inst in cells:
            if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP") or not inst.isPlaced():
                continue
            cell = inst.getBBox()
            if (cell.xMin() < box.xMax() + halo and cell.xMax() > box.xMin() - halo
                    and cell.yMin() < box.yMax() + halo and cell.yMax() > box.yMin() - halo):
                intruders.append(f"{inst.getName()} by {macro.getName()}")
    report.rule("halo", not intruders, f"{len(intruders)} cells within {options.halo} um of a macro {intruders[:3]}")
    if settings.get("MACRO_ROWS_HALO_X") is None:
        report.rule("halo setting", False, "MACRO_ROWS_HALO_X is not in the settings")
    else:
        rows_halo = min(float(settings["MACRO_ROWS_HALO_X"]), float(settings.get("MACRO_ROWS_HALO_Y", "0")))
        report.rule("halo setting", rows_halo >= options.halo,
                    f"MACRO_ROWS_HALO {rows_halo} um against {options.halo} um")
    regions = []
    if options.bands:
        regions = json.loads(Path(options.bands).read_text())["band_regions"]
        report.rule("pin-edge bands", bool(regions), f"{len(regions)} bands in {options.bands}")
    for x1, y1, x2, y2, limit in regions:
        region = [round(value * units) for value in (x1, y1, x2, y2)]
        area = 0
        for inst in cells:
            cell = inst.getBBox()
            width = min(cell.xMax(), region[2]) - max(cell.xMin(), region[0])
            height = min(cell.yMax(), region[3]) - max(cell.yMin(), region[1])
            if width > 0 and height > 0:
                area += width * height
        density = 100.0 * area / ((region[2] - region[0]) * (region[3] - region[1]))
        report.rule("pin-edge band", density <= limit + 5.0,
                    f"({x1:.1f}, {y1:.1f}) to ({x2:.1f}, {y2:.1f}): {density:.0f}% of cells, "
                    f"limit {limit:.0f}% with 5 points of legalization")

    # pin sides
    for group in options.group:
        edge, span, patterns = group.split(":", 2)
        low, high = (float(value) for value in span.split("-"))
        patterns = patterns.split(",")
        ports = [bterm for bterm in block.getBTerms()
                 if any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns)]
        wrong = []
        for bterm in ports:
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if not boxes:
                wrong.append(f"{bterm.getName()} unplaced")
                continue
            box = boxes[0]
            sides = {"left": box.xMin() <= die.xMin(), "right": box.xMax() >= die.xMax(),
                     "bottom": box.yMin() <= die.yMin(), "top": box.yMax() >= die.yMax()}
            if edge in ("left", "right"):
                place = ((box.yMin() + box.yMax()) / 2 - die.yMin()) / die.dy()
            else:
                place = ((box.xMin() + box.xMax()) / 2 - die.xMin()) / die.dx()
            if not sides[edge] or not low <= place <= high:
                found = [side for side, touches in sides.items() if touches] or ["inside"]
                wrong.append(f"{bterm.getName()} on {found[0]} at {place:.2f}")
        report.rule(f"pins {','.join(patterns)}", bool(ports) and not wrong,
                    f"{len(ports)} ports, {len(wrong)} off the {edge} edge span {low}-{high} {wrong[:3]}")

    # macro orientation: each pin edge faces the core's interior, facing stacks leave a channel
    centre = (core.xMin() + core.xMax()) / 2
    facing = []
    for macro in macros:
        orientation = macro.getOrient()
        box = macro.getBBox()
        side = pin_edge(orientation)
        nearest = "left" if (box.xMin() - core.xMin()) < (core.xMax() - box.xMax()) else "right"
        inward = {"left": "right", "right": "left"}[nearest]
        report.rule(f"macro {macro.getName()}", side == inward,
                    f"{orientation}, pins on its {side} edge, nearest core edge {nearest}")
        off_track = []
        for iterm in macro.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer()
                    grid = block.findTrackGrid(layer)
                    if grid is None:
                        off_track.append(f"{iterm.getMTerm().getName()} has no {layer.getName()} tracks")
                        continue
                    centre = odb.Point((geometry.xMin() + geometry.xMax()) // 2,
                                       (geometry.yMin() + geometry.yMax()) // 2)
                    macro.getTransform().apply(centre)
                    horizontal = layer.getDirection() == "HORIZONTAL"
                    tracks = set(grid.getGridY()) if horizontal else set(grid.getGridX())
                    if (centre.y() if horizontal else centre.x()) not in tracks:
                        off_track.append(iterm.getMTerm().getName())
        report.rule(f"macro {macro.getName()} tracks", not off_track,
                    f"{len(off_track)} signal pins off their layer's tracks {off_track[:3]}")
        facing.append((box, side))
    for box, side in facing:
        if side != "right":
            continue
        partners = [other for other, other_side in facing if other_side == "left"
                    and other.xMin() >= box.xMax() and other.yMin() < box.yMax() and other.yMax() > box.yMin()]
        if partners:
            width = (min(other.xMin() for other in partners) - box.xMax()) / units
            report.rule("channel", width >= options.channel,
                        f"{width:.1f} um between facing pin edges at x {box.xMax() / units:.1f}, "
                        f"least {options.channel} um")

    # routing layers
    top = layer_index(options.top_layer)
    for name in ("MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        value = settings.get(name)
        report.rule(f"setting {name}", value is not None and layer_index(value) is not None
                    and layer_index(value) <= top, f"{value} against {options.top_layer}")
    high_pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
                 for box in bpin.getBoxes() if layer_index(box.getTechLayer().getName()) > top]
    report.rule("pin layers", not high_pins, f"{len(high_pins)} pins above {options.top_layer} {high_pins[:3]}")
    high_wires = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoded = odb.dbWireDecoder()
        decoded.begin(wire)
        while True:
            kind = decoded.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoded.getLayer()
            if layer is not None and layer_index(layer.getName()) is not None and layer_index(layer.getName()) > top:
                high_wires.add(net.getName())
                break
    report.rule("wire layers", not high_wires, f"{len(high_wires)} signal nets above {options.top_layer}")

    # scan chains, traced from each scan_in through buffers and SI pins
    def loads(net):
        """Input pins behind net, through buffers and inverter pairs."""
        found = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if re.match(r"(BUF|INV)", master):
                output = next((pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    found += loads(output.getNet())
            else:
                found.append(iterm)
        return found

    def ports_behind(net):
        found = [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if iterm.isInputSignal() and re.match(r"(BUF|INV)", iterm.getInst().getMaster().getName()):
                output = next((pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    found += ports_behind(output.getNet())
        return found

    scan_flops = {inst.getName() for inst in insts if inst.getMaster().getName().startswith("SDFH")}
    complete = 0
    seen = set()
    problems = []
    for index in range(options.chains):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{index}] missing or open")
            continue
        net = bterm.getNet()
        length = 0
        while True:
            scan_inputs = [iterm for iterm in loads(net) if iterm.getMTerm().getName() == "SI"]
            if len(scan_inputs) != 1:
                break
            inst = scan_inputs[0].getInst()
            if inst.getName() in seen:
                problems.append(f"chain {index} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        if length and net is not None and f"scan_out[{index}]" in ports_behind(net):
            complete += 1
        else:
            problems.append(f"chain {index} stops after {length} flops")
    missing = len(scan_flops - seen)
    report.rule("scan chains", complete == options.chains and (options.chains == 0 or missing == 0),
                f"{complete} of {options.chains} chains from scan_in to scan_out, {len(seen)} of "
                f"{len(scan_flops)} scan flops on them {problems[:3]}")

    print(f"check_floorplan: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


main()
