#!/usr/bin/env python3
"""Run-time copies of the kit's SRAM views, changed where the flow needs it."""

import argparse
import re
import sys
from pathlib import Path


def liberty_without_pin_slew(text):
    """Drop max_transition inside bus(addr*) and bus(wmask*) groups; keep the library default."""
    out, depth, limited, dropped = [], 0, None, 0
    for line in text.splitlines(keepends=True):
        opening = re.match(r"\s*bus\s*\(\s*(addr\d|wmask\d)\s*\)", line)
        if opening and limited is None:
            limited = depth
        if limited is not None and re.match(r"\s*max_transition\s*:", line):
            dropped += 1
            continue
        depth += line.count("{") - line.count("}")
        if limited is not None and depth <= limited:
            limited = None
        out.append(line)
    return "".join(out), dropped


def lef_with_antenna(text, area):
    """Add ANTENNAGATEAREA to every input pin that has none."""
    count = 0

    def add(found):
        nonlocal count
        if "ANTENNAGATEAREA" in found[0]:
            return found[0]
        count += 1
        return f"{found[1]}\n      ANTENNAGATEAREA {area} ;{found[2]}"

    text = re.sub(r"(PIN \S+\s+DIRECTION INPUT ;)(.*?END \S+)", add, text, flags=re.S)
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, required=True, help="sky130_sram_macros folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--antenna-area", default="0.06")
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for macro in args.macros:
        libs = sorted((args.kit / "lib").glob(f"{macro}_TT_*.lib"))
        lef = args.kit / "lef" / f"{macro}.lef"
        if len(libs) != 1 or not lef.exists():
            sys.exit(f"{macro}: expected one typical Liberty and a LEF in {args.kit}, found {[str(lib) for lib in libs]}")

        # The kit asks for 0.04 ns at address and mask pins, which no sky130 driver reaches at the
        # slow corner, so repair_design gives up (RSZ-0090). The SDC sets the limit instead.
        text, dropped = liberty_without_pin_slew(libs[0].read_text())
        if not dropped:
            sys.exit(f"{libs[0]}: no max_transition found on address or mask pins")
        (args.out / f"{macro}.lib").write_text(text)
        print(f"{macro}.lib: {dropped} max_transition limits removed")

        # The LEF has no antenna values, so the router would see no gate behind the pins.
        text, added = lef_with_antenna(lef.read_text(), args.antenna_area)
        if not added:
            sys.exit(f"{lef}: no input pins found")
        (args.out / f"{macro}.lef").write_text(text)
        print(f"{macro}.lef: ANTENNAGATEAREA {args.antenna_area} added to {added} input pins")


if __name__ == "__main__":
    main()
