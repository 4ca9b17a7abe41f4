#!/usr/bin/env python3
# ------------------------------------------------------------------
# macro_spacing.py  SRAM spacing checked by the kit's DRC decks
# ------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
SRAM_GDS = KIT / "libs.ref/sg13g2_sram/gds"
SRAM_LEF = KIT / "libs.ref/sg13g2_sram/lef"
DRC = KIT / "libs.tech/klayout/tech/drc"
RULE_VALUES = KIT / "libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"

FB = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MAP = "RM_IHPSG13_1P_256x32_c2_bm_bist"
ING = "RM_IHPSG13_2P_512x32_c2_bm_bist"
ACC = "RM_IHPSG13_2P_256x32_c2_bm_bist"

ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48

# ------------------------------------------------------------------
# Deck runs
# ------------------------------------------------------------------

# The kit's main deck twice (front end in deep mode, which the well-net rules need, and back end flat), then its
# extra rules, each on one core
FRONT_OFF = {f"no_{part}": "true" for part in ("beol", "offgrid", "angle", "pin", "forbidden")}
DECKS = {
    "front": (DRC / "ihp-sg13g2.drc", {"run_mode": "deep", **FRONT_OFF}, r"tables '[\w ]+' completed"),
    "back": (DRC / "ihp-sg13g2.drc", {"run_mode": "flat", "no_feol": "true"}, r"tables '[\w ]+' completed"),
    "extra": (DRC / "rule_decks/sg13g2_maximal.drc", {"run_mode": "flat"}, r"maximum ruleSet completed"),
}


class CannotRun(Exception):
    pass


def run_deck(deck_name, gds, top, folder):
    deck, switches, finished = DECKS[deck_name]
    report = folder / f"{gds.stem}.{deck_name}.lyrdb"
    log = folder / f"{gds.stem}.{deck_name}.log"
    report.unlink(missing_ok=True)
    values = {"input": gds, "report": report, "topcell": top, "top_cell": top, "thr": 1, "threads": 1,
              "log": log, "no_recommended": "false", **switches}
    argv = ["klayout", "-b", "-r", str(deck)]
    for key, value in values.items():
        argv += ["-rd", f"{key}={value}"]
    result = subprocess.run(argv, capture_output=True, text=True, timeout=3600)
    text = result.stdout + result.stderr + (log.read_text(errors="replace") if log.exists() else "")
    if result.returncode != 0 or not re.search(finished, text):
        raise CannotRun(f"{deck.name} ({deck_name}) stopped early on {gds.name}, see {log}")
    return read_markers(report, top)


def read_markers(path, top=None):
    database = rdb.ReportDatabase()
    try:
        database.load(str(path))
    except RuntimeError as error:
        raise CannotRun(f"{path} is not a readable marker database: {error}") from None
    if top is not None and database.top_cell_name != top:
        raise CannotRun(f"{path} reports on {database.top_cell_name}, not {top}")
    if database.num_items() and not list(database.each_category()):
        raise CannotRun(f"{path} holds markers but no rule")
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name().strip("'\"")
        boxes = []
        for value in item.each_value():
            if value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            elif value.is_box():
                boxes.append(value.box())
        if not boxes:
            raise CannotRun(f"{path}: a {rule} marker has no shape")
        box = boxes[0]
        for other in boxes[1:]:
            box += other
        markers.append((rule, box))
    return markers


# ------------------------------------------------------------------
# Scratch layouts
# ------------------------------------------------------------------

def lef_size(master):
    text = (SRAM_LEF / f"{master}.lef").read_text()
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not found:
        raise CannotRun(f"no SIZE in the LEF of {master}")
    return float(found[1]), float(found[2])


# Placement as in DEF: the LEF box lands at (x, y) after the orientation
def placement(master, orient, x, y):
    width, height = lef_size(master)
    if orient == "R0":
        return db.DTrans(db.DVector(x, y))
    if orient == "MX":
        return db.DTrans(db.DTrans.M0, db.DVector(x, y + height))
    raise CannotRun(f"orientation {orient} is not handled")


