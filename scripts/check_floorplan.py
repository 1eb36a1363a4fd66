#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py: hold a layout to the floorplan and scan targets
# ==========================================================================
"""Usage: check_floorplan.py LEVEL FLOORPLAN.def PLACED.def

LEVEL is npa_part or npa_top. The settings come from flow/LEVEL/setup.tcl,
the cell sizes from the platform's LEFs. Each item prints PASS, FAIL or
OPEN; OPEN is a failure that signoff/pending lists under
check_floorplan/LEVEL/ITEM. The exit code is 1 if any item fails.
"""
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
              "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}
SLVT_MAX_PCT = 25.0
CHANNEL_MAX_UM = 10.0

# Pin sides by interface; the partition's engine side is west (unmirrored)
PIN_SIDES = {
    "npa_part": [
        (r"det_", "top"),
        (r"(rb_|tw_|tgt_|ctl_|core_clk|rst_n|scan_|test_mode)", "left"),
    ],
    "npa_top": [
        (r"ch[01]_(det|coef)_", "top"),
        (r"core_clk$", "top"),
        (r"ch[01]_tap_", "bottom"),
        (r"(s_axi_|irq|scan_|test_mode|axi_clk|core_rst_n|axi_rst_n)", "left"),
    ],
}
TOP_LAYER = {"npa_part": "M5", "npa_top": "M7"}
SUPPLY_LAYER = {"npa_part": "M5", "npa_top": "M9"}
CHAINS = {"npa_part": 4, "npa_top": 19}


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_settings(level):
    settings = {}
    with open(os.path.join("flow", level, "setup.tcl")) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)", text, re.M):
        x, y, count, step = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        components[words[1]] = (words[2], location)
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[name] = (layer.group(1) if layer else None,
                      (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
                      use.group(1) if use else "SIGNAL")
    nets = {}
    wire_layers = set()
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
    supply_layers = set()
    for statement in statements(text, "SPECIALNETS"):
        supply_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "wire_layers": wire_layers, "supply_layers": supply_layers}


# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

class Results:
    def __init__(self, level):
        self.level = level
        self.failed = 0
        self.pending = {}
        if os.path.exists("signoff/pending"):
            with open("signoff/pending") as handle:
                for line in handle:
                    words = line.split(None, 1)
                    if words and not words[0].startswith("#"):
                        self.pending[words[0]] = words[1].strip() if len(words) > 1 else ""

    def item(self, name, passed, detail):
        key = "check_floorplan/%s/%s" % (self.level, name)
        if passed:
            state = "PASS"
        elif key in self.pending:
            state = "OPEN"
            detail += " [open: %s]" % self.pending[key]
        else:
            state = "FAIL"
            self.failed += 1
        print("%-4s  %-22s %s" % (state, name, detail))


