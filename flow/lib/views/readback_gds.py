# ---------------------------------------------------------------------------
# readback_gds.py - a level's layout stream against its LEF
# ---------------------------------------------------------------------------

# Run as: klayout -zz -r readback_gds.py -rd gds=GDS -rd lef=LEF -rd top=NAME

import re
import struct
import sys

import pya

BGNLIB = 0x0102
BGNSTR = 0x0502


# Dates of the library and of every cell, walked record by record
def stamped_records(path):
    stamped = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            break
        if kind in (BGNLIB, BGNSTR) and any(struct.unpack_from(">12h", data, offset + 4)):
            stamped += 1
        offset += length
    return stamped


def lef_size(path, name):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+" + re.escape(name) + r"\b(.*?)^END\s+" + re.escape(name), text, re.S | re.M)
    if not macro:
        return None
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", macro[1])
    return (float(size[1]), float(size[2])) if size else None


def check(gds_path, lef_path, top_name):
    faults = []
    layout = pya.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        faults.append(f"top cells {tops}, expected only {top_name}")
    cell = layout.cell(top_name)
    size = lef_size(lef_path, top_name)
    if size is None:
        faults.append(f"{lef_path} gives no SIZE for {top_name}")
    if cell is not None and size is not None:
        box = cell.dbbox()
        if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 \
                or abs(box.width() - size[0]) > 1e-6 or abs(box.height() - size[1]) > 1e-6:
            faults.append(f"bounding box {box} differs from the LEF size {size[0]} x {size[1]} um")
    stamped = stamped_records(gds_path)
    if stamped:
        faults.append(f"{stamped} library or cell records carry time stamps")
    for fault in faults:
        print(f"readback {top_name} gds: error: {fault}")
    if not faults:
        print(f"readback {top_name} gds: top cell {top_name}, {layout.cells()} cells, "
              f"bounding box {cell.dbbox()} equal to the LEF size, no time stamps")
    return 1 if faults else 0


sys.exit(check(gds, lef, top))
