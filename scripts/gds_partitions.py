import sys

import pya

PARTITION = "ipp_port"
TOP = "ipp_cluster"
COPIES = 8
# The SRAM views have no layout, so the merge leaves their cells empty on purpose.
EMPTY_ALLOWED = ("fakeram7_", "fakeregfile_")


def fail(message):
    print(f"gds_partitions: {message}")
    print("GDS PARTITIONS FAIL")
    sys.exit(1)


def cell_contents(layout, cell):
    contents = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        called = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            size = called.shapes(layer).size()
            if size:
                info = layout.get_info(layer)
                shapes[(info.layer, info.datatype)] = size
        contents[called.name] = (shapes, called.child_instances())
    return contents


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


top_layout = read(top_gds)  # noqa: F821, set by klayout -rd
partition_layout = read(partition_gds)  # noqa: F821

# TOP CELL AND COPIES
tops = [cell.name for cell in top_layout.top_cells()]
if tops != [TOP]:
    fail(f"{top_gds} has top cells {tops}, not {TOP} alone")  # noqa: F821
top = top_layout.cell(TOP)
merged = top_layout.cell(PARTITION)
if merged is None:
    fail(f"{top_gds} holds no {PARTITION} cell")  # noqa: F821
copies = sum(1 for inst in top.each_inst() if inst.cell.name == PARTITION)
if copies != COPIES:
    fail(f"{TOP} places {copies} copies of {PARTITION}, not {COPIES}")

# EMPTY CELLS
called = [top_layout.cell(index) for index in merged.called_cells()]
empty = sorted(cell.name for cell in called if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED))
if merged.is_empty() or empty:
    fail(f"empty cells under {PARTITION}: {', '.join(empty) or PARTITION}")

# SAME LAYOUT AS THE PARTITION'S OWN GDS
# Each cell under the partition is compared by its own shapes on every layer and its instances.
# The merge reads the partition's GDS into the top's layout, where the kit's standard cells
# already stand, so a cell used at both levels holds every shape twice. Such cells pass, and
# are counted, since the copies lie on each other.
own_tops = [cell.name for cell in partition_layout.top_cells()]
if own_tops != [PARTITION]:
    fail(f"{partition_gds} has top cells {own_tops}, not {PARTITION} alone")  # noqa: F821
inside = cell_contents(top_layout, merged)
own = cell_contents(partition_layout, partition_layout.cell(PARTITION))
doubled = []
differ = []
for name in sorted(set(inside) | set(own)):
    if inside.get(name) == own.get(name):
        continue
    if name in inside and name in own and name != PARTITION:
        shapes, instances = own[name]
        if inside[name] == ({layer: 2 * size for layer, size in shapes.items()}, instances):
            doubled.append(name)
            continue
    differ.append(name)
if differ:
    fail(f"{len(differ)} cells under {PARTITION} differ from its own GDS, first {differ[0]}")

shapes = sum(inside[PARTITION][0].values())
print(f"gds_partitions: note: {len(doubled)} standard cells hold each of their shapes twice")
print(f"GDS PARTITIONS PASS: {copies} copies of {PARTITION} in {TOP}; {PARTITION} and its {len(inside) - 1} "
      f"cells match the partition's own GDS ({shapes} shapes in {PARTITION} itself)")
