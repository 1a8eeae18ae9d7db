#!/usr/bin/env python3
import argparse
import re
import sys

# Default wire widths of the ASAP7 technology LEF in DEF units (1000 per um).
# The clock trees' non-default rules double the spacing and keep these widths.
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"
SEGMENT = re.compile(rf"^(M\d)(\s+TAPER)?\s+{POINT}\s+{POINT}$")
VIA = re.compile(rf"^(M\d)(\s+TAPER)?\s+{POINT}\s+(\S+)$")
PATCH = re.compile(rf"^(M\d)(\s+TAPER)?\s+{POINT}\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$")


class Unreadable(Exception):
    pass


def sections(text):
    """(start, end, statements) of the NETS section, each statement without its semicolon."""
    header = re.search(r"^NETS (\d+) ;$", text, re.MULTILINE)
    end = re.compile(r"^END NETS$", re.MULTILINE).search(text, header.end()) if header else None
    if not header or not end:
        raise Unreadable("no NETS section")
    statements = [part.strip() for part in text[header.end():end.start()].split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(header[1]):
        raise Unreadable(f"NETS declares {header[1]} nets and holds {len(statements)}")
    return header.start(), end.end(), statements


def net_name(statement):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"not a net: {statement[:80]}")
    return words[1]


def technology(path, units):
    """LEF spacing of every routing layer and the metal boxes of every fixed via, in DEF units."""
    text = re.sub(r'"[^"]*"|#[^\n]*', "", open(path).read())
    spacings = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.MULTILINE):
            continue
        # M8 and M9 give their spacing in a table only.
        spacing = (re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.MULTILINE)
                   or re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+[\d.]+\s+([\d.]+)", body))
        if not spacing:
            raise Unreadable(f"{path}: layer {name} has no readable spacing")
        spacings[name] = round(float(spacing[1]) * units)
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n;]*\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        boxes = []
        for layer, rectangles in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", body):
            for values in re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?([^;]*);", rectangles):
                box = [round(float(value) * units) for value in values.split()]
                if layer in spacings and len(box) == 4:
                    boxes.append((layer, box))
        vias[name] = boxes
    return spacings, vias


def rule_growth(text, spacings):
    """{rule: {layer: (width, extension, growth)}} from NONDEFAULTRULES, the growth being the rule's spacing over the LEF's."""
    section = re.search(r"^NONDEFAULTRULES \d+ ;$(.*?)^END NONDEFAULTRULES$", text, re.MULTILINE | re.DOTALL)
    rules = {}
    for body in section[1].split(";") if section else []:
        name = re.search(r"^\s*-\s+(\S+)", body)
        if not name:
            continue
        layers = {}
        for layer, width, spacing, extension in re.findall(
                r"\+ LAYER (\S+) WIDTH (\d+)(?: DIAGWIDTH \d+)?(?: SPACING (\d+))?(?: WIREEXT (\d+))?", body):
            if layer in spacings:
                growth = max(0, int(spacing) - spacings[layer]) if spacing else 0
                layers[layer] = (int(width), int(extension) if extension else int(width) // 2, growth)
        rules[name[1]] = layers
    return rules


def special_wiring(statement, rule=None, vias=None):
    """The net as a special net with the same pins and use, and its wires as fixed shapes, grown where a rule is given."""
    name = net_name(statement)
    if "+ ROUTED" not in statement:
        return re.sub(r"\+ NONDEFAULTRULE \S+", "", statement).strip()
    head, wiring = statement.split("+ ROUTED", 1)
    pins = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).strip()
    paths, rectangles = [], []
    for element in re.split(r"\bNEW\b", wiring):
        element = " ".join(element.split())
        if match := SEGMENT.match(element):
            layer, taper, x1, y1, ext1, x2, y2, ext2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            width, half, growth = WIDTHS[layer], WIDTHS[layer] // 2, 0
            if rule and not taper and layer in rule:
                width, half, growth = rule[layer]
            first = f"( {x1} {y1} {(int(ext1) if ext1 is not None else half) + growth} )"
            second = f"( {x2} {y2} {(int(ext2) if ext2 is not None else half) + growth} )"
            paths.append(f"{layer} {width + 2 * growth} {first} {second}")
        elif match := PATCH.match(element):
            layer, taper, x, y, _, left, bottom, right, top = match.groups()
            x, y = int(x), int(y)
            growth = rule[layer][2] if rule and not taper and layer in rule else 0
            rectangles.append(f"+ RECT {layer} ( {x + int(left) - growth} {y + int(bottom) - growth} ) "
                              f"( {x + int(right) + growth} {y + int(top) + growth} )")
        elif (match := VIA.match(element)) and match[6] != "RECT":
            layer, taper, x, y, _, via = match.groups()
            paths.append(f"{layer} 0 ( {x} {y} ) {via}")
            if rule and not taper:
                if via not in vias:
                    raise Unreadable(f"net {name}: via {via} is not a fixed via of the LEF")
                x, y = int(x), int(y)
                for via_layer, (left, bottom, right, top) in vias[via]:
                    growth = rule[via_layer][2] if via_layer in rule else 0
                    if growth:
                        rectangles.append(f"+ RECT {via_layer} ( {x + left - growth} {y + bottom - growth} ) "
                                          f"( {x + right + growth} {y + top + growth} )")
        else:
            raise Unreadable(f"net {name}: unreadable wire element '{element}'")
    lines = [pins]
    if paths:
        lines.append("      + ROUTED " + "\n      NEW ".join(paths))
    lines += [f"      {rectangle}" for rectangle in rectangles]
    return "\n".join(lines)


