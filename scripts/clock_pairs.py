#!/usr/bin/env python3
# ==========================================================================
# clock_pairs.py: non-common latency and skew of talking registers
# ==========================================================================
"""Usage: clock_pairs.py NAME FIGURES --noncommon-ps T --skew-pct P

FIGURES is the file that clock_pairs.tcl wrote from the flat netlists:
for each clock, over every endpoint's worst setup path within it, the
largest clock latency behind the point where launch and capture part,
and the largest skew between two flops. The latency must stay within
T ps and the skew within P% of the period. Prints one line a clock and
exits 1 on a miss or on a file without figures.
"""
import argparse
import os
import sys


def result(name, figure, limit, passed):
    print("%-16s %-56s %-38s %s" % (name, figure, limit, "PASS" if passed else "FAIL"))
    return passed


def read_figures(path):
    clocks = []
    notes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "clock":
                fields = dict(zip(words[2::2], words[3::2]))
                clocks.append((words[1], {key: float(value) for key, value in fields.items()}))
            elif line.startswith("#"):
                notes.append(line[1:].strip())
    return clocks, notes


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("name")
    parser.add_argument("figures")
    parser.add_argument("--noncommon-ps", type=float, required=True)
    parser.add_argument("--skew-pct", type=float, required=True)
    args = parser.parse_args()

    noncommon_limit = "non-common <= %.0f ps" % args.noncommon_ps
    clocks, notes = read_figures(args.figures) if os.path.exists(args.figures) else ([], [])
    if not clocks:
        result(args.name, "no figures in %s" % args.figures, noncommon_limit, False)
        return 1

    passed = True
    for clock, values in clocks:
        if values.get("pairs", 0) < 1:
            passed &= result(args.name, "%s: no register pairs" % clock, noncommon_limit, False)
            continue
        skew_limit = args.skew_pct / 100 * values["period"]
        figure = "%s: %d pairs, non-common %.1f ps, skew %.1f ps" % \
            (clock, values["pairs"], values["noncommon_max"], values["skew_max"])
        limit = "%s, skew <= %.1f ps" % (noncommon_limit, skew_limit)
        passed &= result(args.name, figure, limit,
                         values["noncommon_max"] <= args.noncommon_ps and values["skew_max"] <= skew_limit)
    for note in notes:
        print("%-16s   %s" % (args.name, note))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