def box(component, sizes):
    master, location = component
    width, height = sizes.get(master, (0.0, 0.0))
    x, y, orient = location
    if DEF_ORIENT.get(orient, "R0") in ("R90", "R270", "MYR90", "MXR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def is_block(master, sizes):
    return master.startswith("fakeram") or master.startswith("fakeregfile") or master == "npa_part"


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def check_utilization(results, settings, design, sizes, stage):
    std = macro = tap = 0.0
    for master, location in design["components"].values():
        width, height = sizes.get(master, (0.0, 0.0))
        if is_block(master, sizes):
            macro += width * height
        elif master.startswith("TAPCELL"):
            tap += width * height
        elif not is_physical(master):
            std += width * height
    die = design["die"]
    core_area = (die[2] - die[0] - 2 * float(settings["part_core_margin_x"])) * \
                (die[3] - die[1] - 2 * float(settings["part_core_margin_y"]))
    target = 100 * float(settings["part_utilization"])
    spares = 1 + float(settings["part_spare_share"])
    if stage == "floorplan":
        # The outline allows for the growth to the routed layout.
        growth = 1 + float(settings.get("part_growth_share", 0))
        share = 100 * (std * spares * growth + tap + macro) / core_area
        results.item("utilization", abs(share - target) <= 1.0,
                     "%.1f%% of the core with the spare and growth allowances, target %.0f%% +-1"
                     % (share, target))
    else:
        share = 100 * (std * spares + tap + macro) / core_area
        results.item("utilization_placed", share <= target + 8.0,
                     "%.1f%% after repair, at most %.0f%%" % (share, target + 8.0))


def check_keepouts(results, settings, design, sizes):
    halo_x = float(settings.get("part_halo_x", settings.get("top_sram_halo", 0)))
    halo_y = float(settings.get("part_halo_y", settings.get("top_sram_halo", 0)))
    blocks = []
    for name, component in design["components"].items():
        if component[1] and is_block(component[0], sizes) and component[0] != "npa_part":
            x0, y0, x1, y1 = box(component, sizes)
            blocks.append((name, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    intruders = []
    for name, component in design["components"].items():
        if not component[1] or is_block(component[0], sizes) or is_physical(component[0]):
            continue
        cell = box(component, sizes)
        for block, keepout in blocks:
            if overlaps(cell, keepout):
                intruders.append("%s in %s" % (name, block))
                break
    rows_in = [row for row in design["rows"] for _, keepout in blocks
               if overlaps((row[0], row[1], row[0] + row[2], row[1] + 0.27), keepout)]
    results.item("keepouts", not intruders and not rows_in,
                 "%d cells and %d rows inside SRAM halos of %.2f x %.2f um%s" %
                 (len(intruders), len(rows_in), halo_x, halo_y,
                  (": " + ", ".join(intruders[:3])) if intruders else ""))


def check_macros(results, design, sizes):
    wrong = []
    for name, (master, location) in design["components"].items():
        if location and is_block(master, sizes):
            orient = DEF_ORIENT.get(location[2], location[2])
            if orient not in ("R0", "MY"):
                wrong.append("%s %s" % (name, orient))
    results.item("macro_orientation", not wrong,
                 "%s" % (", ".join(wrong[:4]) if wrong else "every macro R0 or MY"))


def check_columns(results, settings, design, sizes):
    lanes = {"0": [], "1": []}
    pattern = re.compile(settings["part_lane_pattern"])
    for name, (master, location) in design["components"].items():
        if master == "fakeregfile_64x64" and "tap" not in name:
            lane = pattern.search(name.replace("\\", ""))
            if lane and location:
                lanes[lane.group(1)].append((name, location))
    detail = []
    passed = all(len(column) == 3 for column in lanes.values())
    if passed:
        xs = {lane: {round(location[0], 3) for _, location in column} for lane, column in lanes.items()}
        orients = {lane: {DEF_ORIENT[location[2]] for _, location in column} for lane, column in lanes.items()}
        passed = all(len(value) == 1 for value in xs.values()) and orients == {"0": {"R0"}, "1": {"MY"}}
        width = sizes["fakeregfile_64x64"][0]
        centre = (design["die"][0] + design["die"][2]) / 2
        west = xs["0"].pop() + width if xs["0"] else 0
        east = xs["1"].pop() if xs["1"] else 0
        mirrored = abs((centre - west) - (east - centre)) < 0.5
        passed = passed and mirrored and west <= east
        detail.append("lane 0 column R0 ending %.2f um, lane 1 column MY from %.2f um, centre %.2f um"
                      % (west, east, centre))
    else:
        detail.append("row SRAMs by lane: %d and %d, not 3 and 3" % (len(lanes["0"]), len(lanes["1"])))
    results.item("sram_columns", passed, "; ".join(detail))


def check_pins(results, level, design):
    die = design["die"]
    wrong = []
    for name, (layer, location, use) in design["pins"].items():
        if use in ("POWER", "GROUND") or location is None:
            continue
        x, y = location
        sides = {"left": abs(x - die[0]) < 1.0, "right": abs(x - die[2]) < 1.0,
                 "bottom": abs(y - die[1]) < 1.0, "top": abs(y - die[3]) < 1.0}
        for pattern, side in PIN_SIDES[level]:
            if re.match(pattern, name):
                if not sides[side]:
                    wrong.append("%s not on the %s edge" % (name, side))
                break
        else:
            wrong.append("%s belongs to no interface" % name)
    if level == "npa_top" and "core_clk" in design["pins"]:
        location = design["pins"]["core_clk"][1]
        middle = (die[0] + die[2]) / 2
        if location and abs(location[0] - middle) > 0.05 * (die[2] - die[0]):
            wrong.append("core_clk not at the middle of the north edge")
    if level == "npa_part":
        third = (die[2] - die[0]) / 3
        for name, (layer, location, use) in design["pins"].items():
            if name.startswith("det_") and location and not (die[0] + third <= location[0] <= die[2] - third):
                wrong.append("%s outside the middle of the north edge" % name)
    results.item("pin_sides", not wrong, ", ".join(wrong[:4]) if wrong else
                 "%d pins on their interfaces' edges" % len(design["pins"]))


def check_layers(results, level, settings, design):
    top = layer_index(TOP_LAYER[level])
    configured = [settings.get(key, "") for key in ("route_signal", "route_clock", "signal_layers", "clock_layers")]
    too_high = [value for value in configured if value and layer_index(value.split("-")[-1]) > top]
    pins_high = [name for name, (layer, _, use) in design["pins"].items()
                 if use not in ("POWER", "GROUND") and layer and layer_index(layer) > top]
    wires_high = [layer for layer in design["wire_layers"] if layer_index(layer) > top]
    supply_high = [layer for layer in design["supply_layers"]
                   if layer_index(layer) > layer_index(SUPPLY_LAYER[level])]
    results.item("routing_layers", not (too_high or pins_high or wires_high),
                 "settings %s, signal pins and wires up to %s" %
                 ("/".join(value for value in configured if value), TOP_LAYER[level]) +
                 ("; over it: %s" % ", ".join(too_high + pins_high[:3] + wires_high) if too_high or pins_high or wires_high else ""))
    results.item("supply_layers", not supply_high and bool(design["supply_layers"]),
                 "grid on %s, at most %s" % (",".join(sorted(design["supply_layers"])) or "nothing", SUPPLY_LAYER[level]))


def check_channels(results, design, sizes):
    parts = sorted((box(component, sizes), DEF_ORIENT.get(component[1][2]), name)
                   for name, component in design["components"].items()
                   if component[0] == "npa_part" and component[1])
    gaps = [round(b[0][0] - a[0][2], 3) for a, b in zip(parts, parts[1:])]
    orients = [orient for _, orient, _ in parts]
    passed = len(parts) == 4 and all(0 <= gap <= CHANNEL_MAX_UM for gap in gaps) and \
        orients == ["R0", "R0", "MY", "MY"] and len({round(b[1], 3) for b, _, _ in parts}) == 1
    results.item("channels", passed, "partitions %s, channels %s um (at most %.0f)" %
                 (" ".join(orients), " ".join("%.2f" % gap for gap in gaps), CHANNEL_MAX_UM))


def check_vt(results, design):
    counts = {"L": 0, "R": 0, "SL": 0}
    for master, _ in design["components"].values():
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if match and not is_physical(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 0.0
    results.item("slvt_share", share <= SLVT_MAX_PCT,
                 "%.1f%% of %d cells SLVT, at most %.0f%%" % (share, total, SLVT_MAX_PCT))


def check_chains(results, level, design):
    masters = {name: master for name, (master, _) in design["components"].items()}
    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    pin_net = {}
    loads = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            pin_net[(component, pin)] = net
            loads.setdefault(net, []).append((component, pin))

    # The next stage of a chain: an SI on this net, or a partition's scan
    # input, behind any buffers and inverters that repair put on the net.
    def next_stage(net, covered):
        found, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                master = masters.get(component, "")
                if pin == "SI" and component in flops and component not in covered:
                    found.append((component, "QN"))
                elif master == "npa_part" and pin.startswith("scan_in"):
                    found.append((component, pin.replace("scan_in", "scan_out")))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    output = pin_net.get((component, "Y"))
                    if output:
                        nets.append(output)
        return found, seen

    lengths, covered, broken = [], set(), []
    for index in range(CHAINS[level]):
        net = pin_net.get(("PIN", "scan_in[%d]" % index))
        length, blocks = 0, 0
        while net is not None:
            followers, reached = next_stage(net, covered)
            if not followers and any(("PIN", "scan_out[%d]" % index) in loads.get(n, []) for n in reached):
                break
            if len(followers) != 1:
                broken.append("chain %d after %d flops" % (index, length))
                break
            component, output = followers[0]
            if component in flops:
                covered.add(component)
                length += 1
            else:
                blocks += 1
            net = pin_net.get((component, output))
        lengths.append("%d%s" % (length, "+block" if blocks else ""))
    passed = not broken and covered == flops and (len(flops) > 0 or level == "npa_top")
    results.item("scan_chains", passed, "%d chains of %s flops, %d of %d SDFH covered%s" %
                 (len(lengths), "/".join(lengths), len(covered), len(flops),
                  ("; broken: " + ", ".join(broken[:3])) if broken else ""))


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in PIN_SIDES:
        print(__doc__)
        return 2
    level, floorplan_def, placed_def = sys.argv[1:]
    settings = read_settings(level)
    lefs = [os.path.join(PLATFORM, "lef", name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef",
             "fakeram7_64x256.lef", "fakeram7_128x64.lef")]
    lefs.append(os.path.join("build", "npa_part", "abstract", "npa_part.lef"))
    sizes = read_lef_sizes(lefs)
    results = Results(level)
    floorplan = read_def(floorplan_def)
    placed = read_def(placed_def)
    print("%s: %s, %s" % (level, floorplan_def, placed_def))
    if level == "npa_part":
        check_utilization(results, settings, floorplan, sizes, "floorplan")
        check_utilization(results, settings, placed, sizes, "placed")
        check_columns(results, settings, placed, sizes)
    else:
        check_channels(results, placed, sizes)
    check_keepouts(results, settings, placed, sizes)
    check_macros(results, placed, sizes)
    check_pins(results, level, placed)
    check_layers(results, level, settings, placed)
    check_vt(results, placed)
    check_chains(results, level, placed)
    print("%s: %d failed" % (level, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