def element_boxes(statement, layers):
    """A box around each element of a net's wires on the given layers, with half the M1 and M2 width."""
    boxes = []
    for element in re.split(r"\bNEW\b", statement.split("+ ROUTED", 1)[1]):
        if element.split()[0] not in layers:
            continue
        last, xs, ys = None, [], []
        for x, y, _ in re.findall(POINT, element):
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            xs.append(last[0])
            ys.append(last[1])
        if xs:
            boxes.append((min(xs) - 9, min(ys) - 9, max(xs) + 9, max(ys) + 9))
    return boxes


def hold(arguments):
    text = open(arguments.placed).read()
    start, end, statements = sections(text)
    routed = {line.strip() for line in open(arguments.nets) if line.strip()}
    if len(routed & {net_name(statement) for statement in statements}) != len(routed):
        raise Unreadable(f"some of the nets to route are not in {arguments.placed}")

    # A resized cell brings new pin and blockage shapes on M1 and M2, which
    # the router never checks against held wires. Every net with a wire or a
    # via on M1 or M2 over such a cell is therefore routed again too. A clock
    # wire there stops the round.
    crossing = 0
    if arguments.cells:
        cells = [tuple(int(value) for value in line.split()[1:5]) for line in open(arguments.cells) if line.strip()]
        for statement in statements:
            name = net_name(statement)
            if name in routed or "+ ROUTED" not in statement:
                continue
            if any(x1 < cell[2] and cell[0] < x2 and y1 < cell[3] and cell[1] < y2
                   for x1, y1, x2, y2 in element_boxes(statement, {"M1", "M2"}) for cell in cells):
                if "+ USE CLOCK" in statement:
                    raise Unreadable(f"clock net {name} has a wire over a resized cell")
                routed.add(name)
                crossing += 1
    free = [statement for statement in statements if net_name(statement) in routed]
    held = [statement for statement in statements if net_name(statement) not in routed]
    if any("+ USE CLOCK" in statement for statement in free):
        raise Unreadable("a clock net is among the nets to route")
    # A net rerouted after a violation comes in with its wires, which go.
    free = [statement.split("+ ROUTED", 1)[0].strip() for statement in free]

    # HELD NETS WITH A RULE
    # Special nets carry no non-default rule, so the router would keep only the
    # LEF's spacing to a held clock wire. Each such wire is held grown instead.
    # Note that a grown wire on M4 to M7 counts as wide metal, which the LEF
    # spaces at 72 nm, so new wires stay 96 nm (M4, M5) or 104 nm (M6, M7)
    # from the clock wire where the rule asks 48 or 64 nm.
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.MULTILINE)
    if not units:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    spacings, vias = technology(arguments.lef, int(units[1]))
    rules = rule_growth(text, spacings)
    special, grown = "", 0
    for statement in held:
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        if rule and rule[1] not in rules:
            raise Unreadable(f"net {net_name(statement)}: rule {rule[1]} is not in NONDEFAULTRULES")
        rule = rules[rule[1]] if rule and any(growth for _, _, growth in rules[rule[1]].values()) else None
        grown += rule is not None and "+ ROUTED" in statement
        special += f"    {special_wiring(statement, rule, vias)} ;\n"

    nets = f"NETS {len(free)} ;\n" + "".join(f"    {statement} ;\n" for statement in free) + "END NETS"
    text = text[:start] + nets + text[end:]
    header = re.search(r"^SPECIALNETS (\d+) ;$", text, re.MULTILINE)
    if not header:
        raise Unreadable("no SPECIALNETS section")
    text = (text[:header.start()] + f"SPECIALNETS {int(header[1]) + len(held)} ;\n" + special
            + text[header.end() + 1:])
    open(arguments.scratch, "w").write(text)

    # The guide file spells names without the DEF's escapes.
    wanted = {name.replace("\\", "") for name in routed}
    guides = [guide for guide in open(arguments.guides).read().split(")\n") if guide.strip()]
    kept = [guide for guide in guides if guide.split()[0].replace("\\", "") in wanted]
    if len(kept) != len(wanted):
        raise Unreadable(f"{len(kept)} guides for {len(wanted)} nets to route")
    open(arguments.scratch_guides, "w").write("".join(f"{guide})\n" for guide in kept))
    open(arguments.routed_list, "w").write("".join(f"{name}\n" for name in sorted(routed)))
    print(f"{len(held)} nets held as special nets, {grown} of them grown to their rule's spacing, "
          f"{len(free)} nets left to the router, {crossing} of them for a wire over a resized cell")


