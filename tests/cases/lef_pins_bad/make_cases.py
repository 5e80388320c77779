#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).parent
MACRO = "lef_pins_case"
WIDTH, HEIGHT = 20, 10

# Half widths of a pin's track, M4 and M6 across the west and east edges, M7 across the others
HALF = {"M4": 0.012, "M6": 0.016, "M7": 0.016}
DEPTH = 0.07

HEAD = f"""# Written by make_cases.py in this folder; change that script and run it again.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO {MACRO}
  FOREIGN {MACRO} 0 0 ;
  CLASS BLOCK ;
  SIZE {WIDTH} BY {HEIGHT} ;
"""

TAIL = f"""  OBS
    LAYER M4 ;
     RECT  0 0 {WIDTH} {HEIGHT} ;
  END
END {MACRO}
END LIBRARY
"""


def rect(side, layer, where):
    half = HALF[layer]
    return {"west": (0, where - half, DEPTH, where + half),
            "east": (WIDTH - DEPTH, where - half, WIDTH, where + half),
            "north": (where - half, HEIGHT - DEPTH, where + half, HEIGHT),
            "south": (where - half, 0, where + half, DEPTH),
            "inside": (where, 4, where + 0.05, 4 + 2 * half)}[side]


def pin(name, layer, shape, use="SIGNAL", direction="INPUT", kind="RECT"):
    numbers = " ".join(f"{value:g}" for value in shape)
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT\n"
            f"      LAYER {layer} ;\n        {kind}  {numbers} ;\n    END\n  END {name}\n")


# Ports in the order of order.txt, each as side, layer and place along its edge
PLACES = {
    "a0": ("west", "M4", 2.0), "a1": ("west", "M6", 2.0), "a2": ("west", "M4", 4.0),
    "a3": ("west", "M6", 4.0), "a4": ("west", "M4", 6.0), "a5": ("west", "M6", 6.0),
    "n0": ("north", "M7", 4.0), "n1": ("north", "M7", 8.0), "n2": ("north", "M7", 12.0),
    "e0": ("east", "M4", 2.0), "e1": ("east", "M6", 3.0), "e2": ("east", "M4", 4.0),
    "e3": ("east", "M6", 5.0), "e4": ("east", "M4", 6.0),
    "s0": ("south", "M7", 4.0), "s1": ("south", "M7", 8.0), "s2": ("south", "M7", 12.0),
}


def block(changes=None, left_out=(), extra=(), polygon=None):
    places = dict(PLACES, **(changes or {}))
    text = HEAD
    for name in sorted(places):
        if name in left_out:
            continue
        side, layer, where = places[name]
        shape = rect(side, layer, where)
        if name == polygon:
            x0, y0, x1, y1 = shape
            text += pin(name, layer, (x0, y0, x1, y0, x1, y1, x0, y1), kind="POLYGON")
        else:
            text += pin(name, layer, shape)
    for name, (side, layer, where) in extra:
        text += pin(name, layer, rect(side, layer, where))
    text += pin("VDD", "M9", (5, 0.5, 6, 9.5), use="POWER", direction="INOUT")
    return text + TAIL


def main():
    # Neighbours on two layers swapped by one place, which the pin script can give
    (HERE / "tolerated.lef").write_text(block({"a1": ("west", "M6", 1.95)}))

    # a3 left out, x9 added, n1 on the south edge, e1 on M4, e2 inside the block,
    # s1 and s2 swapped, a5 two places early
    (HERE / "misplaced.lef").write_text(block(
        {"n1": ("south", "M7", 10.0), "e1": ("east", "M4", 3.0), "e2": ("inside", "M4", 15.0),
         "s1": ("south", "M7", 12.0), "s2": ("south", "M7", 8.0), "a5": ("west", "M6", 3.0)},
        left_out=("a3",), extra=[("x9", ("west", "M4", 9.0))]))

    (HERE / "polygon.lef").write_text(block(polygon="n2"))

    whole = block()
    cut = whole.index("  OBS\n") + len("  OBS\n    LAYER M4 ;\n")
    (HERE / "truncated.lef").write_text(whole[:cut])


if __name__ == "__main__":
    main()
