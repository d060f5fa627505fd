# Merge a hardened block's GDS into a top-level GDS whose block cell is still empty.
#
# Reading a second GDS into a layout adds the shapes of every cell that both define to the cell already there.
# For the standard cells and vias that doubles each shape, and the two lookup-memory sizes of the kit define
# shared leaf cells (control, decoders, bit cells) under the same names with different contents, so that adding
# them together would draw both versions over each other. Here each cell of the block's tree is compared with
# the top's cell of the same name, by its shapes and, recursively, its instances:
#   - equal: the block uses the top's cell;
#   - different: the top's cell is renamed (its name with the first digits of its content's hash), and the
#     block's cell keeps its name, so that the block's tree stays as it was signed off;
#   - absent: the block's cell is copied.
# The block cell itself must be empty in the top and receives the block's shapes and instances.
#
#   klayout -b -r flow/scripts/merge_block_gds.py -rd top_gds=TOP.gds -rd block_gds=BLOCK.gds \
#     -rd block=NAME -rd output=OUT.gds
import hashlib
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db


def fail(message):
    # klayout -b takes SystemExit with a message as success, so print and exit with a code
    print(message, file=sys.stderr)
    sys.exit(1)


class Signatures:
    """Content hash of a cell: its shapes by layer, and its instances by child hash and placement."""

    def __init__(self, layout):
        self.layout = layout
        self.memo = {}

    def of(self, index):
        if index in self.memo:
            return self.memo[index]
        layout = self.layout
        cell = layout.cell(index)
        lines = []
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in cell.shapes(layer).each():
                lines.append(f"{info.layer}/{info.datatype} {shape.to_s()}")
        for inst in cell.each_inst():
            array = inst.cell_inst
            lines.append(f"inst {self.of(inst.cell_index)} {array.cplx_trans} {array.a} {array.b} {array.na} "
                         f"{array.nb}")
        lines.sort()
        digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
        self.memo[index] = digest
        return digest


def main(top_path, block_path, block_name, out_path):
    top = db.Layout()
    top.read(top_path)
    block = db.Layout()
    block.read(block_path)
    if abs(top.dbu - block.dbu) > 1e-12:
        fail(f"merge_block_gds: database units differ ({top.dbu} and {block.dbu})")
    source = block.cell(block_name)
    if source is None:
        fail(f"merge_block_gds: no cell {block_name} in {block_path}")
    target = top.cell(block_name)
    if target is None:
        fail(f"merge_block_gds: no cell {block_name} in {top_path}")
    if not target.is_empty():
        fail(f"merge_block_gds: {block_name} in {top_path} is not empty")

    top_sig = Signatures(top)
    block_sig = Signatures(block)
    mapping = {}
    counts = {"shared": 0, "renamed": 0, "copied": 0}

    def resolve(index):
        """The top's cell that stands for the block's cell, copied (with its children) where needed."""
        if index in mapping:
            return mapping[index]
        cell = block.cell(index)
        name = cell.name
        existing = top.cell(name)
        if existing is not None and top_sig.of(existing.cell_index()) == block_sig.of(index):
            mapping[index] = existing.cell_index()
            counts["shared"] += 1
            return mapping[index]
        if existing is not None:
            existing.name = f"{name}_{top_sig.of(existing.cell_index())[:8]}"
            counts["renamed"] += 1
        else:
            counts["copied"] += 1
        new = top.create_cell(name)
        mapping[index] = new.cell_index()
        copy_content(cell, new)
        return mapping[index]

    def copy_content(src, dst):
        for layer in block.layer_indexes():
            shapes = src.shapes(layer)
            if shapes.is_empty():
                continue
            dst.shapes(top.layer(block.get_info(layer))).insert(shapes)
        for inst in src.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = resolve(inst.cell_index)
            dst.insert(array)

    # the block cell itself, then every cell that it reaches through a copied parent
    sys.setrecursionlimit(10000)
    mapping[source.cell_index()] = target.cell_index()
    copy_content(source, target)
    if len(top.top_cells()) != 1:
        fail(f"merge_block_gds: more than one top cell after the merge: {' '.join(c.name for c in top.top_cells())}")

    top.write(out_path)
    print(f"merge_block_gds: {block_name} merged; {counts['shared']} cells equal to the top's and shared, "
          f"{counts['renamed']} of the top's cells renamed for a different cell of the same name, "
          f"{counts['copied']} copied")


main(top_gds, block_gds, block, output)  # noqa: F821 (set by klayout -rd)
