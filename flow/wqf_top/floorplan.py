#!/usr/bin/env python3
"""Writes the wqf_top floorplan (outline, slices, tag RAMs, pins) as ORFS inputs."""

import argparse
import json
import math
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
MAKE_TRACKS = os.path.join(PLATFORM, "openRoad", "make_tracks.tcl")
PDN_TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pdn.tcl")

CHANNEL = 12.0
# room between a slice's edge and the top's M7 pair in the channel beside slice 3
CHANNEL_STRAP_CLEARANCE = 0.5
SITE_X = 0.054
ROW_Y = 0.27
CORE_MARGIN = 1.08
ROUTER_ADJUSTMENT = 0.25
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CELL_LAYERS = ["M2", "M3"]
BAND_UTILIZATION = 0.5
# share of slice 2's host pins that climb the channel beside slice 3
CHANNEL_PIN_SHARE = 0.25
CLAMP_STRIP = 4.0

# outline targets: the notch's sides as shares of the box's, its area as a share of the box, height over width
NOTCH_SIDE = (0.45, 0.55)
NOTCH_AREA = (0.23, 0.27)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
# the notch's width is held this far inside its lower limit, so that rounding to sites cannot take it out
NOTCH_SIDE_MARGIN = 0.01

MACRO_HALO = 2.0
# rows of the hub above slice 2's top host pin, for its wires to turn
HUB_PIN_MARGIN = 2.0

# pin lanes: every other track on each layer of a pair
EDGE_LAYERS = {"vertical_edge": ("M4", "M6"), "horizontal_edge": ("M5", "M7")}

# Slice 1 stands upright, so that its WQE pins (at the bottom of its left edge)
# face the merge at the middle of the left band, and all of its host pins face
# the notch band, above the hub.
PLACEMENT = {
    2: ("column", 0, "R0"),
    1: ("column", 1, "R0"),
    0: ("column", 2, "MX"),
    3: ("right", 0, "R0"),
}

HUB_UNITS = ["wqf_cpl_router", "wqf_req_arb", "wqf_tag_table", "wqf_ret_router"]
LEFT_UNITS = ["wqf_wqe_merge"]
BOTTOM_UNITS = ["wqf_regs"]


# how far into the channel below or above a slice its scan ports may reach, in um;
# the column's channels are about 11.9 um
CHANNEL_MOUTH = 10.5


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def near(value, step):
    return round(value / step) * step


def read_tracks():
    directions = {}
    layer = None
    for line in open(TECH_LEF):
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found and not line.strip().endswith(";"):
            layer = found.group(1)
        found = re.match(r"\s*DIRECTION\s+(\w+)", line)
        if found and layer:
            directions[layer] = found.group(1).lower()
    tracks = {}
    for line in open(MAKE_TRACKS):
        found = re.match(r"make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)", line)
        if not found:
            continue
        layer = found.group(1)
        if layer not in directions:
            continue
        x_offset, x_pitch, y_offset, y_pitch = map(float, found.groups()[1:])
        entry = tracks.setdefault(layer, {"direction": directions[layer], "lines": 0})
        entry["lines"] += 1
        if directions[layer] == "vertical":
            entry["pitch"], entry["offset"] = x_pitch, x_offset
        else:
            entry["pitch"], entry["offset"] = y_pitch, y_offset
    return tracks


def read_grid(path, tracks):
    """Straps of each grid of pdn.tcl on the signal layers, by grid name.

    A strap set repeated over the grid takes its share of every um: each strap
    its width and one track pitch, a rail on the cell rows one track a row, and
    the via stacks of a connection that spans layers take the layers between as
    much as the upper layer's straps take. A set given a number of straps is
    local and takes only those straps. A grid named by a Tcl variable is known by
    the literal start of the variable's value (slice_... is the slice grid)."""
    variables = {}
    grids = {}

    def resolve(word, line):
        if not word.startswith("$"):
            return word
        value = variables.get(word[1:])
        if value is None:
            sys.exit(f"floorplan.py: {path}: {word} is not set before: {line.strip()}")
        return value

    def grid_of(line):
        name = resolve(re.search(r"-grid\s+(\S+)", line).group(1), line)
        name = re.match(r"[A-Za-z]\w*?(?=_?(\[|\$|$))", name)
        if name is None:
            sys.exit(f"floorplan.py: {path}: cannot name the grid of: {line.strip()}")
        return grids.setdefault(name.group(0), {})

    for line in open(path):
        words = line.split()
        if words[:1] == ["set"] and len(words) >= 3:
            variables[words[1]] = " ".join(words[2:])
        elif words[:1] == ["add_pdn_stripe"]:
            grid = grid_of(line)
            layer = re.search(r"-layer\s+(\S+)", line).group(1)
            if layer not in SIGNAL_LAYERS:
                continue
            entry = grid.setdefault(layer, {"share": 0.0, "lattice": [], "local": 0.0})
            per_um = tracks[layer]["lines"] / tracks[layer]["pitch"]
            if "-followpins" in words:
                entry["share"] += 1 / ROW_Y / per_um
                continue
            values = {}
            for key in ("width", "spacing", "pitch", "offset", "number_of_straps"):
                found = re.search(rf"-{key}\s+(\S+)", line)
                values[key] = resolve(found.group(1), line) if found else None
            nets = re.search(r"-nets\s+\{([^}]*)\}", line)
            if values["width"] is None or values["pitch"] is None or nets is None:
                sys.exit(f"floorplan.py: {path}: cannot read the {layer} straps: {line.strip()}")
            nets = len(nets.group(1).split())
            width = float(values["width"])
            taken = width + tracks[layer]["pitch"]
            if values["number_of_straps"] is not None:
                entry["local"] += int(values["number_of_straps"]) * nets * taken
                continue
            pitch = float(values["pitch"])
            number = r"[\d.]+$"
            entry["lattice"].append({
                "nets": nets, "width": width, "pitch": pitch, "taken": taken,
                "spacing": float(values["spacing"]) if values["spacing"] and re.match(number, values["spacing"]) else 0.0,
                "offset": float(values["offset"]) if values["offset"] and re.match(number, values["offset"]) else None})
            entry["share"] += nets * taken / pitch
        elif words[:1] == ["add_pdn_connect"]:
            grid = grid_of(line)
            low, high = (int(name[1:]) for name in re.search(r"-layers\s+\{(M\d)\s+(M\d)\}", line).groups())
            upper = grid.get(f"M{high}", {"lattice": []})
            share = sum(set_["nets"] * set_["taken"] / set_["pitch"] for set_ in upper["lattice"])
            for between in range(low + 1, high):
                layer = f"M{between}"
                if layer in SIGNAL_LAYERS:
                    grid.setdefault(layer, {"share": 0.0, "lattice": [], "local": 0.0})["share"] += share
    if "top" not in grids:
        sys.exit(f"floorplan.py: no top grid straps in {path}")
    return grids


