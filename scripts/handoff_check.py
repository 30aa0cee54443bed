#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CORNER_FLAVOUR = {"slow": "SS", "typ": "TT", "fast": "FF"}
CELL_RELEASES = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123"))
MACROS = {"wqf_top": ("fakeregfile_128x64",), "wqf_slice": ("fakeram_256x128", "fakeram7_64x256")}
# UPF 2.1 commands that the hand-off's power intent may use
UPF_COMMANDS = ("upf_version", "create_power_domain", "create_supply_port", "create_supply_net", "connect_supply_net",
                "set_domain_supply_net", "set_isolation", "use_interface_cell", "add_port_state", "create_pst",
                "add_pst_state")
UPF_NAME = re.compile(r"^[\w\[\]/.:*]+$")
ISOLATION_OPTIONS = ("-domain", "-elements", "-applies_to", "-clamp_value", "-isolation_signal", "-isolation_sense",
                     "-location")
# isolation cells by function: the clamp value and the enable level that isolates
ISOLATION_FUNCTIONS = ((re.compile(r"^AND2x"), "0", "low"), (re.compile(r"^OR2x"), "1", "high"))


class Failure(Exception):
    pass


def netlist_ports(path, module):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, flags=re.M | re.S)
    if not match:
        raise Failure(f"no module {module} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 match.group(1), flags=re.M):
        for name in names.replace(",", " ").split():
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Failure(f"module {module} in {path} has no port")
    return ports


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "size": None, "name": None}
    with open(path) as stream:
        lines = stream.read().split("\n")
    pin = None
    layer = None
    section = None
    for number, line in enumerate(lines, start=1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if macro["name"]:
                raise Failure(f"{path} holds more than one macro")
            macro["name"] = words[1]
        elif key == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"use": "SIGNAL", "shapes": 0, "direction": None}
            section = "pin"
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif key == "OBS":
            section = "obs"
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
        elif key == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[1]
        elif key == "DIRECTION" and section == "pin":
            macro["pins"][pin]["direction"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON"):
            values = [float(word) for word in words[1:] if word != ";" and word != "MASK"]
            points = list(zip(values[0::2], values[1::2]))
            if key == "RECT":
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            if section == "pin":
                macro["pins"][pin]["shapes"] += 1
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(points)
            else:
                raise Failure(f"{path} line {number}: shape outside a pin or obstruction")
    if not macro["name"] or not macro["size"]:
        raise Failure(f"{path} has no macro with a size")
    return macro


def inside(polygon, x, y):
    count = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            count += 1
    return count % 2 == 1


def kit_layers():
    # (layer, datatype) of each drawing layer, named in the kit's KLayout properties
    path = os.path.join(KIT, "KLayout", "asap7.lyp")
    layers = {}
    with open(path) as stream:
        for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing</name>", stream.read()):
            layers[name] = (int(number), int(datatype))
    if not layers:
        raise Failure(f"no drawing layer named in {path}")
    return layers


def check_manifest(options):
    path = os.path.join(options.folder, "manifest.json")
    with open(path) as stream:
        manifest = json.load(stream)
    listed = {entry["name"]: entry for entry in manifest["files"]}
    problems = []
    for name, entry in sorted(listed.items()):
        full = os.path.join(options.folder, name)
        if not os.path.isfile(full):
            problems.append(f"{name} is missing")
            continue
        size = os.path.getsize(full)
        if size != entry["bytes"]:
            problems.append(f"{name} has {size} bytes, the manifest {entry['bytes']}")
            continue
        hasher = hashlib.sha256()
        with open(full, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
        if hasher.hexdigest() != entry["sha256"]:
            problems.append(f"{name} checksum {hasher.hexdigest()[:16]} differs from the manifest's {entry['sha256'][:16]}")
    for root, folders, files in os.walk(options.folder):
        relative = os.path.relpath(root, options.folder)
        if relative.split(os.sep)[0] in ("logs", "check"):
            continue
        for name in files:
            name = os.path.normpath(os.path.join(relative, name))
            if name != "manifest.json" and name not in listed:
                problems.append(f"{name} is not in the manifest")
    for key in ("runs", "commit", "sources"):
        if not manifest.get(key):
            problems.append(f"the manifest names no {key}")
    if problems:
        raise Failure("; ".join(problems))
    return f"{len(listed)} files match their size and sha256 (commit {manifest['commit'][:12]}, runs " + \
        ", ".join(f"{level} {run}" for level, run in sorted(manifest["runs"].items())) + ")"


def check_gds(options):
    try:
        import klayout.db as db
    except ImportError:
        raise Failure(f"{sys.executable} has no klayout module")
    layout = db.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        raise Failure(f"{options.gds}: top cells {tops}, expected {options.top}")
    top = layout.cell(options.top)
    problems = []
    names = kit_layers()
    present = []
    for name in options.layers + options.absent:
        if name not in names:
            raise Failure(f"layer {name} is not in the kit's layer properties")
        index = layout.find_layer(*names[name])
        used = index is not None and not top.bbox_per_layer(index).empty()
        if name in options.layers and not used:
            problems.append(f"no {name} shape")
        if name in options.absent and used:
            problems.append(f"{name} shapes, which this level must not use")
        if used:
            present.append(name)
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    for entry in options.children:
        name, _, expected = entry.partition("=")
        if counts.get(name, 0) != int(expected):
            problems.append(f"{counts.get(name, 0)} instances of {name}, expected {expected}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
                   and cell.bbox().empty() and cell.parent_cells() > 0)
    placeholders = [name for name in empty if any(re.fullmatch(pattern, name) for pattern in options.empty)]
    unmerged = [name for name in empty if name not in placeholders]
    if unmerged:
        problems.append(f"{len(unmerged)} empty cells, so their layout was not merged: {', '.join(unmerged[:6])}")
    box = top.dbbox()
    if options.lef:
        width, height = read_lef(options.lef)["size"]
        if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 \
                or abs(box.top - height) > 0.001:
            problems.append(f"bounding box {box} differs from the abstract's 0 0 {width} {height}")
    if problems:
        raise Failure(f"{options.gds}: " + "; ".join(problems))
    children = ", ".join(f"{name} {count}" for name, count in sorted(counts.items())
                         if any(entry.startswith(name + "=") for entry in options.children))
    return (f"{os.path.basename(options.gds)}: top cell {options.top}, {box.width():.3f} x {box.height():.3f} um, "
            f"{layout.cells()} cells, layers {' '.join(present)}, {children}, "
            + (f"empty as allowed: {' '.join(placeholders)}" if placeholders else "no empty cell"))


def check_lef(options):
    macro = read_lef(options.lef)
    problems = []
    if macro["name"] != options.macro:
        problems.append(f"macro {macro['name']}, expected {options.macro}")
    ports = netlist_ports(options.netlist, options.macro)
    missing = [port for port in ports if port not in macro["pins"] or not macro["pins"][port]["shapes"]]
    if missing:
        problems.append(f"{len(missing)} ports of {options.netlist} without a pin shape, for example {missing[:4]}")
    extra = [pin for pin, entry in macro["pins"].items() if entry["use"] == "SIGNAL" and pin not in ports]
    if extra:
        problems.append(f"{len(extra)} signal pins that the netlist does not have, for example {extra[:4]}")
    for supply in options.supplies:
        entry = macro["pins"].get(supply)
        if entry is None or entry["use"] not in ("POWER", "GROUND") or not entry["shapes"]:
            problems.append(f"no supply pin {supply}")
    routing = {layer for layer in macro["obstructions"] if re.fullmatch(r"M\d+", layer)}
    if routing != set(options.obstructions):
        problems.append(f"obstructions on {' '.join(sorted(routing))}, expected {' '.join(options.obstructions)}")
    outline = None
    if options.gds:
        import klayout.db as db
        layout = db.Layout()
        layout.read(options.gds)
        outline = gds_outline(layout, options.macro)
    width, height = macro["size"]
    if outline:
        # every obstruction inside the die polygon, so the notch stays free for the chip
        for layer, shapes in sorted(macro["obstructions"].items()):
            for shape in shapes:
                xs = [x for x, _ in shape]
                ys = [y for _, y in shape]
                centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
                corners = [(x + dx, y + dy) for x, y in shape for dx in (-0.01, 0.01) for dy in (-0.01, 0.01)]
                probes = [point for point in corners if inside(shape, *point)] + [centre]
                if any(inside(shape, *point) and not inside(outline, *point) for point in probes):
                    problems.append(f"an obstruction on {layer} reaches outside the die polygon")
                    break
    if problems:
        raise Failure(f"{options.lef}: " + "; ".join(problems))
    notch = f", obstructions inside the {len(outline)}-corner die polygon" if outline else ""
    return (f"{os.path.basename(options.lef)}: {options.macro} {width} x {height} um, {len(ports)} ports with pins, "
            f"supplies {' '.join(options.supplies)}, obstructions on {' '.join(sorted(routing, key=lambda l: int(l[1:])))}"
            + notch)


def gds_outline(layout, name):
    # die polygon, from the boundary that the flow's GDS merge writes on 235/0
    import klayout.db as db
    index = layout.find_layer(235, 0)
    if index is None:
        raise Failure(f"no die boundary (235/0) in the GDS of {name}")
    polygons = list(db.Region(layout.cell(name).begin_shapes_rec(index)).merged().each())
    if not polygons:
        raise Failure(f"no die boundary (235/0) in the GDS of {name}")
    biggest = max(polygons, key=lambda polygon: polygon.area())
    return [(point.x * layout.dbu, point.y * layout.dbu) for point in biggest.each_point_hull()]


def liberty_figures(path, cell):
    with open(path) as stream:
        text = stream.read()
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, flags=re.M)
    if not library:
        raise Failure(f"{path} has no library group")
    if not re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text):
        raise Failure(f"{path} has no cell {cell}")
    pins = set(re.findall(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text))
    buses = re.findall(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)", text)
    # clock-to-output: the largest rise delay of the rising-edge arcs
    worst = 0.0
    arcs = 0
    for body in re.findall(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n", text, flags=re.S):
        if not re.search(r"timing_type\s*:\s*\"?rising_edge", body):
            continue
        for table in re.findall(r"cell_rise\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\)\s*;", body, flags=re.S):
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table)]
            if numbers:
                worst = max(worst, max(numbers))
                arcs += 1
    return library.group(1), pins, buses, worst, arcs


