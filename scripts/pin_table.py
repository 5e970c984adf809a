"""Writes the pin and supply tables of the integration notes from a final database.

Run inside OpenROAD's Python: openroad -python -exit scripts/pin_table.py --odb FINAL.odb --run R3
"""

import argparse
import re
import sys
import textwrap
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
DOCUMENT = ROOT / "doc" / "integration.rst"
BEGIN = ".. pin tables begin"
END = ".. pin tables end"
EDGES = ("west", "north", "south", "east")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def shapes(term):
    return [box for pin in term.getBPins() for box in pin.getBoxes()]


# The edge that a pin shape touches, and its centre along that edge
def edge_of(block, box):
    die = block.getDieArea()
    touches = {
        "west": box.xMin() == die.xMin(),
        "east": box.xMax() == die.xMax(),
        "south": box.yMin() == die.yMin(),
        "north": box.yMax() == die.yMax(),
    }
    found = [edge for edge, touching in touches.items() if touching]
    if len(found) != 1:
        return None, None
    along = (box.yMin() + box.yMax()) / 2 if found[0] in ("west", "east") else (box.xMin() + box.xMax()) / 2
    return found[0], microns(block, along)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--run", required=True, help="the run that made the database, as the run table names it")
    parser.add_argument("--document", type=Path, default=DOCUMENT)
    args = parser.parse_args()

    if not Path(args.odb).is_file():
        sys.exit(f"{args.odb}: not found")
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None:
        sys.exit(f"{args.odb}: cannot read the database")
    block = database.getChip().getBlock()
    die = block.getDieArea()

    # signal pins by edge
    pins = {edge: [] for edge in EDGES}
    errors = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = shapes(term)
        if len(boxes) != 1:
            errors.append(f"{term.getName()}: {len(boxes)} pin shapes, one expected")
            continue
        box = boxes[0]
        edge, along = edge_of(block, box)
        if edge is None:
            errors.append(f"{term.getName()}: the pin shape touches no single edge of the die")
            continue
        size = f"{microns(block, box.getDX()):.3f} x {microns(block, box.getDY()):.3f}"
        pins[edge].append((along, term.getName(), term.getIoType().lower(), box.getTechLayer().getName(), size))

    # supply straps
    supplies = []
    extra = []
    for term in block.getBTerms():
        if term.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = sorted(shapes(term), key=lambda box: (box.yMin(), box.xMin()))
        layers = {box.getTechLayer().getName() for box in boxes}
        # A strap that crosses a keep-out is cut into pieces, which count as one strap.
        straps = {}
        for box in boxes:
            straps.setdefault((box.yMin(), box.getDY()), []).append(box)
        rows = sorted(straps)
        widths = {width for _, width in rows}
        steps = [rows[index + 1][0] - rows[index][0] for index in range(len(rows) - 1)]
        if not boxes or len(layers) != 1 or len(widths) != 1:
            errors.append(f"{term.getName()}: supply pins are not one set of equal straps on one layer")
            continue
        # The pitch is that of most straps, and any strap off it is named under the table.
        pitch = max(set(steps), key=steps.count) if steps else 0
        regular = {y for index, (y, _) in enumerate(rows)
                   if (index > 0 and steps[index - 1] == pitch) or (index < len(steps) and steps[index] == pitch)}
        for y, width in rows:
            if y in regular:
                continue
            pieces = sorted(straps[(y, width)], key=lambda box: box.xMin())
            extra.append(f"The {term.getName()} strap centred at y = {microns(block, y + width / 2):.2f} um lies "
                         f"off that pitch and is cut into {len(pieces)} pieces from x = "
                         f"{microns(block, pieces[0].xMin()):.2f} to {microns(block, pieces[-1].xMax()):.2f} um.")
        x_min = min(box.xMin() for box in boxes)
        x_max = max(box.xMax() for box in boxes)
        cut = sum(1 for pieces in straps.values() if len(pieces) > 1)
        centres = [y + width / 2 for y, width in rows]
        supplies.append((term.getName(), term.getSigType().lower(), layers.pop(),
                         f"{len(rows)}" + (f" ({cut} cut)" if cut else ""),
                         f"{microns(block, widths.pop()):.2f}", f"{microns(block, pitch):.2f}",
                         f"{microns(block, centres[0]):.2f} to {microns(block, centres[-1]):.2f}",
                         f"{microns(block, x_min):.2f} to {microns(block, x_max):.2f}"))
    if errors:
        sys.exit("\n".join(errors))

    lines = [BEGIN,
             f".. Generated by scripts/pin_table.py from {Path(args.odb).name} of run {args.run}; rerun it",
             "   rather than edit the tables.",
             ""]
    lines += textwrap.wrap(f"Die {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, origin at "
                           f"the south-west corner. Positions are pin centres in um, along y on the west edge "
                           f"and along x on the north and south edges, from run {args.run}.", 96)
    lines.append("")
    for edge in EDGES:
        if not pins[edge]:
            continue
        rows = [(order, f"``{name}``", direction, layer, f"{along:.3f}", size)
                for order, (along, name, direction, layer, size) in enumerate(sorted(pins[edge]), 1)]
        lines += [f"{edge.capitalize()} edge, {len(rows)} pins, in order of position", ""]
        lines += table(("Order", "Port", "Direction", "Layer", "Position", "Shape (um)"), rows)
        lines.append("")
    lines += ["Supply pins", ""]
    lines += table(("Net", "Use", "Layer", "Straps", "Width", "Pitch", "Centres in y", "Extent in x"),
                   [(f"``{row[0]}``", *row[1:]) for row in supplies])
    if extra:
        lines += [""] + textwrap.wrap(" ".join(extra), 96)
    lines += ["", END]

    text = args.document.read_text()
    pattern = re.compile(rf"^{re.escape(BEGIN)}$.*?^{re.escape(END)}$", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"{args.document}: expected one block from '{BEGIN}' to '{END}'")
    args.document.write_text(pattern.sub(lambda _: "\n".join(lines), text))
    counts = ", ".join(f"{edge} {len(pins[edge])}" for edge in EDGES)
    print(f"{args.document}: pins {counts}; supplies {', '.join(row[0] for row in supplies)}")


if __name__ == "__main__":
    main()
