"""Picture of a routed top from its GDS with the logic and macros drawn and the supply grid left out."""

import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--layers', required=True, help='KLayout layer properties (.lyp)')
    parser.add_argument('--width', type=int, default=1600)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    view.set_config('cell-box-visible', 'false')
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    layout = view.cellview(index).layout()

    # Filler, decap and antenna cells fill every free row, so they are left
    # out, and only drawn poly (not the density fill) marks a logic cell
    for cell in layout.each_cell():
        if cell.name.startswith(('sg13g2_fill', 'sg13g2_decap', 'sg13g2_antenna')):
            view.hide_cell(cell.cell_index(), index)
    view.max_hier()

    # The supply grid on the top metals covers the whole strip and is left
    # out; the partitions' and macros' outlines show where it runs
    drawn = {(5, 0)}
    faint = set()
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        properties = node.dup()
        source = (node.source_layer, node.source_datatype)
        properties.visible = source in drawn or source in faint
        if source in faint:
            properties.fill_color = 0xffeeeeee
            properties.frame_color = 0xffdddddd
            properties.width = 0
        view.set_layer_properties(layer, properties)
        layer.next()

    box = layout.top_cell().dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(args.output, args.width, height)
    print(f'{args.output}: {args.width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um')


if __name__ == '__main__':
    main()