def share_over(entry, span):
    """Share of a layer that a grid's straps take over a macro of the given width, counting the straps that
    fall on it."""
    if not entry:
        return 0.0
    taken = entry["local"]
    for strap_set in entry["lattice"]:
        if strap_set["offset"] is None:
            taken += strap_set["nets"] * strap_set["taken"] * span / strap_set["pitch"]
            continue
        for net in range(strap_set["nets"]):
            first = strap_set["offset"] + net * (strap_set["width"] + strap_set["spacing"])
            last = span - strap_set["width"] / 2
            if first <= last:
                taken += (math.floor((last - first) / strap_set["pitch"]) + 1) * strap_set["taken"]
    return taken / span


def track_supply(tracks, grid, slice_layers, slice_w):
    """Routing tracks a um left on each signal layer beside the top's straps, after the router's reduction, and
    over a slice on the layers that the slice leaves free, beside the slice grid's straps."""
    layers = {}
    for layer in SIGNAL_LAYERS:
        per_um = tracks[layer]["lines"] / tracks[layer]["pitch"]
        share = grid["top"].get(layer, {}).get("share", 0.0)
        layers[layer] = {
            "direction": tracks[layer]["direction"],
            "tracks": round(per_um, 2),
            "grid_share": round(share, 3),
            "left": round(per_um * (1 - share) * (1 - ROUTER_ADJUSTMENT), 2),
        }
        if layer not in slice_layers:
            if "slice" not in grid:
                sys.exit("floorplan.py: no slice grid in the grid script, so the supply over a slice is unknown")
            over = share_over(grid["slice"].get(layer), slice_w)
            layers[layer]["slice_grid_share"] = round(over, 3)
            layers[layer]["over_slice"] = round(per_um * (1 - over) * (1 - ROUTER_ADJUSTMENT), 2)

    def total(direction, cells=False, over_slice=False):
        return sum(entry["over_slice" if over_slice else "left"] for layer, entry in layers.items()
                   if entry["direction"] == direction and not (cells and layer in CELL_LAYERS)
                   and (not over_slice or "over_slice" in entry))

    return {"layers": layers,
            "vertical": round(total("vertical"), 1), "vertical_over_cells": round(total("vertical", cells=True), 1),
            "vertical_over_slice": round(total("vertical", over_slice=True), 1),
            "horizontal": round(total("horizontal"), 1),
            "horizontal_over_cells": round(total("horizontal", cells=True), 1)}


def read_slice_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for found in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", text, re.S):
        name, body = found.group(1), found.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"LAYER\s+(\S+)", body).group(1)
        rect = [float(v) for v in re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body).groups()]
        pins[name] = (layer, rect)
    obstruction = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", text, re.S)
    if obstruction is None:
        sys.exit(f"floorplan.py: {path} has no obstructions, so the layers free over the slice are unknown")
    blocked = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) & set(SIGNAL_LAYERS)
    return width, height, pins, blocked


def pin_sides(width, height, pins):
    """The slice's host side (right edge) and WQE side (left edge); clock, reset and scan pins are left out."""
    sides = {"host": [], "wqe": []}
    for name, (layer, rect) in pins.items():
        if re.match(r"(wqe|ret)_", name):
            sides["wqe"].append((name, layer, rect))
        elif re.match(r"(cpl|req|cfg|stat)_", name):
            sides["host"].append((name, layer, rect))
    summary = {}
    for side, items in sides.items():
        xs = [0.5 * (r[0] + r[2]) for _, _, r in items]
        ys = [0.5 * (r[1] + r[3]) for _, _, r in items]
        edge = "right" if min(xs) > 0.9 * width else "left" if max(xs) < 0.1 * width else "other"
        summary[side] = {"count": len(items), "edge": edge, "low": min(ys), "high": max(ys),
                         "channel_share": sorted(ys)[int(len(ys) * CHANNEL_PIN_SHARE)]}
    summary["wqe"]["retire"] = sum(1 for name, _, _ in sides["wqe"] if name.startswith("ret_"))
    if summary["host"]["edge"] != "right" or summary["wqe"]["edge"] != "left":
        sys.exit(f"floorplan.py: the slice must have its host-side pins on its right edge and its WQE pins on its left edge, found {summary}")
    return summary


def read_slice_nets(netlist):
    """Nets on the host-side pins of each slice instance of the synthesized netlist, by copy number and pin
    name."""
    text = open(netlist).read()
    found = {}
    for instance in re.finditer(r"\n\s*wqf_slice\s+(\S+)\s*\((.*?)\n\s*\);", text, re.S):
        copy = int(re.search(r"(\d+)\D*$", instance.group(1)).group(1))
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=,?\n)", instance.group(2), re.S):
            if re.match(r"(cpl|req|cfg|stat)_", pin.group(1)):
                pins[pin.group(1)] = [net.strip() for net in pin.group(2).strip().strip("{}").split(",") if net.strip()]
        found[copy] = pins
    if sorted(found) != [0, 1, 2, 3]:
        sys.exit(f"floorplan.py: expected slices 0 to 3 in {netlist}, found {sorted(found)}")
    return found


