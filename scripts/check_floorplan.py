#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

TARGETS = {
    "utilization_pct": 53.0,
    "utilization_tolerance_pct": 2.0,
    "macro": "fakeram_256x64",
    "macro_rows": 2,
    "macros_per_row": 7,
    # the 20 um pin channel less 5%
    "pin_channel_um": 19.0,
    "pin_edge": "south",
    "signal_top_layer": {"ekf_partition": "M6", "ekf_top": "M7"},
    "scan_chains": 4,
    "partition": "ekf_partition",
    "partition_rows": 2,
    "partitions_per_row": 4,
    "channel_max_um": 12.0,
    "scan_enable": "scan_en",
}

# Flops with a scan twin must have been swapped. The asynchronously cleared DFFASRHQN has none.
PLAIN_FLOP = re.compile(r"^DFF[HL]QN?x\d_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\d\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+)_ASAP7_75t_")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PINS_LEFT = {"N", "FS"}
PINS_RIGHT = {"FN", "S"}


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = [float(value) for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = [value / self.scale for value in die]
        self.rows = [(match[1], float(match[2]) / self.scale, float(match[3]) / self.scale, int(match[4]), float(match[5]) / self.scale)
                     for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+ ;", text, re.M)]
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)((?:(?!;).|\n)*);", section(text, "COMPONENTS"), re.M):
            name, master, rest = match[1].replace("\\", ""), match[2], match[3]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", rest)
            halo = re.search(r"\+ HALO (?:SOFT )?(\S+) (\S+) (\S+) (\S+)", rest)
            self.components[name] = {
                "master": master,
                "at": (float(place[1]) / self.scale, float(place[2]) / self.scale) if place else None,
                "orient": place[3] if place else None,
                "halo": halo is not None,
            }
        self.pins = []
        self.inputs = set()
        for match in re.finditer(r"^\s*- (\S+) \+ NET \S+((?:(?!;).|\n)*);", section(text, "PINS"), re.M):
            body = match[2]
            if re.search(r"USE (POWER|GROUND)", body):
                continue
            if "DIRECTION INPUT" in body:
                self.inputs.add(match[1])
            layer = re.search(r"LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", body)
            self.pins.append((match[1], layer[1] if layer else None,
                              (float(place[2]) + float(layer[3])) / self.scale if place and layer else None))
        self.blockages = re.findall(r"- PLACEMENT[^;]*RECT", section(text, "BLOCKAGES"))
        self.nets = {}
        for match in re.finditer(r"^\s*- (\S+)((?:(?!;).|\n)*);", section(text, "NETS"), re.M):
            self.nets[match[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match[2])]


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    return text[start.end():text.index(f"END {name}", start.end())]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^(?:MACRO|SITE) (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE (\S+) BY (\S+)", match[2])
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
    return sizes


def routing_top_layer(folder):
    """The highest signal layer that the level's layout scripts set, or None."""
    found = []
    for path in sorted(glob.glob(os.path.join(folder, "*.tcl"))):
        found += re.findall(r"set_routing_layers\s+.*-signal\s+M\d+-M(\d+)", open(path).read())
    return f"M{max(map(int, found))}" if found else None


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        self.failed += not passed


def check_utilization(design, sizes, report):
    site_height = {site: sizes[site][1] for site, *_ in design.rows}
    left = min(x for _, x, _, _, _ in design.rows)
    right = max(x + count * step for _, x, _, count, step in design.rows)
    bottom = min(y for _, _, y, _, _ in design.rows)
    top = max(y + site_height[site] for site, _, y, _, _ in design.rows)
    core = (right - left) * (top - bottom)
    unknown = sorted({one["master"] for one in design.components.values() if one["master"] not in sizes})
    area = sum(sizes[one["master"]][0] * sizes[one["master"]][1] for one in design.components.values()
               if one["master"] in sizes and not one["master"].startswith(("FILLER", "DECAP")))
    utilization = 100.0 * area / core
    report.item("utilization", not unknown and abs(utilization - TARGETS["utilization_pct"]) <= TARGETS["utilization_tolerance_pct"],
                f"{utilization:.1f}% of a {right - left:.1f} x {top - bottom:.1f} um core (target {TARGETS['utilization_pct']:g}"
                f" +- {TARGETS['utilization_tolerance_pct']:g}%)" + (f"; no size for {', '.join(unknown[:5])}" if unknown else ""))
    return left, right


def check_floorplan(design, sizes, flow, report):
    # core utilization
    left, right = check_utilization(design, sizes, report)

    # macro rows and mirrored column pairs
    macros = {name: one for name, one in design.components.items() if one["master"] == TARGETS["macro"]}
    rows = defaultdict(list)
    for name, one in macros.items():
        rows[round(one["at"][1], 3)].append((one["at"][0], one["orient"], name))
    shape = sorted(len(row) for row in rows.values())
    report.item("macro_rows", shape == [TARGETS["macros_per_row"]] * TARGETS["macro_rows"],
                f"{len(macros)} {TARGETS['macro']} in rows of {shape}")
    width = sizes[TARGETS["macro"]][0]
    columns = sorted({x for row in rows.values() for x, _, _ in row})
    aligned = all(sorted(x for x, _, _ in row) == columns for row in rows.values())
    faults = []
    for row in rows.values():
        row.sort()
        for index, (x, orient, name) in enumerate(row):
            if orient in PINS_LEFT:
                neighbour = row[index - 1][0] + width if index else left
                gap = x - neighbour
                shared = index and row[index - 1][1] in PINS_RIGHT
            elif orient in PINS_RIGHT:
                neighbour = row[index + 1][0] if index + 1 < len(row) else right
                gap = neighbour - (x + width)
                shared = index + 1 < len(row) and row[index + 1][1] in PINS_LEFT
            else:
                faults.append(f"{name} stands {orient}")
                continue
            if gap < TARGETS["pin_channel_um"]:
                faults.append(f"the pins of {name} face {gap:.1f} um")
            elif not shared and 0 < index < len(row) - 1:
                faults.append(f"the pins of {name} share their channel with no mirrored column")
    report.item("macro_columns", aligned and not faults,
                f"{len(columns)} columns" + ("" if aligned else ", not aligned between the rows") + (": " + "; ".join(faults[:4]) if faults else
                ", every pin edge faces a shared channel of at least " + f"{TARGETS['pin_channel_um']:g} um or the core edge"))

    # keep-outs round the macros
    halos = sum(one["halo"] for one in macros.values())
    report.item("keep_outs", halos == len(macros) or len(design.blockages) >= len(macros),
                f"{halos} of {len(macros)} macros have a halo, and {len(design.blockages)} placement blockages stand")

    # signal pins on the spine-facing edge
    edge = design.die[1]
    wrong_edge = [name for name, _, bottom_y in design.pins if bottom_y is None or abs(bottom_y - edge) > 0.001]
    report.item("pin_edge", bool(design.pins) and not wrong_edge,
                f"{len(design.pins) - len(wrong_edge)} of {len(design.pins)} signal pins on the {TARGETS['pin_edge']} edge"
                + (f"; off it: {', '.join(wrong_edge[:5])}" if wrong_edge else ""))

    # pin and routing layers
    limit = TARGETS["signal_top_layer"]["ekf_partition"]
    high = [name for name, layer, _ in design.pins if layer is None or int(layer[1:]) > int(limit[1:])]
    report.item("pin_layers", not high, f"signal pins up to {limit}" + (f"; above it: {', '.join(high[:5])}" if high else ""))
    for level, top_layer in TARGETS["signal_top_layer"].items():
        found = routing_top_layer(os.path.join(flow, level))
        report.item(f"routing_layers/{level}", found == top_layer,
                    f"the layout scripts route signals up to {found or 'no layer they set'} (target {top_layer})")


def check_channels(design, sizes, report):
    partitions = {name: one for name, one in design.components.items() if one["master"] == TARGETS["partition"]}
    if TARGETS["partition"] not in sizes:
        report.item("channels", False, f"no LEF size for {TARGETS['partition']}")
        return
    width = sizes[TARGETS["partition"]][0]
    rows = defaultdict(list)
    for name, one in partitions.items():
        rows[round(one["at"][1], 3)].append((one["at"][0], name))
    gaps = []
    for row in rows.values():
        row.sort()
        gaps += [(right[0] - (left[0] + width), left[1], right[1]) for left, right in zip(row, row[1:])]
    shape = sorted(len(row) for row in rows.values())
    widest = max(gaps) if gaps else None
    report.item("channels", shape == [TARGETS["partitions_per_row"]] * TARGETS["partition_rows"] and widest is not None
                and widest[0] <= TARGETS["channel_max_um"] and min(gaps)[0] >= 0,
                f"{len(partitions)} partitions in rows of {shape}"
                + (f", channels {min(gaps)[0]:.2f} to {widest[0]:.2f} um, widest between {widest[1]} and {widest[2]}"
                   f" (limit {TARGETS['channel_max_um']:g} um)" if gaps else ""))


def driver_of(design, net):
    for inst, pin in design.nets.get(net, []):
        if (inst == "PIN" and pin in design.inputs) or (inst != "PIN" and pin in OUTPUT_PINS):
            return inst, pin
    return None


def check_scan(design, report):
    masters = {name: one["master"] for name, one in design.components.items()}
    nets_of = {(inst, pin): net for net, pins in design.nets.items() for inst, pin in pins}

    plain = sorted(name for name, master in masters.items() if PLAIN_FLOP.match(master))
    scan = sorted(name for name, master in masters.items() if SCAN_FLOP.match(master))
    report.item("scan_swap", bool(scan) and not plain,
                f"{len(scan)} scan flops, {len(plain)} plain flops left" + (f": {', '.join(plain[:5])}" if plain else ""))

    # scan enables traced back to scan_en
    def source(net):
        inverted = False
        for _ in range(64):
            found = driver_of(design, net)
            if not found:
                return None
            inst, pin = found
            if inst == "PIN":
                return pin if not inverted else f"inverted {pin}"
            master = masters.get(inst, "")
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return f"{inst}/{pin}"
            inverted ^= bool(INVERTER.match(master))
            net = nets_of.get((inst, "A"))
        return None

    enables = [(name, nets_of.get((name, "SE"))) for name, master in masters.items() if SCAN_FLOP.match(master) or CLOCK_GATE.match(master)]
    stray = [name for name, net in enables if net is None or source(net) != TARGETS["scan_enable"]]
    report.item("scan_enable", bool(enables) and not stray,
                f"{len(enables) - len(stray)} of {len(enables)} SE pins driven from {TARGETS['scan_enable']}"
                + (f"; not: {', '.join(stray[:5])}" if stray else ""))

    # chains traced from scan_out back to scan_in
    chains, on_chain, faults = 0, set(), []
    for index in range(TARGETS["scan_chains"]):
        net, length = nets_of.get(("PIN", f"scan_out[{index}]")), 0
        while True:
            found = driver_of(design, net) if net else None
            if not found:
                faults.append(f"scan_out[{index}] is not driven")
                break
            inst, pin = found
            if inst == "PIN":
                if pin == f"scan_in[{index}]":
                    chains += 1
                else:
                    faults.append(f"scan_out[{index}] starts at {pin}")
                break
            master = masters.get(inst, "")
            if SCAN_FLOP.match(master):
                if inst in on_chain:
                    faults.append(f"{inst} is reached twice")
                    break
                on_chain.add(inst)
                length += 1
                net = nets_of.get((inst, "SI"))
            elif BUFFER.match(master) or INVERTER.match(master):
                net = nets_of.get((inst, "A"))
            else:
                faults.append(f"scan_out[{index}] passes {master} {inst}")
                break
    left_out = len(scan) - len(on_chain)
    report.item("scan_chains", chains == TARGETS["scan_chains"] and not left_out and not faults,
                f"{chains} of {TARGETS['scan_chains']} chains stitched, {len(on_chain)} of {len(scan)} scan flops on them"
                + (f"; {'; '.join(faults[:4])}" if faults else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("part", choices=("floorplan", "scan", "utilization", "channels"))
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--flow", default="flow")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.def_file):
        sys.exit(f"FAIL: no placed DEF at {arguments.def_file}")
    design = Def(arguments.def_file)
    report = Report()
    if arguments.part == "scan":
        check_scan(design, report)
    elif not arguments.lef:
        sys.exit(f"FAIL: the {arguments.part} check needs the LEF files for the cell sizes")
    elif arguments.part == "floorplan":
        check_floorplan(design, lef_sizes(arguments.lef), arguments.flow, report)
    elif arguments.part == "utilization":
        check_utilization(design, lef_sizes(arguments.lef), report)
    else:
        check_channels(design, lef_sizes(arguments.lef), report)
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
