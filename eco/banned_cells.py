"""Banned cells of a frozen block by master and by the flow stage that made them; run with `openroad -python -exit`."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import odb

# Stage databases of the results folder, in flow order, and what each adds to the one before
STAGES = [
    ("1_synth.odb", "synthesis"),
    ("3_place.odb", "placement repair"),
    ("4_cts.odb", "clock tree and its repair"),
    ("5_1_grt.odb", "global-route repair"),
    ("5_2_route.odb", "routing and its repair"),
    ("6_final.odb", "finishing"),
]


def fail(message):
    print(f"BANNED CELLS TABLE FAIL  {message}")
    sys.exit(1)


def instances(path):
    """Instance name -> master name, and the names of clock nets' loads and drivers."""
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    block = db.getChip().getBlock()
    masters = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}
    on_clock = set()
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            on_clock.update(iterm.getInst().getName() for iterm in net.getITerms())
    odb.dbDatabase.destroy(db)
    if not masters:
        fail(f"{path} has no instances")
    return masters, on_clock


def name_kind(name):
    """Repair cells by the resizer's name prefix, inside a kept module too (u_beta_ram/place123)."""
    leaf = name.rsplit("/", 1)[-1]
    match = re.match(r"^([A-Za-z_]+?)_?\d+$", leaf)
    return match.group(1) if match and not leaf.startswith("_") else "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--results", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.dont_use):
        fail(f"no banned-cell list {arguments.dont_use}")
    banned = [line.strip() for line in open(arguments.dont_use) if line.strip()]
    if not banned:
        fail(f"{arguments.dont_use} lists no cells")

    stages = []
    for file_name, label in STAGES:
        masters, on_clock = instances(os.path.join(arguments.results, file_name))
        stages.append((file_name, label, masters, on_clock))
    final_masters = stages[-1][2]
    final_clock = stages[-1][3]

    # Origin: the first stage database that holds the instance name
    origin = Counter()
    resized = Counter()
    prefixes = defaultdict(Counter)
    clock_loads = Counter()
    for name, master in final_masters.items():
        if master not in banned:
            continue
        first = next(index for index, stage in enumerate(stages) if name in stage[2])
        origin[(master, first)] += 1
        if name in final_clock:
            clock_loads[master] += 1
        if first > 0:
            prefixes[first][name_kind(name)] += 1
        if stages[first][2][name] != master:
            became = next(index for index in range(first, len(stages))
                          if stages[index][2].get(name) == master
                          and all(stages[later][2].get(name) == master for later in range(index, len(stages))))
            resized[(stages[first][2][name], master, first, became)] += 1

    print(f"Banned cells of {os.path.abspath(os.path.join(arguments.results, STAGES[-1][0]))}, "
          f"by the first stage database that holds the instance name")
    headings = [file_name.removesuffix(".odb") for file_name, *_ in STAGES]
    print(f"{'master':<22}" + "".join(f"{heading:>10}" for heading in headings) + f"{'total':>8}{'clock':>7}")
    totals = Counter()
    for master in banned:
        row = [origin[(master, index)] for index in range(len(stages))]
        for index, count in enumerate(row):
            totals[index] += count
        print(f"{master:<22}" + "".join(f"{count:>10}" for count in row) + f"{sum(row):>8}{clock_loads[master]:>7}")
    print(f"{'total':<22}" + "".join(f"{totals[index]:>10}" for index in range(len(stages)))
          + f"{sum(totals.values()):>8}{sum(clock_loads.values()):>7}")
    print("(clock: instances with a pin on a net of signal type CLOCK in the final database)")
    for index, (file_name, label, masters, _) in enumerate(stages):
        print(f"  {file_name.removesuffix('.odb')}: {label}, {len(masters)} instances")

    print("")
    print("Instances that changed master after they first appeared, to a banned one")
    if not resized:
        print("  none")
    for (before, after, first, became), count in sorted(resized.items(), key=lambda item: (item[0][2], item[0][3], item[0][1])):
        print(f"  {count:>6} {before} to {after}: made in {headings[first]}, resized by {headings[became]}")

    print("")
    print("Name prefixes of the banned cells made after synthesis")
    for index in sorted(prefixes):
        listed = ", ".join(f"{prefix} {count}" for prefix, count in prefixes[index].most_common())
        print(f"  {headings[index]}: {listed}")


main()