def read_units(stat):
    """Synthesized area and instance path of each top unit, from Yosys' stat report.

    The design hierarchy lists each instance twice: first as a tree with the
    module's own cells and area, then with the area of its submodules
    included, rounded. The tree's entries are kept, and a unit's area is the sum
    over its subtree."""
    units = {}
    paths = set()
    hierarchy = False
    for line in open(stat):
        if line.startswith("=== design hierarchy ==="):
            hierarchy = True
            continue
        if not hierarchy:
            continue
        found = re.match(r"\s+(\d+)\s+([\d.E+]+)\s+(\S+)\$wqf_top\.(\S+)$", line)
        if found and found.group(4) not in paths:
            module, path = found.group(3), found.group(4)
            paths.add(path)
            units.setdefault(module, []).append({"path": path, "cells": int(found.group(1)), "area": float(found.group(2))})
        found = re.match(r"\s+(\d+)\s+([\d.E+]+)\s+wqf_top$", line)
        if found:
            units["wqf_top"] = [{"path": "", "cells": int(found.group(1)), "area": float(found.group(2))}]
    if "wqf_top" not in units:
        sys.exit(f"floorplan.py: no design hierarchy in {stat}")
    return units


def unit_area(units, names):
    """Area of the named units with everything below them, their paths and the names not found."""
    found = [u for name in names for u in units.get(name, [])]
    paths = [u["path"] for u in found]
    found = [u for u in found if not any(u["path"].startswith(p + ".") for p in paths)]
    missing = [name for name in names if name not in units]
    entries = [entry for module, listed in units.items() if module != "wqf_top" for entry in listed]
    area = sum(entry["area"] for entry in entries
               if any(entry["path"] == u["path"] or entry["path"].startswith(u["path"] + ".") for u in found))
    return area, [u["path"] for u in found], missing


def on_track(tracks, layer, position):
    entry = tracks[layer]
    return entry["offset"] + near(position - entry["offset"], entry["pitch"])


def snap_macro(tracks, target, size, pins, orient, axis):
    """Lowest position at or above target that puts the slice's edge pins on the top's tracks.

    axis y snaps the pins on horizontal layers, axis x those on vertical ones. M4
    and M6 tracks are offset so that a mirrored copy cannot have both on track;
    the layer with more pins then wins and the other is reported."""
    direction = "horizontal" if axis == "y" else "vertical"
    counts = {}
    samples = {}
    for name, (layer, rect) in pins.items():
        if tracks[layer]["direction"] == direction:
            samples.setdefault(layer, 0.5 * (rect[1] + rect[3]) if axis == "y" else 0.5 * (rect[0] + rect[2]))
            counts[layer] = counts.get(layer, 0) + 1
    layers = sorted(samples, key=lambda l: -counts[l])
    mirrored = orient == "MX" and axis == "y"
    for keep in range(len(layers), 0, -1):
        for step in range(0, 2000):
            position = round(target + step * 0.001, 3)
            if all(aligned(tracks, layer, position + (size - samples[layer] if mirrored else samples[layer]))
                   for layer in layers[:keep]):
                return position, layers[keep:]
    if not layers:
        return round(target, 3), []
    sys.exit("floorplan.py: no on-track position for a slice")


def aligned(tracks, layer, position):
    entry = tracks[layer]
    offset = (position - entry["offset"]) / entry["pitch"]
    return abs(offset - round(offset)) < 1e-3


