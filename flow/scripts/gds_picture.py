"""Picture of a routed layout from its GDS, for the README and run records."""

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--layers', required=True, help='KLayout layer properties (.lyp)')
    parser.add_argument('--width', type=int, default=600)
    parser.add_argument('--show', type=int, nargs='*', default=[],
                        help='GDS layer numbers to draw; all if none are given')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    # The supply grid covers the whole strip, so a picture names the layers
    # that show the macros and the signal wires under it
    if args.show:
        for layer in view.each_layer():
            layer.visible = layer.source_layer in args.show
    box = view.cellview(index).layout().top_cell().dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(args.output, args.width, height)
    print(f'{args.output}: {args.width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um')


if __name__ == '__main__':
    main()
