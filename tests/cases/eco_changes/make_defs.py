#!/usr/bin/env python3
import pathlib
import random
import sys

CELLS = 1000
MASTERS = ["INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_L", "BUFx2_ASAP7_75t_SL", "SDFHx1_ASAP7_75t_L"]
ROW = 270
SITE = 54


def base_components():
    components = []
    for index in range(CELLS):
        x, y = (index % 100) * 10 * SITE, (index // 100) * ROW
        components.append([f"cell_{index}", MASTERS[index % len(MASTERS)], "PLACED", x, y, "N" if (index // 100) % 2 == 0 else "FS"])
    for index in range(100):
        components.append([f"FILLER_{index}", "FILLER_ASAP7_75t_R", "PLACED", (index % 100) * 10 * SITE + 5 * SITE, (index // 10) * ROW, "N"])
    for index in range(20):
        components.append([f"TAP_{index}", "TAPCELL_ASAP7_75t_L", "FIXED", 0, index * ROW, "N"])
    components.append(["u_ram.macro", "fakeram7_256x32", "FIXED", 600000, 0, "N"])
    return components


def base_nets():
    """Two clock nets with their wiring and one signal net."""
    return [
        "- clk ( PIN clk ) ( cell_3 CLK ) ( cell_7 CLK ) + USE CLOCK\n"
        "      + ROUTED M4 ( 1000 1000 ) ( 9000 * ) NEW M5 ( 9000 1000 ) ( * 5000 ) VIA45",
        "- clknet_1 ( clkbuf_1 Y ) ( cell_11 CLK ) + USE CLOCK\n"
        "      + ROUTED M4 ( 2000 3000 ) ( 6000 * ) NEW M3 ( 6000 3000 ) VIA34",
        "- net_5 ( cell_5 Y ) ( cell_6 A ) + USE SIGNAL\n"
        "      + ROUTED M2 ( 3000 270 ) ( 3540 * )",
    ]


def write(path, components, broken=None, nets=None):
    lines = ["VERSION 5.8 ;", "DESIGN eco_case ;", "UNITS DISTANCE MICRONS 2000 ;", f"COMPONENTS {len(components)} ;"]
    for name, master, status, x, y, orientation in components:
        source = " + SOURCE DIST" if master.startswith(("FILLER", "TAPCELL")) else ""
        lines.append(f"    - {name} {master}{source} + {status} ( {x} {y} ) {orientation} ;")
    if broken is not None:
        lines[broken] = lines[broken].replace(" + PLACED", " + PLACED_AT")
    nets = base_nets() if nets is None else nets
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"] + [f"    {net} ;" for net in nets] + ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def round_with(moved, resized, added, seed):
    """A round with the given numbers of cells moved, resized and added, with all fill moved."""
    pick = random.Random(seed)
    components = base_components()
    chosen = pick.sample(range(CELLS), moved + resized)
    for index in chosen[:moved]:
        components[index][3] += SITE
    for index in chosen[moved:]:
        components[index][1] = components[index][1].replace("x1_", "x2_").replace("xp5_", "x1_").replace("x2_ASAP7_75t_SL", "x3_ASAP7_75t_SL")
    for index in range(added):
        components.insert(CELLS, [f"rebuffer_{index}", "BUFx4_ASAP7_75t_L", "PLACED", 580000, index * ROW, "N"])
    for component in components:
        if component[1].startswith("FILLER"):
            component[3] += SITE
    return components


folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write(folder / "base.def", base_components())
write(folder / "moved_2.def", round_with(moved=15, resized=40, added=5, seed=2))
write(folder / "moved_4.def", round_with(moved=40, resized=0, added=0, seed=4))
write(folder / "unreadable.def", round_with(moved=0, resized=0, added=0, seed=0), broken=500)
# A round that leaves every cell in place but moves one segment of a clock wire.
shifted = base_nets()
shifted[1] = shifted[1].replace("( 6000 * )", "( 6054 * )")
write(folder / "clock_wire.def", base_components(), nets=shifted)
print(f"wrote base.def, moved_2.def, moved_4.def, unreadable.def and clock_wire.def in {folder}")
