#!/usr/bin/env python3
# ==========================================================================
# gap_classes.py: failing setup endpoints sorted by class
# ==========================================================================
"""Usage: gap_classes.py PART.tsv TOP.tsv FLAT.tsv

Each file is the endpoint list that gap_timing.tcl wrote for one session
(the partition alone, the top alone with the partition's views, the strip
flat). Every failing endpoint falls into the first class whose rule it
meets, in the order of CLASSES; one that meets none is counted as
'other' under its unit and printed. Prints a table of the classes with
the worst slack and the endpoint count of each session. A missing file,
a wrong header or an unparsed line fails.
"""
import re
import sys

HEADER = "slack_ps\tstartpoint\tendpoint\tstart_clock\tend_clock"
MACRO = re.compile(r"(u_macro|u_row\d|u_taps|u_snap_ram|u_coef_ram)/")
PART = re.compile(r"^u_part\d[./]")


def unit(name):
    """The innermost named unit of a register or pin."""
    parts = [p for p in re.split(r"[./]", name) if p.startswith("u_")]
    return parts[-1] if parts else name


def port(name):
    return "/" not in name


# (class, rule on start, end, start clock, end clock)
CLASSES = [
    ("ports", lambda s, e, sc, ec: port(s) or port(e)),
    ("AXI paths", lambda s, e, sc, ec: "axi_clk" in (sc, ec) or re.search(r"u_(axi|regs|bridge)\.", s + e)),
    ("SRAM read paths", lambda s, e, sc, ec: MACRO.search(s)),
    ("read-back and tap wires across the strip",
     lambda s, e, sc, ec: bool(PART.match(s)) != bool(PART.match(e))),
    ("accumulate loop (change 1)", lambda s, e, sc, ec: ".u_acc." in e),
    ("lag products and whitening", lambda s, e, sc, ec: re.search(r"\.u_(lag|whiten)\.", e)),
    ("merge add of the read-back", lambda s, e, sc, ec: re.search(r"\.u_merge\.", e)),
    ("solver: reciprocal, Levinson chain, store", lambda s, e, sc, ec: ".u_solver." in e),
    ("LMS update", lambda s, e, sc, ec: ".u_lms." in e),
]


def read(path):
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise ValueError("%s: unknown header" % path)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError("%s: unparsed line '%s'" % (path, line))
        rows.append((float(fields[0]), *fields[1:]))
    return rows


def classify(row):
    slack, start, end, start_clock, end_clock = row
    for name, rule in CLASSES:
        if rule(start, end, start_clock, end_clock):
            return name
    return "other (%s)" % unit(end)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sessions = ("partition", "top", "flat")
    table = {}
    try:
        for session, path in zip(sessions, sys.argv[1:]):
            for row in read(path):
                cell = table.setdefault(classify(row), {}).setdefault(session, [0, 0.0, ""])
                cell[0] += 1
                if row[0] < cell[1] or cell[2] == "":
                    cell[1], cell[2] = row[0], row[2]
    except (OSError, ValueError) as error:
        sys.exit("gap_classes: %s" % error)
    order = [name for name, _ in CLASSES] + sorted(k for k in table if k.startswith("other"))
    print("%-44s %-18s %-18s %-18s" % ("class", *("%s: n, worst" % s for s in sessions)))
    for name in order:
        if name not in table:
            continue
        cells = []
        for session in sessions:
            count, worst, _ = table[name].get(session, [0, 0.0, ""])
            cells.append("%d, %.1f ps" % (count, worst) if count else "-")
        print("%-44s %-18s %-18s %-18s" % (name, *cells))
    print()
    for name in order:
        for session in sessions:
            if session in table.get(name, {}):
                print("worst of %s in %s: %s" % (name, session, table[name][session][2]))


if __name__ == "__main__":
    main()
