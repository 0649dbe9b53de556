"""Counts the synthesized cells and their area without buffers and ties, from Yosys's stat report."""

import re
import sys

LEFT_OUT = re.compile(r"^sg13g2_(buf_\d+|tiehi|tielo)$")


def main(path):
    cells = 0
    area = 0.0
    all_cells = 0
    all_area = 0.0
    for line in open(path):
        match = re.match(r"^\s+(\d+)\s+([\d.Ee+]+)\s+(sg13g2_\w+)\s*$", line)
        if not match:
            continue
        count = int(match.group(1))
        cell_area = float(match.group(2))
        all_cells += count
        all_area += cell_area
        if not LEFT_OUT.match(match.group(3)):
            cells += count
            area += cell_area
    if all_cells == 0:
        sys.exit(f"{path}: no cells found")
    print(f"cells without buffers and ties  {cells}")
    print(f"area without buffers and ties   {area:.0f} um2")
    print(f"all cells                       {all_cells}")
    print(f"all area                        {all_area:.0f} um2")


if __name__ == "__main__":
    main(sys.argv[1])
