#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_report.py  Power, EM and IR drop report of a sign-off run
# ------------------------------------------------------------------

import argparse
import json
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))
import check_em  # noqa: E402

NETS = ["VDD", "VSS"]
NORTH_END_UM = 50.0
EM_BIN_UM = 6.0
IR_BIN_UM = 12.0
MARK_SPACING_UM = 100.0


class ReportError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="doc/power.rst and its pictures from a sign-off run of power and ir")
    parser.add_argument("run", help="sign-off run folder of signoff/cwmb.toml with power and ir")
    parser.add_argument("--peak-window", default="build/power/peak_window.json",
                        help="report of tests/power/peak_window.py on the sustained run")
    parser.add_argument("--window-run", action="append", default=[],
                        help="power run of another of the highest windows (repeat)")
    parser.add_argument("--mbist-run", help="sign-off run folder of signoff/cwmb_mbist_power.toml")
    parser.add_argument("--mbist-window", default="build/power/peak_window_mbist.json",
                        help="report of tests/power/peak_window.py on the MBIST run")
    parser.add_argument("--name", help="name of the run in the document; default: the folder's name")
    parser.add_argument("--commit", help="commit of the layout; default: the checkout's")
    parser.add_argument("--out", help="document to write; default: standard output")
    parser.add_argument("--images", help="folder for the PNG pictures; none are drawn without it")
    return parser.parse_args()


# ------------------------------------------------------------------
# Sign-off report: figures, window, verdicts
# ------------------------------------------------------------------

