#!/usr/bin/env python3
"""Count the cells of both levels by kind, as placed and as routed, from their DEF."""

import argparse
import pathlib
import re
import sys

# Classes by master
MACRO_MASTER = re.compile(r"RM_IHPSG13_\w+$")
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_\d+$")
TAP_MASTER = re.compile(r"sg13g2_\w*tap\w*$")
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)$")
ANTENNA_MASTER = re.compile(r"sg13g2_antennanp$")
CELL_MASTER = re.compile(r"sg13g2_[a-z0-9]+_\d+$")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")

# Cells that layout adds, by the names that the flow gives them, and the
# masters each may have
ADDED_BY_NAME = [
    ("tree", re.compile(r"clk(buf|load)_"), BUFFER_MASTER),
    ("hold", re.compile(r"hold\d+$"), BUFFER_MASTER),
    ("port", re.compile(r"(input\d+|output\d+|scan_out_driver_\d+)$"), BUFFER_MASTER),
    ("repair", re.compile(r"(rebuffer|fanout|load_slew|max_cap|split|wire)\d+$"), BUFFER_MASTER),
    ("remap", re.compile(r"remap\d+$"), CELL_MASTER),
]

# A cell that no rule above names counts as logic only under a name that
# synthesis gave it: a numbered cell (_123_), a register named after its RTL
# signal ($_DFF...), or an instance of the RTL (u_lms.u_engine_gate.u_gate).
# Layout keeps these names when it resizes or swaps a cell, so every other
# name is a cell that this script does not know, and the count fails.
LOGIC_NAME = re.compile(r"_\d+_|.*\$_[A-Z0-9_]+_|(\w+(\\\[\d+\\\])*\.)*u_\w+")

CLASSES = [
    ("logic", "Logic cells of synthesis, registers and clock gates included"),
    ("remap", "Logic cells rebuilt by timing repair (remap)"),
    ("port", "Port buffers"),
    ("repair", "Repair buffers (rebuffer, fanout, load_slew, max_cap)"),
    ("hold", "Hold buffers"),
    ("tree", "Clock tree buffers and inverters"),
    ("tie", "Tie cells"),
    ("antenna", "Antenna diodes"),
    ("tap", "Tap cells"),
    ("fill", "Fill and decap cells"),
]
BUFFERS = ("port", "repair", "hold", "tree")
PHYSICAL = ("tap", "tie", "fill")


class CountError(Exception):
    pass


def read_components(path):
    """Return the design name and the (name, master) pairs of a DEF's COMPONENTS."""
    if not path.is_file():
        raise CountError(f"{path}: no such file")
    design = None
    declared = None
    components = []
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["DESIGN"] and len(words) >= 2:
                    design = words[1]
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise CountError(f"{path}:{number}: unreadable COMPONENTS line")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            for word in words:
                statement.append(word)
                if word == ";":
                    if len(statement) < 4 or statement[0] != "-":
                        raise CountError(f"{path}:{number}: unreadable component: {' '.join(statement)}")
                    components.append((statement[1], statement[2]))
                    statement = []
        else:
            raise CountError(f"{path}: no complete COMPONENTS section")
    if statement:
        raise CountError(f"{path}: component without its closing ';'")
    if design is None:
        raise CountError(f"{path}: no DESIGN line")
    if len(components) != declared:
        raise CountError(f"{path}: {len(components)} components read, {declared} declared")
    return design, components


def classify(name, master, partition):
    if MACRO_MASTER.match(master):
        return "macro"
    if partition is not None and master == partition:
        return "partition"
    if FILL_MASTER.match(master):
        return "fill"
    if TAP_MASTER.match(master):
        return "tap"
    if TIE_MASTER.match(master):
        return "tie"
    if ANTENNA_MASTER.match(master):
        return "antenna"
    if not CELL_MASTER.match(master):
        raise CountError(f"{name}: unknown master {master}")
    for kind, name_rule, master_rule in ADDED_BY_NAME:
        if name_rule.match(name):
            if not master_rule.match(master):
                raise CountError(f"{name}: a {kind} cell of master {master}")
            return kind
    if LOGIC_NAME.fullmatch(name):
        return "logic"
    raise CountError(f"{name} ({master}): a name that neither synthesis nor the flow gives")


def count(path, partition=None):
    design, components = read_components(path)
    counts = {kind: 0 for kind, _ in CLASSES}
    counts.update(macro=0, partition=0)
    errors = []
    for name, master in components:
        try:
            counts[classify(name, master, partition)] += 1
        except CountError as error:
            errors.append(f"{path}: {error}")
    if errors:
        shown = errors[:20] + ([f"... and {len(errors) - 20} more"] if len(errors) > 20 else [])
        raise CountError("\n".join(shown))
    return design, add_totals(counts)


