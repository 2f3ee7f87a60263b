# ---------------------------------------------------------------------------
# indexed_png.py - picture reduced to an indexed palette
# ---------------------------------------------------------------------------

# Run as: klayout -zz -r indexed_png.py -rd source=PNG -rd out=PNG

import sys

import pya

picture = pya.QImage(source)
if picture.isNull():
    print(f"error: cannot read {source}")
    sys.exit(1)
indexed = picture.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not indexed.save(out):
    print(f"error: cannot write {out}")
    sys.exit(1)
print(f"wrote {out}: {indexed.width()} x {indexed.height()} pixels")
