#!/usr/bin/env python3
# ============================================================================
# macro_compare.py  SRAM places of the base and narrow revisions
# ============================================================================
#
# Bad input: tests/cases/macro_compare/sram_moved.tcl moves group 7's SRAM
# of the narrow database 10 um west, which must fail:
#   GOOD_ODB=NARROW.odb BAD_ODB=/tmp/sram_moved.odb \
#     openroad -no_init -exit tests/cases/macro_compare/sram_moved.tcl
#   python3 scripts/macro_compare.py --base BASE.odb --narrow /tmp/sram_moved.odb

import argparse
import json
import os
import subprocess
import sys
import tempfile

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_COUNT = 9


def dump(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    macros = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        x, y = inst.getLocation()
        macros[inst.getName()] = {"master": inst.getMaster().getName(), "x": x, "y": y,
                                  "orient": inst.getOrient(), "status": inst.getPlacementStatus()}
    with open(out_path, "w") as stream:
        json.dump({"dbu": block.getDbUnitsPerMicron(), "macros": macros}, stream)


def read_macros(odb_path):
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "macros.json")
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--dump-odb", odb_path, "--dump", out]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode or not os.path.exists(out):
            print(result.stdout[-2000:])
            sys.exit(f"macro_compare: {odb_path} could not be read")
        with open(out) as stream:
            return json.load(stream)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", help="final database of the base revision")
    parser.add_argument("--narrow", help="final database of the narrow revision")
    parser.add_argument("--dump-odb", help=argparse.SUPPRESS)
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(args.dump_odb, args.dump)
        return 0
    for path in (args.base, args.narrow):
        if not path or not os.path.exists(path):
            print(f"macro_compare: database {path} not found")
            return 1

    base, narrow = read_macros(args.base), read_macros(args.narrow)
    dbu = base["dbu"]
    findings = []
    srams = sorted(name for name, macro in base["macros"].items() if macro["master"] == SRAM)
    if len(srams) != SRAM_COUNT:
        findings.append(f"base revision holds {len(srams)} SRAMs, not {SRAM_COUNT}")
    for name in sorted(set(narrow["macros"]) - set(base["macros"])):
        findings.append(f"{name}: only in the narrow revision")

    print(f"{'SRAM':<48}  {'x um':>9}  {'y um':>9}  {'Orient':<6}  Result")
    for name in srams:
        before, after = base["macros"][name], narrow["macros"].get(name)
        same = after is not None and all(before[key] == after[key] for key in ("master", "x", "y", "orient"))
        print(f"{name:<48}  {before['x'] / dbu:9.2f}  {before['y'] / dbu:9.2f}  {before['orient']:<6}  "
              f"{'same' if same else 'MOVED'}")
        if after is None:
            findings.append(f"{name}: missing in the narrow revision")
        elif not same:
            findings.append(f"{name}: at {after['x'] / dbu:.3f} {after['y'] / dbu:.3f} {after['orient']}, "
                            f"base at {before['x'] / dbu:.3f} {before['y'] / dbu:.3f} {before['orient']}")
        elif after["status"] != "FIRM" and after["status"] != before["status"]:
            findings.append(f"{name}: placement status {after['status']}, base {before['status']}")

    for finding in findings:
        print(f"FAIL {finding}")
    print(f"macro_compare: {'PASS' if not findings else f'FAIL ({len(findings)} findings)'}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
