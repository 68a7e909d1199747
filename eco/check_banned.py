"""Banned cells left in a database; run with `openroad -python -exit`."""

import argparse
import os
import sys
from collections import Counter

import odb


def fail(message):
    print(f"FAIL  {message}")
    print("BANNED CELLS FAIL")
    sys.exit(1)


def banned_masters(path):
    if not os.path.isfile(path):
        fail(f"no banned-cell list {path}")
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        fail(f"{path} lists no cells")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("database")
    arguments = parser.parse_args()

    banned = banned_masters(arguments.dont_use)
    if not os.path.isfile(arguments.database):
        fail(f"no database {arguments.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{arguments.database} holds no block")
    block = db.getChip().getBlock()

    masters = {library_master.getName() for library in db.getLibs() for library_master in library.getMasters()}
    counts = Counter()
    instances = 0
    for inst in block.getInsts():
        instances += 1
        name = inst.getMaster().getName()
        if name in banned:
            counts[name] += 1
    if instances == 0:
        fail(f"{arguments.database} has no instances")

    print(f"Banned cells in {os.path.abspath(arguments.database)} ({instances} instances)")
    print(f"List: {os.path.abspath(arguments.dont_use)}")
    print(f"{'master':<24} {'instances':>9}")
    for name in banned:
        note = "" if name in masters else "  (not in the database's libraries)"
        print(f"{name:<24} {counts[name]:>9}{note}")
    total = sum(counts.values())
    print(f"{'total':<24} {total:>9}")
    if total:
        fail(f"{total} banned cells remain")
    print("BANNED CELLS PASS")


main()