def lanes(tracks, layers, start, end):
    """Pin centres on every other track of two layers, from start toward end."""
    slots = []
    sign = 1 if end > start else -1
    steps = {layer: 2 * tracks[layer]["pitch"] for layer in layers}
    taken = {layer: 0 for layer in layers}
    while True:
        layer = min(layers, key=lambda l: taken[l] * steps[l])
        position = on_track(tracks, layer, start + sign * (taken[layer] * steps[layer] + tracks[layer]["pitch"]))
        taken[layer] += 1
        if (position - end) * sign > 0:
            return slots
        slots.append((layer, round(position, 3)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--stat", required=True)
    parser.add_argument("--pdn", default=PDN_TCL, help="the top's grid script, for the tracks its straps take")
    parser.add_argument("--netlist", help="the synthesized netlist, for the nets that cross the notch band "
                        "(default: 1_2_yosys.v in the results folder beside the report folder of --stat)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tracks = read_tracks()
    slice_w, slice_h, slice_pins, slice_layers = read_slice_lef(args.lef)
    grid = read_grid(args.pdn, tracks)
    supply = track_supply(tracks, grid, slice_layers, slice_w)
    if args.netlist is None:
        parts = os.path.abspath(args.stat).split(os.sep)
        if "reports" not in parts:
            sys.exit(f"floorplan.py: no --netlist, and {args.stat} is not in a report folder")
        parts[len(parts) - 1 - parts[::-1].index("reports")] = "results"
        args.netlist = os.path.join(os.sep.join(parts[:-1]), "1_2_yosys.v")
    slice_nets = read_slice_nets(args.netlist)
    sides = pin_sides(slice_w, slice_h, slice_pins)
    host_wires = sides["host"]["count"]
    wqe_wires = sides["wqe"]["count"]
    retire_wires = sides["wqe"]["retire"]
    units = read_units(args.stat)

    merge_area, merge_paths, merge_missing = unit_area(units, LEFT_UNITS)
    regs_area, regs_paths, regs_missing = unit_area(units, BOTTOM_UNITS)
    hub_area, hub_paths, hub_missing = unit_area(units, HUB_UNITS)
    # the tag RAM wrappers hold only the macros, which the hub's height counts apart
    hub_area -= sum(u["area"] for u in units.get("wqf_tag_ram", []) if any(u["path"].startswith(p + ".") for p in hub_paths))
    for role, missing in (("left band", merge_missing), ("bottom band", regs_missing)):
        if missing:
            sys.exit(f"floorplan.py: the {role} unit {missing} is not in the netlist")
    if not hub_paths:
        sys.exit("floorplan.py: no hub unit in the netlist")
    m = CORE_MARGIN

    # left band
    # The merge's select is a chain in the slices' order along the band, so one
    # WQE bus crosses any cut, with the retire wires of two other slices, over
    # the rows of the buffers and clamps. Beside slice 1 stand the merge's own
    # logic, slice 1's buffer and its clamps; each other buffer stands by its
    # slice. Sized for three buses (46 um, run t23), the band still had its
    # cells piled up 10 um wide by slice 2's pins.
    left_wires = wqe_wires + 2 * retire_wires
    left_for_wires = left_wires / supply["vertical_over_cells"]
    buffer_area = max((u["area"] for u in units.get("wqf_credit_buffer", [])
                       if any(u["path"].startswith(p + ".") for p in merge_paths)), default=0.0)
    clamp_area = max((u["area"] for u in units.get("wqf_clamp", [])), default=0.0)
    merge_by_slice1 = merge_area - 3 * buffer_area + clamp_area
    left_for_logic = merge_by_slice1 / (slice_h * BAND_UTILIZATION)
    left_need = max(left_for_wires, left_for_logic) + CLAMP_STRIP / 2

    # notch band: the nets of slices 0 and 1 that cross its foot, with no cell rows in use
    # Slice 0's completions come from the spare stage, which stands beside its
    # host pins and takes the broadcast register's nets that slice 1 takes too,
    # so of slice 0's completion side only the stage's own valid crosses. Nets
    # that the two slices share are counted once.
    near_band = {net for nets in slice_nets[1].values() for net in nets}
    far_band = {net for name, nets in slice_nets[0].items() if not name.startswith("cpl_") for net in nets}
    notch_wires = len(near_band | far_band) + len(slice_nets[0].get("cpl_valid", []))
    notch_need = notch_wires / supply["vertical"]

    # right strip: slice 3's host side up to the hub
    strip_for_wires = host_wires / supply["vertical"]

    # bottom band: slice 3's WQE bus runs across it over the register port's rows,
    # and slice 2 stands high enough for three quarters of its host pins to face
    # the hub; the rest climb the channel beside slice 3
    right_y, _ = snap_macro(tracks, m, slice_h, slice_pins, PLACEMENT[3][2], "y")
    bottom_for_wires = wqe_wires / supply["horizontal_over_cells"] + regs_area / (slice_w * BAND_UTILIZATION)
    bottom_for_pins = slice_h + m - sides["host"]["channel_share"]
    bottom = max(bottom_for_wires, bottom_for_pins)

    # the column, each slice aimed a little low, so that snapping up to the
    # tracks keeps the channel under it within 12 um
    ys = {}
    below = None
    column = sorted((index, where) for index, where in PLACEMENT.items() if where[0] == "column")
    for index, (_, _, orient) in sorted(column, key=lambda item: item[1][1]):
        y = bottom if below is None else below + slice_h + CHANNEL - 0.128
        ys[index] = snap_macro(tracks, y, slice_h, slice_pins, orient, "y")
        below = ys[index][0]
    height = round(up(below + slice_h + m, ROW_Y), 3)

    # width: the widest box that the aspect allows, one point inside its limit;
    # the notch's side then sets where the notch starts, and the left band gets
    # what the notch band does not need
    width_for_aspect = height / (ASPECT - ASPECT_TOLERANCE + NOTCH_SIDE_MARGIN)
    notch_x_limit = math.floor(width_for_aspect * (1 - NOTCH_SIDE[0] - NOTCH_SIDE_MARGIN) / SITE_X) * SITE_X
    left_limit = notch_x_limit - notch_need - slice_w

    # slice 3 and the column: the channel between them must hold a VDD and VSS
    # pair of the top's M7 lattice, because cells in it reach M8 only through
    # M7; the left band is the widest under its limit for which one does
    m7 = grid["top"]["M7"]["lattice"][0]
    if m7["offset"] is None:
        sys.exit("floorplan.py: the offset of the top's M7 straps in the grid script is not a number")
    pair_width = m7["nets"] * m7["width"] + (m7["nets"] - 1) * m7["spacing"]
    channel_x = math.floor((CHANNEL - CHANNEL_STRAP_CLEARANCE) / SITE_X) * SITE_X
    column_x = None
    for k in range(int(width_for_aspect / m7["pitch"]) + 1):
        pair_low = m + m7["offset"] - m7["width"] / 2 + k * m7["pitch"]
        lowest = pair_low + pair_width + CHANNEL_STRAP_CLEARANCE - channel_x - slice_w
        highest = pair_low - CHANNEL_STRAP_CLEARANCE - slice_w
        if lowest > left_limit:
            break
        x = math.floor(min(highest, left_limit) / SITE_X) * SITE_X
        if x >= max(lowest, left_need):
            column_x, pair = round(x, 3), (round(pair_low, 3), round(pair_low + pair_width, 3))
    if column_x is None:
        sys.exit(f"floorplan.py: no left band from {left_need:.2f} to {left_limit:.2f} um puts an M7 pair of the "
                 f"top's grid in the channel beside slice 3")
    column_x, _ = snap_macro(tracks, column_x, slice_w, slice_pins, "R0", "x")
    if column_x + slice_w + CHANNEL_STRAP_CLEARANCE > pair[0] + 1e-6:
        sys.exit(f"floorplan.py: the column at x {column_x:.3f} um covers the M7 pair at {pair[0]} um")
    left = column_x
    right_x = round(column_x + slice_w + channel_x, 3)

    slices = {}
    for index, (y, off_track) in ys.items():
        x, off_track_x = snap_macro(tracks, column_x, slice_w, slice_pins, PLACEMENT[index][2], "x")
        slices[index] = place(x, y, PLACEMENT[index][2], slice_h, sides, off_track + off_track_x)
    x, off_track_x = snap_macro(tracks, right_x, slice_w, slice_pins, PLACEMENT[3][2], "x")
    slices[3] = place(x, right_y, PLACEMENT[3][2], slice_h, sides, off_track_x)

    # the notch band's core edge stays clear of the next M7 pair, which would
    # be cut by it, so the band holds the one pair that it shares with the channel
    hub_x = column_x + slice_w
    notch_x = notch_x_limit
    for k in range(int(width_for_aspect / m7["pitch"]) + 1):
        pair_low = m + m7["offset"] - m7["width"] / 2 + k * m7["pitch"]
        if pair_low - CHANNEL_STRAP_CLEARANCE < notch_x - m < pair_low + pair_width + CHANNEL_STRAP_CLEARANCE:
            notch_x = math.floor((pair_low - CHANNEL_STRAP_CLEARANCE + m) / SITE_X) * SITE_X
    if notch_x < hub_x + notch_need:
        sys.exit(f"floorplan.py: the notch band has {notch_x - hub_x:.2f} um for {notch_need:.2f} um of wires")
    notch_x = round(notch_x, 3)
    width_for_notch = notch_x / (1 - NOTCH_SIDE[0] - NOTCH_SIDE_MARGIN)
    width_for_strip = right_x + slice_w + strip_for_wires
    width = round(up(max(width_for_notch, width_for_strip, height / ASPECT), SITE_X), 3)
    if height / width < ASPECT - ASPECT_TOLERANCE:
        sys.exit(f"floorplan.py: the box is {width:.1f} x {height:.1f} um, wider than {ASPECT - ASPECT_TOLERANCE}:1")
    strip = round(width - slice_w - slice_w - channel_x - column_x, 3)
    notch_band_pairs = []
    for k in range(int(width / m7["pitch"]) + 1):
        pair_low = m + m7["offset"] - m7["width"] / 2 + k * m7["pitch"]
        if pair_low < notch_x - m and pair_low + pair_width > hub_x:
            notch_band_pairs.append([round(pair_low, 3), round(pair_low + pair_width, 3)])

    # hub: above slice 3, as low as the notch's area allows
    # The notch's height is set in the middle of the range that its side and
    # area leave at its width. The hub must reach past slice 2's host pins and
    # hold the tag RAMs and its logic.
    hub_y = right_y + slice_h + 0.2
    hub_w = width - hub_x
    notch_share_x = (width - notch_x) / width
    low = max(NOTCH_SIDE[0], NOTCH_AREA[0] / notch_share_x)
    high = min(NOTCH_SIDE[1], NOTCH_AREA[1] / notch_share_x)
    if low > high:
        sys.exit(f"floorplan.py: a notch {100 * notch_share_x:.1f}% of the box wide cannot meet the area targets")
    hub_for_notch = height * (1 - 0.5 * (low + high))
    tag_h = 33.6
    hub_for_logic = hub_y + hub_area / (hub_w * BAND_UTILIZATION) + tag_h + 2 * MACRO_HALO
    hub_for_pins = slices[2]["host_pins"][1] + HUB_PIN_MARGIN
    hub_top = round(up(max(hub_for_notch, hub_for_logic, hub_for_pins), ROW_Y), 3)
    notch_share_y = (height - hub_top) / height
    if not low - 1e-3 <= notch_share_y <= high + 1e-3:
        sys.exit(f"floorplan.py: the hub's needs take the notch to {100 * notch_share_y:.1f}% of the box's height")
    above_hub = [index for index in (0, 1) if slices[index]["host_pins"][0] >= hub_top]

    die = [(0, 0), (width, 0), (width, hub_top), (notch_x, hub_top), (notch_x, height), (0, height)]
    core = [(m, m), (width - m, m), (width - m, hub_top - m), (notch_x - m, hub_top - m), (notch_x - m, height - m), (m, height - m)]
    core = [(near(x, SITE_X) if x > m else x, near(y, ROW_Y) if y > m else y) for x, y in core]

    # tag RAMs in the hub, pins (left edge) toward the hub's logic
    tag_y = near(hub_y + 0.5 * (hub_top - hub_y - tag_h), ROW_Y)
    tag_x0 = near(hub_x + 0.55 * hub_w, SITE_X)
    tag_rams = [(tag_x0, tag_y), (near(tag_x0 + 8.36 + 20.0, SITE_X), tag_y)]

    # pins
    # The WQE output and the retire return face the merge, which is placed by
    # slice 1's WQE pins, where the buses from above and below end.
    pins = []
    merge = slices[1]["wqe_pins"]
    pins.append({"ports": ["wqe_*", "ret_*"], "edge": "vertical_edge", "at": 0.0, "inward": 1,
                 "from": merge[0], "to": merge[1], "order": wqe_port_order(slice_pins)})
    # The request port, clock and reset stand on the hub's top edge left of
    # the completions, so that their wires turn into the hub and none runs in
    # the notch band.
    hcpl_from = near(notch_x + 0.5 * (width - notch_x) - 30.0, 0.001)
    pins.append({"ports": ["hcpl_*"], "edge": "horizontal_edge", "at": hub_top, "inward": -1,
                 "from": hcpl_from, "to": width - m})
    pins.append({"ports": ["hreq_*", "clk", "rst_n"], "edge": "horizontal_edge", "at": hub_top, "inward": -1,
                 "from": notch_x + HUB_PIN_MARGIN, "to": hcpl_from - HUB_PIN_MARGIN})
    pins.append({"ports": ["reg_*", "rst_reg_n"], "edge": "horizontal_edge", "at": 0.0, "inward": 1,
                 "from": column_x + 0.5 * slice_w - 10.0, "to": column_x + slice_w})
    # each slice's chains at the die edge nearest that slice, at the end of its
    # side away from the WQE pins' group; the top's chains and the test
    # controls beside the register port
    for index, where in sorted(slices.items()):
        bits = [f"scan_{kind}\\[{8 * index + bit}\\]" for kind in ("in", "out") for bit in range(8)]
        if index in (0, 3):
            # Slices 0 and 3 stand on the core's top and bottom edges with
            # their scan pins on the die's edge, where no row lies within
            # the legalizer's reach of a port buffer (run t25, scan_out[29]).
            # Each chain's ports stand on that die edge just past the
            # slice's end nearer its pins, where its clamp stands too
            # (place_clamps.tcl puts a clamp beside the half of the edge that
            # holds its pin): run t38 had all of them at one end, so that the
            # chains of the far half ran 168 um along the 1.2 um strip
            # between the slice and the die's edge, where no buffer fits, and
            # reached 416 ps of slew.
            at = height if where["orient"] == "MX" else 0.0
            halves = {False: [], True: []}
            for bit in range(8):
                sides_of_bit = {0.5 * (slice_pins[f"scan_{kind}[{bit}]"][1][0] + slice_pins[f"scan_{kind}[{bit}]"][1][2])
                                > 0.5 * slice_w for kind in ("in", "out")}
                if len(sides_of_bit) != 1:
                    sys.exit(f"floorplan.py: the slice's scan_in[{bit}] and scan_out[{bit}] lie in different halves of its edge")
                halves[sides_of_bit.pop()] += [f"scan_{kind}\\[{8 * index + bit}\\]" for kind in ("in", "out")]
            spans = {False: (where["x"] - CHANNEL_MOUTH, where["x"] - 1.0),
                     True: (where["x"] + slice_w + 1.0, where["x"] + slice_w + CHANNEL_MOUTH)}
            for right, ports in halves.items():
                if ports:
                    pins.append({"ports": ports, "edge": "horizontal_edge", "at": at, "inward": 1 if at == 0.0 else -1,
                                 "from": spans[right][0], "to": spans[right][1]})
            continue
        # The slice's scan pins lie on its bottom edge (top edge in MX), so the
        # ports stand beside that edge. Where the WQE ports hold that stretch
        # of the die's edge (slice 1), they stand in the channel's mouth just
        # outside the slice's edge: run t30 had slice 1's ports at its far end
        # and its scan_in[5] path ran up the band and back along the channel,
        # -100.9 ps on the global route.
        if where["orient"] == "MX":
            edge = where["y"] + slice_h
            spans = [(edge - 25.0, edge - 5.0), (edge + 1.0, edge + CHANNEL_MOUTH)]
        else:
            edge = where["y"]
            spans = [(edge + 5.0, edge + 25.0), (edge - CHANNEL_MOUTH, edge - 1.0)]
        free = [span for span in spans if span[1] < merge[0] or span[0] > merge[1]]
        if not free:
            sys.exit(f"floorplan.py: no free span beside slice {index}'s scan pins")
        pins.append({"ports": bits, "edge": "vertical_edge", "at": 0.0, "inward": 1,
                     "from": free[0][0], "to": free[0][1]})
    # The top's last clk chain is stitched through the rightmost strip of its
    # registers and ends beside slice 3's right edge, so its ports stand under
    # the right strip: at the register port, its scan_out net had to cross
    # slice 3, where the top has no horizontal layer (run t25).
    right_x = slices[3]["x"] + slice_w
    pins.append({"ports": ["scan_in\\[35\\]", "scan_out\\[35\\]"], "edge": "horizontal_edge", "at": 0.0,
                 "inward": 1, "from": right_x + CHANNEL_MOUTH + 1.0, "to": width - m})
    pins.append({"ports": ["scan_*"], "edge": "horizontal_edge", "at": 0.0, "inward": 1,
                 "from": column_x + 0.5 * slice_w - 12.0, "to": column_x + 2.0})

    plan = {
        "generated_by": "flow/wqf_top/floorplan.py",
        "inputs": {"slice_lef": args.lef, "stat": args.stat, "pdn": args.pdn},
        "tracks_per_um": supply,
        "slice": {"width": slice_w, "height": slice_h, "host_pins": host_wires, "wqe_pins": wqe_wires,
                  "retire_pins": retire_wires, "layers": sorted(slice_layers),
                  "host_span": [sides["host"]["low"], sides["host"]["high"]],
                  "wqe_span": [sides["wqe"]["low"], sides["wqe"]["high"]]},
        "areas_um2": {"merge": merge_area, "regs": regs_area, "hub": hub_area,
                      "top": units["wqf_top"][0]["area"], "top_cells": units["wqf_top"][0]["cells"]},
        "hub_units_missing": hub_missing,
        "derivation": {
            "left_band": {"wires": left_wires, "for_wires": round(left_for_wires, 2),
                          "logic_by_slice1_um2": round(merge_by_slice1, 1),
                          "for_logic": round(left_for_logic, 2), "clamp_strip": CLAMP_STRIP, "width": left},
            "left_band_limit": {"by_notch_side": round(left_limit, 2), "need": round(left_need, 2)},
            "notch_band": {"wires": notch_wires, "for_wires": round(notch_need, 2),
                           "netlist": args.netlist, "top_m7_pairs": notch_band_pairs,
                           "slices_with_all_host_pins_above_hub": above_hub, "width": round(notch_x - hub_x, 3)},
            "channel_slice2_slice3": {"width": round(channel_x, 3), "top_m7_pair": pair},
            "right_strip": {"wires": host_wires, "for_wires": round(strip_for_wires, 2), "width": strip},
            "bottom_band": {"wires": wqe_wires, "for_wires_and_logic": round(bottom_for_wires, 2),
                            "for_slice2_host_pins": round(bottom_for_pins, 2),
                            "height": round(slices[2]["y"], 3)},
            "width": {"for_notch": round(width_for_notch, 2), "for_strip": round(width_for_strip, 2),
                      "for_aspect": round(height / ASPECT, 2), "widest_for_aspect": round(width_for_aspect, 2)},
            "hub": {"for_notch": round(hub_for_notch, 2), "for_logic": round(hub_for_logic, 2),
                    "for_slice2_host_pins": round(hub_for_pins, 2), "bottom": round(hub_y, 3), "top": hub_top},
        },
        "die": die, "core": core, "width": width, "height": height,
        "aspect": round(height / width, 3),
        "box_area_um2": round(width * height),
        "notch": {"width": round(width - notch_x, 3), "height": round(height - hub_top, 3),
                  "width_share": round(notch_share_x, 4), "height_share": round(notch_share_y, 4),
                  "area_share": round(notch_share_x * notch_share_y, 4)},
        "notch_area_pct": round(100 * notch_share_x * notch_share_y, 1),
        "channel": CHANNEL,
        "channel_slice2_slice3": round(slices[3]["x"] - slices[2]["x"] - slice_w, 3),
        "slices": {f"u_slice{k}": v for k, v in sorted(slices.items())},
        "tag_rams": tag_rams,
        "pins": pins,
    }
    os.makedirs(args.out, exist_ok=True)
    json.dump(plan, open(os.path.join(args.out, "floorplan.json"), "w"), indent=1)
    write_make(plan, args.out)
    write_macros(plan, args.out)
    write_footprint(plan, tracks, args.out)
    summary(plan)


def wqe_port_order(slice_pins):
    """The order of the top's WQE and retire ports along the left edge: that of
    slice 1's pins of the same bits, which stands upright (R0) beside them.

    The slice's flow places its pins by its own placement, not in bit order
    (wqe_data[511] lies below wqe_data[0] in run s13), so ports in bit order
    would make every bit of the output bus jog along the band between the
    slice's pin and its port. Run t29's global route held its last congested
    gcells where those jogs cross slice 1's own bus, and its output paths
    missed setup by up to 978 ps there. A port without a pin of its own in the
    slice (the slice number in the QP numbers, the retire credit) goes beside
    the valid bit of its bus. Returns (port, height in the slice) pairs."""
    def height(name):
        if name not in slice_pins:
            sys.exit(f"floorplan.py: the slice has no pin {name} to order the top's ports by")
        rect = slice_pins[name][1]
        return 0.5 * (rect[1] + rect[3])
    keys = {}
    for bit in range(512):
        keys[f"wqe_data[{bit}]"] = height(f"wqe_data[{bit}]")
    for bit in range(10):
        keys[f"wqe_qpn[{bit}]"] = height(f"wqe_qp[{bit}]" if bit < 8 else "wqe_valid")
        keys[f"ret_qpn[{bit}]"] = height(f"ret_qp[{bit}]" if bit < 8 else "ret_valid")
    for bit in range(3):
        keys[f"ret_count[{bit}]"] = height(f"ret_count[{bit}]")
    keys["wqe_valid"] = height("wqe_valid")
    keys["wqe_ready"] = height("wqe_credit")
    keys["ret_valid"] = height("ret_valid")
    keys["ret_credit"] = height("ret_valid")
    return sorted(keys.items(), key=lambda item: (item[1], item[0]))


def place(x, y, orient, slice_h, sides, off_track):
    """A slice's place, with the spans of its host and WQE pins in the top's frame."""
    spans = {}
    for side in ("host", "wqe"):
        low, high = sides[side]["low"], sides[side]["high"]
        spans[side] = (y + slice_h - high, y + slice_h - low) if orient == "MX" else (y + low, y + high)
    return {"x": round(x, 3), "y": y, "orient": orient, "host_pins": spans["host"], "wqe_pins": spans["wqe"],
            "off_track_layers": off_track}


def polygon(points):
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)


def write_make(plan, out):
    with open(os.path.join(out, "floorplan.mk"), "w") as f:
        f.write(f"# generated by flow/wqf_top/floorplan.py\n")
        f.write(f"export DIE_AREA = {polygon(plan['die'])}\n")
        f.write(f"export CORE_AREA = {polygon(plan['core'])}\n")


def write_macros(plan, out):
    with open(os.path.join(out, "macros.tcl"), "w") as f:
        f.write("# generated by flow/wqf_top/floorplan.py\n")
        f.write("set block [ord::get_db_block]\n\n")
        f.write("# slices, by the copy number in their instance names\n")
        f.write("set slices {}\nforeach inst [$block getInsts] {\n")
        f.write("  if {[[$inst getMaster] getName] eq \"wqf_slice\"} {\n")
        f.write("    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> copy\n")
        f.write("    dict set slices $copy [$inst getName]\n  }\n}\n")
        f.write("if {[dict size $slices] != 4} {\n  error \"macros.tcl: expected four wqf_slice instances, found [dict size $slices]\"\n}\n")
        for name, where in plan["slices"].items():
            copy = name[-1]
            f.write(f"place_macro -macro_name [dict get $slices {copy}] -location {{{where['x']:.3f} {where['y']:.3f}}} -orientation {where['orient']}\n")
        f.write("\n# tag RAMs in the hub\n")
        f.write("set rams [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq \"fakeregfile_128x64\" ? [$inst getName] : [continue]}}]]\n")
        f.write(f"if {{[llength $rams] != {len(plan['tag_rams'])}}} {{\n  error \"macros.tcl: expected {len(plan['tag_rams'])} fakeregfile_128x64 instances, found [llength $rams]\"\n}}\n")
        for k, (x, y) in enumerate(plan["tag_rams"]):
            f.write(f"place_macro -macro_name [lindex $rams {k}] -location {{{x:.3f} {y:.3f}}} -orientation R0\n")


def write_footprint(plan, tracks, out):
    lines = ["# generated by flow/wqf_top/floorplan.py", "set block [ord::get_db_block]", "set tech [ord::get_db_tech]",
             "set dbu [$tech getDbUnitsPerMicron]", ""]

    lines.append("# notch: no routing outside the L")
    x0, y0 = plan["die"][3]
    x1, y1 = plan["width"], plan["height"]
    lines.append("foreach layer [$tech getLayers] {")
    lines.append("  if {[$layer getType] ne \"ROUTING\"} continue")
    lines.append(f"  odb::dbObstruction_create $block $layer [expr {{round({x0:.3f} * $dbu)}}] [expr {{round({y0:.3f} * $dbu)}}] [expr {{round({x1:.3f} * $dbu)}}] [expr {{round({y1:.3f} * $dbu)}}]")
    lines.append("}")
    lines.append("")

    lines.append("# pins, by port name patterns, in bit order (or the group's given order) and spread evenly over each span")
    lines.append("proc wqf_ports {block patterns} {")
    lines.append("  set found {}")
    lines.append("  foreach bterm [$block getBTerms] {")
    lines.append("    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue")
    lines.append("    foreach pattern $patterns {")
    lines.append("      if {[string match $pattern [$bterm getName]]} {")
    lines.append("        lappend found [$bterm getName]")
    lines.append("        break")
    lines.append("      }")
    lines.append("    }")
    lines.append("  }")
    lines.append("  return [lsort -dictionary $found]")
    lines.append("}")
    lines.append("set placed {}")
    for group in plan["pins"]:
        layers = EDGE_LAYERS[group["edge"]]
        lines.append(f"set ports [wqf_ports $block {{{' '.join('{' + port + '}' for port in group['ports'])}}}]")
        lines.append("set ports [lmap port $ports {expr {$port in $placed ? [continue] : $port}}]")
        if "order" in group:
            # the ports in a given order, which names every one of them
            order = " ".join("{" + port + "}" for port, _ in group["order"])
            lines.append(f"set order {{{order}}}")
            lines.append("set missing [lmap port $ports {expr {$port in $order ? [continue] : $port}}]")
            lines.append("set extra [lmap port $order {expr {$port in $ports ? [continue] : $port}}]")
            lines.append("if {[llength $missing] || [llength $extra]} {")
            lines.append("  error \"footprint.tcl: the port order leaves out [lrange $missing 0 9] and names [lrange $extra 0 9]\"")
            lines.append("}")
            lines.append("set ports $order")
        lines.append("set count [llength $ports]")
        slots = lanes(tracks, layers, group["from"], group["to"])
        lines.append(f"set slots {{{' '.join(f'{l}:{p}' for l, p in slots)}}}")
        lines.append(f"if {{$count > [llength $slots]}} {{ error \"footprint.tcl: $count pins for {len(slots)} slots\" }}")
        lines.append("set slots [lmap index [lsearch -all $ports *] {lindex $slots [expr {($index * [llength $slots] + [llength $slots] / 2) / max($count, 1)}]}]")
        depth = 0.4
        if group["edge"] == "vertical_edge":
            centre = group["at"] + group["inward"] * depth / 2
            lines.append("foreach port $ports slot $slots {")
            lines.append("  lassign [split $slot :] layer position")
            lines.append("  set thick [expr {$layer eq \"M4\" ? 0.024 : 0.032}]")
            lines.append(f"  place_pin -pin_name $port -layer $layer -location [list {centre:.3f} $position] -pin_size [list {depth} $thick]")
            lines.append("  lappend placed $port")
            lines.append("}")
        else:
            centre = group["at"] + group["inward"] * depth / 2
            lines.append("foreach port $ports slot $slots {")
            lines.append("  lassign [split $slot :] layer position")
            lines.append("  set thick [expr {$layer eq \"M5\" ? 0.024 : 0.032}]")
            lines.append(f"  place_pin -pin_name $port -layer $layer -location [list $position {centre:.3f}] -pin_size [list $thick {depth}]")
            lines.append("  lappend placed $port")
            lines.append("}")
    lines.append("set unplaced [lmap port [wqf_ports $block *] {expr {$port in $placed ? [continue] : $port}}]")
    lines.append("if {[llength $unplaced]} {")
    lines.append("  error \"footprint.tcl: no edge for [llength $unplaced] ports: [lrange $unplaced 0 9]\"")
    lines.append("}")
    lines.append("")

    open(os.path.join(out, "footprint.tcl"), "w").write("\n".join(lines) + "\n")


def summary(plan):
    d = plan["derivation"]
    notch = plan["notch"]
    print(f"die {plan['width']:.2f} x {plan['height']:.2f} um (height/width {plan['aspect']}, {plan['box_area_um2']} um2)")
    print(f"notch {notch['width']:.2f} x {notch['height']:.2f} um: {100 * notch['width_share']:.1f}% of the width, "
          f"{100 * notch['height_share']:.1f}% of the height, {100 * notch['area_share']:.1f}% of the box")
    for band in ("left_band", "notch_band", "right_strip"):
        print(f"{band.replace('_', ' ')} {d[band]['width']:.2f} um: {d[band]['wires']} wires need {d[band]['for_wires']} um")
    print(f"bottom band {d['bottom_band']['height']:.2f} um: wires and logic {d['bottom_band']['for_wires_and_logic']} um, "
          f"slice 2 host pins {d['bottom_band']['for_slice2_host_pins']} um")
    print(f"hub {d['hub']['bottom']:.2f} to {d['hub']['top']:.2f} um: notch {d['hub']['for_notch']} um, logic "
          f"{d['hub']['for_logic']} um, slice 2 host pins {d['hub']['for_slice2_host_pins']} um")
    for name, where in plan["slices"].items():
        print(f"{name} {where['orient']} at ({where['x']:.3f}, {where['y']:.3f})")


if __name__ == "__main__":
    main()
