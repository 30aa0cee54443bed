#!/usr/bin/env python3
"""Routes a few nets of a routed DEF with every other wire held: turns the other nets' wiring into special wiring (hold), and writes the new wiring of the named nets as a route patch (patch)."""

import argparse
import os
import re
import shutil
import sys
import tempfile

SECTION = re.compile(r"^\s*(NETS|SPECIALNETS)\s+(\d+)\s*;\s*$")
END_SECTION = re.compile(r"^\s*END\s+(NETS|SPECIALNETS|VIAS|NONDEFAULTRULES)\s*$")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL")


class DefError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold = commands.add_parser("hold", help="unroute the named nets, make every other routed net special")
    hold.add_argument("--in", dest="source", required=True, help="routed DEF")
    hold.add_argument("--nets", required=True, help="nets to route again, one a line")
    hold.add_argument("--lef", action="append", required=True, help="LEF with the routing layers' widths")
    hold.add_argument("--out", required=True)
    patch = commands.add_parser("patch", help="write the named nets' wiring as a route patch")
    patch.add_argument("--in", dest="source", required=True, help="DEF of the scratch route")
    patch.add_argument("--nets", required=True)
    patch.add_argument("--out", required=True)
    return parser.parse_args()


def net_key(name):
    return name.replace("\\", "")


def read_names(path):
    names = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
    if not names:
        raise DefError(f"{path} names no net")
    return names


# LEF

def lef_tokens(path):
    with open(path) as stream:
        for line in stream:
            for token in re.findall(r'"[^"]*"|#.*|[^\s"]+', line):
                if token.startswith("#"):
                    break
                yield token


def lef_statements(tokens, name):
    """Statements of a block up to END name, each a token list."""
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif not statement and token == "END":
            closing = next(tokens, None)
            if closing != name:
                raise DefError(f"LEF block {name} closed by END {closing}")
            return
        else:
            statement.append(token)
    raise DefError(f"LEF block {name} has no END")


def read_lefs(paths):
    widths = {}
    vias = set()
    for path in paths:
        tokens = lef_tokens(path)
        for token in tokens:
            if token in ("PROPERTYDEFINITIONS", "UNITS"):
                for _ in lef_statements(tokens, token):
                    pass
            elif token == "MACRO":
                skip_macro(tokens, next(tokens))
            elif token == "NONDEFAULTRULE":
                raise DefError(f"{path}: NONDEFAULTRULE in a LEF is not handled")
            elif token in ("LAYER", "VIA", "VIARULE", "SITE"):
                name = next(tokens)
                if token == "VIA":
                    vias.add(name)
                layer_type = None
                width = None
                for statement in lef_statements(tokens, name):
                    if statement[:1] == ["TYPE"]:
                        layer_type = statement[1]
                    elif statement[:1] == ["WIDTH"] and len(statement) == 2:
                        width = float(statement[1])
                if token == "LAYER" and layer_type == "ROUTING":
                    if width is None:
                        raise DefError(f"{path}: routing layer {name} has no WIDTH")
                    if name in widths and widths[name] != width:
                        raise DefError(f"{path}: layer {name} has width {width}, {widths[name]} elsewhere")
                    widths[name] = width
    if not widths:
        raise DefError(f"no routing layer in {' '.join(paths)}")
    return widths, vias


def skip_macro(tokens, name):
    previous = None
    for token in tokens:
        if previous == "END" and token == name:
            return
        previous = token
    raise DefError(f"LEF macro {name} has no END")


# DEF statements

def statements(stream, section):
    """Yields the token lists of one section's statements, up to its END line."""
    tokens = []
    for line in stream:
        if not tokens and END_SECTION.match(line):
            if END_SECTION.match(line).group(1) != section:
                raise DefError(f"{line.strip()} inside {section}")
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
        elif tokens and tokens[-1].endswith(";"):
            raise DefError(f"a statement in {section} ends in '{tokens[-1]}' without a space before the semicolon")
    raise DefError(f"{section} has no END")


