#!/usr/bin/env python3
"""Planted faults for scripts/check_eco_partitions.py (generated inputs, written to a build folder).

  config PATH_IN PATH_OUT     copies a sign-off configuration with the engine's GDS replaced
                              by the feeder's
  gds PARTITION_GDS TOP OUT   writes a top cell TOP that places the partition's cell once,
                              with one metal rectangle added inside the partition's cell
"""
import sys

import klayout.db as db

if sys.argv[1] == "config":
    text = open(sys.argv[2]).read()
    planted = text.replace("$build/engine/route/final.gds", "$build/feeder/route/final.gds")
    if planted == text:
        sys.exit("the engine's GDS is not named in " + sys.argv[2])
    open(sys.argv[3], "w").write(planted)
elif sys.argv[1] == "gds":
    layout = db.Layout()
    layout.read(sys.argv[2])
    partition = layout.top_cell()
    layer = layout.layer(19, 0)  # M1 in the kit's layer map
    partition.shapes(layer).insert(db.Box(0, 0, 72, 72))
    top = layout.create_cell(sys.argv[3])
    top.insert(db.CellInstArray(partition.cell_index(), db.Trans()))
    layout.write(sys.argv[4])
else:
    sys.exit("usage: plant_partition.py config IN OUT | gds PARTITION_GDS TOP OUT")