def check_liberty(options):
    corners = dict(entry.split("=", 1) for entry in options.lib)
    if list(corners) != ["slow", "typ", "fast"]:
        raise Failure(f"expected the corners slow, typ and fast in that order, got {list(corners)}")
    ports = netlist_ports(options.netlist, options.cell)
    figures = {}
    problems = []
    for corner, path in corners.items():
        library, pins, buses, worst, arcs = liberty_figures(path, options.cell)
        if library != f"{options.cell}_{corner}":
            problems.append(f"{os.path.basename(path)} is library {library}, expected {options.cell}_{corner}")
        names = {re.sub(r"\[\d+\]$", "", port) for port in ports}
        missing = sorted(name for name in names if name not in pins and name not in buses)
        if missing:
            problems.append(f"{os.path.basename(path)} lacks pins {missing[:4]}")
        if not arcs:
            problems.append(f"{os.path.basename(path)} has no clock-to-output arc")
        figures[corner] = worst
    # one corner a session: a view written beside a slower one takes its delays
    if not figures["slow"] > figures["typ"] > figures["fast"]:
        problems.append("clock-to-output is not slowest at slow and fastest at fast: " +
                        ", ".join(f"{corner} {value:.2f}" for corner, value in figures.items()))
    if problems:
        raise Failure("; ".join(problems))
    return (f"{options.cell} views at slow, typ and fast, worst clock-to-output " +
            " / ".join(f"{value:.1f}" for value in figures.values()) + " (library time unit)")


