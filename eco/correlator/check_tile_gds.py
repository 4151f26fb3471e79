"""Tile layout inside the top GDS"""

import hashlib
import sys

import klayout.db as db


def placements(path, name):
    # List each instance of the named cell's own layout, by child and place
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"tile-gds: FAIL no cell {name} in {path}")
    rows = sorted(f"{layout.cell(instance.cell_index).name} {instance.trans}" for instance in cell.each_inst())
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    digest = hashlib.sha256("\n".join(rows).encode()).hexdigest()[:16]
    print(f"tile-gds: {path}: {len(rows)} instances, {shapes} shapes in {name}, digest {digest}")
    return rows, shapes


def main(top_gds, tile_gds, name="correlator_tile"):
    in_top = placements(top_gds, name)
    own = placements(tile_gds, name)
    if in_top != own:
        print(f"tile-gds: FAIL {name} in {top_gds} differs from {tile_gds}")
        return 1
    print(f"tile-gds: PASS {name} in {top_gds} is the layout of {tile_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
