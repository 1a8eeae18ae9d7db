#!/usr/bin/env python3
import argparse
import gzip
import os
import pathlib
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
BLANK = re.compile(r"^\s*$")
OPEN = re.compile(r'^(\s*)(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{\s*$')
CLOSE = re.compile(r"^\s*\}\s*;?\s*$")
SIMPLE = re.compile(r"^(\s*)(\w+)\s*:\s*([^{};]*?)\s*;?\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\(.*\)\s*;?\s*$")
VOLTAGE_MAP = re.compile(r"^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-+0-9.eE]+)\s*\)\s*;")


class Unexpected(Exception):
    pass


def numeric(text, what):
    try:
        return float(text)
    except ValueError:
        raise Unexpected(f"{what} is not a number: {text}") from None


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as file:
            return file.read()
    except OSError as error:
        raise Unexpected(f"{path}: {error}") from None


def corner_voltages(paths):
    """Supply voltages from the voltage maps of the corner's own libraries, which must agree."""
    voltages = {}
    for path in paths:
        found = {}
        for line in read_text(path).splitlines():
            if re.match(r"^\s*cell\s*\(", line):
                break
            unit = re.match(r'^\s*voltage_unit\s*:\s*"?([^";]*)"?\s*;', line)
            if unit and unit.group(1).lower() != "1v":
                raise Unexpected(f"{path}: voltage unit {unit.group(1)}, expected 1V")
            match = VOLTAGE_MAP.match(line)
            if match:
                found[match.group(1)] = match.group(2)
        for supply in SUPPLIES:
            if supply not in found:
                raise Unexpected(f"{path}: no voltage_map for {supply}")
            if supply in voltages and numeric(voltages[supply][0], supply) != numeric(found[supply], supply):
                raise Unexpected(f"{path}: {supply} at {found[supply]} V, but {voltages[supply][1]} has "
                                 f"{voltages[supply][0]} V")
            voltages.setdefault(supply, (found[supply], path))
    return {supply: value for supply, (value, _) in voltages.items()}


class Group:
    def __init__(self, kind, name, first, parent):
        self.kind = kind
        self.name = name
        self.first = first
        self.last = None
        self.parent = parent
        self.children = []
        self.attributes = []
        self.indent = ""


def parse(lines):
    """Every group with its own simple attributes, checking each line's syntax."""
    groups = []
    stack = []
    for number, line in enumerate(lines):
        if BLANK.match(line):
            continue
        match = OPEN.match(line)
        if match:
            group = Group(match.group(2), match.group(3), number, stack[-1] if stack else None)
            group.indent = match.group(1)
            if stack:
                stack[-1].children.append(group)
            groups.append(group)
            stack.append(group)
            continue
        if CLOSE.match(line):
            if not stack:
                raise Unexpected(f"line {number + 1}: closing brace outside any group")
            stack.pop().last = number
            continue
        if not stack:
            raise Unexpected(f"line {number + 1}: statement outside the library group: {line.strip()}")
        match = SIMPLE.match(line)
        if match:
            stack[-1].attributes.append((match.group(2), match.group(3).strip('"'), number, match.group(1)))
            continue
        if COMPLEX.match(line):
            continue
        raise Unexpected(f"line {number + 1}: cannot parse: {line.strip()}")
    if stack:
        raise Unexpected(f"line {stack[-1].first + 1}: group {stack[-1].kind}({stack[-1].name}) is never closed")
    return groups


