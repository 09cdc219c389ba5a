#!/usr/bin/env python3
# ============================================================================
# sram_access_lef.py    SRAM routing copy with side-pin access
# ============================================================================

# The copy is the flow's SRAM LEF under the name NAME_access, its antenna
# gate areas kept, with a via3, its met4 pad and the met3 stub added to each
# met4 pin on the macro's bottom and top edges. The block is routed on the
# copy and swapped back to the flow's master afterwards (flow/sram_pin_access.tcl).

import sys

SUFFIX = "_access"

# Access geometry in nm, in the macro's own frame
INSET = 120
REACH = 890
END = 150
STUB_HALF_WIDTH = 160
PAD3_ALONG = 190
PAD4_HALF = 165
CUT_HALF = 100


def nm(text):
    return round(float(text) * 1000)


def um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def access_shapes(x_min, y_min, x_max, y_max, height):
    x = (x_min + x_max) // 2
    if y_min == 0:
        y = INSET
        out = -REACH
        met3 = (x - STUB_HALF_WIDTH, out - END, x + STUB_HALF_WIDTH, y + PAD3_ALONG)
    elif y_max == height:
        y = height - INSET
        out = height + REACH
        met3 = (x - STUB_HALF_WIDTH, y - PAD3_ALONG, x + STUB_HALF_WIDTH, out + END)
    else:
        return []
    cut = (x - CUT_HALF, y - CUT_HALF, x + CUT_HALF, y + CUT_HALF)
    pad4 = (x - PAD4_HALF, y - PAD4_HALF, x + PAD4_HALF, y + PAD4_HALF)
    return [("met3", met3), ("via3", cut), ("met4", pad4)]


def main(source, target):
    lines = open(source).read().splitlines()
    out = []
    macro = None
    height = None
    pin = None
    supply = False
    layer = None
    extended = 0
    pending = []
    indent = ""
    for line in lines:
        words = line.split()
        key = words[0] if words else ""
        if key == "MACRO":
            macro = words[1]
        if key in ("MACRO", "END") and len(words) == 2 and words[1] == macro:
            line = line.rstrip() + SUFFIX
        if key == "SIZE":
            height = nm(words[3])
        elif key == "PIN":
            pin, supply, layer = words[1], False, None
        elif key == "USE" and pin is not None:
            supply = words[1] in ("POWER", "GROUND")
        elif key == "LAYER":
            layer = words[1]
            indent = line[:len(line) - len(line.lstrip())]
        elif key == "RECT" and pin is not None and not supply and layer == "met4":
            shapes = access_shapes(*[nm(word) for word in words[1:5]], height)
            pending += shapes
            extended += bool(shapes)
        elif key == "END" and len(words) == 1 and pending:
            for shape_layer, rect in pending:
                out.append(f"{indent}LAYER {shape_layer} ;")
                out.append(f"{indent}RECT  {' '.join(um(value) for value in rect)} ;")
            pending = []
        elif key == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        out.append(line)
    open(target, "w").write("\n".join(out) + "\n")
    print(f"sram_access_lef: {extended} side pins given their via3 and met3 stub in {target}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
