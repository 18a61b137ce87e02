# -----------------------------------------------------------------------------
# views_gds.py  Layout view with the kit's SRAM layouts inside
# -----------------------------------------------------------------------------

# klayout -b -r views_gds.py -rd source=6_final.gds -rd target=ros.gds
#         -rd kit=SRAM_GDS_FOLDER -rd macros="NAME ..."

import shutil
import sys

import pya


def fail(message):
    print(f"views_gds: FAIL {message}")
    sys.exit(1)


def geometry(layout, cell):
    """Merged shapes of one cell by layer, without its subcells."""
    found = {}
    for layer in layout.layer_indexes():
        region = pya.Region(cell.shapes(layer))
        if not region.is_empty():
            info = layout.get_info(layer)
            found[(info.layer, info.datatype)] = region.merged()
    return found


def placements(cell):
    """Distinct subcell placements of one cell, arrays included."""
    return {(instance.cell.name, str(instance.dcplx_trans), instance.na, instance.nb, str(instance.da), str(instance.db))
            for instance in cell.each_inst()}


def union(found, more):
    for key, region in more.items():
        found[key] = (found[key] + region).merged() if key in found else region
    return found


layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# Kit layouts
# The kit's SRAM files share subcells by name, and a few of them differ
# between files (the boundary marker of RSC_IHPSG13_CDLYX1). A stream merge
# keeps the union and may repeat shapes and placements, so each subcell is
# held to the union of its kit versions, repeats aside.
kit_layouts = {}
expected = {}
children = {}
for macro in macros.split():
    kit_layout = pya.Layout()
    kit_layout.read(f"{kit}/{macro}.gds")
    kit_layouts[macro] = kit_layout
    kit_cell = kit_layout.cell(macro)
    if kit_cell is None:
        fail(f"{macro} is not in the kit's {macro}.gds")
    for index in [kit_cell.cell_index()] + list(kit_cell.called_cells()):
        cell = kit_layout.cell(index)
        expected[cell.name] = union(expected.get(cell.name, {}), geometry(kit_layout, cell))
        children[cell.name] = children.get(cell.name, set()) | placements(cell)

merged = []
for macro in macros.split():
    cell = layout.cell(macro)
    if cell is None:
        fail(f"{macro} is not in {source}")
    if not any(instance.cell_index == cell.cell_index() for instance in top.each_inst()):
        fail(f"{macro} is not placed in {top.name}")

    # An empty macro cell is filled from the kit's layout of the same name.
    kit_file = f"{kit}/{macro}.gds"
    if cell.is_empty() or cell.bbox().empty():
        layout.read(kit_file)
        merged.append(macro)

    kit_cell = kit_layouts[macro].cell(macro)
    names = [kit_layouts[macro].cell(index).name for index in [kit_cell.cell_index()] + list(kit_cell.called_cells())]
    wrong = []
    for name in names:
        own = layout.cell(name)
        if own is None or placements(own) != children[name]:
            wrong.append(name)
            continue
        shapes = geometry(layout, own)
        if shapes.keys() != expected[name].keys() or any(not (shapes[key] ^ expected[name][key]).is_empty() for key in shapes):
            wrong.append(name)
    if wrong:
        fail(f"{macro}: {len(wrong)} of {len(names)} cells differ from the kit's layout ({' '.join(wrong[:5])})")
    cells = len(names)
    action = "merged from the kit" if macro in merged else "as in the flow's GDS"
    print(f"views_gds: {macro:34s} {cells:4d} cells equal to the kit's layout, {action}")

if merged:
    layout.write(target)
else:
    shutil.copyfile(source, target)
print(f"views_gds: wrote {target}")
