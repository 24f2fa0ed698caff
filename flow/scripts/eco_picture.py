"""Picture of the ECO'd top around the hub, with the cells that the ECO added marked."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def components(def_path):
    text = open(def_path).read()
    section = text.split('\nCOMPONENTS', 1)[1].split('END COMPONENTS', 1)[0]
    pattern = re.compile(r'^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)', re.M)
    return {name: (master, int(x), int(y), orient) for name, master, x, y, orient in pattern.findall(section)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--layers', required=True, help='KLayout layer properties (.lyp)')
    parser.add_argument('--start-def', required=True)
    parser.add_argument('--final-def', required=True)
    parser.add_argument('--window', type=float, nargs=4, required=True, metavar=('X1', 'Y1', 'X2', 'Y2'))
    parser.add_argument('--show', type=int, nargs='*', default=[])
    parser.add_argument('--width', type=int, default=1200)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # Added cells, fill aside, as boxes on a layer of their own
    start = components(args.start_def)
    final = components(args.final_def)
    units = 1000.0
    marker = layout.layer(1000, 0)
    added = 0
    for name, (master, x, y, orient) in final.items():
        if name in start or master.startswith('sg13g2_fill') or master.startswith('sg13g2_decap'):
            continue
        cell = layout.cell(master)
        if cell is None:
            continue
        box = cell.dbbox()
        flipped = orient in ('E', 'W', 'FE', 'FW')
        width, height = (box.height(), box.width()) if flipped else (box.width(), box.height())
        top.shapes(marker).insert(db.DBox(x / units, y / units, x / units + width, y / units + height).enlarged(1.5))
        added += 1

    if args.show:
        for layer in view.each_layer():
            layer.visible = layer.source_layer in args.show
    properties = lay.LayerPropertiesNode()
    properties.source = '1000/0@1'
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

    x1, y1, x2, y2 = args.window
    height = max(1, round(args.width * (y2 - y1) / (x2 - x1)))
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(args.output, args.width, height)
    print(f'{args.output}: {args.width} x {height} pixels, {added} added cells marked')


if __name__ == '__main__':
    main()