def parse_net(tokens):
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"not a net: {' '.join(tokens[:8])}")
    name = tokens[1]
    position = 2
    connections = []
    while position < len(tokens) - 1 and tokens[position] != "+":
        if tokens[position] != "(":
            raise DefError(f"net {name}: '{tokens[position]}' where a connection should be")
        if ")" not in tokens[position:]:
            raise DefError(f"net {name}: a connection without ')'")
        closing = tokens.index(")", position)
        connections.append(tokens[position:closing + 1])
        position = closing + 1
    options = []
    wiring = []
    rule = None
    while position < len(tokens) - 1:
        if tokens[position] != "+":
            raise DefError(f"net {name}: '{tokens[position]}' where an option should be")
        key = tokens[position + 1]
        end = position + 2
        while end < len(tokens) - 1 and tokens[end] != "+":
            end += 1
        if key in WIRING:
            if key not in ("ROUTED", "FIXED"):
                raise DefError(f"net {name}: {key} wiring is not handled")
            wiring.append((key, tokens[position + 2:end]))
        elif key == "NONDEFAULTRULE" and end == position + 3:
            rule = tokens[position + 2]
        elif key in NET_OPTIONS and end == position + 3:
            options.append(tokens[position:end])
        else:
            raise DefError(f"net {name}: option + {key} is not handled")
        position = end
    return name, connections, options, rule, wiring


def paths(name, tokens):
    """Splits one wiring statement into paths: (layer, taper, points, via, rect)."""
    position = 0
    while position < len(tokens):
        layer = tokens[position]
        position += 1
        taper = False
        if position < len(tokens) and tokens[position] == "TAPER":
            taper = True
            position += 1
        points = []
        via = None
        rect = None
        x = y = None
        while position < len(tokens) and tokens[position] != "NEW":
            token = tokens[position]
            if via is not None or rect is not None:
                raise DefError(f"net {name}: '{token}' after a via or patch in one path is not handled")
            if token == "(":
                closing = position + 1
                while closing < len(tokens) and tokens[closing] != ")":
                    closing += 1
                values = tokens[position + 1:closing]
                if len(values) not in (2, 3) or closing == len(tokens):
                    raise DefError(f"net {name}: point ( {' '.join(values)} ) is not handled")
                if values[0] == "*" and x is None or values[1] == "*" and y is None:
                    raise DefError(f"net {name}: a path starts with '*'")
                x = x if values[0] == "*" else integer(name, values[0])
                y = y if values[1] == "*" else integer(name, values[1])
                extension = integer(name, values[2]) if len(values) == 3 else None
                points.append((x, y, extension, values[:2]))
                position = closing + 1
            elif token == "RECT":
                box = tokens[position + 1:position + 7]
                if len(box) != 6 or box[0] != "(" or box[5] != ")" or not points:
                    raise DefError(f"net {name}: RECT {' '.join(box)} is not handled")
                rect = [integer(name, value) for value in box[1:5]]
                position += 7
            elif re.match(r"^[A-Za-z_]", token) and token not in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE", "TAPER") and points:
                via = token
                position += 1
            else:
                raise DefError(f"net {name}: '{token}' in {layer} wiring is not handled")
        if not points:
            raise DefError(f"net {name}: {layer} path without a point")
        yield layer, taper, points, via, rect
        if position < len(tokens):
            position += 1
            if position == len(tokens):
                raise DefError(f"net {name}: NEW at the end of the wiring")


def integer(name, value):
    if not re.match(r"^-?\d+$", value):
        raise DefError(f"net {name}: '{value}' is not a coordinate")
    return int(value)


def write_net(output, head, lines):
    output.write(f"    - {' '.join(head)}\n")
    for line in lines:
        output.write(f"      {line}\n")
    output.write("      ;\n")


def connection_lines(connections):
    lines = []
    for start in range(0, len(connections), 8):
        lines.append(" ".join(" ".join(item) for item in connections[start:start + 8]))
    return lines


# hold

