#!/usr/bin/env python3
"""Write small sign-off run folders and a top DEF for scripts/ir_maps.py.

The top is 120 x 70 um with eight 20 um tiles, a band and two port strips, at 0.7 V. tile and
cluster pass together with layout. over puts u_tile5's VDD pins at 2.4% of the supply, which
with the tile's own 0.3% is 3.4% at 1.25 times. no_vss lacks the top's ground file, bad_line
has a voltage that is not a number, no_copy has no node of u_tile6 on VSS, and no_figures is a
tile run whose report lacks the ir figures, so its supply is unknown.
"""
import json
import math
import os
import shutil

HERE = os.path.dirname(os.path.abspath(__file__))
SUPPLY = 0.7
TILE = 20.0
COLUMNS = (4.0, 32.0, 60.0, 88.0)
ROWS = (1.0, 49.0)
WIDTH, HEIGHT = 120.0, 70.0
BAND_ROWS = [21.27 + 1.62 * row for row in range(4)] + [40.27 + 1.62 * row for row in range(4)]
STRIP_ROWS = (0.27, 69.47)
COPY_WATTS = 0.03


def tile_boxes():
    for index in range(8):
        x, y = COLUMNS[index % 4], ROWS[index // 4]
        yield f"u_tile{index}", x, y, "N" if index < 4 else "FS"


def bump(x, y, centre, sigma):
    return math.exp(-((x - centre[0]) ** 2 + (y - centre[1]) ** 2) / (2 * sigma ** 2))


def top_nodes(peak_mv):
    """Cells of the band and the strips, with a hot spot at the band's west end."""
    for row in BAND_ROWS + list(STRIP_ROWS):
        for column in range(15):
            x = 1.0 + 8.0 * column
            drop = peak_mv * (0.15 + 0.85 * bump(x, row, (3.0, 29.0), 6.0))
            yield f"cell_{int(row * 100)}_{column}", x, row, drop


def write_run(folder, report, watts, voltages, deck=None, layout=None):
    shutil.rmtree(folder, ignore_errors=True)
    for part in ("ir", "power") + (("layout",) if layout else ()):
        os.makedirs(os.path.join(folder, part))
    with open(os.path.join(folder, "report.json"), "w") as stream:
        json.dump(report, stream, indent=2)
        stream.write("\n")
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as stream:
        stream.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, value in watts.items():
            stream.write(f"{name}\tBUFx2_ASAP7_75t_R\t{value / 2:.4g}\t{value / 2:.4g}\t0.0\t{value:.4g}\n")
    for net, rows in voltages.items():
        with open(os.path.join(folder, "ir", f"{net}.voltage.csv"), "w") as stream:
            stream.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for name, x, y, value in rows:
                stream.write(f"{name},{net},M1,{x:.4f},{y:.4f},{value}\n")
        if deck:
            with open(os.path.join(folder, "ir", f"{net}.tcl"), "w") as stream:
                stream.write(f'set ::so::net "{net}"\nset ::so::watts [list {deck}]\n')
    if layout:
        with open(os.path.join(folder, "layout", "final.def"), "w") as stream:
            stream.write(layout)


def report(top, peak_pct, milliwatts, figures=True):
    result = {"top": top, "verdict": "PASS", "figures": {"power_mw": milliwatts},
              "checks": {"ir": {"status": "pass", "items": [], "figures": {}},
                         "power": {"items": [{"name": "total", "status": "pass",
                                              "text": f"{milliwatts} mW on the run test=workload,seed=1, "
                                                      "mode func, corner TT"}]}}}
    if figures:
        result["checks"]["ir"]["figures"] = {"ir_drop_pct": {"value": peak_pct},
                                             "ir_drop_mv": {"value": SUPPLY * peak_pct * 10}}
    return result


def voltage(net, drop_mv):
    return f"{SUPPLY - drop_mv / 1e3:.6f}" if net == "VDD" else f"{drop_mv / 1e3:.6f}"


def special_nets(rows, straps, fed):
    """Rails on M2 at each row, with a tap to every strap of the net and M7 to M8 vias where fed."""
    lines = []
    for net, offset in (("VDD", 0.0), ("VSS", 1.0)):
        lines.append(f"    - {net} ( PIN {net} ) ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        first = "+ ROUTED"
        for row in rows:
            y = int(round(row * 1000))
            lines.append(f"      {first} M2 18 + SHAPE FOLLOWPIN ( 1000 {y} ) ( {int(WIDTH * 1000) - 1000} {y} )")
            first = "NEW"
            for x in straps:
                lines.append(f"      NEW M2 0 + SHAPE STRIPE ( {int((x + offset) * 1000)} {y} ) VIA23")
                if fed:
                    lines.append(f"      NEW M6 0 + SHAPE STRIPE ( {int((x + offset) * 1000)} {y} ) via6_7_1")
        if fed:
            for x in straps:
                lines.append(f"      NEW M7 544 + SHAPE STRIPE ( {int((x + offset) * 1000)} 0 ) "
                             f"( * {int(HEIGHT * 1000)} )")
                lines.append(f"      NEW M7 0 + SHAPE STRIPE ( {int((x + offset) * 1000)} 35000 ) via7_8_1")
        lines.append("      ;")
    return "\n".join(lines)


def tile_layout():
    rows = [(row + 0.5) * TILE / 12 for row in range(12)]
    return (f"VERSION 5.8 ;\nDESIGN gsd_tile ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( 0 0 ) ( {int(TILE * 1000)} {int(TILE * 1000)} ) ;\n"
            f"SPECIALNETS 2 ;\n{special_nets(rows, [2.0 + 3.0 * step for step in range(6)], False)}\n"
            f"END SPECIALNETS\nEND DESIGN\n")


def cluster_layout():
    components = "\n".join(f"    - {name} gsd_tile + FIXED ( {int(x * 1000)} {int(y * 1000)} ) {orient} ;"
                           for name, x, y, orient in tile_boxes())
    return (f"VERSION 5.8 ;\nDESIGN gsd_cluster ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( 0 0 ) ( {int(WIDTH * 1000)} {int(HEIGHT * 1000)} ) ;\n"
            f"COMPONENTS 9 ;\n{components}\n"
            f"    - clock_trunk1_buffer BUFx16f_ASAP7_75t_SL + PLACED ( 2000 28830 ) N ;\nEND COMPONENTS\n"
            f"BLOCKAGES 1 ;\n    - PLACEMENT RECT ( 0 29000 ) ( {int(WIDTH * 1000)} 40000 ) ;\nEND BLOCKAGES\n"
            f"SPECIALNETS 2 ;\n{special_nets(BAND_ROWS + list(STRIP_ROWS), [6.0 + 12.0 * step for step in range(10)], True)}\n"
            f"END SPECIALNETS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")


def write_tile(name, figures=True):
    nodes = []
    for row in range(12):
        for column in range(12):
            x, y = (column + 0.5) * TILE / 12, (row + 0.5) * TILE / 12
            nodes.append((f"cell_{row}_{column}", x, y, 2.1 * (0.2 + 0.8 * bump(x, y, (12.0, 7.0), 2.0))))
    watts = {node[0]: 2e-6 for node in nodes}
    voltages = {net: [(cell, x, y, voltage(net, drop)) for cell, x, y, drop in nodes] for net in ("VDD", "VSS")}
    write_run(os.path.join(HERE, name), report("gsd_tile", 0.3, 30.0, figures), watts, voltages,
              layout=tile_layout())


def write_cluster(name, copy_mv=4.0, hot_copy=None, nets=("VDD", "VSS"), broken=False, without=None):
    nodes = list(top_nodes(6.0))
    watts = {cell: 1e-6 for cell, *_ in nodes}
    watts.update({copy: 0.0 for copy, *_ in tile_boxes()})
    voltages = {}
    for net in nets:
        rows = [(cell, x, y, voltage(net, drop)) for cell, x, y, drop in nodes]
        for copy, x, y, _ in tile_boxes():
            drop = 16.8 if (copy, net) == hot_copy else copy_mv
            if (copy, net) != without:
                rows.append((copy, x + TILE / 2, y + TILE / 2, voltage(net, drop)))
        if broken and net == "VDD":
            rows[20] = rows[20][:3] + ("n/a",)
        voltages[net] = rows
    deck = " ".join(f'"{copy}" "{COPY_WATTS}"' for copy, *_ in tile_boxes())
    write_run(os.path.join(HERE, name), report("gsd_cluster", 0.86, 280.0), watts, voltages, deck=deck)


if __name__ == "__main__":
    write_tile("tile")
    write_tile("no_figures", figures=False)
    write_cluster("cluster")
    write_cluster("over", hot_copy=("u_tile5", "VDD"))
    write_cluster("no_vss", nets=("VDD",))
    write_cluster("bad_line", broken=True)
    write_cluster("no_copy", without=("u_tile6", "VSS"))
    shutil.rmtree(os.path.join(HERE, "layout"), ignore_errors=True)
    os.makedirs(os.path.join(HERE, "layout"))
    with open(os.path.join(HERE, "layout", "gsd_cluster.def"), "w") as stream:
        stream.write(cluster_layout())
