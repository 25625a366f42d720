#!/usr/bin/env python3
"""Manifest of the hand-off folder: every view of both levels with its size, digest and origin."""

import argparse
import hashlib
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def expected_files(tile_run, cluster_run):
    """(file, stage, run) of everything that the hand-off holds."""
    rows = []
    for top, level, run in (("gsd_tile", "tile", tile_run), ("gsd_cluster", "cluster", cluster_run)):
        merged = "the cells" if level == "tile" else "the cells and tiles"
        rows.append((f"{top}.gds", f"{level} final layout, merged with {merged}", run))
        if level == "tile":
            rows.append((f"{top}.lef", "tile views of the final layout", run))
            rows += [(f"{top}_{corner}.lib", "tile views of the final layout, one corner a session", run)
                     for corner in CORNERS]
        else:
            rows.append((f"{top}.lef", "hand-off views of the final layout", run))
            rows += [(f"{top}_{corner}.lib", "hand-off views of the final layout and tile views, one corner a session",
                      run) for corner in CORNERS]
        rows.append((f"{top}.v", "sign-off netlist, exported from the final DEF", run))
        rows += [(f"{top}_{corner}.spef", "sign-off extraction of the final DEF, one rule set for all corners", run)
                 for corner in CORNERS]
        rows += [(f"{top}_{mode}_{corner}.sdc", f"hand-off from constraints/{top}_{mode}.sdc, checked at every endpoint",
                  run) for mode in MODES for corner in CORNERS]
        rows += [(f"ir/ir_{level}_{rail}.png", "IR map of the sign-off run at the virus load", run)
                 for rail in ("VDD", "VSS")]
        rows += [(f"timing/{top}_{mode}_{corner}_{check}.rpt", f"sign-off timing, {check}", run)
                 for mode in MODES for corner in CORNERS for check in ("setup", "hold")]
    rows.append(("ir/ir_drop.txt", "IR table of both sign-off runs", f"{tile_run}, {cluster_run}"))
    return rows


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", default="unrecorded", help="sign-off run of the cluster")
    parser.add_argument("--tile-run", default="unrecorded", help="sign-off run of the tile")
    arguments = parser.parse_args()

    rows = expected_files(arguments.tile_run, arguments.run)
    faults = []
    for name, _, _ in rows:
        path = arguments.folder / name
        if not path.is_file():
            faults.append(f"missing: {name}")
        elif path.stat().st_size == 0:
            faults.append(f"empty: {name}")
    if faults:
        # A manifest of an earlier hand-off must not stand beside files that fail
        (arguments.folder / "MANIFEST.txt").unlink(missing_ok=True)
        for fault in faults:
            print(f"FAIL: {fault}")
        print(f"FAIL: {len(faults)} of {len(rows)} hand-off files missing or empty, no manifest written")
        return 1

    width = max(len(name) for name, _, _ in rows)
    lines = [
        f"Hand-off of gsd_cluster (sign-off run {arguments.run}) and gsd_tile (sign-off run {arguments.tile_run})",
        "",
        f"{'file':{width}}  {'bytes':>11}  {'sha256':64}  {'run':>10}  stage",
    ]
    for name, stage, run in rows:
        path = arguments.folder / name
        lines.append(f"{name:{width}}  {path.stat().st_size:11d}  {digest(path)}  {run:>10}  {stage}")
    (arguments.folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"MANIFEST.txt: {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