def held_wiring(name, wiring, rule, rule_widths, layer_widths, vias):
    lines = []
    for status, tokens in wiring:
        joined = False
        for layer, taper, points, via, rect in paths(name, tokens):
            if layer not in layer_widths:
                raise DefError(f"net {name}: {layer} is not a routing layer of the LEF")
            width = layer_widths[layer]
            if rule is not None and not taper:
                if layer not in rule_widths:
                    raise DefError(f"net {name}: rule {rule} gives no width on {layer}")
                width = rule_widths[layer]
            if width % 2:
                raise DefError(f"net {name}: width {width} on {layer} is odd, so its default extension is not whole")

            # special wiring has no default extension, so every end gets its value
            wires = []
            for first, second in zip(points, points[1:]):
                if first[0] != second[0] and first[1] != second[1]:
                    raise DefError(f"net {name}: diagonal {layer} segment is not handled")
                if first[:2] == second[:2]:
                    raise DefError(f"net {name}: zero-length {layer} segment at ( {first[0]} {first[1]} ) is not handled")
                ends = [f"( {x} {y} {width // 2 if extension is None else extension} )"
                        for x, y, extension, _ in (first, second)]
                wires.append(f"{layer} {width} {ends[0]} {ends[1]}")
            x, y = points[-1][:2]
            if via is not None:
                if via not in vias:
                    raise DefError(f"net {name}: via {via} is neither in the LEF nor in VIAS")
                wires.append(f"{layer} 0 ( {x} {y} ) {via}")
            for text in wires:
                lines.append(f"NEW {text}" if joined else f"+ {status} {text}")
                joined = True

            # a patch is relative to the path's last point
            if rect is not None:
                lines.append(f"+ {status} + RECT {layer} ( {x + rect[0]} {y + rect[1]} ) ( {x + rect[2]} {y + rect[3]} )")
                joined = False
    return lines


def read_header(stream):
    """DEF units, via names and non-default rule widths, read up to the NETS section."""
    dbu = None
    vias = set()
    rules = {}
    for line in stream:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = int(words[3])
        elif words[:1] == ["VIAS"]:
            for tokens in statements(stream, "VIAS"):
                vias.add(tokens[1])
        elif words[:1] == ["NONDEFAULTRULES"]:
            for tokens in statements(stream, "NONDEFAULTRULES"):
                widths = rules.setdefault(tokens[1], {})
                for position, token in enumerate(tokens):
                    if token == "LAYER" and tokens[position + 2] == "WIDTH":
                        widths[tokens[position + 1]] = int(tokens[position + 3])
        elif words[:1] == ["NETS"] and SECTION.match(line):
            if dbu is None:
                raise DefError("no UNITS DISTANCE MICRONS ahead of NETS")
            return dbu, vias, rules
    raise DefError("no NETS section")


def hold(options):
    names = read_names(options.nets)
    wanted = {net_key(name) for name in names}
    lef_widths, lef_vias = read_lefs(options.lef)
    held = unrouted = cleared = other = 0
    found = set()
    work = tempfile.mkdtemp(prefix="route_held.", dir=os.path.dirname(os.path.abspath(options.out)))
    try:
        special_path = os.path.join(work, "special")
        regular_path = os.path.join(work, "regular")
        with open(options.source) as stream, open(special_path, "w") as special, open(regular_path, "w") as regular:
            dbu, def_vias, rules = read_header(stream)
            dbu_widths = {}
            for layer, width in lef_widths.items():
                value = width * dbu
                if abs(value - round(value)) > 1e-6:
                    raise DefError(f"width {width} um of {layer} is not whole in DEF units")
                dbu_widths[layer] = round(value)
            known_vias = def_vias | lef_vias
            for tokens in statements(stream, "NETS"):
                name, connections, net_options, rule, wiring = parse_net(tokens)
                head = [name] + connection_lines(connections)[:1]
                rest = connection_lines(connections)[1:]
                option_lines = [" ".join(option) for option in net_options]
                if net_key(name) in wanted:
                    found.add(net_key(name))
                    cleared += bool(wiring)
                    if rule is not None:
                        option_lines.append(f"+ NONDEFAULTRULE {rule}")
                    write_net(regular, head, rest + option_lines)
                    continue
                if not wiring:
                    unrouted += 1
                    if len(connections) > 1:
                        other += 1
                    if rule is not None:
                        option_lines.append(f"+ NONDEFAULTRULE {rule}")
                    write_net(regular, head, rest + option_lines)
                    continue
                if rule is not None and rule not in rules:
                    raise DefError(f"net {name}: rule {rule} is not in NONDEFAULTRULES")
                lines = held_wiring(name, wiring, rule, rules.get(rule, {}), dbu_widths, known_vias)
                write_net(special, head, rest + option_lines + lines)
                held += 1
        missing = [name for name in names if net_key(name) not in found]
        if missing:
            raise DefError(f"not in {options.source}: {' '.join(missing)}")
        copy_held(options, special_path, regular_path, held, len(found) + unrouted)
    finally:
        shutil.rmtree(work)
    print(f"route_held.py: {held} nets held as special wiring, {len(found)} to route ({cleared} of them had wiring), "
          f"{unrouted} other nets without wiring ({other} of them with more than one pin)")
    if other:
        print(f"route_held.py: warning: the router will also route {other} nets that had no wiring")


