#!/usr/bin/env python3
"""Fill budget sweep of mixed_pan."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402

# Groups of runs: seeds, widths, shares of random blocks in percent and read latencies in ns.
# A range is drawn from with the seed, a tuple is taken in turn by the run's place in its group.
SHARES = (5, 10, 20, 30, 90, 100)
GROUPS = (
    dict(seeds=range(1100, 1148), blocks=range(100, 188), percent=range(40, 81), latency=(200,)),
    dict(seeds=range(1200, 1212), blocks=range(130, 172), percent=range(40, 81), latency=(216,)),
    dict(seeds=range(1300, 1312), blocks=range(40, 100), percent=range(40, 81), latency=(200,)),
    dict(seeds=range(1400, 1424), blocks=range(100, 188), percent=range(40, 81), latency=(250, 300)),
    dict(seeds=range(1500, 1524), blocks=range(100, 188), percent=SHARES, latency=(200,)),
    dict(seeds=range(1600, 1606), blocks=(188, 189, 190, 191, 192), percent=range(40, 81), latency=(200,)),
    dict(seeds=range(1700, 1706), blocks=range(100, 188), percent=range(40, 81), latency=(150,)),
)


def pick(random, values, place):
    if isinstance(values, range):
        return random.between(values[0], values[-1])
    return values[place % len(values)]


def sweep():
    """Yield (name, seed, blocks, percent, latency) for every run.

    The first group runs seeds 1021 to 1026 at each of B = 140, 146 and 152 with 64% of
    the blocks random and reads answered after 199 ns. In the others a width and then
    a share given as a range are the first and second draws of gen_cases.Random(seed),
    each with Random.between over the range.
    """
    for seed in range(1021, 1027):
        for blocks in (140, 146, 152):
            yield "pan_%d_%d" % (seed, blocks), seed, blocks, 64, 199
    for group in GROUPS:
        for place, seed in enumerate(group["seeds"]):
            random = gen_cases.Random(seed)
            blocks = pick(random, group["blocks"], place)
            percent = pick(random, group["percent"], place)
            latency = pick(random, group["latency"], place)
            yield "pan_%d_%d" % (seed, blocks), seed, blocks, percent, latency


def main():
    parser = argparse.ArgumentParser(description="Write the fill budget sweep's mixed_pan cases into a folder.")
    parser.add_argument("folder", help="folder for the cases, outside tests/cases")
    parser.add_argument("--list", action="store_true", help="print the runs without writing them")
    arguments = parser.parse_args()

    # Keep the sweep out of the project's own cases
    folder = os.path.realpath(arguments.folder)
    cases = os.path.realpath(gen_cases.CASES_DIR)
    if folder == cases or folder.startswith(cases + os.sep):
        sys.exit("fill_budget_sweep: %s lies in tests/cases" % arguments.folder)

    runs = list(sweep())
    print("%d runs into %s" % (len(runs), folder))
    print("%-14s %5s %4s %7s %7s" % ("name", "seed", "B", "random", "latency"))
    for name, seed, blocks, percent, latency in runs:
        print("%-14s %5d %4d %6d%% %4d ns" % (name, seed, blocks, percent, latency), flush=True)
        if arguments.list:
            continue
        case = gen_cases.case_mixed_pan(name=name, seed=seed, blocks=blocks, random_percent=percent,
                                        latency=latency)
        gen_cases.write_case(case, folder)


if __name__ == "__main__":
    main()
