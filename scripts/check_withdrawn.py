#!/usr/bin/env python3
"""Fail where a withdrawn SRAM shape appears in a netlist, macro list or GDS.

Exit 0 when no file names it, 1 with each place where one does, and 2 when a
file can't be read or no file is given.
"""

import argparse
import gzip
import pathlib
import sys


def is_layout(path):
    with open(path, "rb") as stream:
        head = stream.read(16)
    if head[:2] == b"\x1f\x8b":
        with gzip.open(path, "rb") as stream:
            head = stream.read(16)
    # A GDSII stream opens with its HEADER record (type 0, data type 2)
    return head[2:4] == b"\x00\x02" or head.startswith(b"%SEMI-OASIS")


def layout_places(path, name):
    try:
        import klayout.db
    except ImportError:
        raise OSError("the klayout module is needed to read a layout")
    layout = klayout.db.Layout()
    layout.read(str(path))
    return [f"{path}: cell {cell.name}" for cell in layout.each_cell() if name in cell.name.lower()]


def text_places(path, name):
    opener = gzip.open if path.suffix == ".gz" else open
    places = []
    with opener(path, "rt", errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            if name in line.lower():
                places.append(f"{path}:{number}: {line.strip()[:160]}")
    return places


def write_samples(folder, name):
    import klayout.db

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "withdrawn.v").write_text(
        "module profile_bank (input clk);\n"
        f"  {name} u_mem (.A_CLK(clk));\n"
        "endmodule\n")
    (folder / "clean.v").write_text(
        "module profile_bank (input clk);\n"
        "  RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (.A_CLK(clk));\n"
        "endmodule\n")
    for stem, cell in (("withdrawn", name), ("clean", "RM_IHPSG13_1P_256x32_c2_bm_bist")):
        layout = klayout.db.Layout()
        top = layout.create_cell("sample_top")
        child = layout.create_cell(cell)
        child.shapes(layout.layer(8, 0)).insert(klayout.db.Box(0, 0, 1000, 1000))
        top.insert(klayout.db.CellInstArray(child.cell_index(), klayout.db.Trans()))
        layout.write(str(folder / f"{stem}.gds"))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--name", required=True, help="the withdrawn macro")
    parser.add_argument("--write-samples", type=pathlib.Path, metavar="FOLDER",
                        help="write a netlist and a GDS with and without the macro, and stop")
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    args = parser.parse_args()

    if args.write_samples:
        write_samples(args.write_samples, args.name)
        return 0
    if not args.files:
        print("check_withdrawn: no file to check", file=sys.stderr)
        return 2

    name = args.name.lower()
    places = []
    for path in args.files:
        try:
            if is_layout(path):
                places.extend(layout_places(path, name))
            else:
                places.extend(text_places(path, name))
        except (OSError, RuntimeError) as error:
            print(f"check_withdrawn: can't read {path}: {error}", file=sys.stderr)
            return 2

    for place in places:
        print(place)
    if places:
        print(f"check_withdrawn: {args.name} appears {len(places)} times", file=sys.stderr)
        return 1
    print(f"check_withdrawn: {args.name} appears in none of {len(args.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
