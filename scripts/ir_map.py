#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_map.py
# Worst static drops of an IR probe, by place
# ----------------------------------------------------------------------

import csv
import sys
from pathlib import Path

TILE_UM = 10.0
SUPPLY  = {"VDD": 0.7, "VSS": 0.0}


def main():
    folder = Path(sys.argv[1])
    for net, volts in SUPPLY.items():
        path = folder / f"{net}.voltage.csv"
        rows = list(csv.DictReader(path.open()))
        if not rows:
            sys.exit(f"ir_map: {path} holds no pins")
        drops = []
        for row in rows:
            drop = abs(volts - float(row["Voltage"])) * 1000.0
            drops.append((drop, row["Instance"], float(row["X location"]), float(row["Y location"])))
        drops.sort(reverse=True)
        tiles = {}
        for drop, _, x, y in drops:
            key = (int(x // TILE_UM), int(y // TILE_UM))
            tiles[key] = max(tiles.get(key, 0.0), drop)
        mean = sum(d[0] for d in drops) / len(drops)
        print(f"{net}: worst {drops[0][0]:.1f} mV at {drops[0][1]} ({drops[0][2]:.1f}, {drops[0][3]:.1f}), "
              f"mean {mean:.2f} mV, pins {len(drops)}")
        worst_tiles = sorted(tiles.items(), key=lambda item: -item[1])[:8]
        print("  worst tiles: " + ", ".join(f"({x * TILE_UM:.0f},{y * TILE_UM:.0f}) {d:.1f}"
                                            for (x, y), d in worst_tiles))


if __name__ == "__main__":
    main()
