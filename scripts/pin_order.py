import argparse
import os
import sys

import odb

from pin_edges import EDGE_TOLERANCE_UM, shape_edge

# edges round the die, each read from its lower coordinate up
EDGE_ORDER = ["west", "north", "east", "south"]


def fail(message):
    print(f"pin_order: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="OpenROAD database with placed pins")
    parser.add_argument("--out", required=True, help="pin order file")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.db):
        fail(f"database {arguments.db} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"database {arguments.db} holds no block")
    block = chip.getBlock()
    scale = block.getDbUnitsPerMicron()
    die_box = block.getDieArea()
    die = [die_box.xMin() / scale, die_box.yMin() / scale, die_box.xMax() / scale, die_box.yMax() / scale]

    # one row for each pin shape of a signal port, at the shape's centre
    rows = []
    failures = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = 0
        for pin in bterm.getBPins():
            if pin.getPlacementStatus() == "NONE":
                continue
            for shape in pin.getBoxes():
                box = [shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale]
                edge = shape_edge(box, die, EDGE_TOLERANCE_UM)
                if edge is None:
                    failures.append(f"port {name}: shape at ({box[0]:.3f}, {box[1]:.3f}) is on no die edge")
                    continue
                x = (box[0] + box[2]) / 2
                y = (box[1] + box[3]) / 2
                rows.append((name, edge, shape.getTechLayer().getName(), x, y))
                shapes += 1
        if shapes == 0:
            failures.append(f"port {name} has no placed pin shape")
    if failures:
        for failure in failures[:50]:
            print(f"pin_order: FAIL: {failure}")
        fail(f"{len(failures)} ports without a pin on an edge")

    # order along each edge
    def position(row):
        name, edge, layer, x, y = row
        along = y if edge in ("west", "east") else x
        return (EDGE_ORDER.index(edge), along, name)

    lines = [f"# written by scripts/pin_order.py from {arguments.db}; signal ports, "
             "west and east edges by y, north and south edges by x, in um",
             f"{'port':<20} {'edge':<6} {'layer':<6} {'x':>10} {'y':>10}"]
    for name, edge, layer, x, y in sorted(rows, key=position):
        lines.append(f"{name:<20} {edge:<6} {layer:<6} {x:>10.3f} {y:>10.3f}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_order: {len(rows)} pins written to {arguments.out}")


if __name__ == "__main__":
    main()
