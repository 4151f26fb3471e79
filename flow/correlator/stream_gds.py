"""Top GDS stream"""

import sys

import klayout.db as db


def split_joined_paths(top):
    # Draw every segment of a routed path with its own extensions
    # KLayout joins a run whose end segment is shorter than half the width
    # into one path without extensions at its inner points, where OpenDB
    # extends each segment by half the width. Six M2 wire ends of an ECO'd
    # top went missing from its GDS that way.
    layout = top.layout()
    split = 0
    for layer in layout.layer_indexes():
        shapes = top.shapes(layer)
        for shape in [shape for shape in shapes.each(db.Shapes.SPaths) if shape.path.num_points() > 2]:
            path, points = shape.path, list(shape.path.each_point())
            half = path.width // 2
            for index in range(len(points) - 1):
                piece = db.Path(points[index:index + 2], path.width,
                                path.bgn_ext if index == 0 else half,
                                path.end_ext if index == len(points) - 2 else half, path.round)
                if shape.prop_id:
                    shapes.insert(piece, shape.prop_id)
                else:
                    shapes.insert(piece)
            shapes.erase(shape)
            split += 1
    print(f"stream: split {split} joined paths into their segments")


def main(tech_path, def_path, top_name, gds_path, *views):
    # Take the platform's layer map and DEF options, with the LEFs by full path
    # The .lyt names its LEFs relative to the DEF's folder, and a DEF read from
    # another folder then loses its vias with only a warning.
    tech = db.Technology()
    tech.load(tech_path)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [view for view in views if view.endswith(".lef")]
    # Draw every macro from its LEF, whatever its FOREIGN says
    options.lefdef_config.macro_resolution_mode = 1
    # Leave out LEF pins, so that an SRAM without GDS is an outline only
    # The fakeram LEF puts its signal pins 24 nm from its supply rails on M4,
    # which breaks M4.S.2 in the GDS. A black box is checked against its LEF.
    options.lefdef_config.produce_lef_pins = False
    layouts = [view for view in views if view.endswith(".gds")]

    # Read the DEF, then put each cell's own layout in place of its abstract
    # A macro that no GDS holds keeps only its outline.
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"stream: no cell {top_name} in {def_path}")
    split_joined_paths(top)
    held = set()
    for path in layouts:
        source = db.Layout()
        source.read(path)
        held.update(cell.name for cell in source.each_cell())
    kept = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        if cell.name in held:
            cell.clear()
        else:
            kept.append(cell.name)
    for path in layouts:
        layout.read(path)
    print(f"stream: LEF views kept for {sorted(set(kept))}")

    # Copy the top cell's tree and check that every cell has a layout
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(top_name)
    final_top.copy_tree(top)
    empty = [cell.name for cell in final.each_cell() if cell.is_empty()]
    orphans = [cell.name for cell in final.each_cell()
               if cell.name != top_name and cell.parent_cells() == 0]
    if empty or orphans:
        sys.exit(f"stream: cells without layout {empty[:10]}, orphan cells {orphans[:10]}")
    final.write(gds_path)
    print(f"stream: wrote {gds_path}, {sum(1 for _ in final.each_cell())} cells, "
          f"{final_top.child_instances()} instances in {top_name}")


if __name__ == "__main__":
    main(*sys.argv[1:])
