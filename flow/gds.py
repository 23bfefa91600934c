#!/usr/bin/env python3
# Molasse-EVM GDS stream

import argparse
import collections
import os
import re
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(problems):
    for problem in problems:
        print(f"gds: {problem}")
    print(f"gds: {len(problems)} problems, no stream written")
    if os.path.exists(args.out):
        os.remove(args.out)
    sys.exit(1)


# Catch what KLayout prints while it reads, since its warnings go to the
# console and not to the caller
def read_logged(layout, path, options):
    sys.stdout.flush()
    sys.stderr.flush()
    with tempfile.TemporaryFile(mode="w+") as log:
        saved = [os.dup(1), os.dup(2)]
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for descriptor in saved:
                os.close(descriptor)
        log.seek(0)
        return [line.rstrip() for line in log if line.strip()]


# Count what the DEF holds: components by master, pins, and vias in the
# routing of nets and special nets
with open(args.def_file) as file:
    text = file.read()
design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)


def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


masters = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section("COMPONENTS"), re.M))
pins = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", section("PINS"), re.M))
vias = 0
via_pattern = re.compile(r"\)\s+([A-Za-z_][^\s;()]*)(?:\s+[NSEWF]{1,2}\b)?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
for name in ("SPECIALNETS", "NETS"):
    for match in via_pattern.finditer(section(name)):
        if match.group(1) in ("RECT", "VIRTUAL", "MASK", "NEW"):
            continue
        vias += int(match.group(2)) * int(match.group(3)) if match.group(2) else 1
del text
print(f"gds: {design} has {sum(masters.values())} components of {len(masters)} masters, "
      f"{len(pins)} pins and {vias} vias")

# Write a run-time copy of the platform technology
with open(args.lyt) as file:
    technology = file.read()
def_folder = os.path.dirname(os.path.realpath(args.def_file))

# Name the LEF files from the DEF's folder, which KLayout counts them from
lef_files = "".join(f"<lef-files>{os.path.relpath(os.path.realpath(lef), def_folder)}</lef-files>"
                    for lef in args.lef)
technology = re.sub(r"(<lef-files>.*?</lef-files>)+", lef_files, technology, flags=re.S)

# Read no LEF that happens to lie beside the DEF, such as the block's own
# abstract
technology = technology.replace("<read-lef-with-def>true</read-lef-with-def>",
                                "<read-lef-with-def>false</read-lef-with-def>")

# Stream metal fill to the kit's fill layers, for which the platform map has
# no entry
fill_layers = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
fill_map = "".join(f";'{metal}.FILL : {layer}/28'" for metal, layer in fill_layers.items())
technology = re.sub(r"(<lefdef>.*?<layer-map>layer_map\(.*?)\)</layer-map>", rf"\1{fill_map})</layer-map>",
                    technology, count=1, flags=re.S)
lyt_copy = os.path.splitext(args.out)[0] + ".lyt"
with open(lyt_copy, "w") as file:
    file.write(technology)
tech = db.Technology()
tech.load(lyt_copy)
options = tech.load_layout_options
print(f"gds: technology copy {lyt_copy}")

# Read the DEF and stop on any warning, such as a macro or via that no LEF
# defines. A wire whose first or last segment is shorter than its width is
# joined into one path by the reader, with the same shape, so that warning
# is only counted.
layout = db.Layout()
warnings = read_logged(layout, args.def_file, options)
joined = [warning for warning in warnings if "because of short-edged begin or end segments" in warning]
if joined:
    print(f"gds: {len(joined)} wires with a short end segment joined into one path")
warnings = [warning for warning in warnings if warning not in joined]
if warnings:
    fail(warnings[:20] + [f"{len(warnings)} warnings while reading {args.def_file}"])
top = layout.cell(design)
print(f"gds: read {args.def_file}")

# Drop the placement blockages and regions, which have no layer in the kit
# and would be streamed to a made-up layer number
config = options.lefdef_config
for index in layout.layer_indexes():
    if layout.get_info(index).name in (config.placement_blockage_layer, config.region_layer):
        layout.delete_layer(index)

# Stop on a layer that the platform map does not name
layer_map = config.layer_map
unnamed = [str(layout.get_info(index)) for index in layout.layer_indexes()
           if not layer_map.is_mapped(db.LayerInfo(layout.get_info(index).name))]
if unnamed:
    fail([f"layer {name} is not in the platform map" for name in unnamed])

# Replace the abstract of every placed master with its layout. Emptied cells
# are marked as ghosts, so that a stream fills them even though their names exist, while
# the subcells that both SRAMs share are kept apart under new names.
abstracts = [layout.cell(master) for master in masters if layout.has_cell(master)]
for cell in abstracts:
    cell.clear()
    cell.ghost_cell = True
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
for gds in args.gds:
    layout.read(gds, merge)
    print(f"gds: merged {gds}")
missing = [cell.name for cell in abstracts if cell.ghost_cell or cell.is_empty()]
if missing:
    fail([f"no layout for {name}" for name in sorted(missing)])

# Draw each pin shape on the metal too, because the pin purpose alone is not
# a mask layer
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 16 and re.fullmatch(r"(li1|met\d)\.pin", info.name):
        drawing = layout.layer(db.LayerInfo(info.layer, 20, info.name.replace(".pin", ".drawing")))
        top.shapes(drawing).insert(db.Region(top.shapes(index)))

# Keep the design as the only top cell
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(args.out)
print(f"gds: wrote {args.out}")
del layout

# Read the stream back and hold it to the DEF
stream = db.Layout()
stream.read(args.out)
problems = []
tops = [cell.name for cell in stream.top_cells()]
if tops != [design]:
    problems.append(f"top cells are {tops}, not {design} alone")
top = stream.cell(design)
placed = collections.Counter()
via_count = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        via_count += instance.size()
    else:
        placed[instance.cell.name] += instance.size()
for master, count in sorted(masters.items()):
    if placed[master] != count:
        problems.append(f"{master} placed {placed[master]} times, the DEF has {count}")
# The DEF count misses some via forms of the power grid, so only a stream
# with fewer vias than it counts is taken as one that lost vias
if via_count < vias:
    problems.append(f"{via_count} vias, the DEF has {vias}")
elif via_count > vias:
    print(f"gds: {via_count} vias in the stream, {vias} counted in the DEF")
for cell in stream.each_cell():
    if cell.bbox().empty():
        problems.append(f"cell {cell.name} has no shapes")
labels = set()
for index in stream.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text_string)
for pin in sorted(pins - labels):
    problems.append(f"pin {pin} has no label")
if problems:
    fail(problems)
macros = {master: placed[master] for master in masters if not master.startswith("sky130_fd_sc_hd__")}
print(f"gds: {stream.cells()} cells, {sum(placed.values())} instances, {via_count} vias, "
      f"{len(pins)} pin labels, macros {macros}")
print(f"gds: {args.out} holds {design} as its only top cell, every cell with shapes")