def copy_held(options, special_path, regular_path, held, regular):
    section = None
    wrote_special = False
    with open(options.source) as stream, open(options.out, "w") as output:
        for line in stream:
            match = SECTION.match(line)
            if section is None and match:
                section = match.group(1)
                if section == "SPECIALNETS":
                    output.write(f"SPECIALNETS {int(match.group(2)) + held} ;\n")
                    continue
                if not wrote_special:
                    output.write(f"SPECIALNETS {held} ;\n")
                    append(output, special_path)
                    output.write("END SPECIALNETS\n")
                    wrote_special = True
                output.write(f"NETS {regular} ;\n")
                append(output, regular_path)
                continue
            end = END_SECTION.match(line)
            if section is not None and end and end.group(1) == section:
                if section == "SPECIALNETS":
                    append(output, special_path)
                    wrote_special = True
                section = None
            if section != "NETS":
                output.write(line)


def append(output, path):
    with open(path) as stream:
        shutil.copyfileobj(stream, output)


# patch

def patch(options):
    names = read_names(options.nets)
    wanted = {net_key(name): name for name in names}
    blocks = {}
    with open(options.source) as stream:
        _, def_vias, _ = read_header(stream)
        for tokens in statements(stream, "NETS"):
            if tokens[0] != "-" or net_key(tokens[1]) not in wanted:
                continue
            name, _, _, rule, wiring = parse_net(tokens)
            if rule is not None:
                raise DefError(f"net {name}: rule {rule}, which a route patch does not carry")
            if not wiring:
                raise DefError(f"net {name} has no wiring in {options.source}")
            lines = []
            for status, wiring_tokens in wiring:
                for layer, taper, points, via, rect in paths(name, wiring_tokens):
                    if taper:
                        raise DefError(f"net {name}: TAPER, which a route patch does not carry")
                    text = [layer]
                    for _, _, extension, written in points:
                        text.append(f"( {written[0]} {written[1]}{'' if extension is None else f' {extension}'} )")
                    if via is not None:
                        if via in def_vias:
                            raise DefError(f"net {name}: via {via} is a DEF via, not a technology via")
                        text.append(via)
                    if rect is not None:
                        text.append(f"RECT ( {rect[0]} {rect[1]} {rect[2]} {rect[3]} )")
                    lines.append(" ".join(text))
            blocks[net_key(name)] = (name, lines)
    missing = [name for key, name in wanted.items() if key not in blocks]
    if missing:
        raise DefError(f"not in the NETS of {options.source}: {' '.join(missing)}")
    with open(options.out, "w") as output:
        output.write(f"# wiring of {len(blocks)} nets from {os.path.basename(options.source)}\n")
        for key in wanted:
            name, lines = blocks[key]
            output.write(f"net {name}\n")
            for line in lines:
                output.write(line + "\n")
            output.write("end\n")
    print(f"route_held.py: {options.out}: " + ", ".join(f"{name} {len(lines)} paths" for name, lines in blocks.values()))


def main():
    options = arguments()
    try:
        if options.command == "hold":
            hold(options)
        else:
            patch(options)
    except (DefError, OSError, StopIteration) as error:
        print(f"route_held.py: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
