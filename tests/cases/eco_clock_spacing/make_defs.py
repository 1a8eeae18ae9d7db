#!/usr/bin/env python3
import pathlib
import sys

# A trunk with the clock rule runs M4 east to a via, M5 north and M6 east, and
# reaches its pin through tapered M3 and M2. A leaf without the rule runs M4,
# with one segment under TAPERRULE. Every rerouted wire of the good case sits
# exactly at its required spacing: 48 nm on M4 and M5 and 64 nm on M6 from
# the trunk, 18 nm from its tapered part, 24 nm from the leaf.
RULES = """NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40
    ;
END NONDEFAULTRULES"""

CLOCKS = {
    "clk_trunk": "( clkbuf_0 Y ) ( clkbuf_1 A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0\n"
                 "      + ROUTED M4 ( 10000 10000 ) ( 20000 * )\n"
                 "      NEW M5 ( 20000 10000 ) ( * 20000 )\n"
                 "      NEW M6 ( 20000 20000 ) ( 30000 * )\n"
                 "      NEW M4 ( 20000 10000 ) VIA45\n"
                 "      NEW M5 ( 20000 20000 ) VIA56\n"
                 "      NEW M3 TAPER ( 10000 10000 ) ( * 9500 )\n"
                 "      NEW M3 TAPER ( 10000 10000 ) VIA34\n"
                 "      NEW M2 TAPER ( 10000 9500 ) VIA23\n"
                 "      NEW M2 TAPER ( 10000 9500 ) RECT ( -23 -9 0 9 )",
    "clk_leaf": "( clkbuf_1 Y ) ( flop_0 CLK ) + USE CLOCK\n"
                "      + ROUTED M4 ( 10000 30000 ) ( 20000 * )\n"
                "      NEW M4 TAPERRULE CTS_NDR_0 ( 20000 30000 ) ( 22000 * )",
}

REROUTED = {
    "eco_m4": "+ ROUTED M4 ( 11000 10072 ) ( 19000 * )",
    "eco_m5": "+ ROUTED M5 ( 20072 11000 ) ( * 14000 )",
    "eco_m6": "+ ROUTED M6 ( 22000 19904 ) ( 28000 * )",
    "eco_end": "+ ROUTED M4 ( 5000 10000 ) ( 9928 * )",
    "eco_pad": "+ ROUTED M4 ( 20083 10000 ) ( 25000 * )",
    "eco_corner": "+ ROUTED M4 ( 20069 10058 ) ( 25000 * )",
    "eco_taper": "+ ROUTED M3 ( 10036 9500 ) ( * 9800 )",
    "eco_leaf": "+ ROUTED M4 ( 11000 29952 ) ( 18000 * )",
    "eco_taperrule": "+ ROUTED M4 ( 20500 29928 ) ( 21500 * )",
    "eco_cross": "+ ROUTED M5 ( 15000 9000 ) ( * 11000 )",
    "eco_rect": "+ ROUTED M4 ( 16000 10200 ) ( 17000 * )\n      NEW M4 ( 16000 10200 ) RECT ( -20 -140 0 0 )",
    "eco_virtual": "+ ROUTED M4 ( 11000 10200 ) MASK 1 ( 13000 * 0 ) VIRTUAL ( 13000 9700 ) ( 15000 * )",
    "eco_switch": "+ ROUTED M4 ( 21000 21000 ) ( 20000 * ) VIA45 ( * 20087 )",
    "eco_via": "+ ROUTED M4 ( 25000 12000 ) ( 26000 * )\n"
               "      NEW M4 ( 26000 12000 ) VIA45\n"
               "      NEW M5 ( 26000 12000 ) ( * 13000 )\n"
               "      NEW M5 ( 26000 13000 ) MASK 031 VIA56 W",
}

# A signal net that the round kept may stay at the LEF's spacing.
KEPT = {"held_signal": "+ ROUTED M4 ( 12000 9952 ) ( 14000 * )"}

# Each bad case moves one rerouted wire closer than its spacing, and the
# check must fail it as a miss.
MISSES = {
    "m4_beside": ("eco_m4", "10072", "10048"),
    "m5_beside": ("eco_m5", "20072", "20048"),
    "m6_beside": ("eco_m6", "19904", "19936"),
    "end_to_end": ("eco_end", "9928", "9952"),
    "via_pad": ("eco_pad", "20083", "20075"),
    "corner": ("eco_corner", "( 20069 10058 )", "( 20065 10054 )"),
    "patch": ("eco_rect", "-140", "-164"),
    "leaf_beside": ("eco_leaf", "29952", "29956"),
    "taperrule_beside": ("eco_taperrule", "29928", "29952"),
    "crossing": ("eco_cross", "M5", "M4"),
    "after_virtual": ("eco_virtual", "9700", "10048"),
    "after_via": ("eco_switch", "20087", "20075"),
    "untapered": ("clk_trunk", "M3 TAPER ( 10000 10000 ) ( * 9500 )", "M3 ( 10000 10000 ) ( * 9500 )"),
}

# Each of these cannot be read, and the check must fail it as unreadable.
UNREADABLE = {
    "unknown_word": ("eco_m4", "( 19000 * )", "( 19000 * ) SHIELD"),
    "diagonal": ("eco_m4", "( 19000 * )", "( 19000 10100 )"),
    "unknown_via": ("eco_via", "VIA45", "VIA45_WIDE"),
    "unknown_rule": ("clk_trunk", "CTS_NDR_0", "CTS_NDR_9"),
    "star_first": ("eco_end", "( 5000 10000 )", "( * 10000 )"),
}


def write(path, clocks, rerouted, kept, count=None):
    nets = [f"- {name} ( PIN {name} ) {body}" if not body.startswith("(") else f"- {name} {body}"
            for name, body in {**clocks, **rerouted, **kept}.items()]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN eco_spacing_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 40000 ) ;", RULES,
             f"NETS {len(nets) if count is None else count} ;"]
    lines += [f"    {net} ;" for net in nets] + ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def changed(name, old, new):
    clocks, rerouted = dict(CLOCKS), dict(REROUTED)
    nets = clocks if name in clocks else rerouted
    if old not in nets[name]:
        raise SystemExit(f"make_defs: '{old}' is not in {name}")
    nets[name] = nets[name].replace(old, new)
    return clocks, rerouted


folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
(folder / "routed.nets").write_text("".join(f"{name}\n" for name in REROUTED))
(folder / "missing.nets").write_text("".join(f"{name}\n" for name in [*REROUTED, "eco_lost"]))
write(folder / "good.def", CLOCKS, REROUTED, KEPT)
for case, (name, old, new) in {**MISSES, **UNREADABLE}.items():
    write(folder / f"{case}.def", *changed(name, old, new), KEPT)
write(folder / "net_count.def", CLOCKS, REROUTED, KEPT, count=len(CLOCKS) + len(REROUTED) + len(KEPT) + 1)
print(f"wrote good.def, {len(MISSES)} cases with a miss and {len(UNREADABLE) + 1} unreadable cases in {folder}")