def lef_files(level, folder):
    files = [os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")]
    files += [os.path.join(KIT, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    files += [os.path.join(KIT, "lef", f"{macro}.lef") for macro in MACROS[level]]
    if level == "wqf_top":
        files.append(os.path.join(folder, "wqf_slice.lef"))
    return files


def liberty_files(level, folder, corner, sequential):
    # sequential cells from the hand-off's copies without the clock gates' when condition
    flavour = CORNER_FLAVOUR[corner]
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, release in CELL_RELEASES:
            where = sequential if group == "SEQ" else os.path.join(KIT, "lib", "NLDM")
            found = glob.glob(os.path.join(where, f"asap7sc7p5t_{group}_{vt}_{flavour}_nldm_{release}.lib*"))
            if len(found) != 1:
                raise Failure(f"expected one Liberty file for {group} {vt} {flavour} in {where}, found {len(found)}")
            files += found
    files += [os.path.join(KIT, "lib", "NLDM", f"{macro}.lib") for macro in MACROS[level]]
    if level == "wqf_top":
        files.append(os.path.join(folder, f"wqf_slice_{corner}.lib"))
    return files


def openroad(script, log, threads, timeout=7200):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-no_splash", "-threads", str(threads), "-exit", script],
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"openroad timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise Failure("openroad is not installed")
    with open(log) as stream:
        lines = stream.read().splitlines()
    return result.returncode, lines


def between(lines, first, last):
    try:
        start = lines.index(first)
        end = lines.index(last)
    except ValueError:
        return None
    return lines[start + 1:end]


def link_lines(level, folder, corner, sequential):
    lines = [f"read_lef {path}" for path in lef_files(level, folder)]
    lines += [f"read_liberty {path}" for path in liberty_files(level, folder, corner, sequential)]
    lines += [f"read_verilog {os.path.join(folder, level + '.v')}", f"link_design {level}"]
    return lines


def signoff_slack(folder, mode, corner, kind):
    path = os.path.join(folder, "timing", mode, CORNER_FLAVOUR[corner], f"{kind}.rpt")
    with open(path) as stream:
        values = [float(match) for match in re.findall(r"^\s*(-?\d+\.\d+)\s+slack\s+\(", stream.read(), flags=re.M)]
    if not values:
        raise Failure(f"no slack in {path}")
    return min(values)


def sdc_path(options, mode, corner):
    return os.path.join(options.folder, f"{options.level}_{mode}_{corner}.sdc")


def sdc_label(options, mode, corner):
    # the writer's first line names the mode and corner that it loaded
    path = sdc_path(options, mode, corner)
    if not os.path.isfile(path):
        return f"{os.path.basename(path)} is missing"
    with open(path) as stream:
        first = stream.readline()
    match = re.match(r"# (\S+) at (\S+):", first)
    if not match:
        return f"{os.path.basename(path)} does not begin with its mode and corner"
    if match.groups() != (mode, corner):
        return f"{os.path.basename(path)} was written in {match.group(1)} at {match.group(2)}"
    return None


def time_one(options, mode, corner):
    work = os.path.join(options.build, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    level = options.level
    lines = link_lines(level, options.folder, corner, options.seq)
    lines += [f"read_spef {os.path.join(options.folder, f'{level}_{corner}.spef')}",
              "puts HANDOFF_SDC_BEGIN",
              f"read_sdc {sdc_path(options, mode, corner)}",
              "puts HANDOFF_SDC_END",
              "puts \"HANDOFF_SLACK setup [sta::format_time [sta::worst_slack_cmd max] 6] "
              "hold [sta::format_time [sta::worst_slack_cmd min] 6] unit [sta::unit_scale_abbreviation time]\"",
              "report_checks -path_delay max -format end -group_path_count 3",
              "report_checks -path_delay min -format end -group_path_count 3"]
    script = os.path.join(work, "time.tcl")
    with open(script, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    status, log = openroad(script, os.path.join(work, "time.log"), options.threads)
    if status != 0:
        raise Failure(f"{mode} {corner}: openroad exit {status}, see {work}/time.log: " + " ".join(log[-3:]))
    constraints = between(log, "HANDOFF_SDC_BEGIN", "HANDOFF_SDC_END")
    if constraints is None:
        raise Failure(f"{mode} {corner}: the SDC was not read, see {work}/time.log")
    messages = [line for line in constraints if re.match(r"\[(WARNING|ERROR)", line)]
    figures = [line for line in log if line.startswith("HANDOFF_SLACK")]
    if not figures:
        raise Failure(f"{mode} {corner}: no slack printed, see {work}/time.log")
    words = figures[-1].split()
    scale = {"p": 1.0, "ps": 1.0, "n": 1000.0, "ns": 1000.0}.get(words[6])
    if scale is None:
        raise Failure(f"{mode} {corner}: unknown time unit {words[6]}")
    setup = float(words[2]) * scale
    hold = float(words[4]) * scale
    return mode, corner, setup, hold, messages


def check_timing(options):
    os.makedirs(options.build, exist_ok=True)
    jobs = [(mode, corner) for mode in options.modes for corner in options.corners]
    labels = [label for label in (sdc_label(options, mode, corner) for mode, corner in jobs) if label]
    if labels:
        raise Failure("; ".join(labels))
    reference = {}
    for mode, corner in jobs:
        reference[(mode, corner)] = (signoff_slack(options.signoff, mode, corner, "setup") * 1000.0,
                                     signoff_slack(options.signoff, mode, corner, "hold") * 1000.0)
    results = []
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(time_one, options, mode, corner) for mode, corner in jobs]
        for future in futures:
            try:
                results.append(future.result())
            except Failure as problem:
                problems.append(str(problem))
    print(f"{'mode':10} {'corner':6} {'setup':>9} {'sign-off':>9} {'hold':>9} {'sign-off':>9}   (ps)")
    off = 0.0
    for mode, corner, setup, hold, messages in results:
        signed_setup, signed_hold = reference[(mode, corner)]
        print(f"{mode:10} {corner:6} {setup:9.1f} {signed_setup:9.1f} {hold:9.1f} {signed_hold:9.1f}")
        for message in messages[:5]:
            problems.append(f"{options.level}_{mode}_{corner}.sdc: {message}")
        for kind, ours, theirs in (("setup", setup, signed_setup), ("hold", hold, signed_hold)):
            off = max(off, abs(ours - theirs))
            if abs(ours - theirs) > options.tolerance:
                problems.append(f"{kind} {ours:.1f} ps in {mode} at {corner}, sign-off {theirs:.1f} ps")
    if problems:
        raise Failure("; ".join(problems))
    return (f"{options.level} from the hand-off views in {len(results)} sessions ({' '.join(options.modes)} at "
            f"{' '.join(options.corners)}), each with the SDC written at its corner: every SDC read without a warning, "
            f"worst setup and hold within {off:.2f} ps of sign-off's (tolerance {options.tolerance} ps)")


def parse_upf(path):
    # Tcl words of each command, enough for the flat UPF the hand-off carries
    with open(path) as stream:
        lines = stream.read().split("\n")
    commands = []
    pending = ""
    first = None
    for number, line in enumerate(lines, start=1):
        first = first or number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = (pending + line).strip()
        pending = ""
        number, first = first, None
        if not line or line.startswith("#"):
            continue
        words = []
        position = 0
        while position < len(line):
            if line[position].isspace():
                position += 1
            elif line[position] == "{":
                depth = 0
                for end in range(position, len(line)):
                    depth += {"{": 1, "}": -1}.get(line[end], 0)
                    if depth == 0:
                        break
                if depth:
                    raise Failure(f"{path}: unbalanced braces in '{line}'")
                words.append(line[position + 1:end].split())
                position = end + 1
            else:
                end = position
                while end < len(line) and not line[end].isspace():
                    end += 1
                words.append(line[position:end])
                position = end
        commands.append((number, words))
    if pending:
        raise Failure(f"{path}: the last line ends in a continuation")
    return commands


def options_of(words):
    found = {}
    index = 1
    while index < len(words):
        word = words[index]
        if isinstance(word, str) and word.startswith("-"):
            values = []
            index += 1
            while index < len(words) and not (isinstance(words[index], str) and words[index].startswith("-")):
                values.append(words[index])
                index += 1
            found.setdefault(word, []).extend(values)
        else:
            found.setdefault("", []).append(word)
            index += 1
    return found


def flat(values):
    result = []
    for value in values:
        result.extend(value if isinstance(value, list) else [value])
    return result


def netlist_forms(name):
    # Flattening joins the levels of a name with '/' (instances, in the flow's netlist)
    # or '.' (Yosys, and generate blocks everywhere), so every mix is tried.
    parts = [part for part in re.split(r"[/.]", name) if part]
    if not parts or len(parts) > 8:
        raise Failure(f"cannot read the name {name}")
    forms = [parts[0]]
    for part in parts[1:]:
        forms = [form + separator + part for form in forms for separator in ("/", ".")]
    return forms


def tcl_list(names):
    return " ".join("{" + name + "}" for name in names)


def check_upf(options):
    folder = options.folder
    upf = options.upf or os.path.join(folder, "wqf_top.upf")
    commands = parse_upf(upf)
    problems = []
    domains = {}
    supply_ports = set()
    supply_nets = set()
    connected = {}
    domain_supply = {}
    isolation = {}
    interface_cells = set()
    port_states = {}
    psts = {}
    for number, words in commands:
        name = words[0]
        where = f"line {number}"
        if name not in UPF_COMMANDS:
            problems.append(f"{where}: {name} is not among the commands this check reads")
            continue
        found = options_of(words)
        plain = flat(found.get("", []))
        try:
            if name == "create_power_domain":
                domains[plain[0]] = flat(found.get("-elements", []))
            elif name == "create_supply_port":
                supply_ports.add(plain[0])
            elif name == "create_supply_net":
                supply_nets.add(plain[0])
            elif name == "connect_supply_net":
                if plain[0] not in supply_nets:
                    problems.append(f"{where}: supply net {plain[0]} connected before it is created")
                for port in flat(found.get("-ports", [])):
                    if port not in supply_ports:
                        problems.append(f"{where}: supply port {port} is not created")
                    connected[port] = plain[0]
            elif name == "set_domain_supply_net":
                if plain[0] not in domains:
                    problems.append(f"{where}: domain {plain[0]} is not created")
                power = flat(found.get("-primary_power_net", []))
                ground = flat(found.get("-primary_ground_net", []))
                for net in power + ground:
                    if net not in supply_nets:
                        problems.append(f"{where}: supply net {net} is not created")
                domain_supply[plain[0]] = (power[0] if power else None, ground[0] if ground else None)
            elif name == "set_isolation":
                strategy = {key: flat(found.get(option, [])) for key, option in
                            (("domain", "-domain"), ("elements", "-elements"), ("signal", "-isolation_signal"),
                             ("sense", "-isolation_sense"), ("clamp", "-clamp_value"), ("applies", "-applies_to"))}
                if plain[0] in isolation:
                    problems.append(f"{where}: strategy {plain[0]} is defined twice")
                if strategy["domain"][0] not in domains:
                    problems.append(f"{where}: isolation of domain {strategy['domain'][0]}, which is not created")
                unknown = [option for option, values in found.items() if option and
                           (option not in ISOLATION_OPTIONS or not values)]
                if unknown or len(plain) != 1 or len(strategy["signal"]) != 1 \
                        or strategy["sense"] not in (["high"], ["low"]) or strategy["clamp"] not in (["0"], ["1"]) \
                        or strategy["applies"] != ["outputs"] or not strategy["elements"]:
                    problems.append(f"{where}: cannot read strategy {plain[0]}, which needs elements, one isolation "
                                    "signal, its sense (high or low), a clamp value of 0 or 1, -applies_to outputs "
                                    "and a value for each option")
                    continue
                isolation[plain[0]] = strategy
            elif name == "use_interface_cell":
                for strategy in flat(found.get("-strategy", [])):
                    if strategy not in isolation:
                        problems.append(f"{where}: strategy {strategy} is not defined")
                interface_cells.update(flat(found.get("-lib_cells", [])))
            elif name == "add_port_state":
                if plain[0] not in supply_ports:
                    problems.append(f"{where}: port state of {plain[0]}, which is not a supply port")
                port_states[plain[0]] = [state[0] for state in found.get("-state", []) if isinstance(state, list)]
            elif name == "create_pst":
                psts[plain[0]] = flat(found.get("-supplies", []))
            elif name == "add_pst_state":
                table = flat(found.get("-pst", []))[0]
                states = flat(found.get("-state", []))
                if table not in psts:
                    problems.append(f"{where}: table {table} is not created")
                elif len(states) != len(psts[table]):
                    problems.append(f"{where}: {len(states)} states for {len(psts[table])} supplies")
                else:
                    for supply, state in zip(psts[table], states):
                        if state not in port_states.get(supply, []):
                            problems.append(f"{where}: {supply} has no state {state}")
        except IndexError:
            problems.append(f"{where}: cannot read {name}, a name is missing")
    switched = sorted({element for domain, elements in domains.items() if "." not in elements
                       for element in elements})
    names = [element for elements in domains.values() for element in elements if element != "."]
    names += [word for strategy in isolation.values() for word in strategy["elements"] + strategy["signal"]]
    unreadable = sorted({name for name in names if not UPF_NAME.match(name)})
    if unreadable:
        raise Failure(f"{upf}: cannot read the names {' '.join(unreadable[:4])}")
    if not switched or not isolation:
        raise Failure(f"{upf}: no switched domain or no isolation strategy")

    # names and connections in a fresh OpenROAD session on the netlist
    os.makedirs(options.build, exist_ok=True)
    lines = link_lines("wqf_top", folder, "slow", options.seq)
    lines.append("""proc so_find {label name types forms} {
  set found {}
  set what none
  foreach type $types {
    foreach form $forms {
      switch $type {
        pin { set objects [get_pins -quiet $form] }
        instance { set objects [get_cells -quiet $form] }
        net { set objects [get_nets -quiet $form] }
      }
      foreach object $objects { lappend found [get_full_name $object]; set what $type }
    }
    if {$found ne ""} break
  }
  puts "HANDOFF_UPF\\t$label\\t$name\\t$what\\t[join [lsort -unique $found] \\t]"
}
# the net on a pin, empty when the pin is unconnected
proc so_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "NULL" ? "" : $net}]
}
proc so_trace {net} {
  global so_traced
  set first [get_full_name $net]
  if {[info exists so_traced($first)]} { return $so_traced($first) }
  set chain [list $first]
  while {[llength $chain] < 64} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} { lappend chain "[llength $drivers] drivers"; break }
    set cell [get_cells -of_objects $drivers]
    set ref [get_property $cell ref_name]
    lappend chain "$ref [get_full_name $cell]"
    if {![regexp {^(BUFx|HB|INVx)} $ref]} { break }
    set net [so_net [get_pins -of_objects $cell -filter "direction==input"]]
    if {$net eq ""} { lappend chain "open"; break }
    lappend chain [get_full_name $net]
  }
  set so_traced($first) $chain
  return $chain
}""")
    lines.append(f"set so_interface [list {tcl_list(sorted(interface_cells))}]")
    lines.append("""proc so_outputs {instance} {
  global so_interface
  foreach pin [get_pins -quiet -of_objects [get_cells $instance]] {
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name $pin]
    set net [so_net $pin]
    set loads {}
    if {$net ne ""} { set loads [get_pins -quiet -of_objects $net -filter "direction==input"] }
    puts "HANDOFF_UPF\\toutput\\t$name\\t$instance\\t[llength $loads]"
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      puts "HANDOFF_UPF\\tload\\t$name\\t$ref"
      if {[lsearch -exact $so_interface $ref] < 0} continue
      foreach enable [get_pins -of_objects $cell -filter "direction==input"] {
        if {$enable eq $load} continue
        set enable_net [so_net $enable]
        set chain [expr {$enable_net eq "" ? "open" : [join [so_trace $enable_net] \\t]}]
        puts "HANDOFF_UPF\\tenable\\t$name\\t$ref\\t[get_full_name $enable]\\t$chain"
      }
    }
  }
}""")
    for name in sorted({name for elements in domains.values() for name in elements if name != "."}):
        lines.append(f"so_find instance {{{name}}} instance [list {tcl_list(netlist_forms(name))}]")
    for name in sorted({element for strategy in isolation.values() for element in strategy["elements"]}):
        lines.append(f"so_find element {{{name}}} {{pin instance}} [list {tcl_list(netlist_forms(name))}]")
    for name in sorted({strategy["signal"][0] for strategy in isolation.values()}):
        lines.append(f"so_find signal {{{name}}} net [list {tcl_list(netlist_forms(name))}]")
    for name in sorted(interface_cells):
        lines.append(f"puts \"HANDOFF_UPF\\tcell\\t{name}\\t[llength [get_lib_cells -quiet */{name}]]\"")
    for name in switched:
        lines.append(f"foreach instance [get_cells -quiet [list {tcl_list(netlist_forms(name))}]] "
                     "{ so_outputs [get_full_name $instance] }")
    lines.append("puts HANDOFF_UPF_DONE")
    script = os.path.join(options.build, "upf.tcl")
    with open(script, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    status, log = openroad(script, os.path.join(options.build, "upf.log"), options.threads)
    if status != 0 or "HANDOFF_UPF_DONE" not in log:
        raise Failure(f"openroad exit {status} before the end, see {options.build}/upf.log: " + " ".join(log[-3:]))

    resolved = {}
    outputs = {}
    loads = {}
    enables = {}
    for line in log:
        if not line.startswith("HANDOFF_UPF\t"):
            continue
        fields = line.split("\t")[1:]
        kind = fields[0]
        if kind in ("instance", "element", "signal"):
            resolved[(kind, fields[1])] = (fields[2], [name for name in fields[3:] if name])
        elif kind == "cell":
            if fields[2] == "0":
                problems.append(f"interface cell {fields[1]} is not in the libraries")
        elif kind == "output":
            outputs[fields[1]] = (fields[2], int(fields[3]))
        elif kind == "load":
            loads.setdefault(fields[1], []).append(fields[2])
        elif kind == "enable":
            enables.setdefault(fields[1], []).append((fields[2], fields[3], fields[4:]))
        else:
            raise Failure(f"cannot read the line '{line}' of {options.build}/upf.log")
    for (kind, name), (what, found) in sorted(resolved.items()):
        noun = "isolation signal" if kind == "signal" else kind
        if not found:
            problems.append(f"{noun} {name} is not in the design")
        elif len(found) > 1:
            problems.append(f"{noun} {name} matches {len(found)} objects: {' '.join(found[:3])}")
    if not outputs:
        problems.append(f"no output of the switched instances {' '.join(switched)} in the design")

    # every switched output with a load is covered by exactly one strategy
    covered = {}
    for strategy_name, strategy in isolation.items():
        for element in strategy["elements"]:
            what, found = resolved.get(("element", element), ("none", []))
            if len(found) != 1:
                continue
            if what == "pin":
                if found[0] not in outputs:
                    problems.append(f"{strategy_name}: element {element} is not an output of a switched instance")
                    continue
                if not outputs[found[0]][1]:
                    problems.append(f"{strategy_name}: element {element} loads nothing, so it has no isolation cell")
                covered.setdefault(found[0], []).append(strategy_name)
            else:
                pins = [pin for pin, (instance, _) in outputs.items() if instance == found[0]]
                if not pins:
                    problems.append(f"{strategy_name}: element {element} is not a switched instance")
                for pin in pins:
                    covered.setdefault(pin, []).append(strategy_name)
    used = sorted(pin for pin, (_, count) in outputs.items() if count)
    open_pins = sorted(pin for pin, (_, count) in outputs.items() if not count)
    uncovered = [pin for pin in used if pin not in covered]
    if uncovered:
        problems.append(f"{len(uncovered)} switched outputs are in no strategy, for example {' '.join(uncovered[:3])}")
    twice = [pin for pin in used if len(covered.get(pin, [])) > 1]
    if twice:
        problems.append(f"{len(twice)} switched outputs are in more than one strategy, for example {twice[0]} in "
                        + " ".join(covered[twice[0]]))

    # a cell other than the clamp on a switched output sits in the always-on domain with a floating input
    others = {}
    for pin in used:
        for cell in set(loads.get(pin, [])) - interface_cells:
            others.setdefault(cell, set()).add(pin)
    if others:
        count = len({pin for pins in others.values() for pin in pins})
        problems.append(f"{count} switched outputs load other cells than {' '.join(sorted(interface_cells))}: "
                        + ", ".join(f"{cell} on {len(pins)} (for example {sorted(pins)[0]})"
                                    for cell, pins in sorted(others.items(), key=lambda item: -len(item[1]))))
    bare = [pin for pin in used if pin not in enables]
    if bare:
        problems.append(f"{len(bare)} switched outputs reach no isolation cell, for example {bare[0]}")

    # each strategy's signal drives the enable of every isolation cell on its outputs
    cells = 0
    buffered = 0
    wrong = {}
    for pin in used:
        for strategy_name in covered.get(pin, [])[:1]:
            strategy = isolation[strategy_name]
            signal = strategy["signal"][0]
            targets = set(resolved.get(("signal", signal), ("none", []))[1])
            for ref, enable, chain in enables.get(pin, []):
                cells += 1
                function = [entry for entry in ISOLATION_FUNCTIONS if entry[0].match(ref)]
                if not function:
                    wrong.setdefault(strategy_name, []).append(f"{ref} at {enable} is neither an AND2 nor an OR2")
                    continue
                _, clamp, active = function[0]
                nets = chain[0::2]
                steps = chain[1::2]
                reached = [index for index, net in enumerate(nets) if net in targets]
                if not reached:
                    route = " from ".join(f"{nets[index]} ({steps[index]})" if index < len(steps) else nets[index]
                                          for index in range(len(nets)))
                    wrong.setdefault(strategy_name, []).append(f"{enable} of {pin} comes from {route}, not {signal}")
                    continue
                path = steps[:reached[0]]
                inverters = sum(1 for step in path if step.startswith("INVx"))
                if path:
                    buffered += 1
                level = active if inverters % 2 == 0 else {"low": "high", "high": "low"}[active]
                if strategy["sense"][0] != level or strategy["clamp"][0] != clamp:
                    wrong.setdefault(strategy_name, []).append(
                        f"{enable} of {pin} isolates with {signal} {level} through {inverters} inverters and clamps "
                        f"to {clamp}, the strategy says sense {strategy['sense'][0]}, clamp {strategy['clamp'][0]}")
    for strategy_name, messages in sorted(wrong.items()):
        problems.append(f"{strategy_name}: {len(messages)} isolation cells are not enabled by its signal as it "
                        f"says: {messages[0]}")

    # supplies against the netlist with supply pins
    pg = os.path.join(folder, "wqf_top.pg.v")
    if options.rtl:
        supplies_note = "supplies not checked, since the netlist has no supply pins (--rtl)"
    else:
        supplies_note = f"supplies of the switched instances as their domains in {os.path.basename(pg)}"
        ports = netlist_ports(pg, "wqf_top")
        for port in supply_ports:
            if port not in ports:
                problems.append(f"supply port {port} is not a port of {os.path.basename(pg)}")
        with open(pg) as stream:
            text = stream.read()
        for domain, (power, ground) in domain_supply.items():
            for element in domains.get(domain, []):
                if element == ".":
                    continue
                match = re.search(r"^\s*\S+\s+\\?" + re.escape(element) + r"\s*\((.*?)\);", text, flags=re.M | re.S)
                if not match:
                    problems.append(f"instance {element} is not in {os.path.basename(pg)}")
                    continue
                pins = dict(re.findall(r"\.(\w+)\(\s*\\?([\w\[\]]+)\s*\)", match.group(1)))
                supplies = {pin: net for pin, net in pins.items() if net in supply_nets | supply_ports}
                if sorted(set(supplies.values())) != sorted({power, ground}):
                    problems.append(f"{element} is on {' '.join(sorted(set(supplies.values()))) or 'no supply'}, "
                                    f"its domain {domain} on {power} and {ground}")
    if problems:
        raise Failure(f"{upf}: " + "; ".join(problems[:8]) + (f"; and {len(problems) - 8} more" if len(problems) > 8 else ""))
    return (f"{len(commands)} commands: {len(domains)} domains, {len(supply_nets)} supply nets, "
            f"{sum(len(states) for states in port_states.values())} port states, {len(isolation)} isolation strategies; "
            f"every name found in the netlist; {len(used)} switched outputs each in "
            f"exactly one strategy and loading only the {len(interface_cells)} interface cells, "
            f"{len(open_pins)} left open; "
            f"each strategy's signal drives the enables of its {cells} isolation cells with its sense and clamp "
            f"value ({buffered} through buffers or inverters); {supplies_note}")


parser = argparse.ArgumentParser(description="read-back checks of the hand-off views")
commands = parser.add_subparsers(dest="command", required=True)
manifest = commands.add_parser("manifest")
manifest.add_argument("--folder", required=True)
gds = commands.add_parser("gds")
gds.add_argument("--gds", required=True)
gds.add_argument("--top", required=True)
gds.add_argument("--lef")
gds.add_argument("--layers", nargs="+", default=[])
gds.add_argument("--absent", nargs="*", default=[])
gds.add_argument("--children", nargs="*", default=[], help="cell=instances")
gds.add_argument("--empty", nargs="*", default=[], help="patterns of cells whose layout is not delivered")
lef = commands.add_parser("lef")
lef.add_argument("--lef", required=True)
lef.add_argument("--macro", required=True)
lef.add_argument("--netlist", required=True)
lef.add_argument("--supplies", nargs="+", required=True)
lef.add_argument("--obstructions", nargs="+", required=True)
lef.add_argument("--gds", help="GDS whose boundary gives the die polygon")
liberty = commands.add_parser("liberty")
liberty.add_argument("--cell", required=True)
liberty.add_argument("--lib", action="append", required=True, help="corner=file")
liberty.add_argument("--netlist", required=True)
upf = commands.add_parser("upf")
upf.add_argument("--folder", required=True)
upf.add_argument("--upf", help="power intent to check, by default the folder's wqf_top.upf")
upf.add_argument("--rtl", action="store_true",
                 help="the folder holds a netlist of the RTL or of synthesis, without supply pins")
upf.add_argument("--build", required=True)
upf.add_argument("--seq", required=True, help="folder of the sequential Liberty copies")
upf.add_argument("--threads", type=int, default=1)
timing = commands.add_parser("timing")
timing.add_argument("--folder", required=True)
timing.add_argument("--level", required=True, choices=sorted(MACROS))
timing.add_argument("--signoff", required=True, help="that level's sign-off folder")
timing.add_argument("--modes", nargs="+", required=True)
timing.add_argument("--corners", nargs="+", required=True)
timing.add_argument("--tolerance", type=float, required=True, help="ps, at every corner")
timing.add_argument("--seq", required=True, help="folder of the sequential Liberty copies")
timing.add_argument("--jobs", type=int, default=2)
timing.add_argument("--threads", type=int, default=1)
timing.add_argument("--build", required=True)
options = parser.parse_args()
for key in ("folder", "build", "seq", "signoff"):
    if getattr(options, key, None):
        setattr(options, key, os.path.abspath(getattr(options, key)))

checks = {"manifest": check_manifest, "gds": check_gds, "lef": check_lef, "liberty": check_liberty,
          "upf": check_upf, "timing": check_timing}
try:
    print(f"PASS handoff_{options.command}: {checks[options.command](options)}")
except (Failure, OSError, ValueError, KeyError, json.JSONDecodeError) as problem:
    print(f"FAIL handoff_{options.command}: {problem}")
    sys.exit(1)
