# ----------------------------------------------------------------------
# stream.py    Routed DEF to GDS, cells kept as instances
# ----------------------------------------------------------------------

# Run as: klayout -zz -r flow/stream.py -rd design=DEF -rd output=GDS
#   -rd lefs="LEF ..." -rd cell_gds="GDS ..." -rd allow_empty="PATTERN ..."
# Every LEF is given by its full path, since the technology file's own
# LEF paths count from the DEF's folder and lose the vias unseen.

import fnmatch
import os
import shutil
import sys
import tempfile

import pya

platform = os.environ["PLATFORM_DIR"]
lef_files = lefs.split()
gds_files = cell_gds.split()
empty_patterns = allow_empty.split()

# ----------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(os.path.abspath(design), options)
top = layout.top_cell()
print(f"stream: read {top.name}, {top.child_instances()} instances")

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------

# The cells that the DEF placed from the LEF macros hold only their LEF
# shapes: clear them, then read each GDS over them, so that same-named
# cells are replaced. The DEF's via cells stay as they are.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}

placed = {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in macros:
        placed[cell.name] = index
        cell.clear()

# A block's GDS brings the via cells of its own DEF, which can share a
# name but not the shape with the top's: those are renamed after the
# block before it is read.
found = set()
scratch = tempfile.mkdtemp()
for path in gds_files:
    source = pya.Layout()
    source.read(path)
    names = {cell.name for cell in source.each_cell()}
    found |= names & set(placed)
    clashes = [cell for cell in source.each_cell() if cell.name not in macros and layout.has_cell(cell.name)]
    if clashes:
        prefix = source.top_cell().name
        for cell in clashes:
            cell.name = f"{prefix}_{cell.name}"
        path = os.path.join(scratch, os.path.basename(path))
        source.write(path)
        print(f"stream: {len(clashes)} cells of {prefix} renamed")
    reader = pya.LoadLayoutOptions()
    reader.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(path, reader)
shutil.rmtree(scratch)

# A cell with no layout stops the run, unless allow_empty names it.
missing = sorted(set(placed) - found)
allowed = [name for name in missing if any(fnmatch.fnmatch(name, pattern) for pattern in empty_patterns)]
refused = [name for name in missing if name not in allowed]
for name in allowed:
    print(f"stream: {name} has no layout and is written empty")
if refused:
    print(f"stream: no layout for {', '.join(refused)}")
    sys.exit(1)

# Library cells that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(output, writer)
print(f"stream: wrote {output}, {layout.cells()} cells")
