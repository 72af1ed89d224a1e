import argparse
import fnmatch
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF/DEF OPTIONS
    # The technology's reader options give the layer map. Its LEF paths count from the
    # DEF's folder, so the LEFs are named here by full path.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    cell_layouts = []
    for path in args.gds:
        library = kdb.Layout()
        library.read(path)
        cell_layouts.append(library)
    config.macro_layouts = cell_layouts
    options.lefdef_config = config

    # STREAM
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    # CHECK
    # A cell left without shapes is a fault unless it is listed as having no layout.
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used if layout.cell(layout.cell_by_name(name)).bbox().empty())
    allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in args.empty)]
    missing = [name for name in empty if name not in allowed]
    for name in allowed:
        print(f"no layout, kept as an empty cell: {name}")
    if missing:
        sys.exit(f"cells without layout: {missing}")

    # Zero header dates, so that a rebuild writes the same bytes
    save_options = kdb.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"{args.out}: top cell {top.name}, {len(used)} cells, {top.bbox().width() * layout.dbu:.3f} x {top.bbox().height() * layout.dbu:.3f} um")


if __name__ == "__main__":
    main()