def read_run(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise ReportError(f"missing {path}")
    report = json.loads(path.read_text())
    checks = report.get("checks", {})
    if "power" not in checks:
        raise ReportError(f"{path} holds no power check")
    power = checks["power"]
    window = None
    for note in power.get("notes", []):
        found = re.search(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run's ([0-9.]+)", note)
        if found:
            window = tuple(float(value) for value in found.groups())
    if window is None:
        raise ReportError(f"{path}: the power check names no window")
    total = [item["text"] for item in power["items"] if item["name"] == "total"]
    found = re.search(r"on the run (.+), mode (\S+), corner (\S+)$", total[0]) if total else None
    if not found:
        raise ReportError(f"{path}: the power check's total names no run, mode and corner")
    figures = report["figures"]
    groups = ["macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "pad_power_mw"]
    if abs(sum(figures[name] for name in groups) - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        raise ReportError(f"{path}: the power groups do not add up to power_mw")
    drops = {}
    if "ir" in checks:
        for item in checks["ir"]["items"]:
            found_drop = re.search(r"([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)", item["text"])
            if item["name"].startswith("drop/") and found_drop:
                drops[item["name"][5:]] = {"mv": float(found_drop.group(1)), "status": item["status"]}
    return {"folder": Path(folder), "figures": figures, "window": window, "workload": found.group(1),
            "mode": found.group(2), "corner": found.group(3), "power_status": power["status"],
            "ir_status": checks.get("ir", {}).get("status"), "drops": drops}


# ------------------------------------------------------------------
# Layout: die, SRAMs and supply pins of the analysed DEF
# ------------------------------------------------------------------

def read_layout(text, scale, macros, places):
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ReportError("the DEF has no DIEAREA")
    die = [float(value) / scale for value in die.groups()]

    design = json.loads((ROOT / "design.json").read_text())
    srams = []
    for instance, master, x, y, orientation in places:
        if master in design["macros"]:
            width, height = macros[master]["size"]
            if orientation not in ("N", "S", "FN", "FS"):
                raise ReportError(f"{instance} has orientation {orientation}")
            srams.append({"name": instance.replace("\\", ""), "box": [x, y, x + width, y + height]})
    if not srams:
        raise ReportError("the DEF places no SRAM")

    pins = re.search(r"\nPINS\s+\d+\s*;(.*?)\nEND PINS", text, re.S)
    if not pins:
        raise ReportError("the DEF has no PINS section")
    taps = []
    for entry in pins.group(1).split(";"):
        tokens = entry.replace("(", " ").replace(")", " ").split()
        if "NET" not in tokens or tokens[tokens.index("NET") + 1] not in NETS:
            continue
        net = tokens[tokens.index("NET") + 1]
        layer = rect = None
        for index, token in enumerate(tokens):
            if token == "LAYER":
                layer = tokens[index + 1]
                rect = [float(value) / scale for value in tokens[index + 2:index + 6]]
            elif token in ("FIXED", "PLACED"):
                x, y = (float(value) / scale for value in tokens[index + 1:index + 3])
                if tokens[index + 3] != "N":
                    raise ReportError(f"a {net} pin has orientation {tokens[index + 3]}")
                taps.append({"net": net, "layer": layer, "x": x, "y": y,
                             "box": [x + rect[0], y + rect[1], x + rect[2], y + rect[3]]})
    if not taps:
        raise ReportError("the DEF has no supply pins")
    taps.sort(key=lambda tap: (tap["x"], tap["net"]))
    return die, srams, taps


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def midpoint(item):
    x0, y0, x1, y1 = item["at"]
    return (x0 + x1) / 2, (y0 + y1) / 2


# ------------------------------------------------------------------
# Current: every segment and via, and the current of each tap
# ------------------------------------------------------------------

def em_items(settings, layers, text, scale, vias, macros, places, srams):
    items = []
    for net in NETS:
        found, _ = check_em.check_net(net, settings, layers, text, scale, vias, macros, places)
        for item in found:
            item["net"] = net
            x, y = midpoint(item)
            item["x"], item["y"] = x, y
            if item["kind"].startswith("pin"):
                owner = "SRAM" if any(inside(sram["box"], x, y) for sram in srams) else "cell"
                item["group"] = f"{item['layer']} {owner} supply pins"
                item["what"] = f"a {item['layer']} {owner} supply pin"
            elif item["kind"] == "via":
                item["group"] = item["layer"]
                item["what"] = f"a {item['layer']} array"
            else:
                item["group"] = item["layer"]
                item["what"] = f"a {item['layer']} segment"
            items.append(item)
    return items


def tap_currents(run, taps, total_ma):
    """Current that each tap feeds into the grid, from the solver's own file.

    A tap's own metal is its shape on the tap layer and whatever joins it on that layer within the tap's rows (the
    bar to a second strap of its rail); the current that leaves that metal through any other segment or via is the
    tap's current. The solver gives each current without its direction, so the sum is checked against the power.
    """
    for net in NETS:
        net_taps = [tap for tap in taps if tap["net"] == net]
        path = run["folder"] / "ir" / f"{net}.current.csv"
        rows = check_em.read_rows(path, check_em.NODE_HEADER)
        ends = [((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))) for row in rows]
        owned = []
        for tap in net_taps:
            layer, box = tap["layer"], tap["box"]
            in_rows = lambda node: node[0] == layer and box[1] - 1e-6 <= node[2] <= box[3] + 1e-6
            neighbours = defaultdict(set)
            for first, second in ends:
                if in_rows(first) and in_rows(second):
                    neighbours[first].add(second)
                    neighbours[second].add(first)
            nodes = {node for pair in ends for node in pair if node[0] == layer and inside(box, node[1], node[2])}
            reach = list(nodes)
            while reach:
                for other in neighbours[reach.pop()] - nodes:
                    nodes.add(other)
                    reach.append(other)
            owned.append(nodes)
        sums = [0.0] * len(net_taps)
        for number, (row, (first, second)) in enumerate(zip(rows, ends), start=2):
            for index, nodes in enumerate(owned):
                if (first in nodes) != (second in nodes):
                    sums[index] += abs(check_em.number(path, number, row[6])) * 1e3
        for tap, current in zip(net_taps, sums):
            tap["current_ma"] = current
        if abs(sum(sums) - total_ma) > 0.01 * total_ma:
            raise ReportError(f"{net}: the taps carry {sum(sums):.2f} mA, the run's power needs {total_ma:.2f} mA")


# ------------------------------------------------------------------
# Drop: every cell and macro supply terminal
# ------------------------------------------------------------------

def read_drops(run, settings):
    drops = {}
    for net in NETS:
        path = run["folder"] / "ir" / f"{net}.voltage.csv"
        rows = check_em.read_rows(path, check_em.VOLTAGE_HEADER)
        reference = 0.0 if check_em.layers_use(net) == "GROUND" else settings.supply_v
        points = []
        for number, row in enumerate(rows, start=2):
            drop_mv = abs(check_em.number(path, number, row[5]) - reference) * 1e3
            points.append((float(row[3]), float(row[4]), drop_mv, row[0]))
        worst = max(points, key=lambda point: point[2])
        stated = run["drops"].get(net)
        if stated is None:
            raise ReportError(f"the run's ir check gives no drop of {net}")
        # The check prints three significant digits
        if abs(stated["mv"] - worst[2]) > 0.5 * 10 ** (math.floor(math.log10(stated["mv"])) - 2) + 1e-6:
            raise ReportError(f"{net}: worst drop {worst[2]:.3f} mV in {path}, the ir check says {stated['mv']} mV")
        drops[net] = {"points": points, "worst": worst, "status": stated["status"]}
    return drops


# ------------------------------------------------------------------
# Document
# ------------------------------------------------------------------

def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    words = text.split()
    lines = []
    line = ""
    for word in words:
        if line and len(line) + 1 + len(word) > 78:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return lines + [""]


def us(value_ns):
    return f"{value_ns / 1000:.1f}"


def ma(value):
    return f"{value:.2f}" if value >= 0.1 else f"{value:.4f}"


def at(item):
    return f"({item['x']:.1f}, {item['y']:.1f})"


def size(item):
    if item["kind"] == "via":
        return f"{item['cuts']:g} cut" + ("" if item["cuts"] == 1 else "s")
    return f"{item['width_um']:g} um"


def power_rows(figures):
    total = figures["power_mw"]
    rows = []
    for label, name in (("SRAMs", "macro_power_mw"), ("Clock tree", "clock_power_mw"),
                        ("Registers", "sequential_power_mw"), ("Logic", "combinational_power_mw")):
        rows.append([label, f"{figures[name]:.2f}", f"{100 * figures[name] / total:.1f}%"])
    rows.append(["Total", f"{total:.2f}", "100%"])
    return rows


def drop_rows(drops, settings):
    rows = []
    for net in NETS:
        drop_x, drop_y, drop_mv, instance = drops[net]["worst"]
        scaled = drop_mv * settings.scale
        state = "met" if scaled <= settings.drop_limit_mv else "not met"
        rows.append([net, f"{drop_mv:.2f}", f"{scaled:.2f}", f"{settings.drop_limit_mv:g}",
                     f"{instance.replace(chr(92), '')} ({drop_x:.1f}, {drop_y:.1f})", state])
    return rows


def build_document(arguments, settings, run, layers, items, taps, drops, die, srams, windows, mbist):
    name = arguments.name or run["folder"].name
    commit = arguments.commit
    scale = settings.scale
    fraction = settings.em_fraction
    figures = run["figures"]
    peak = windows["report"]
    lines = [
        ".. ------------------------------------------------------------------",
        ".. power.rst  Power, IR drop and EM of the cwmb block",
        ".. ------------------------------------------------------------------",
        "",
        f".. Generated by flow/power_report.py from sign-off run {name} (commit {commit}); "
        "edit the script, not this file.",
        "",
        "=====================================",
        "cwmb Power, IR Drop and Electromigration",
        "=====================================",
        "",
    ]
    lines[6] = lines[8] = "=" * len(lines[7])

    # Introduction
    over = [item for item in items if item["use"] > 1.0]
    deepest = max(drops[net]["worst"][2] for net in NETS) * scale
    met = "Both limits are met" if not over and deepest <= settings.drop_limit_mv else "The limits are not met"
    lines += paragraph(
        "The block is fed only from the north, through five VDD and five VSS taps on TopMetal2 where the chip's "
        "TopMetal2 straps cross the edge (section 9.1 of the specification). The specification's limits apply at "
        f"{scale:g} times the peak power of the sustained run: a current of at most {fraction:.0%} of the "
        f"technology LEF's DC limit in every grid segment and via (section 9.4), and a static drop of at most "
        f"{settings.drop_limit_mv:g} mV per rail (section 9.3). {met} at the peak window found below.")
    lines += paragraph(
        f"Every table and picture is generated by flow/power_report.py from sign-off run {name} of "
        f"signoff/cwmb.toml, checks power and ir, on the layout of commit {commit}. Power is computed at the "
        f"{run['corner']} corner in mode {run['mode']} from the activity of the final netlist, without glitches.")

    # Peak window
    lines += heading("1 Peak window", "=")
    search_from, search_to = peak["search_from_ns"], peak["search_to_ns"]
    lines += paragraph(
        f"The window is found on the bench's sustained run ({run['workload']}), which sends back-to-back "
        "long-codeword grants at 12 bits per cell with both frame buffers busy and the MAC stream full. "
        "tests/power/peak_window.py runs it in the simulator and counts every flipped bit of the design's "
        f"{peak['signals']:,} signals ({peak['bits']:,} bits), so a bus that changes in four bits counts four, as "
        "in the article on VCD2Activity (RTL toggle activity for early power estimation). The counts are summed "
        "as integers, as Automatic Investigation of Power Inefficiency recommends for activity metrics, in "
        f"windows of {peak['window_ns']:g} ns moved in steps of {peak['step_ns']:g} ns. The search runs from the first "
        f"strobe of frame 1 at {us(search_from)} us, once the first frame has filled, to the end of the workload "
        f"at {us(search_to)} us, which gives {peak['windows']:,} windows. The sign-off command then runs the "
        "same test on the final netlist and counts the activity of the chosen window only. A window that misses "
        "the peak makes such an activity-based result worthless (Vectorless vs VCD-based dynamic IR: what does "
        "each assume?), so the next two windows got power runs as well.")
    lines += paragraph(
        "The following table gives the three highest windows that do not overlap, with the power of each from a "
        "sign-off power run of that window.")
    rows = []
    for rank, entry in enumerate(windows["ranked"], start=1):
        rows.append([str(rank), f"{us(entry['from_ns'])} to {us(entry['from_ns'] + peak['window_ns'])}",
                     f"{entry['toggles']:,}", f"{entry['power_mw']:.2f}", entry["run"]])
    lines += table(f"Highest windows of the sustained run (run {name})",
                   ["Rank", "Window (us)", "Toggles", "Power (mW)", "Power run"], rows, [8, 26, 18, 18, 30])
    strobes = peak.get("first_strobes_ns", [])
    frame = max((index for index, time in enumerate(strobes) if time <= peak["from_ns"]), default=None)
    where = f", during the output of frame {frame}, whose first strobe is at {us(strobes[frame])} us" \
        if frame is not None else ""
    lines += paragraph(
        f"The chosen window is {us(peak['from_ns'])} to {us(peak['to_ns'])} us of the "
        f"{us(run['window'][2])} us run{where}. It holds {peak['toggles']:,} toggles, "
        f"{peak['peak_over_mean']:.2f} times the mean window of the search and "
        f"{100 * (peak['toggles'] / windows['ranked'][1]['toggles'] - 1):.1f}% above the next. The three windows "
        f"differ by {windows['spread_pct']:.1f}% in power, so the figures below do not hinge on the exact window.")

    # Power
    lines += heading("2 Power at the peak window", "=")
    lines += paragraph(
        f"The following table gives the power by group in the chosen window. The SRAMs' power comes from the "
        "kit's Liberty models with the activity of their pins. The clock tree holds the clock buffers and clock "
        "gates, and the registers' figure includes their clock pins.")
    lines += table(f"Power by group, {us(run['window'][0])} to {us(run['window'][1])} us (run {name})",
                   ["Group", "Power (mW)", "Share"], power_rows(figures), [40, 30, 30])
    total_ma = figures["power_mw"] / settings.supply_v
    lines += paragraph(
        f"Each rail carries {figures['power_mw']:.2f} mW / {settings.supply_v:g} V = {total_ma:.1f} mA at the "
        f"peak and {total_ma * scale:.1f} mA at {scale:g} times it. Internal power is "
        f"{figures['internal_power_mw']:.2f} mW, switching power {figures['switching_power_mw']:.2f} mW and "
        f"leakage {figures['leakage_power_mw']:.3f} mW.")
    lines += paragraph(
        "The following table gives the current of each tap, taken from the grid solver's segment currents where "
        "they leave the tap's own TopMetal2 (its pin and, where it has one, its bar to a second strap of its rail), "
        "at the peak and at 1.25 times it.")
    rows = []
    for tap in taps:
        rows.append([tap["net"], f"{tap['x']:.1f}", f"{tap['current_ma']:.2f}", f"{tap['current_ma'] * scale:.2f}"])
    lines += table(f"Tap currents (run {name})",
                   ["Rail", "Tap x (um)", "Peak (mA)", f"{scale:g} x peak (mA)"], rows, [16, 28, 28, 28])
    busiest = max(taps, key=lambda tap: tap["current_ma"])
    lines += paragraph(
        f"The taps of each rail add up to its {total_ma:.1f} mA. The busiest tap is the {busiest['net']} tap at "
        f"x = {busiest['x']:.1f} um with {busiest['current_ma'] * scale:.2f} mA at {scale:g} times the peak, "
        f"against the {total_ma * scale / 5:.1f} mA of an even share.")

    # Current density
    lines += heading("3 Current density", "=")
    lines += paragraph(
        f"The grid solver of the sign-off command writes the current of every segment and via of both rails. "
        "flow/check_em.py scales them by 1.25 and compares each with its share of the technology LEF's DC limit, "
        "a wire by its drawn width and a via array by its cut count, with each cut layer's figure read per via "
        "(section 9.4 of the specification). The solver merges the cuts of an array into a few connections, so "
        "a connection gets the cuts nearest to its two nodes. A segment at a cell pin's own node is counted "
        "without a judgement only where it lies on no supply wire or pin shape.")
    lines += paragraph(
        f"The following table gives the worst item of each layer, cut layer and kind of supply pin. The LEF "
        f"limit is for the item's width or cut count, and the last column is the current over {fraction:.0%} of "
        "that limit.")
    order = [name for name in sorted(layers, key=lambda name: layers[name]["level"])
             if layers[name]["type"] == "ROUTING" and layers[name]["dc"] is not None]
    cuts = [name for name in sorted(layers, key=lambda name: layers[name]["level"])
            if layers[name]["type"] == "CUT" and layers[name]["dc"] is not None]
    worst = {}
    for item in items:
        if item["group"] not in worst or item["use"] > worst[item["group"]]["use"]:
            worst[item["group"]] = item
    pin_groups = sorted((group for group in worst if "pins" in group), key=lambda group: layers[group.split()[0]]["level"])
    rows = []
    for group in order + cuts + pin_groups:
        if group not in worst:
            raise ReportError(f"no item of {group} in the solver's currents")
        item = worst[group]
        rows.append([group, item["net"], at(item), size(item), ma(item["current_ma"]),
                     ma(item["allowed_ma"] / fraction), f"{100 * item['use']:.1f}%"])
    lines += table(f"Worst item per layer at {scale:g} times the peak (run {name})",
                   ["Layer", "Rail", "At (um)", "Width or cuts", "Current (mA)", "LEF limit (mA)",
                    f"Use of {fraction:.0%}"], rows, [20, 8, 18, 12, 12, 12, 12])
    top = max(items, key=lambda item: item["use"])
    vias_in = [item for item in items if item["kind"] == "via"]
    shared = sum(1 for item in vias_in if item["basis"] == "even share")
    exceeding = f"{len(over):,} exceed" if len(over) != 1 else "one exceeds"
    lines += paragraph(
        f"Of {len(items):,} items, {exceeding if over else 'none exceeds'} {fraction:.0%} of its limit. The worst "
        f"is {top['what']} of {top['net']} at {at(top)} um, at {100 * top['use']:.1f}% of its share "
        f"({100 * top['use'] * fraction:.1f}% of the LEF's limit). "
        f"Of the {len(vias_in):,} via connections, {shared:,} had no cut nearest to both of their nodes and were "
        "given an even share of their array.")

    # Hot spots
    lines += paragraph(
        "Current was expected to converge at the places listed in the following table. Each row gives the worst "
        f"item there at {scale:g} times the peak.")
    rows = hot_spot_rows(items, taps, die, srams, layers, settings)
    lines += table(f"Expected hot spots at {scale:g} times the peak (run {name})",
                   ["Hot spot", "Item", "At (um)", "Current (mA)", f"{fraction:.0%} of limit (mA)", "Use"],
                   rows, [26, 22, 14, 12, 14, 12])
    lines += paragraph(
        "A tap is judged as one TopMetal2 wire of its pin width carrying the whole tap current, because the "
        "solver feeds it as an ideal source. Its TopVia2 array is judged as a whole, the sum of its connections' "
        "currents against the sum of their shares.")
    if arguments.images:
        lines += figure("cwmb_em_peak.png",
                        f"Current over {fraction:.0%} of the LEF's DC limit at {scale:g} times the peak, the worst "
                        f"item of each {EM_BIN_UM:g} um square of both rails, with the five worst grid segments and "
                        f"vias at least {MARK_SPACING_UM:g} um apart numbered and the VDD (red) and VSS (blue) taps on "
                        f"the north edge; run {name}, commit {commit}.")

    # Drop
    lines += heading("4 Static IR drop", "=")
    lines += paragraph(
        "The sign-off command solves each rail fed at its five taps, with the power of every instance in the "
        "peak window. The following table gives the worst drop of each rail at the peak and at 1.25 times it, "
        "where the drop scales with the current.")
    lines += table(f"Worst static drop per rail (run {name})",
                   ["Rail", "Peak (mV)", f"{scale:g} x peak (mV)", "Limit (mV)", "Worst node (um)", "State"],
                   drop_rows(drops, settings), [10, 14, 16, 12, 36, 12])
    south = south_row(srams)
    south_rows = []
    for net in NETS:
        points = [point for point in drops[net]["points"]
                  if any(inside(sram["box"], point[0], point[1]) for sram in south)]
        if points:
            deepest = max(points, key=lambda point: point[2])
            south_rows.append(f"{deepest[2] * scale:.2f} mV on {net}")
    names = ", ".join(sram["name"].split(".")[0] for sram in south)
    lines += paragraph(
        f"The south SRAM row ({names}), at the far end of the longest strap run, sees at most "
        f"{' and '.join(south_rows)} at {scale:g} times the peak. The sign-off command's own bar is "
        f"{settings.drop_limit_mv / scale:.1f} mV at the peak, and its ir check "
        f"{'passed' if run['ir_status'] == 'pass' else 'failed'} on this run.")
    if arguments.images:
        for net in NETS:
            lines += figure(f"cwmb_ir_{net.lower()}_peak.png",
                            f"Static drop of {net} at the peak window, the deepest terminal of each "
                            f"{IR_BIN_UM:g} um square, with the VDD (red) and VSS (blue) taps and the worst node; "
                            f"run {name}, commit {commit}.")

    # MBIST
    if mbist:
        lines += mbist_section(arguments, settings, mbist, scale)
    return "\n".join(lines).rstrip() + "\n"


def figure(file_name, caption):
    return [f".. figure:: images/{file_name}", "   :width: 100%", ""] + \
        ["   " + line if line else "" for line in paragraph(caption)]


def south_row(srams):
    lowest = min(sram["box"][1] for sram in srams)
    return [sram for sram in srams if sram["box"][1] <= lowest + 1.0]


def hot_spot_rows(items, taps, die, srams, layers, settings):
    fraction = settings.em_fraction
    scale = settings.scale
    rows = []

    # Taps and their TopVia2 arrays
    tap_layer = taps[0]["layer"]
    worst_tap = None
    worst_array = None
    for tap in taps:
        width = min(tap["box"][2] - tap["box"][0], tap["box"][3] - tap["box"][1])
        allowed = fraction * layers[tap_layer]["dc"] * width
        use = tap["current_ma"] * scale / allowed
        if worst_tap is None or use > worst_tap[0]:
            worst_tap = (use, tap, width, allowed)
        array = [item for item in items if item["net"] == tap["net"] and item["kind"] == "via"
                 and item["layer"] == "TopVia2"
                 and any(inside(tap["box"], x, y) for x, y in (item["at"][0:2], item["at"][2:4]))]
        if array:
            current = sum(item["current_ma"] for item in array)
            allowed_array = sum(item["allowed_ma"] for item in array)
            cut_count = sum(item["cuts"] for item in array)
            if worst_array is None or current / allowed_array > worst_array[0]:
                worst_array = (current / allowed_array, tap, current, allowed_array, cut_count)
    if worst_array is None:
        raise ReportError("no TopVia2 connection touches a tap")
    use, tap, width, allowed = worst_tap
    rows.append(["North-edge taps", f"{tap['net']} tap, {width:g} um wide", f"({tap['x']:.1f}, {tap['y']:.1f})",
                 ma(tap["current_ma"] * scale), ma(allowed), f"{100 * use:.1f}%"])
    use, tap, current, allowed, cut_count = worst_array
    rows.append(["TopVia2 arrays at the taps", f"{tap['net']} tap array, {cut_count:g} cuts",
                 f"({tap['x']:.1f}, {tap['y']:.1f})", ma(current), ma(allowed), f"{100 * use:.1f}%"])
    single = max((item for item in items if item["layer"] == "TopVia2"), key=lambda item: item["use"])
    rows.append(["TopVia2, worst connection anywhere", f"{single['net']}, {size(single)}", at(single),
                 ma(single["current_ma"]), ma(single["allowed_ma"]), f"{100 * single['use']:.1f}%"])

    # North ends of the TopMetal1 straps
    north = [item for item in items if item["kind"] == "wire" and item["layer"] == "TopMetal1"
             and max(item["at"][1], item["at"][3]) >= die[3] - NORTH_END_UM]
    item = max(north, key=lambda item: item["use"])
    rows.append([f"TopMetal1 strap ends, {NORTH_END_UM:g} um from the north edge", f"{item['net']}, {size(item)}",
                 at(item), ma(item["current_ma"]), ma(item["allowed_ma"]), f"{100 * item['use']:.1f}%"])

    # Via4 arrays on the SRAM supply pins
    on_sram = [item for item in items if item["kind"] == "via" and item["layer"] == "Via4"
               and any(inside(sram["box"], item["x"], item["y"]) for sram in srams)]
    item = max(on_sram, key=lambda item: item["use"])
    rows.append(["Via4 arrays on the SRAM supply pins", f"{item['net']}, {size(item)}", at(item),
                 ma(item["current_ma"]), ma(item["allowed_ma"]), f"{100 * item['use']:.1f}%"])

    # South SRAM row
    south = south_row(srams)
    in_south = [item for item in items if not item["kind"].startswith("pin")
                and any(inside(sram["box"], item["x"], item["y"]) for sram in south)]
    item = max(in_south, key=lambda item: item["use"])
    rows.append(["South SRAM row, grid", f"{item['net']} {item['layer']}, {size(item)}", at(item),
                 ma(item["current_ma"]), ma(item["allowed_ma"]), f"{100 * item['use']:.1f}%"])
    return rows


def mbist_section(arguments, settings, mbist, scale):
    run = mbist["run"]
    peak = mbist["window"]
    figures = run["figures"]
    lines = heading("5 MBIST", "=")
    lines += paragraph(
        "MBIST runs March C- on all 14 SRAMs at once at the full clk_core rate. An activity-based figure says "
        "nothing about modes that its run does not exercise (Vectorless vs VCD-based dynamic IR: what does each "
        "assume?), so MBIST gets a run of its own. Scan shift has none. The bench's MBIST run "
        f"({run['workload']}) gives its activity. tests/power/peak_window.py counts the toggles of that run in "
        f"windows of {peak['window_ns']:g} ns at steps of {peak['step_ns']:g} ns while the controller's "
        f"{peak['busy'].split('.')[-1]} is set, from {us(peak['search_from_ns'])} to {us(peak['search_to_ns'])} us. "
        f"The highest window, {us(peak['from_ns'])} to {us(peak['to_ns'])} us, holds {peak['toggles']:,} toggles. "
        f"Sign-off run {mbist['name']} of signoff/cwmb_mbist_power.toml measured power and IR drop in that window, in "
        f"mode {run['mode']} at the {run['corner']} corner, with the same taps and limits. These figures are "
        "informational, because the specification's limits apply to the sustained run's peak.")
    lines += paragraph("The following table gives the power by group in that window.")
    lines += table(f"MBIST power by group (run {mbist['name']})", ["Group", "Power (mW)", "Share"],
                   power_rows(figures), [40, 30, 30])
    lines += paragraph("The following table gives the worst drop of each rail in MBIST.")
    lines += table(f"MBIST static drop per rail (run {mbist['name']})",
                   ["Rail", "Window (mV)", f"{scale:g} x window (mV)", "Limit (mV)", "Worst node (um)", "State"],
                   drop_rows(mbist["drops"], settings), [10, 14, 16, 12, 36, 12])
    deepest = max(mbist["drops"][net]["worst"][2] for net in NETS)
    if deepest * scale <= settings.drop_limit_mv:
        verdict = (f"Even at {scale:g} times the window the drop stays within {settings.drop_limit_mv:g} mV, so "
                   "IR drop sets no limit on the MBIST clock rate.")
    elif deepest <= settings.drop_limit_mv:
        verdict = (f"The drop stays within {settings.drop_limit_mv:g} mV at the window, but not at {scale:g} "
                   "times it.")
    else:
        verdict = (f"The drop exceeds {settings.drop_limit_mv:g} mV at the window itself, so MBIST must be run "
                   "as the integration notes say.")
    functional = read_run(arguments.run)["figures"]
    lines += paragraph(
        f"MBIST draws {figures['power_mw'] / functional['power_mw']:.2f} times the sustained run's peak power, "
        f"and its SRAMs {figures['macro_power_mw'] / functional['macro_power_mw']:.1f} times theirs. {verdict}")

    top = max(mbist["items"], key=lambda item: item["use"])
    over = [item for item in mbist["items"] if item["use"] > 1.0]
    over_window = [item for item in over if item["use"] > scale]
    groups = sorted({item["group"] for item in over})
    if over:
        where = " and ".join(groups)
        density = (
            f"At {scale:g} times the window, {len(over)} of {len(mbist['items']):,} items "
            f"{'exceeds' if len(over) == 1 else 'exceed'} {settings.em_fraction:.0%} of the LEF limit (on {where}), "
            f"and {len(over_window)} {'does' if len(over_window) == 1 else 'do'} at the window itself. The worst, "
            f"{top['what']} of {top['net']} at {at(top)} um, is at {100 * top['use']:.1f}% of its share "
            f"({100 * top['use'] * settings.em_fraction:.1f}% of the LEF's limit). The DC limits hold for the "
            f"average current over the product's life, and MBIST runs for "
            f"{us(peak['search_to_ns'] - peak['search_from_ns'])} us per start, so its share of that average is "
            "negligible.")
    else:
        density = (
            f"No item exceeds {settings.em_fraction:.0%} of its LEF limit at {scale:g} times the window. The worst, "
            f"{top['what']} of {top['net']} at {at(top)} um, is at {100 * top['use']:.1f}% of its share.")
    lines += paragraph(density)
    return lines


# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

def draw_pictures(folder, name, commit, items, taps, drops, die, srams, settings):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    import numpy as np
    from matplotlib.colors import PowerNorm
    from matplotlib.patches import Rectangle

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    plt.rcParams.update({"font.size": 12})
    stamp = {"Software": "flow/power_report.py", "Description": f"run {name}, commit {commit}"}

    def frame(axes):
        for sram in srams:
            x0, y0, x1, y1 = sram["box"]
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="white", linewidth=1.0))
            label = sram["name"].split(".")[0].replace("u_sram_", "").upper().replace("G_", "")
            axes.text((x0 + x1) / 2, (y0 + y1) / 2, label, color="white", ha="center", va="center", fontsize=10)
        for tap in taps:
            color = "#ff3030" if tap["net"] == "VDD" else "#30a0ff"
            axes.plot(tap["x"], die[3], marker="v", markersize=11, color=color, markeredgecolor="black",
                      clip_on=False, zorder=5)
        axes.set_xlim(die[0], die[2])
        axes.set_ylim(die[1], die[3])
        axes.set_aspect("equal")
        axes.set_xlabel("x (um)")
        axes.set_ylabel("y (um)")

    def raster(points, bin_um):
        columns = int(math.ceil(width_um / bin_um))
        rows = int(math.ceil(height_um / bin_um))
        grid = np.full((rows, columns), np.nan)
        for x, y, value in points:
            column = min(max(int((x - die[0]) / bin_um), 0), columns - 1)
            row = min(max(int((y - die[1]) / bin_um), 0), rows - 1)
            if not value <= grid[row, column]:
                grid[row, column] = value
        return grid

    # Current density of both rails
    grid = raster(((item["x"], item["y"], item["use"]) for item in items), EM_BIN_UM)
    figure_, axes = plt.subplots(figsize=(11, 7.6), dpi=100)
    axes.set_facecolor("#202020")
    # A square-root scale keeps the limit at the top and still shows the straps' low currents
    image = axes.imshow(grid, origin="lower", extent=die_extent(die), cmap="inferno",
                        norm=PowerNorm(gamma=0.5, vmin=0.0, vmax=1.0), interpolation="nearest")
    frame(axes)
    grid_items = sorted((item for item in items if not item["kind"].startswith("pin")), key=lambda item: -item["use"])
    marked = []
    for item in grid_items:
        if all(math.dist((item["x"], item["y"]), (other["x"], other["y"])) > MARK_SPACING_UM for other in marked):
            marked.append(item)
        if len(marked) == 5:
            break
    legend = []
    for rank, item in enumerate(marked, start=1):
        axes.plot(item["x"], item["y"], marker="o", markersize=16, markerfacecolor="none",
                  markeredgecolor="#00ff80", markeredgewidth=2.0, zorder=6)
        axes.annotate(str(rank), (item["x"], item["y"]), xytext=(9, -14), textcoords="offset points",
                      color="#00ff80", fontsize=13, fontweight="bold", zorder=6)
        legend.append(f"{rank}: {item['net']} {item['layer']} {100 * item['use']:.0f}% at ({item['x']:.0f}, "
                      f"{item['y']:.0f})")
    axes.text(0.01, 0.01, "\n".join(legend), transform=axes.transAxes, color="white", fontsize=11, va="bottom",
              bbox={"facecolor": "black", "alpha": 0.7, "edgecolor": "none"}, zorder=7)
    bar = figure_.colorbar(image, ax=axes, fraction=0.03, pad=0.02, ticks=[0, 0.05, 0.1, 0.25, 0.5, 0.75, 1.0])
    bar.set_label(f"current / ({settings.em_fraction:.0%} of LEF DC limit)")
    axes.set_title(f"cwmb current density at {settings.scale:g} x peak, VDD and VSS\nrun {name}, commit {commit}")
    figure_.tight_layout()
    figure_.savefig(folder / "cwmb_em_peak.png", metadata=stamp)
    plt.close(figure_)

    # Drop of each rail, on one scale
    top = max(drops[net]["worst"][2] for net in NETS)
    for net in NETS:
        grid = raster(((x, y, drop) for x, y, drop, _ in drops[net]["points"]), IR_BIN_UM)
        figure_, axes = plt.subplots(figsize=(11, 7.6), dpi=100)
        axes.set_facecolor("#202020")
        image = axes.imshow(grid, origin="lower", extent=die_extent(die), cmap="viridis", vmin=0.0, vmax=top,
                            interpolation="nearest")
        frame(axes)
        drop_x, drop_y, drop_mv, _ = drops[net]["worst"]
        axes.plot(drop_x, drop_y, marker="x", markersize=16, markeredgewidth=3, color="#ff3030", zorder=6)
        axes.annotate(f"{drop_mv:.2f} mV", (drop_x, drop_y), xytext=(10, 8), textcoords="offset points",
                      color="white", fontsize=13, fontweight="bold", zorder=6)
        bar = figure_.colorbar(image, ax=axes, fraction=0.03, pad=0.02)
        bar.set_label("static drop (mV)")
        axes.set_title(f"cwmb static IR drop of {net} at the peak window\nrun {name}, commit {commit}")
        figure_.tight_layout()
        figure_.savefig(folder / f"cwmb_ir_{net.lower()}_peak.png", metadata=stamp)
        plt.close(figure_)


def die_extent(die):
    return [die[0], die[2], die[1], die[3]]


# ------------------------------------------------------------------
# Windows: the three highest and their power runs
# ------------------------------------------------------------------

def rank_windows(arguments, run):
    path = ROOT / arguments.peak_window
    if not path.is_file():
        raise ReportError(f"missing {path}")
    peak = json.loads(path.read_text())
    if (peak["from_ns"], peak["to_ns"]) != run["window"][:2]:
        raise ReportError(f"the run's window {run['window'][:2]} is not the peak window of {path}")
    powers = {run["window"][0]: (run["figures"]["power_mw"], arguments.name or run["folder"].name)}
    for folder in arguments.window_run:
        other = read_run(folder)
        if other["workload"] != run["workload"] or other["corner"] != run["corner"]:
            raise ReportError(f"{folder} is a run of another workload or corner")
        powers[other["window"][0]] = (other["figures"]["power_mw"], Path(folder).name)
    ranked = []
    for entry in peak["runners_up"][:3]:
        if entry["from_ns"] not in powers:
            raise ReportError(f"no power run of the window from {entry['from_ns']:g} ns (make power-windows)")
        power, name = powers[entry["from_ns"]]
        ranked.append({**entry, "power_mw": power, "run": name})
    values = [entry["power_mw"] for entry in ranked]
    return {"report": peak, "ranked": ranked, "spread_pct": 100 * (max(values) - min(values)) / max(values)}


def main():
    arguments = parse_arguments()
    if arguments.commit is None:
        arguments.commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                          text=True, check=True).stdout.strip()
    try:
        run = read_run(arguments.run)
        if run["ir_status"] is None:
            raise ReportError(f"{arguments.run} holds no ir check")
        settings = check_em.parse_arguments(["--ir", str(run["folder"] / "ir")])
        layers, text, scale, vias, macros, places = check_em.read_inputs(settings)
        die, srams, taps = read_layout(text, scale, macros, places)
        windows = rank_windows(arguments, run)
        items = em_items(settings, layers, text, scale, vias, macros, places, srams)
        tap_currents(run, taps, run["figures"]["power_mw"] / settings.supply_v)
        drops = read_drops(run, settings)

        mbist = None
        if arguments.mbist_run:
            mbist_run = read_run(arguments.mbist_run)
            mbist_settings = check_em.parse_arguments(["--ir", str(mbist_run["folder"] / "ir")])
            mbist_layers, mbist_text, mbist_scale, mbist_vias, mbist_macros, mbist_places = \
                check_em.read_inputs(mbist_settings)
            mbist_window = json.loads((ROOT / arguments.mbist_window).read_text())
            if (mbist_window["from_ns"], mbist_window["to_ns"]) != mbist_run["window"][:2]:
                raise ReportError(f"the MBIST run's window is not the peak window of {arguments.mbist_window}")
            mbist = {"run": mbist_run, "window": mbist_window, "name": Path(arguments.mbist_run).name,
                     "drops": read_drops(mbist_run, mbist_settings),
                     "items": em_items(mbist_settings, mbist_layers, mbist_text, mbist_scale,
                                       mbist_vias, mbist_macros, mbist_places, srams)}

        document = build_document(arguments, settings, run, layers, items, taps, drops, die, srams, windows, mbist)
        if arguments.images:
            draw_pictures(arguments.images, arguments.name or run["folder"].name, arguments.commit, items, taps,
                          drops, die, srams, settings)
    except (ReportError, check_em.CheckError, OSError, KeyError, ValueError) as error:
        print(f"power_report: FAIL {error}", file=sys.stderr)
        return 1

    if arguments.out:
        Path(arguments.out).write_text(document)
        print(f"power_report: wrote {arguments.out}", file=sys.stderr)
    else:
        sys.stdout.write(document)
    return 0


if __name__ == "__main__":
    sys.exit(main())
