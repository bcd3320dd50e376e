# The released top's GDS with the partition cell replaced by another build of the partition.
# klayout -zz -r flow/power/merge_gds.py -rd top=TOP.gds -rd partition=PARTITION.gds -rd cell=sde_channel -rd out=OUT.gds
import pya

layout = pya.Layout()
layout.read(top)
target = layout.cell(cell)
if target is None:
    raise SystemExit(f"no cell {cell} in {top}")
target.clear()

source = pya.Layout()
source.read(partition)
if source.dbu != layout.dbu:
    raise SystemExit(f"database units differ: {source.dbu} in {partition}, {layout.dbu} in {top}")
source_top = source.cell(cell)
if source_top is None:
    raise SystemExit(f"no cell {cell} in {partition}")
target.copy_tree(source_top)
layout.cleanup()
layout.write(out)
print(f"merged {partition} as {cell} into {top}: {out}, {layout.cells()} cells")
