import re
import sys

import pya

# KLayout passes design, in_def, tech_file, lef_files, gds_files, black_boxes and out_file as globals (-rd).
lef_list = lef_files.split()
gds_list = gds_files.split()
black_box = re.compile(black_boxes) if black_boxes else None

# DEF WITH THE PLATFORM LAYER MAP
# The LEF paths in the platform's .lyt count from the DEF's folder, and a wrong one only drops the vias with a
# warning. They are replaced by absolute paths here.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False

# WIRE ENDS WITH AN EXTENSION
# The DEF reader draws each run of points on one layer as one path, with the extension of its first and last
# point, while OpenROAD draws each segment as its own rectangle with both ends extended. Where the router ends a
# run with a short segment whose last point has an extension of 0, as in "( 190380 * ) ( 190377 * 0 )", the
# half-width extension of the segment before it reaches past that point. That sliver is in the database and was
# missing from the GDS (10 places in R12). Such a last segment is started anew with NEW, so that the segment
# before it keeps its own end.
point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(\S*)\s*\)")
via_pattern = re.compile(r"VIA(\d)(\d)\w*$")


def split_extended_ends(text):
    head, nets_start, rest = text.partition("\nNETS ")
    body, nets_end, tail = rest.partition("\nEND NETS")
    if not nets_start or not nets_end:
        raise SystemExit("ERROR no NETS section in the DEF")
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", body)
    out = []
    layer = None
    run = []
    splits = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            out.append(token)
            layer = tokens[index + 1]
            out.append(layer)
            run = []
            index += 2
            continue
        if token in (";", "-", "+"):
            layer = None
            run = []
            out.append(token)
            index += 1
            continue
        if layer is not None and token == "RECT":
            # A patch, relative to the last point, which it leaves where it is.
            if index + 1 >= len(tokens) or not tokens[index + 1].startswith("(") or not run:
                raise SystemExit(f"ERROR unread RECT on {layer}")
            out.extend([token, tokens[index + 1]])
            index += 2
            continue
        if layer is not None and token == "VIRTUAL":
            raise SystemExit(f"ERROR VIRTUAL in a route on {layer} is not handled")
        if layer is not None and token.startswith("("):
            match = point_pattern.fullmatch(token)
            if not match:
                raise SystemExit(f"ERROR unread routing point {token}")
            x, y, extension = match.groups()
            if run:
                x = run[-1][0] if x == "*" else x
                y = run[-1][1] if y == "*" else y
            ends_run = index + 1 >= len(tokens) or not tokens[index + 1].startswith("(")
            if extension and len(run) >= 2 and ends_run:
                out.extend(["NEW", layer, f"( {run[-1][0]} {run[-1][1]} )"])
                splits += 1
            out.append(f"( {x} {y} {extension} )" if extension else f"( {x} {y} )")
            run.append((x, y))
            index += 1
            continue
        if layer is not None and token.startswith("VIA"):
            via = via_pattern.match(token)
            if not via or not run:
                raise SystemExit(f"ERROR unread via {token} on {layer}")
            lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
            if layer not in (lower, upper):
                raise SystemExit(f"ERROR via {token} on layer {layer}")
            layer = upper if layer == lower else lower
            run = [run[-1]]
            out.append(token)
            index += 1
            continue
        out.append(token)
        index += 1
    lines = []
    line = []
    for token in out:
        line.append(token)
        if token == ";":
            lines.append(" ".join(line))
            line = []
    lines.append(" ".join(line))
    return head + nets_start + "\n".join(lines) + nets_end + tail, splits


with open(in_def) as source:
    def_text, def_splits = split_extended_ends(source.read())
split_def = out_file + ".split.def"
with open(split_def, "w") as target:
    target.write(def_text)
print(f"{def_splits} wire ends with an extension started anew")

layout = pya.Layout()
layout.read(split_def, options)
top_index = layout.cell(design).cell_index()

# CELL LAYOUTS
# The abstracts that the DEF reader made for each cell are emptied, and the library GDS fills them by name.
# Via cells stay, because they hold the DEF's own vias.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_list:
    layout.read(gds)

# TOP CELL ONLY
final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
black_boxed = set()
for cell in final.each_cell():
    if cell.name == design:
        continue
    if cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
    if cell.is_empty():
        if black_box is not None and black_box.fullmatch(cell.name):
            black_boxed.add(cell.name)
        else:
            print(f"ERROR cell {cell.name} has no layout in the GDS files")
            errors += 1
for name in sorted(black_boxed):
    print(f"black box {name}: no GDS in the platform, the cell stays empty")

via_cells = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA_"))
print(f"{final.cells()} cells, {via_cells} via cells, top {design}")
if via_cells == 0:
    print("ERROR no via cells, the LEF vias were not found")
    errors += 1

final.write(out_file)
print(f"wrote {out_file}" if errors == 0 else f"{errors} errors")
sys.exit(1 if errors else 0)
