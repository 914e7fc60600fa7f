#!/usr/bin/env python3
# ==============================================================================
# compare_builds.py  Products of two build folders, file by file
# ==============================================================================
# usage: python3 scripts/compare_builds.py BUILD_A BUILD_B
# Compares the stage databases, the netlist, the LEF, the views and the GDS
# of two build folders (each holding front/ and back/) by the MD5 of their
# content, and prints a line for each. The GDS is compared with the dates of
# its BGNLIB and BGNSTR records set to zero, since they hold the time at
# which it was written. Exits 1 if any file differs, and 2 if a file is
# missing or the GDS cannot be read to its end.
import hashlib
import os
import struct
import sys

FILES = [
    "front/1_synth.v", "front/2_floorplan.odb", "front/3_scan.odb",
    "front/4_macros.odb", "front/5_pins.odb", "front/6_pdn.odb",
    "front/7_global_place.odb", "front/8_place.odb",
    "back/9_cts.odb", "back/10_cts_repair.odb", "back/11_grt.odb",
    "back/11_guides.odb", "back/12_trunks.odb", "back/12_trunk_repair.odb",
    "back/12_route.odb", "back/12_leaf_repair.odb", "back/13_eco_first.odb",
    "back/13_eco.odb", "back/final.odb", "back/final.v", "back/grodno_tc.lef",
    "back/views/grodno_tc_slow.lib", "back/views/grodno_tc_fast.lib",
    "back/views/func.sdc", "back/views/func_model.sdc",
    "back/views/scan_shift.sdc", "back/views/long_life.tcl",
    "back/final.gds",
]
DATE_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR
ENDLIB = 0x0400


def gds_digest(data):
    data = bytearray(data)
    i = 0
    while i + 4 <= len(data):
        length, record = struct.unpack(">HH", data[i:i + 4])
        if length < 4 or i + length > len(data):
            raise ValueError(f"record of length {length} at byte {i}")
        if record in DATE_RECORDS:
            data[i + 4:i + length] = bytes(length - 4)
        if record == ENDLIB:
            return hashlib.md5(data).hexdigest()
        i += length
    raise ValueError("no ENDLIB record")


def digest(path):
    with open(path, "rb") as f:
        data = f.read()
    if path.endswith(".gds"):
        return gds_digest(data)
    return hashlib.md5(data).hexdigest()


def main():
    if len(sys.argv) != 3:
        print(__doc__ or "usage: compare_builds.py BUILD_A BUILD_B", file=sys.stderr)
        return 2
    a_dir, b_dir = sys.argv[1:]
    status = 0
    print(f"{'file':34s} {'A':12s} {'B':12s} result")
    for name in FILES:
        try:
            a = digest(os.path.join(a_dir, name))
            b = digest(os.path.join(b_dir, name))
        except (OSError, ValueError) as error:
            print(f"{name:34s} {'':12s} {'':12s} ERROR {error}")
            status = 2
            continue
        same = a == b
        if not same and status == 0:
            status = 1
        print(f"{name:34s} {a[:12]} {b[:12]} {'same' if same else 'DIFFERENT'}")
    verdict = {0: "SAME", 1: "DIFFERENT", 2: "ERROR"}[status]
    print(f"compare_builds: {verdict}, {len(FILES)} files of {a_dir} and {b_dir}")
    return status


if __name__ == "__main__":
    sys.exit(main())