def markers(path):
    """{(type, nets)} of the checker's markers between two or more nets."""
    found = set()
    text = open(path).read()
    for kind, sources in re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n", text):
        nets = tuple(sorted(set(re.findall(r"net:(\S+)", sources))))
        if len(nets) > 1:
            found.add((kind.strip(), nets))
    if text.strip() and not re.search(r"violation type:", text):
        raise Unreadable(f"{path} holds no readable marker")
    return found


def violations(arguments):
    text = open(arguments.placed).read()
    _, _, statements = sections(text)
    clocks = {net_name(statement) for statement in statements if "+ USE CLOCK" in statement}
    new = markers(arguments.round_report) - markers(arguments.base_report)
    nets = set()
    for kind, pair in sorted(new):
        movable = [name for name in pair if name not in clocks]
        if not movable:
            raise Unreadable(f"{kind} between clock nets {pair}, which the round may not move")
        nets.update(movable)
        print(f"new marker: {kind} between {' and '.join(pair)}")
    # A marker can move between neighbours of one net when each pass frees
    # only one of them, so the nets of the last pass's markers are freed again.
    if nets and arguments.also:
        nets.update(line.strip() for line in open(arguments.also) if line.strip())
    open(arguments.output, "w").write("".join(f"{name}\n" for name in sorted(nets)))
    print(f"{len(new)} markers that the base does not have, {len(nets)} nets to route again")


def wiring_box(statement):
    """(x1, y1, x2, y2) around every routing point of a net's wires."""
    xs, ys = [], []
    for element in re.split(r"\bNEW\b", statement.split("+ ROUTED", 1)[1]):
        last = None
        for x, y, _ in re.findall(POINT, element):
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            xs.append(last[0])
            ys.append(last[1])
    return min(xs), min(ys), max(xs), max(ys)