def rewrite(lines, voltages):
    groups = parse(lines)

    # LIBRARY AND CELL
    libraries = [group for group in groups if group.parent is None]
    if len(libraries) != 1 or libraries[0].kind != "library":
        raise Unexpected("expected exactly one library group at the top")
    library = libraries[0]
    cells = [group for group in groups if group.kind == "cell"]
    if len(cells) != 1 or cells[0].parent is not library:
        raise Unexpected(f"expected exactly one cell in the library, found {len(cells)}")
    cell = cells[0]
    settings = {name: (value, number) for name, value, number, _ in library.attributes}
    if any(VOLTAGE_MAP.match(line) for line in lines[library.first:cell.first]):
        raise Unexpected("the library already has a voltage_map")
    if settings.get("voltage_unit", ("",))[0].lower() != "1v":
        raise Unexpected("the library has no voltage_unit of 1V")
    if "nom_voltage" not in settings:
        raise Unexpected("the library has no nom_voltage")
    nominal = settings["nom_voltage"][0]
    if numeric(nominal, "nom_voltage") != numeric(voltages["VDD"], "VDD"):
        raise Unexpected(f"nom_voltage {nominal} V differs from VDD at {voltages['VDD']} V in the corner's "
                         "libraries, so they belong to another corner")
    after = {settings["voltage_unit"][1]: [f"  voltage_map ({supply}, {voltages[supply]});" for supply in SUPPLIES]}

    # PINS AND BUSES
    replaced = {}
    signals = 0
    for group in groups:
        if group.kind == "pg_pin":
            raise Unexpected(f"line {group.first + 1}: pg_pin({group.name}) is already there")
        if group.parent is cell and group.kind not in ("pin", "bus"):
            raise Unexpected(f"line {group.first + 1}: unexpected group {group.kind}({group.name}) in the cell")
        if group.kind not in ("pin", "bus"):
            continue
        if group.parent is not cell and not (group.kind == "pin" and group.parent.kind == "bus"):
            raise Unexpected(f"line {group.first + 1}: {group.kind}({group.name}) outside the cell")
        if any(name.startswith("related_") and name != "related_pin" for name, _, _, _ in group.attributes):
            raise Unexpected(f"line {group.first + 1}: {group.name} already has related supply pins")
        if group.name in SUPPLIES:
            if group.name in replaced:
                raise Unexpected(f"line {group.first + 1}: a second pin {group.name}")
            replaced[group.name] = supply_group(group)
            continue
        directions = [(number, indent) for name, _, number, indent in group.attributes if name == "direction"]
        if len(directions) != 1:
            raise Unexpected(f"line {group.first + 1}: {group.kind}({group.name}) has "
                             f"{len(directions)} direction lines")
        number, indent = directions[0]
        after[number] = [f"{indent}related_power_pin : VDD;", f"{indent}related_ground_pin : VSS;"]
        signals += 1
    missing = [supply for supply in SUPPLIES if supply not in replaced]
    if missing:
        raise Unexpected(f"no pin {' or '.join(missing)} in the cell")

    # OUTPUT
    spans = {first: (block, last) for block, first, last in replaced.values()}
    output = []
    number = 0
    while number < len(lines):
        if number in spans:
            block, last = spans[number]
            output.extend(block)
            number = last + 1
            continue
        output.append(lines[number])
        output.extend(after.get(number, []))
        number += 1
    return output, signals


def supply_group(group):
    """A supply written as an input pin becomes a pg_pin, if it carries nothing but a direction and no load."""
    name = group.name
    if group.kind != "pin" or group.parent.kind != "cell":
        raise Unexpected(f"line {group.first + 1}: supply {name} is a {group.kind} inside {group.parent.kind}")
    if group.children:
        raise Unexpected(f"line {group.first + 1}: supply {name} has timing or other groups")
    values = {attribute: value for attribute, value, _, _ in group.attributes}
    if set(values) - {"direction", "capacitance"} or values.get("direction") not in ("input", "inout"):
        raise Unexpected(f"line {group.first + 1}: supply {name} has attributes {sorted(values)}, "
                         "expected an input with a capacitance")
    if numeric(values.get("capacitance", "0"), f"capacitance of {name}") != 0:
        raise Unexpected(f"line {group.first + 1}: supply {name} has a capacitance of {values['capacitance']}")
    block = [f'{group.indent}pg_pin("{name}") {{',
             f"{group.indent}  voltage_name : {name};",
             f"{group.indent}  pg_type : {SUPPLIES[name]};",
             f"{group.indent}}}"]
    return block, group.first, group.last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", type=pathlib.Path)
    parser.add_argument("--corner-libs", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--output", type=pathlib.Path)
    args = parser.parse_args()
    output = args.output or args.view
    try:
        voltages = corner_voltages(args.corner_libs)
        lines = read_text(args.view).splitlines()
        if not lines:
            raise Unexpected("empty file")
        rewritten, signals = rewrite(lines, voltages)
    except Unexpected as error:
        print(f"liberty_supplies: {args.view}: {error}", file=sys.stderr)
        return 1

    # Write beside the target and rename, so a failed run never leaves half a view.
    partial = output.with_name(output.name + ".new")
    try:
        partial.write_text("\n".join(rewritten) + "\n")
        os.replace(partial, output)
    except OSError as error:
        print(f"liberty_supplies: {output}: {error}", file=sys.stderr)
        return 1
    print(f"liberty_supplies: {output}: VDD at {voltages['VDD']} V and VSS at {voltages['VSS']} V as pg_pins, "
          f"{signals} pins and buses related to them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
