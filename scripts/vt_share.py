# ============================================================================
# vt_share.py
# SLVT share of the standard cells
# ============================================================================
#
# Run as: openroad -python -exit scripts/vt_share.py DATABASE

import argparse
import os
import sys
from collections import Counter

import odb

LIMIT_PCT = 28.0
SLVT_SUFFIX = "_SL"

# The kit's LEF classes taps (CORE WELLTAP) and fill and decap (CORE SPACER)
# as physical cells. The share that binds leaves them out, as signoff's
# placed cell count does. The share over every standard cell is printed too.
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")


def flavour(name):
    for suffix in ("_SL", "_L", "_R", "_SRAM"):
        if name.endswith(suffix):
            return suffix[1:]
    return "other"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("database")
    args = parser.parse_args()

    try:
        # odb aborts the process on a file it cannot read, which also fails
        if not os.path.isfile(args.database):
            raise RuntimeError(f"{args.database} does not exist")
        db = odb.dbDatabase.create()
        db = odb.read_db(db, args.database)
        if db is None or db.getChip() is None or db.getChip().getBlock() is None:
            raise RuntimeError(f"{args.database} holds no design")
        block = db.getChip().getBlock()

        logic = Counter()
        physical = Counter()
        macros = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                macros += 1
                continue
            kind = master.getType()
            if kind.startswith(PHYSICAL) or inst.isEndCap():
                physical[flavour(master.getName())] += 1
            else:
                logic[flavour(master.getName())] += 1

        cells = sum(logic.values())
        if cells == 0:
            raise RuntimeError("no standard cells in the database")
        everything = cells + sum(physical.values())
        share = 100.0 * logic["SL"] / cells
        share_all = 100.0 * (logic["SL"] + physical["SL"]) / everything
        unknown = logic["other"] + physical["other"]
        if unknown:
            raise RuntimeError(f"{unknown} standard cells of no known flavour")
    except Exception as error:
        print(f"FAIL vt_share: {error}")
        sys.exit(1)

    print(f"{'flavour':<8} {'logic':>8} {'physical':>9}")
    for name in ("SL", "L", "R", "SRAM"):
        print(f"{name:<8} {logic[name]:>8} {physical[name]:>9}")
    print(f"{macros} macros left out")
    print(f"SLVT share with taps, fill and decap counted: {share_all:.2f} % of {everything}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    ok = share <= LIMIT_PCT and share_all <= LIMIT_PCT
    print(f"{'PASS' if ok else 'FAIL'} vt_share: {logic['SL']} of {cells} cells are SLVT, {share:.2f} %, "
          f"limit {LIMIT_PCT:.0f} % (taps, fill and decap left out)")
    sys.exit(0 if ok else 1)


main()