def merged_boxes(boxes, margin):
    boxes = [[x1 - margin, y1 - margin, x2 + margin, y2 + margin] for x1, y1, x2, y2 in boxes]
    merged = True
    while merged:
        merged = False
        for first in range(len(boxes)):
            for second in range(first + 1, len(boxes)):
                a, b = boxes[first], boxes[second]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    boxes[first] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    del boxes[second]
                    merged = True
                    break
            if merged:
                break
    return boxes


def splice(arguments):
    placed = open(arguments.placed).read()
    start, end, statements = sections(placed)
    _, _, routed = sections(open(arguments.routed).read())
    routed = {net_name(statement): statement for statement in routed}
    # The checker later looks at the routed nets' surroundings, 2 um around them.
    boxes = merged_boxes([wiring_box(statement) for statement in routed.values() if "+ ROUTED" in statement], 2000)
    open(arguments.boxes, "w").write("".join(" ".join(str(value) for value in box) + "\n" for box in boxes))
    merged = [routed.pop(net_name(statement), statement) for statement in statements]
    if routed:
        raise Unreadable(f"the routed DEF has {len(routed)} nets that the placed DEF lacks, {sorted(routed)[:5]}")
    unrouted = [net_name(statement) for statement in merged if "+ ROUTED" not in statement and net_name(statement) in arguments.nets_set]
    if unrouted:
        raise Unreadable(f"{len(unrouted)} nets came back from the router without wires, {unrouted[:5]}")
    nets = f"NETS {len(merged)} ;\n" + "".join(f"    {statement} ;\n" for statement in merged) + "END NETS"
    open(arguments.output, "w").write(placed[:start] + nets + placed[end:])
    print(f"{len(arguments.nets_set)} routed nets spliced into {len(merged)}")


def clock_boxes(arguments):
    _, _, statements = sections(open(arguments.placed).read())
    count = 0
    with open(arguments.output, "w") as file:
        for statement in statements:
            if "+ USE CLOCK" in statement and "+ ROUTED" in statement:
                for box in element_boxes(statement, {"M1", "M2"}):
                    file.write(" ".join(str(value) for value in box) + "\n")
                    count += 1
    if not count:
        raise Unreadable(f"no clock wire on M1 or M2 in {arguments.placed}")
    print(f"{count} clock wire boxes on M1 and M2")


def main():
    parser = argparse.ArgumentParser(description="Holds every wire but those of an ECO round's nets while they are routed.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="turns every other net into a special net for the router")
    command.add_argument("--placed", required=True)
    command.add_argument("--nets", required=True, help="file with the names of the nets to route")
    command.add_argument("--cells", help="file with the name and box of each resized cell")
    command.add_argument("--guides", required=True)
    command.add_argument("--scratch", required=True)
    command.add_argument("--scratch-guides", required=True)
    command.add_argument("--lef", required=True, help="technology LEF, for the spacing of each layer and the vias")
    command.add_argument("--routed-list", required=True, help="file for the names of every net left to the router")
    command = commands.add_parser("violations", help="lists the nets of the markers that the base lacks")
    command.add_argument("--placed", required=True)
    command.add_argument("--round-report", required=True)
    command.add_argument("--base-report", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--also", help="file with nets to route again with the new markers' nets, if any")
    command = commands.add_parser("splice", help="puts the routed nets into the placed DEF")
    command.add_argument("--placed", required=True)
    command.add_argument("--nets", required=True, help="file with the names of the routed nets")
    command.add_argument("--routed", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--boxes", required=True, help="file for the areas to check")
    command = commands.add_parser("clock-boxes", help="lists a box around each clock wire on M1 and M2")
    command.add_argument("--placed", required=True)
    command.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "splice":
            arguments.nets_set = {line.strip() for line in open(arguments.nets) if line.strip()}
        {"hold": hold, "splice": splice, "violations": violations, "clock-boxes": clock_boxes}[arguments.command](arguments)
    except (Unreadable, OSError) as error:
        print(f"held_nets: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
