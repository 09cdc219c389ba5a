# ============================================================================
# port_table.py    Port table by edge from the final database
# ============================================================================

# Usage: openroad -python -exit scripts/views/port_table.py DATABASE [OUT.rst]
# Each bus is one row with the span of its pins along the edge, in um from
# the die's lower-left corner.

import re
import sys
from collections import OrderedDict

import odb

database = sys.argv[1]
out = open(sys.argv[2], "w") if len(sys.argv) > 2 else sys.stdout

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Ports
rows = OrderedDict()
for bterm in block.getBTerms():
    name = bterm.getName()
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    bus = match.group(1) if match else name
    pins = bterm.getBPins()
    if not pins:
        raise SystemExit(f"port_table: {name} has no pin")
    box = pins[0].getBoxes()[0]
    layer = box.getTechLayer().getName()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    if box.xMin() <= die.xMin():
        edge, position = "West", y
    elif box.xMax() >= die.xMax():
        edge, position = "East", y
    elif box.yMin() <= die.yMin():
        edge, position = "South", x
    elif box.yMax() >= die.yMax():
        edge, position = "North", x
    else:
        edge, position = "Inside", x
    direction = bterm.getIoType().lower()
    signal = bterm.getSigType()
    key = (edge, bus)
    entry = rows.setdefault(key, {"direction": direction, "signal": signal,
                                  "layers": set(), "positions": []})
    entry["layers"].add(layer)
    entry["positions"].append(position / unit)

# Table
order = {"West": 0, "North": 1, "East": 2, "South": 3, "Inside": 4}
lines = []
for (edge, bus), entry in sorted(rows.items(), key=lambda item: (order[item[0][0]], min(item[1]["positions"]))):
    if entry["signal"] in ("POWER", "GROUND"):
        continue
    low, high = min(entry["positions"]), max(entry["positions"])
    span = f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"
    lines.append((edge, bus, entry["direction"], str(len(entry["positions"])),
                  ", ".join(sorted(entry["layers"])), span))

header = ("Edge", "Port", "Dir", "Bits", "Layer", "Position (um)")
widths = [max(len(row[i]) for row in lines + [header]) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
out.write(f"   {rule}\n")
out.write("   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
out.write(f"   {rule}\n")
for row in lines:
    out.write("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
out.write(f"   {rule}\n")
print(f"port_table: {len(lines)} ports and buses of {database}", file=sys.stderr)
