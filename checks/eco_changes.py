#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BOUND_PERCENT = 3.0
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ONE_VALUE = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"}


class Unreadable(Exception):
    pass


def parse_component(statement, number):
    words = statement.split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise Unreadable(f"line {number}: not a component: {statement.strip()}")
    name, master = words[1], words[2]
    place = None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+" or index + 1 >= len(words) - 1:
            raise Unreadable(f"line {number}: unexpected '{words[index]}' in {name}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            point = words[index:index + 5]
            if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                raise Unreadable(f"line {number}: {name} has no readable location after {keyword}")
            try:
                place = (int(point[1]), int(point[2]), point[4])
            except ValueError:
                raise Unreadable(f"line {number}: {name} has no readable location after {keyword}") from None
            index += 5
        elif keyword == "UNPLACED":
            place = None
        elif keyword in ONE_VALUE:
            index += 1
        elif keyword == "HALO":
            index += 5 if words[index] == "SOFT" else 4
        elif keyword == "ROUTEHALO":
            index += 3
        elif keyword == "PROPERTY":
            index += 2
        else:
            raise Unreadable(f"line {number}: unknown attribute + {keyword} in {name}")
    if index != len(words) - 1:
        raise Unreadable(f"line {number}: {name} ends inside an attribute")
    return name, master, place


def read_components(path, macros):
    """{name: (master, place)} for standard cells and for macros, from the COMPONENTS section."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    header = [number for number, line in enumerate(lines) if re.match(r"\s*COMPONENTS\s", line)]
    if len(header) != 1:
        raise Unreadable(f"{path}: {len(header)} COMPONENTS sections, one expected")
    start = header[0]
    declared = re.fullmatch(r"\s*COMPONENTS\s+(\d+)\s*;\s*", lines[start])
    if not declared:
        raise Unreadable(f"{path}: line {start + 1}: unreadable COMPONENTS header")

    cells, blocks, statement, first, count = {}, {}, "", 0, 0
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if not statement and re.fullmatch(r"\s*END\s+COMPONENTS\s*", line):
            break
        if not line.strip():
            continue
        if not statement:
            first = number + 1
        statement += " " + line
        if not line.rstrip().endswith(";"):
            continue
        try:
            name, master, place = parse_component(statement, first)
        except Unreadable as error:
            raise Unreadable(f"{path}: {error}") from None
        statement = ""
        count += 1
        if name in cells or name in blocks:
            raise Unreadable(f"{path}: line {first}: {name} appears twice")
        if master in macros:
            blocks[name] = (master, place)
        elif PHYSICAL.match(master):
            continue
        elif STANDARD.search(master):
            if place is None:
                raise Unreadable(f"{path}: line {first}: standard cell {name} is not placed")
            cells[name] = (master, place)
        else:
            raise Unreadable(f"{path}: line {first}: {master} is neither a listed macro nor an ASAP7 cell")
    else:
        raise Unreadable(f"{path}: COMPONENTS has no END")
    if count != int(declared[1]):
        raise Unreadable(f"{path}: COMPONENTS declares {declared[1]} components and holds {count}")
    if not cells:
        raise Unreadable(f"{path}: COMPONENTS holds no standard cell")
    return cells, blocks


def read_clock_nets(path):
    """{name: statement} for every net of USE CLOCK in the NETS section, with its pins and wiring."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    headers = list(re.finditer(r"^\s*NETS\s+(\d+)\s*;\s*$", text, re.MULTILINE))
    if len(headers) != 1:
        raise Unreadable(f"{path}: {len(headers)} NETS sections, one expected")
    end = re.compile(r"^\s*END\s+NETS\s*$", re.MULTILINE).search(text, headers[0].end())
    if end is None:
        raise Unreadable(f"{path}: NETS has no END")
    statements = [" ".join(part.split()) for part in text[headers[0].end():end.start()].split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(headers[0][1]):
        raise Unreadable(f"{path}: NETS declares {headers[0][1]} nets and holds {len(statements)}")
    clocks = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}: not a net: {statement[:80]}")
        if "+ USE CLOCK" in statement:
            clocks[words[1]] = statement
    return clocks


def compare(reference, now):
    common = reference.keys() & now.keys()
    return {
        "added": len(now.keys() - reference.keys()),
        "removed": len(reference.keys() - now.keys()),
        "moved": sum(reference[name][1] != now[name][1] for name in common),
        "master": sum(reference[name][0] != now[name][0] for name in common),
    }


def main():
    parser = argparse.ArgumentParser(description="Counts the standard cells that an ECO round changed and the clock nets that it rewired.")
    parser.add_argument("--base", type=pathlib.Path, required=True, help="DEF of the frozen base")
    parser.add_argument("--previous", type=pathlib.Path, required=True, help="DEF of the round before")
    parser.add_argument("--round", type=pathlib.Path, required=True, help="DEF of the round")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    arguments = parser.parse_args()

    read = {}
    try:
        for path in (arguments.base, arguments.previous, arguments.round):
            if path.resolve() not in read:
                read[path.resolve()] = read_components(path, set(arguments.macros))
        base_clocks = read_clock_nets(arguments.base)
        round_clocks = read_clock_nets(arguments.round)
        if not base_clocks:
            raise Unreadable(f"{arguments.base}: no net of USE CLOCK")
    except Unreadable as error:
        print(f"FAIL eco changes: {error}", file=sys.stderr)
        arguments.report.write_text(f"FAIL eco changes: {error}\n")
        return 2
    base, base_macros = read[arguments.base.resolve()]
    previous, _ = read[arguments.previous.resolve()]
    now, now_macros = read[arguments.round.resolve()]

    bound = BOUND_PERCENT / 100 * len(base)
    in_round = compare(previous, now)
    in_all = compare(base, now)
    spent = in_round["added"] + in_round["moved"]
    macros_kept = sum(now_macros.get(name) == value for name, value in base_macros.items())
    macros_passed = macros_kept == len(base_macros) == len(now_macros)
    passed = spent <= bound
    clocks_changed = sorted(name for name in base_clocks.keys() | round_clocks.keys()
                            if base_clocks.get(name) != round_clocks.get(name))
    clocks_passed = not clocks_changed

    lines = [
        f"ECO cell changes in {arguments.round}",
        "Standard cells only. Fill, decap, taps and macros are left out.",
        "A cell that moved and changed master counts in both columns.",
        f"base {arguments.base}: {len(base)} standard cells, {len(base_macros)} macros",
        "",
        f"{'against':<10} {'added':>7} {'removed':>8} {'moved':>7} {'master':>7}",
    ]
    for label, counts in (("previous", in_round), ("base", in_all)):
        lines.append(f"{label:<10} {counts['added']:>7} {counts['removed']:>8} {counts['moved']:>7} {counts['master']:>7}")
    lines += [
        "",
        f"bound: cells added plus moved against the previous round, at most {BOUND_PERCENT:g}% of the base's "
        f"{len(base)} standard cells ({bound:.2f})",
        f"{'ok  ' if passed else 'FAIL'} round: {spent} added plus moved, at most {bound:.2f}",
        f"{'ok  ' if macros_passed else 'FAIL'} macros: {macros_kept} of {len(base_macros)} with the base's master, "
        f"place and orientation, {len(now_macros)} in the round",
        f"{'ok  ' if clocks_passed else 'FAIL'} clock nets: {len(clocks_changed)} of {len(base_clocks)} differ from the base "
        f"in pins or wiring, {len(round_clocks)} in the round",
    ]
    lines += [f"     {name}" for name in clocks_changed[:20]]
    if len(clocks_changed) > 20:
        lines.append(f"     and {len(clocks_changed) - 20} more")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    arguments.report.write_text(text)
    return 0 if passed and macros_passed and clocks_passed else 1


if __name__ == "__main__":
    sys.exit(main())
