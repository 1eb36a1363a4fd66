#!/usr/bin/env python3
# ==========================================================================
# check_top_ir.py: static drop of the top grid against its share
# ==========================================================================
"""Usage: check_top_ir.py NAME FIGURES --limit-pct P [--database DB]

FIGURES is the file that top_ir.tcl wrote from the database DB. The worst
drop on VDD and on VSS must be at most P% of the supply. A missing file,
a net without figures or a line that does not parse fails. Prints the
power that loaded the grid, then one result line, and exits 1 on a miss.
"""
import argparse
import math
import os
import sys

NETS = ("VDD", "VSS")


def result(name, figure, limit, passed):
    print("%-16s %-56s %-38s %s" % (name, figure, limit, "PASS" if passed else "FAIL"))
    return passed


def read_figures(path):
    """Figures of each net and of the power, keyed by word."""
    nets = {}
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
            elif words[0] == "power":
                fields = dict(zip(words[1::2], words[2::2]))
                power = {key: float(value) for key, value in fields.items()}
            else:
                raise ValueError("unknown line '%s'" % line.strip())
    return nets, power


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("name")
    parser.add_argument("figures")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--database")
    args = parser.parse_args()

    limit = "drop <= %.2f%% of the supply" % args.limit_pct
    if args.database and not os.path.exists(args.database):
        result(args.name, "no layout: %s is missing" % args.database, limit, False)
        return 1
    try:
        nets, power = read_figures(args.figures)
    except OSError:
        result(args.name, "no figures: %s is missing" % args.figures, limit, False)
        return 1
    except ValueError as error:
        result(args.name, "unreadable %s: %s" % (os.path.basename(args.figures), error), limit, False)
        return 1

    if power:
        print("%s: %.1f mW: partitions %.1f, SRAMs %.1f, cells %.1f at input activity %s a cycle, no workload" %
              (args.name, power.get("total_mw", 0), power.get("partitions_mw", 0),
               power.get("srams_mw", 0), power.get("cells_mw", 0), "%g" % power["activity"]
               if "activity" in power else "?"))
    missing = [net for net in NETS if net not in nets]
    if missing:
        result(args.name, "no figures for %s" % ", ".join(missing), limit, False)
        return 1

    figure = ", ".join("%s %.1f mV %.2f%%" % (net, nets[net]["drop_mv"], nets[net]["drop_pct"]) for net in NETS)
    figure += " at %s" % nets[max(NETS, key=lambda net: nets[net]["drop_pct"])]["at"]
    passed = all(nets[net]["drop_pct"] <= args.limit_pct for net in NETS)
    result(args.name, figure, limit, passed)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