def add_totals(counts):
    counts["all"] = sum(counts[kind] for kind, _ in CLASSES)
    counts["core"] = counts["all"] - sum(counts[kind] for kind in PHYSICAL)
    counts["buffers"] = sum(counts[kind] for kind in BUFFERS)
    return counts


def table(columns):
    rows = [(label, kind) for kind, label in CLASSES] + [
        ("All standard cells", "all"),
        ("Standard cells without tap, tie and fill cells", "core"),
        ("Port, repair, hold and tree buffers of these", "buffers"),
        ("SRAM macros", "macro"),
        ("Partitions", "partition"),
    ]
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Cells"]
    lines += [f"     - {heading}" for heading, _ in columns]
    for label, kind in rows:
        lines.append(f"   * - {label}")
        lines += [f"     - {counts[kind]:,}" for _, counts in columns]
    return "\n".join(lines)


def report(part_placed, part_routed, top_placed, top_routed):
    part_name, part = {}, {}
    part_name["placed"], part["placed"] = count(part_placed)
    part_name["routed"], part["routed"] = count(part_routed)
    if part_name["placed"] != part_name["routed"]:
        raise CountError(f"the partition's DEFs hold {part_name['placed']} and {part_name['routed']}")
    partition = part_name["placed"]

    top = {}
    _, top["placed"] = count(top_placed, partition)
    _, top["routed"] = count(top_routed, partition)
    copies = top["placed"]["partition"]
    if copies == 0 or top["routed"]["partition"] != copies:
        raise CountError(f"the top holds {copies} placed and {top['routed']['partition']} routed "
                         f"instances of {partition}")

    block = {}
    for stage in ("placed", "routed"):
        block[stage] = {kind: top[stage][kind] + copies * part[stage][kind]
                        for kind in top[stage] if kind != "partition"}
        block[stage]["partition"] = copies

    columns = []
    for heading, counts in (("Partition", part), ("Top", top), ("Whole block", block)):
        for stage in ("placed", "routed"):
            columns.append((f"{heading}, {stage}", counts[stage]))
    sources = "\n".join(f"- {label}: ``{path}``" for label, path in (
        ("partition placed", part_placed), ("partition routed", part_routed),
        ("top placed", top_placed), ("top routed", top_routed)))
    return (f"Cell counts\n===========\n\nRead from:\n\n{sources}\n\n"
            f"The whole block is the top with {copies} copies of ``{partition}``.\n\n"
            f"{table(columns)}\n")


SAMPLE_PART = """VERSION 5.8 ;
DESIGN sample_part ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS {count} ;
    - u_history.u_sample_sram.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 0 0 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - u_fir.sum\\[0\\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_fir.sum\\[0\\]$_DFF_P__7 sg13g2_tiehi + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - hold12 sg13g2_dlygate4sd3_1
      + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 0 0 ) N ;
{extra}END COMPONENTS
END DESIGN
"""

SAMPLE_TOP = """VERSION 5.8 ;
DESIGN sample_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_part0 sample_part + FIXED ( 0 0 ) N ;
    - u_part1 sample_part + FIXED ( 0 0 ) N ;
    - clkbuf_0_clk_smp sg13g2_buf_8 + SOURCE TIMING + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
"""


def write_samples(folder):
    folder.mkdir(parents=True, exist_ok=True)
    samples = {
        "part.def": SAMPLE_PART.format(count=6, extra=""),
        "top.def": SAMPLE_TOP,
        "unknown_name.def": SAMPLE_PART.format(
            count=7, extra="    - spare_7 sg13g2_buf_1 + PLACED ( 0 0 ) N ;\n"),
        "unknown_master.def": SAMPLE_PART.format(
            count=7, extra="    - _101_ sg13g2_IOPadIn + PLACED ( 0 0 ) N ;\n"),
        "wrong_master.def": SAMPLE_PART.format(
            count=7, extra="    - hold13 sg13g2_nand2_1 + SOURCE TIMING + PLACED ( 0 0 ) N ;\n"),
        "short.def": SAMPLE_PART.format(count=8, extra=""),
    }
    for name, text in samples.items():
        (folder / name).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", nargs=2, type=pathlib.Path, metavar=("PLACED", "ROUTED"))
    parser.add_argument("--top", nargs=2, type=pathlib.Path, metavar=("PLACED", "ROUTED"))
    parser.add_argument("--output", type=pathlib.Path, help="also write the report here")
    parser.add_argument("--write-samples", type=pathlib.Path, metavar="FOLDER",
                        help="write good and bad sample DEFs, and stop")
    args = parser.parse_args()

    if args.write_samples:
        write_samples(args.write_samples)
        return 0
    if not args.partition or not args.top:
        parser.error("--partition and --top are both needed")

    try:
        text = report(*args.partition, *args.top)
    except CountError as error:
        print(f"cell_counts: {error}", file=sys.stderr)
        return 1
    print(text, end="")
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
