#!/usr/bin/env python3
# ==========================================================================
# clock_pairs.py: non-common latency and skew of talking registers
# ==========================================================================
"""Usage: clock_pairs.py NAME FIGURES --noncommon-ps T --skew-pct P
                      [--pairs DETAIL [--near M] [--worst N]]

FIGURES is the file that clock_pairs.tcl wrote from the flat netlists:
for each clock, over every endpoint's worst setup path within it, the
largest clock latency behind the point where launch and capture part,
and the largest skew between two flops. The latency must stay within
T ps and the skew within P% of the period. Prints one line a clock and
exits 1 on a miss or on a file without figures.

DETAIL is the file of every pair. The pairs within M ps of either
limit, and the N worst by each figure, are listed after the results.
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


PAIR_FIELDS = ("clock", "skew", "noncommon", "launch_latency", "capture_latency", "split_arrival",
               "launch", "capture", "split", "launch_branch", "capture_branch", "launch_entry",
               "capture_entry")


def read_pairs(path):
    pairs = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == len(PAIR_FIELDS) + 1 and words[0] == "pair":
                pair = dict(zip(PAIR_FIELDS, words[1:]))
                for key in PAIR_FIELDS[1:6]:
                    pair[key] = float(pair[key])
                pairs.append(pair)
    return pairs


def side(pin, latency, branch, entry, split_arrival):
    where = "top" if entry == "-" else "partition pin %s ps" % entry
    return "%s at %.1f ps (%.1f behind the split, branch %s, %s)" % \
        (pin, split_arrival + latency, latency, branch, where)


def list_pairs(name, pairs, figure, limit, near, worst):
    ranked = sorted(pairs, key=lambda pair: -pair[figure])
    close = [pair for pair in ranked if pair[figure] >= limit - near]
    print("%-16s   %s %s: %d within %.1f ps of %.1f ps" %
          (name, pairs[0]["clock"], figure, len(close), near, limit))
    for pair in close if len(close) >= worst else ranked[:worst]:
        print("%-16s     %.1f ps, split %s at %.1f ps" % (name, pair[figure], pair["split"], pair["split_arrival"]))
        print("%-16s       launch  %s" % (name, side(pair["launch"], pair["launch_latency"], pair["launch_branch"],
                                                      pair["launch_entry"], pair["split_arrival"])))
        print("%-16s       capture %s" % (name, side(pair["capture"], pair["capture_latency"],
                                                      pair["capture_branch"], pair["capture_entry"],
                                                      pair["split_arrival"])))


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("name")
    parser.add_argument("figures")
    parser.add_argument("--noncommon-ps", type=float, required=True)
    parser.add_argument("--skew-pct", type=float, required=True)
    parser.add_argument("--pairs")
    parser.add_argument("--near", type=float, default=0.0)
    parser.add_argument("--worst", type=int, default=0)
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

    if args.pairs:
        pairs = read_pairs(args.pairs) if os.path.exists(args.pairs) else []
        if not pairs:
            result(args.name, "no pairs in %s" % args.pairs, noncommon_limit, False)
            return 1
        for clock, values in clocks:
            of_clock = [pair for pair in pairs if pair["clock"] == clock]
            if of_clock:
                list_pairs(args.name, of_clock, "skew", args.skew_pct / 100 * values["period"],
                           args.near, args.worst)
                list_pairs(args.name, of_clock, "noncommon", args.noncommon_ps, args.near, args.worst)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