def boundary(master, orient, x, y):
    width, height = lef_size(master)
    return db.DBox(x, y, x + width, y + height)


# The kit's SRAM layouts share cell names with different contents, so each master is copied into its own tree
# rather than read into one layout, where like-named cells would merge.
def build_layout(placements, window, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("scratch")
    copies = {}
    for master, orient, x, y in placements:
        if master not in copies:
            source = db.Layout()
            source.read(str(SRAM_GDS / f"{master}.gds"))
            holder = layout.create_cell(master)
            holder.copy_tree(source.cell(master))
            copies[master] = holder.cell_index()
        top.insert(db.DCellInstArray(copies[master], placement(master, orient, x, y)))
    if window is not None:
        clipped = layout.cell(layout.clip(top.cell_index(), window.to_itype(layout.dbu)))
        top.name = "unclipped"
        clipped.name = "scratch"
        top = clipped
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    top.write(str(path), options)
    return path


# ------------------------------------------------------------------
# Drawn reach
# ------------------------------------------------------------------

# layer: (GDS layer, datatype, rule key for the space to a foreign shape, rule name)
REACH_LAYERS = {
    "NWell": (31, 0, "NW_b1", "NW.b1"),
    "Activ": (1, 0, "Act_b", "Act.b"),
    "GatPoly": (5, 0, "Gat_b", "Gat.b"),
    "pSD": (14, 0, "pSD_b", "pSD.b"),
    "Cont": (6, 0, "Cnt_b", "Cnt.b"),
    "Metal1": (8, 0, "M1_f", "M1.f"),
    "Via1": (19, 0, "V1_b", "V1.b"),
    "Metal2": (10, 0, "Mn_f", "M2.f"),
    "Via2": (29, 0, "Vn_b", "V2.b"),
    "Metal3": (30, 0, "Mn_f", "M3.f"),
    "Via3": (49, 0, "Vn_b", "V3.b"),
    "Metal4": (50, 0, "Mn_f", "M4.f"),
    "Via4": (66, 0, "Vn_b", "V4.b"),
    "Metal5": (67, 0, "Mn_f", "M5.f"),
}
EDGES = ("top", "bottom", "left", "right")


# Distance from each LEF edge to the nearest drawn shape, negative past the edge; None where the layer is not drawn
def drawn_reach(master):
    layout = db.Layout()
    layout.read(str(SRAM_GDS / f"{master}.gds"))
    cell = layout.cell(master)
    width, height = lef_size(master)
    reach = {}
    for name, (number, datatype, _, _) in REACH_LAYERS.items():
        index = layout.find_layer(number, datatype)
        region = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
        if region.is_empty():
            reach[name] = dict.fromkeys(EDGES)
            continue
        box = region.bbox().to_dtype(layout.dbu)
        reach[name] = {"top": height - box.top, "bottom": box.bottom, "left": box.left, "right": width - box.right}
    return reach


def rule_values():
    values = json.loads(RULE_VALUES.read_text())["drc_rules"]
    return {name: float(values[key]) for name, (_, _, key, _) in REACH_LAYERS.items()}


# Smallest gap between two facing edges: the largest rule less the two shapes' distances from their edges
def derived_gap(reach_a, edge_a, reach_b, edge_b, values, grid):
    need, binding = 0.0, "none"
    for name in REACH_LAYERS:
        a, b = reach_a[name][edge_a], reach_b[name][edge_b]
        if a is None or b is None:
            continue
        if values[name] - a - b > need:
            need, binding = values[name] - a - b, name
    return math.ceil(round(need / grid, 6)) * grid, need, binding


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def fb_pair(gap):
    _, height = lef_size(FB)
    lower = (FB, "R0", 0.0, 0.0)
    upper = (FB, "MX", 0.0, height + gap)
    # Full height of both macros over a 200 um slice keeps each NWell strip and its ties whole for the well-net rules
    main = db.DBox(290.0, 0.0, 490.0, 2 * height + gap)
    extra = db.DBox(290.0, height - 15.0, 490.0, height + gap + 15.0)
    band = db.DBox(290.0, height, 490.0, height + gap)
    return [lower, upper], main, extra, band


def map_channel():
    _, height = lef_size(MAP)
    lower = (MAP, "MX", 0.0, 0.0)
    upper = (MAP, "R0", 0.0, height + 60.0)
    main = db.DBox(100.0, height - 30.0, 300.0, height + 90.0)
    return [lower, upper], main, main, db.DBox(100.0, height, 300.0, height + 60.0)


def map_columns():
    width, height = lef_size(MAP)
    west = (MAP, "R0", 0.0, 0.0)
    east = (MAP, "R0", width + 40.0, 0.0)
    main = db.DBox(width - 30.0, 0.0, width + 70.0, height)
    return [west, east], main, main, db.DBox(width, 0.0, width + 40.0, height)


def ing_acc():
    ing_width, ing_height = lef_size(ING)
    _, acc_height = lef_size(ACC)
    ing = (ING, "R0", 0.0, 0.0)
    acc = (ACC, "R0", ing_width + 60.0, ing_height - acc_height)
    main = db.DBox(ing_width - 30.0, 0.0, ing_width + 90.0, ing_height)
    return [ing, acc], main, main, db.DBox(ing_width, ing_height - acc_height, ing_width + 60.0, ing_height)


# ------------------------------------------------------------------
# Counting
# ------------------------------------------------------------------

CLIP_MARGIN = 2.0


# Markers along a clip line come from the cut itself, so only those clear of the window's edges are kept
def inside(markers, window):
    if window is None:
        return markers
    core = window.enlarged(-CLIP_MARGIN, -CLIP_MARGIN)
    return [(rule, box) for rule, box in markers if core.contains(box.p1) and core.contains(box.p2)]


def count(markers):
    return collections.Counter(rule for rule, _ in markers)


def between(markers, band):
    zone = band.enlarged(0.005, 0.005)
    return collections.Counter(rule for rule, box in markers if box.overlaps(zone) or box.touches(zone))


# ------------------------------------------------------------------
# Marker databases of a routed block
# ------------------------------------------------------------------

# From the floorplan's macro report, or from the COMPONENTS of a DEF with the LEF sizes
def read_macros(path):
    macros = []
    if str(path).endswith(".def"):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        placed = re.findall(r"^\s*- (\S+) (RM_IHPSG13_\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
        if not units or not placed:
            raise CannotRun(f"{path}: no UNITS or no SRAM component")
        orients = {"N": "R0", "FS": "MX"}
        for name, master, x, y, orient in placed:
            if orient not in orients:
                raise CannotRun(f"{path}: {name} has orientation {orient}")
            x, y = int(x) / int(units[1]), int(y) / int(units[1])
            macros.append((name, master, orients[orient], boundary(master, orients[orient], x, y)))
        return macros
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) != 7:
            raise CannotRun(f"{path}: unparsed line '{line}'")
        macros.append((fields[0], fields[1], fields[2], db.DBox(*map(float, fields[3:]))))
    if not macros:
        raise CannotRun(f"{path} lists no macro")
    return macros


# Each marker near a macro is placed in one class: inside one macro, between two macros, or at a macro's edge against
# the block's own cells, rows and fill
def classify(markers, macros, near):
    classes = collections.defaultdict(collections.Counter)
    for rule, box in markers:
        holder = [name for name, _, _, outline in macros if outline.contains(box.p1) and outline.contains(box.p2)]
        touched = [name for name, _, _, outline in macros if outline.enlarged(near, near).overlaps(box)]
        if any(box.contains(outline.p1) and box.contains(outline.p2) for _, _, _, outline in macros):
            classes["die-wide (density)"][rule] += 1
        elif holder:
            classes["inside one macro"][rule] += 1
        elif len(touched) > 1:
            classes["between two macros"][rule] += 1
        elif touched:
            classes["macro edge against block shapes"][rule] += 1
        else:
            classes["away from macros"][rule] += 1
    return classes


def markers_report(macro_file, reports, near):
    macros = read_macros(macro_file)
    total = collections.defaultdict(collections.Counter)
    for report in reports:
        markers = read_markers(report)
        for place, rules in classify(markers, macros, near).items():
            total[place].update(rules)
        print(f"read {report}: {len(markers)} markers")
    print(f"\nMarkers within {near:g} um of the {len(macros)} macro outlines in {macro_file}")
    print(f"{'class':<34} {'rule':<24} {'count':>7}")
    for place in ("inside one macro", "between two macros", "macro edge against block shapes", "away from macros",
                  "die-wide (density)"):
        for rule, number in sorted(total[place].items()):
            print(f"{place:<34} {rule:<24} {number:>7}")
        if not total[place]:
            print(f"{place:<34} {'(none)':<24} {0:>7}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/macro_spacing")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--gap", type=float, default=None, help="FB gap to confirm; derived when not given")
    parser.add_argument("--only", default="fb,map,ing,lone")
    parser.add_argument("--markers", nargs="+", metavar=("MACROS", "LYRDB"))
    parser.add_argument("--near", type=float, default=3.0)
    args = parser.parse_args()
    started = time.time()

    if args.markers:
        if len(args.markers) < 2:
            raise CannotRun("--markers takes the macro report and at least one .lyrdb")
        markers_report(args.markers[0], args.markers[1:], args.near)
        return

    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    only = set(args.only.split(","))

    # Drawn reach and rule values
    values = rule_values()
    reach = {master: drawn_reach(master) for master in (FB, MAP, ING, ACC)}
    print("Distance from the LEF edge to the nearest drawn shape (um, negative past the edge)")
    print(f"{'master':<32} {'layer':<8} {'rule':<6} {'value':>6} " + " ".join(f"{edge:>8}" for edge in EDGES))
    for master in reach:
        for name, (_, _, _, rule) in REACH_LAYERS.items():
            cells = " ".join("       -" if value is None else f"{value:8.3f}" for value in reach[master][name].values())
            print(f"{master:<32} {name:<8} {rule:<6} {values[name]:6.2f} {cells}")

    # FB pairs face their top edges; the MX macro's top edge lies at its bottom
    facing = {
        "fb": (FB, "top", FB, "top", ROW_HEIGHT),
        "map channel": (MAP, "bottom", MAP, "bottom", ROW_HEIGHT),
        "map columns": (MAP, "right", MAP, "left", SITE_WIDTH),
        "ing acc": (ING, "right", ACC, "left", SITE_WIDTH),
    }
    print(f"\n{'pair':<12} {'edges':<14} {'need um':>8} {'binding':<8} {'grid':>5} {'gap um':>7}")
    gaps = {}
    for name, (master_a, edge_a, master_b, edge_b, grid) in facing.items():
        gap, need, binding = derived_gap(reach[master_a], edge_a, reach[master_b], edge_b, values, grid)
        gaps[name] = gap
        print(f"{name:<12} {edge_a + '/' + edge_b:<14} {need:8.3f} {binding:<8} {grid:5.2f} {gap:7.2f}")
    fb_gap = args.gap if args.gap is not None else gaps["fb"]

    # Layouts: each pair, and each of its macros alone in the same window
    cases = {}
    if "fb" in only:
        for gap in sorted({0.0, 2.0, fb_gap}):
            cases[f"fb gap {gap:g}"] = fb_pair(gap)
    if "map" in only:
        cases["map channel 60"] = map_channel()
        cases["map columns 40"] = map_columns()
    if "ing" in only:
        cases["ing acc 60"] = ing_acc()
    jobs = []
    for case, (placements, main_window, extra_window, band) in cases.items():
        stem = re.sub(r"\W+", "_", case)
        for part, chosen in [("pair", placements)] + [(f"alone{at}", [one]) for at, one in enumerate(placements)]:
            for window, decks in ((main_window, ("front", "back")), (extra_window, ("extra",))):
                path = build_layout(chosen, window, folder / f"{stem}_{part}_{'extra' if decks == ('extra',) else 'main'}.gds")
                jobs += [(case, part, deck, path, window) for deck in decks]
    lone = {}
    if "lone" in only:
        for master in (FB, MAP, ING, ACC):
            path = build_layout([(master, "R0", 0.0, 0.0)], None, folder / f"lone_{master}.gds")
            jobs += [(f"lone {master}", "alone0", deck, path, None) for deck in ("front", "back")]
            lone[master] = path

    # Runs
    print(f"\n{len(jobs)} deck runs on {args.threads} threads")
    results = collections.defaultdict(list)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(run_deck, deck, path, "scratch", folder): (case, part, deck, window)
                   for case, part, deck, path, window in jobs}
        for future in concurrent.futures.as_completed(futures):
            case, part, deck, window = futures[future]
            results[(case, part)] += inside(future.result(), window)
            print(f"  {case:<18} {part:<7} {deck:<6} {time.time() - started:7.0f} s")

    # Lone macros
    if lone:
        print("\nMarkers of each lone macro, main deck on the whole macro (the kit's own). The extra rules take over ten minutes")
        print("on one whole macro, so they ran on each macro alone only in the windows of the pairs below (column alone).")
        print(f"{'master':<32} {'rule':<24} {'count':>7}")
        for master in lone:
            found = count(results[(f"lone {master}", "alone0")])
            for rule, number in sorted(found.items()):
                print(f"{master:<32} {rule:<24} {number:>7}")
            if not found:
                print(f"{master:<32} {'(none)':<24} {0:>7}")

    # Pairs; the FB gaps of 0 and 2 um are shown for comparison, every other pair must be clean
    unclean = []
    for case, (placements, main_window, extra_window, band) in cases.items():
        pair = results[(case, "pair")]
        alone = collections.Counter()
        for at in range(len(placements)):
            alone.update(count(results[(case, f"alone{at}")]))
        together = count(pair)
        gap_markers = between(pair, band)
        print(f"\n{case}: main deck in {window_text(main_window)}, extra rules in {window_text(extra_window)}, "
              f"{CLIP_MARGIN:g} um along clip lines left out")
        print(f"{'rule':<24} {'pair':>7} {'alone':>7} {'added':>7} {'in gap':>7}")
        for rule in sorted(set(together) | set(alone)):
            print(f"{rule:<24} {together[rule]:>7} {alone[rule]:>7} {together[rule] - alone[rule]:>7} {gap_markers[rule]:>7}")
        if not together and not alone:
            print(f"{'(none)':<24} {0:>7} {0:>7} {0:>7} {0:>7}")
        added = sum(max(0, together[rule] - alone[rule]) for rule in together) + sum(gap_markers.values())
        confirmed = case not in ("fb gap 0", "fb gap 2") or float(case.split()[-1]) == fb_gap
        print(f"{case}: {'clean' if not added else 'markers where the macros meet'}{'' if confirmed else ' (comparison only)'}")
        if added and confirmed:
            unclean.append(case)

    print(f"\nmacro_spacing: {len(jobs)} deck runs in {time.time() - started:.0f} s")
    if unclean:
        raise CannotRun(f"markers where the macros meet in {', '.join(unclean)}")


def window_text(box):
    return "the whole layout" if box is None else f"({box.left:g}, {box.bottom:g})-({box.right:g}, {box.top:g})"


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"macro_spacing: {error}", file=sys.stderr)
        sys.exit(1)
