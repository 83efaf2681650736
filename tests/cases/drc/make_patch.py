"""Writes patch_alone.gds: the Metal3 patch of the R10f marker without the vias that complete it.

Run with KLayout's Python from this folder: $PYTHON_EXE make_patch.py
"""
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tsr_top")
metal3 = layout.layer(30, 0)
top.shapes(metal3).insert(db.DBox(2003.51, 663.92, 2004.08, 664.12))
layout.write("patch_alone.gds")
