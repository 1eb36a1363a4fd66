#!/usr/bin/env python3
# ==========================================================================
# check_top_ir.py: static drop of the top grid against its share
# ==========================================================================
"""Usage: check_top_ir.py NAME FIGURES --limit-pct P [--database DB]
       check_top_ir.py NAME FIGURES --sum-limit-pct S --block-report REPORT [--spread FIGURES2]

FIGURES is the file that top_ir.tcl wrote from the layout DB (the DEF). The worst
drop on VDD and on VSS must be at most P% of the supply. With a block
report (the partition's sign-off report), the top's drop at each
partition's stacks plus the partition's own worst drop must be at most S%
on each net. With --spread, the figures of a second model of the same
grid (the router's solver with the pins uncut), the top's drop at each
partition is the larger of the two. A missing file, a net without
figures or a line that does not parse fails. Prints the power that loaded the grid, then one result
line, and exits 1 on a miss.
"""
import argparse
import json
import math
import re
import os
import sys

NETS = ("VDD", "VSS")


def result(name, figure, limit, passed):
    print("%-16s %-56s %-38s %s" % (name, figure, limit, "PASS" if passed else "FAIL"))
    return passed


def read_figures(path):
    """Figures of each net and of the power, keyed by word."""
    nets = {}
    blocks = {}
    power = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net" and len(words) >= 2:
                fields = dict(zip(words[2::2], words[3::2]))
                for key in ("supply_mv", "drop_mv", "drop_pct"):
                    if key not in fields:
                        raise ValueError("%s has no %s" % (words[1], key))
                values = {key: float(fields[key]) for key in ("supply_mv", "drop_mv", "drop_pct")}
                if not all(math.isfinite(value) and value >= 0 for value in values.values()) \
                        or values["supply_mv"] == 0:
                    raise ValueError("bad figures for %s" % words[1])
                if abs(100 * values["drop_mv"] / values["supply_mv"] - values["drop_pct"]) > 0.01:
                    raise ValueError("drop of %s in mV and %% disagree" % words[1])
                values["drop_pct"] = 100 * values["drop_mv"] / values["supply_mv"]
                values["at"] = fields.get("at", "?")
                nets[words[1]] = values
            elif words[0] == "block" and len(words) == 8 and words[2] == "net" and words[4] == "drop_mv" \
                    and words[6] == "drop_pct":
                drop = float(words[7])
                if not math.isfinite(drop) or drop < 0:
                    raise ValueError("bad drop for %s" % words[1])
                blocks.setdefault(words[3], {})[words[1]] = drop
            elif words[0] == "power":
                fields = dict(zip(words[1::2], words[2::2]))
                power = {key: float(value) for key, value in fields.items()}
            else:
                raise ValueError("unknown line '%s'" % line.strip())
    return nets, blocks, power


def block_drops(path):
    """The block's own worst drop on each net, from its sign-off report."""
    with open(path) as handle:
        report = json.load(handle)
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        number = re.match(r"([0-9.]+) %", item["text"])
        if not match or not number:
            raise ValueError("unknown item '%s'" % item["name"])
        drops[match.group(1)] = float(number.group(1))
    return report["name"], drops


def check_sum(args, blocks):
    limit = "top at stacks + own <= %.2f%%" % args.sum_limit_pct
    models = {}
    if args.spread:
        try:
            _, spread, _ = read_figures(args.spread)
        except OSError:
            return result(args.name, "no figures: %s is missing" % args.spread, limit, False)
        except ValueError as error:
            return result(args.name, "unreadable %s: %s" % (os.path.basename(args.spread), error), limit, False)
        for net in NETS:
            if set(spread.get(net, {})) != set(blocks.get(net, {})):
                return result(args.name, "the two models hold other partitions on %s" % net, limit, False)
            for instance, drop in spread[net].items():
                if drop > blocks[net][instance]:
                    blocks[net][instance] = drop
                    models[(net, instance)] = "spread"
    try:
        block_name, own = block_drops(args.block_report)
    except OSError:
        return result(args.name, "no block report: %s is missing" % args.block_report, limit, False)
    except (KeyError, TypeError, ValueError) as error:
        return result(args.name, "unreadable block report: %s" % error, limit, False)
    missing = [net for net in NETS if net not in own or not blocks.get(net)]
    if missing:
        return result(args.name, "no block figures for %s" % ", ".join(missing), limit, False)
    sums = {}
    for net in NETS:
        instance = max(blocks[net], key=blocks[net].get)
        sums[net] = (blocks[net][instance] + own[net], instance, blocks[net][instance], own[net])
    figure = ", ".join("%s %.2f%% (%s %.2f+%.2f)" % (net, *sums[net]) for net in NETS)
    if args.spread:
        print("%s: top's drop at each partition, the larger of the cut-pin and the spread model: %s" %
              (args.name, ", ".join("%s %s" % (net, models.get((net, sums[net][1]), "cut")) for net in NETS)))
    print("%s: own drop of %s from its sign-off report" % (args.name, block_name))
    return result(args.name, figure, limit, all(sums[net][0] <= args.sum_limit_pct for net in NETS))


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("name")
    parser.add_argument("figures")
    parser.add_argument("--limit-pct", type=float)
    parser.add_argument("--sum-limit-pct", type=float)
    parser.add_argument("--block-report")
    parser.add_argument("--database")
    parser.add_argument("--spread")
    args = parser.parse_args()
    if (args.limit_pct is None) == (args.sum_limit_pct is None) or \
            (args.sum_limit_pct is not None) != (args.block_report is not None):
        parser.error("give --limit-pct, or --sum-limit-pct with --block-report")

    limit = "drop <= %.2f%% of the supply" % (args.limit_pct or 0)
    if args.sum_limit_pct is not None:
        limit = "top at stacks + own <= %.2f%%" % args.sum_limit_pct
    if args.database and not os.path.exists(args.database):
        result(args.name, "no layout: %s is missing" % args.database, limit, False)
        return 1
    try:
        nets, blocks, power = read_figures(args.figures)
    except OSError:
        result(args.name, "no figures: %s is missing" % args.figures, limit, False)
        return 1
    except ValueError as error:
        result(args.name, "unreadable %s: %s" % (os.path.basename(args.figures), error), limit, False)
        return 1

    if power:
        source = "at input activity %g a cycle, no workload" % power["activity"] if "activity" in power \
            else "from the sign-off command's power run"
        print("%s: %.1f mW: partitions %.1f, SRAMs %.1f, cells %.1f %s" %
              (args.name, power.get("total_mw", 0), power.get("partitions_mw", 0),
               power.get("srams_mw", 0), power.get("cells_mw", 0), source))
    missing = [net for net in NETS if net not in nets]
    if missing:
        result(args.name, "no figures for %s" % ", ".join(missing), limit, False)
        return 1
    if args.sum_limit_pct is not None:
        return 0 if check_sum(args, blocks) else 1

    figure = ", ".join("%s %.1f mV %.2f%%" % (net, nets[net]["drop_mv"], nets[net]["drop_pct"]) for net in NETS)
    figure += " at %s" % nets[max(NETS, key=lambda net: nets[net]["drop_pct"])]["at"]
    passed = all(nets[net]["drop_pct"] <= args.limit_pct for net in NETS)
    result(args.name, figure, limit, passed)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
