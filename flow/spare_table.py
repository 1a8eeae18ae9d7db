#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import textwrap
from pathlib import Path

KINDS = ["inv1", "inv2", "buf2", "buf4", "nand2", "nor2", "nand3", "and4", "nor3", "or4", "aoi21", "oai21",
         "xor2", "xnor2", "ao22", "flop", "tielo", "tiehi"]
SPARE = re.compile(r"^(spare_g\d+)_(\w+)$")
BANK = re.compile(r"^u_ram_([sgwo][0-9r])\.")
TURNED = {"R90", "R270", "MXR90", "MYR90", "W", "E", "FW", "FE"}


class Unreadable(Exception):
    pass


# LEF SIZES
def read_sizes(paths):
    sizes = {}
    site_height = None
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = (words[0], words[1])
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                width, height = float(words[1]), float(words[3])
                if name[0] == "MACRO":
                    sizes[name[1]] = (width, height)
                elif name[1] == "asap7sc7p5t":
                    site_height = height
                name = None
    if site_height is None:
        raise Unreadable("no LEF gives the site asap7sc7p5t")
    return sizes, site_height


# DEF FLOORPLAN AND COMPONENTS
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    if not units:
        raise Unreadable(f"{path} has no UNITS line")
    scale = float(units.group(1))
    rows = [int(y) / scale for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, flags=re.M)]
    if not rows:
        raise Unreadable(f"{path} has no rows")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    components = {}
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        found = re.match(r"^- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if found:
            name, master, x, y, orient = found.groups()
            components[name] = (master, int(x) / scale, int(y) / scale, orient)
        elif not re.match(r"^- \S+ \S+( \+ SOURCE \S+)?( \+ UNPLACED)?$", statement):
            raise Unreadable(f"{path}: cannot read the component '{statement[:80]}'")
    channels = [tuple(int(value) / scale for value in box) for box in re.findall(
        r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return rows, components, channels


def read_plan(path):
    spares = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        for number, row in enumerate(reader, start=2):
            try:
                spares[row["name"]] = (row["master"], float(row["x_um"]), float(row["y_um"]), row["orient"])
            except (KeyError, TypeError, ValueError):
                raise Unreadable(f"{path} line {number} cannot be read")
    if not spares:
        raise Unreadable(f"{path} holds no spares")
    return spares


def box_of(entry, sizes):
    master, x, y, orient = entry
    if master not in sizes:
        raise Unreadable(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def distance(one, other):
    dx = max(other[0] - one[2], one[0] - other[2], 0.0)
    dy = max(other[1] - one[3], one[1] - other[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


# REGIONS
# A group within a pin channel, or at its mouth, takes the channel's name
# from the macros on either side of it. A group with macros above and below
# it, within a channel's width to either side, is in the middle band. Any
# other group is named by the side of the nearest macro on which it stands.
MOUTH = 3.0
REACH = 15.0


def region(box, macros, channels):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    for channel in channels:
        if channel[0] <= centre_x <= channel[2] and channel[1] - MOUTH <= centre_y <= channel[3] + MOUTH:
            sides = [bank for bank, macro in macros.items()
                     if min(abs(macro[2] - channel[0]), abs(macro[0] - channel[2])) < 0.01
                     and macro[1] < channel[3] and macro[3] > channel[1]]
            name = "|".join(sorted(sides, key=lambda bank: macros[bank][0])) + " channel"
            return name if channel[1] <= centre_y <= channel[3] else name + " mouth"
    nearest = min(macros, key=lambda bank: distance(box, macros[bank]))
    column = [macro for macro in macros.values() if macro[0] - REACH <= centre_x <= macro[2] + REACH]
    if any(macro[1] > centre_y for macro in column) and any(macro[3] < centre_y for macro in column):
        return f"middle band near {nearest}"
    macro = macros[nearest]
    gaps = {"west": macro[0] - box[2], "east": box[0] - macro[2], "south": macro[1] - box[3], "north": box[1] - macro[3]}
    return f"{max(gaps, key=gaps.get)} of {nearest}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True,
                        help="floorplan, and the spares unless --plan is given")
    parser.add_argument("--plan", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        for path in [arguments.def_file, arguments.plan, *arguments.lef]:
            if path is not None and not path.exists():
                raise Unreadable(f"no file {path}")
        sizes, site_height = read_sizes(arguments.lef)
        rows, components, channels = read_def(arguments.def_file)
        spares = read_plan(arguments.plan) if arguments.plan else \
            {name: entry for name, entry in components.items() if name.startswith("spare_")}
        macros = {}
        for name, entry in components.items():
            found = BANK.match(name)
            if found:
                macros[found.group(1).upper()] = box_of(entry, sizes)
        if not macros:
            raise Unreadable(f"{arguments.def_file} places no macros")
        groups = {}
        for name, entry in spares.items():
            found = SPARE.match(name)
            if not found or found.group(2) not in KINDS:
                raise Unreadable(f"{name} is not a spare of a known kind")
            groups.setdefault(found.group(1), {})[found.group(2)] = box_of(entry, sizes)
        if not groups:
            raise Unreadable(f"{arguments.def_file} holds no spares")
    except (Unreadable, OSError) as error:
        print(f"spare table: {error}", file=sys.stderr)
        return 2

    # TABLE
    bottom = min(rows)
    source = (arguments.plan or arguments.def_file).name
    table = []
    for group in sorted(groups, key=lambda name: int(name[len("spare_g"):])):
        boxes = groups[group].values()
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        first = round((box[1] - bottom) / site_height)
        last = round((box[3] - bottom) / site_height) - 1
        missing = [kind for kind in KINDS if kind not in groups[group]]
        kinds = f"all {len(KINDS)}" if not missing else "all but " + ", ".join(missing)
        table.append([group, f"{box[0]:.3f}", f"{box[1]:.3f}", f"{box[2]:.3f}", f"{box[3]:.3f}",
                      f"{first}" if first == last else f"{first} to {last}", kinds, region(box, macros, channels)])
    header = ["group", "x1 um", "y1 um", "x2 um", "y2 um", "rows", "kinds", "nearest region"]
    widths = [max(len(line[column]) for line in table + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. Generated by flow/spare_table.py from {source}. Do not edit by hand.", "",
             *textwrap.wrap(f"Each of the {len(groups)} spare groups holds one cell of each kind: "
                            f"{', '.join(KINDS)}. A group is given by its lower-left (x1, y1) and upper-right "
                            "(x2, y2) corner in the block's coordinates, and its rows are counted from the "
                            "bottom row of the core.", 76, break_on_hyphens=False), "",
             rule, " ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in table]
    lines += [rule, ""]
    arguments.output.write_text("\n".join(lines))
    print(f"spare table: {len(groups)} groups from {source} written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
