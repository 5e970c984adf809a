#!/usr/bin/env python3
"""Don't-use and allowed cell lists for sky130_fd_sc_hd, written from the kit's Liberty and LEF."""

import argparse
import re
import sys
from pathlib import Path

# Each rule removes cells whose name matches, for the reason given.
RULES = [
    (r"__probe", "probe point with shapes on every metal layer"),
    (r"__lpflow_", "power-gating, isolation or level-shifter cell for a second supply, which this block lacks"),
    (r"__macro_sparecell", "spare-cell macro, placed by hand if ever"),
    (r"__(ebufn|einvn|einvp)_", "tri-state driver, and the block has no shared bus"),
    (r"__(decap|fill|tapvpwrvgnd|diode)_", "physical-only cell, inserted by its own command"),
    (r"__(dlclkp)_", "clock gate without test enable, and every gate must take scan's test enable (sdlclkp)"),
    (r"__(a2111oi|a21boi|o21ai|o311ai|and2|or2)_0$", "drive 0 cell, whose output slews badly at the slow corner"),
    (r"__(edfxtp|edfxbp|sedfxtp|sedfxbp)_", "enable flop, whose scan twin (sedfxtp) costs twice the delay of sdfxtp with a mux"),
    (r"__clkdlybuf4s", "clock delay buffer, which the tree builder chooses itself"),
]


def liberty_cells(path):
    cells, dont_use, current = [], set(), None
    for line in path.read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            current = found[1]
            cells.append(current)
        elif current and re.match(r"\s*dont_use\s*:\s*true", line):
            dont_use.add(current)
    return cells, dont_use


def lef_cells(paths):
    return {name for path in paths for name in re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    cells, marked = liberty_cells(args.liberty)
    drawn = lef_cells(args.lef)
    if not cells or not drawn:
        sys.exit(f"no cells read from {args.liberty} or {args.lef}")

    removed = {}
    for cell in cells:
        if cell in marked:
            removed[cell] = "marked dont_use in the Liberty"
        elif cell not in drawn:
            removed[cell] = "no layout in the LEF"
        else:
            removed.update({cell: reason for pattern, reason in RULES if re.search(pattern, cell) and cell not in removed})
    allowed = [cell for cell in cells if cell not in removed]

    # cells that synthesis and repair need to exist at all
    for needed in ("sky130_fd_sc_hd__buf_2", "sky130_fd_sc_hd__conb_1", "sky130_fd_sc_hd__sdfrtp_1", "sky130_fd_sc_hd__sdlclkp_2",
                   "sky130_fd_sc_hd__dlxtn_1", "sky130_fd_sc_hd__dlygate4sd3_1"):
        if needed not in allowed:
            sys.exit(f"{needed} is not allowed ({removed.get(needed, 'missing from the Liberty')})")

    for cell, reason in sorted(removed.items()):
        print(f"removed {cell}: {reason}")
    print(f"{len(allowed)} of {len(cells)} cells allowed")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "dont_use.txt").write_text("\n".join(sorted(removed)) + "\n")
    (args.out / "allowed_cells.txt").write_text("\n".join(allowed) + "\n")


if __name__ == "__main__":
    main()
