#!/usr/bin/env python3
"""Write a run-time copy of the kit's extra-rule DRC deck for KLayout's tiled mode."""
import argparse
import re
import sys

METAL = re.compile(r"^(M[1-5]|M[1-5]Fil|V[1-4]|TM[12]Fil|Slt)\.")
LATCHUP = re.compile(r"^LU\.")
DECKS = {
    "wells": lambda rule: not LATCHUP.match(rule) and not METAL.match(rule),
    "latchup": lambda rule: rule in ("LU.c", "LU.c1"),
}

DEFINITION = re.compile(r"^\s*([A-Za-z_]\w*) = (.*)$")
NAME = re.compile(r"[A-Za-z_]\w*")
RULE = re.compile(r'output\("([^"]+)"')
MODE_LINE = 'logger.info("#{$run_mode} mode is enabled for sg13g2_maximal runset.")'

# Tiles replace the flat mode that the run asks for, but only for the
# operations whose result at a point depends on shapes within a known
# distance of it: booleans, sizing, merging, edges and the distance checks,
# for which KLayout widens the tile border to the check's distance. Their
# polygons are merged again across the tile lines, as flat mode gives them.
# Every other operation runs flat, because it selects or measures whole
# shapes (interacting, inside, with_area, holes, the universal drc function)
# and in a tile would see only the part of a long shape, such as a row's tie
# strip, that reaches into it. Plain joins stay flat too, since the deck
# pairs up the edge pairs of a joined layer at each corner, and a tile line
# would cut or repeat them.
#
# The deck's rule lines go to standard output, which is flushed line by line
# so that a long run shows how far it went. The code gets a file name that
# KLayout's log skips, so that each operation's log line names the deck line
# that called it.
TILING = """$stdout.sync = true
verbose(true)
tiles($tile.to_f)
tile_borders($border.to_f)
logger.info("tiles of #{$tile} um, borders of #{$border} um, #{$threads} thread(s)")
DRC::DRCEngine.class_eval(<<'LOCAL_TILES', "_drc_local_tiles.rb", 1)
  LOCAL = %w(& - | ^ and not or xor andnot sized size merged merge edges snapped)
  alias_method :tiled_tcmd, :_tcmd
  alias_method :tiled_tcmd_a2, :_tcmd_a2
  def local_only(obj, method)
    local = LOCAL.include?(method.to_s) || method.to_s.end_with?("_check")
    tile_x, tile_y = @tx, @ty
    @tx = @ty = nil unless local
    results = yield
    if local && tile_x
      [results].flatten.grep(RBA::Region).each do |region|
        region.min_coherence = obj.min_coherence? if obj.is_a?(RBA::Region)
        region.merge
      end
    end
    results
  ensure
    @tx, @ty = tile_x, tile_y
  end
  def _tcmd(obj, border, result_cls, method, *args)
    local_only(obj, method) { tiled_tcmd(obj, border, result_cls, method, *args) }
  end
  def _tcmd_a2(obj, border, result_cls1, result_cls2, method, *args)
    local_only(obj, method) { tiled_tcmd_a2(obj, border, result_cls1, result_cls2, method, *args) }
  end
LOCAL_TILES""".split("\n")

# The deep copy keeps the kit's hierarchical mode, which the run asks for with
# run_mode=deep, and only makes the log show how far it went.
DEEP = """$stdout.sync = true
verbose(true)
logger.info("deep copy, #{$threads} thread(s)")""".split("\n")


def split(lines):
    """Cut the deck into header and body parts (text, derived layer or rule
    block). Derived layers are those defined before the first rule."""
    start = next(i for i, line in enumerate(lines) if line.startswith("$start_time = Time.now"))
    parts, block, rules_seen = [], None, False
    for line in lines[start:]:
        if block is not None:
            block.append(line)
            if re.match(r"^\s*end\.\(\)", line):
                parts.append(("rule", block))
                block = None
        elif re.match(r"^\s*->", line):
            block, rules_seen = [line], True
        elif DEFINITION.match(line) and not rules_seen:
            parts.append(("definition", [line]))
        else:
            parts.append(("text", [line]))
    if block is not None:
        sys.exit("drc_tiled_deck: unterminated rule block")
    return lines[:start], parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", choices=sorted(DECKS), required=True)
    parser.add_argument("--rules", type=int, required=True, help="rules the copy must hold")
    parser.add_argument("--deep", action="store_true", help="keep the kit's deep mode, without tiles")
    parser.add_argument("kit_deck")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.kit_deck) as handle:
        lines = handle.read().split("\n")
    header, parts = split(lines)
    if header.count(MODE_LINE) != 1:
        sys.exit("drc_tiled_deck: run mode line not found once")

    keep = DECKS[args.deck]
    rules, used = [], set()
    for kind, text in parts:
        if kind == "rule":
            names = RULE.findall("\n".join(text))
            if not names:
                sys.exit(f"drc_tiled_deck: rule block without a name: {text[0]}")
            if all(keep(name) for name in names):
                rules += names
                used |= set(NAME.findall("\n".join(text)))
            elif any(keep(name) for name in names):
                sys.exit(f"drc_tiled_deck: block mixes kept and dropped rules: {names}")

    # Definitions that the kept rules need, directly or through others
    definitions = {}
    for kind, text in parts:
        if kind == "definition":
            name, expression = DEFINITION.match(text[0]).groups()
            definitions.setdefault(name, set()).update(NAME.findall(expression))
    pending = [name for name in used if name in definitions]
    needed = set()
    while pending:
        name = pending.pop()
        if name not in needed:
            needed.add(name)
            pending += [other for other in definitions[name] if other in definitions]

    body = []
    for kind, text in parts:
        if kind == "text":
            body += text
        elif kind == "definition" and DEFINITION.match(text[0]).group(1) in needed:
            body += text
        elif kind == "rule" and all(keep(name) for name in RULE.findall("\n".join(text))):
            body += text

    at = header.index(MODE_LINE) + 1
    output = header[:at] + (DEEP if args.deep else TILING) + header[at:] + body
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))

    if len(set(rules)) != args.rules:
        sys.exit(f"drc_tiled_deck: {len(set(rules))} rules kept, {args.rules} expected")
    print(f"{args.output}: {len(set(rules))} rules, {len(needed)} of {len(definitions)} derived layers")


if __name__ == "__main__":
    main()
