#!/usr/bin/env python3
# ------------------------------------------------------------------
# peak_window.py  Peak switching window of the sustained run
# ------------------------------------------------------------------

# Method. The simulator dumps every value change of the design in the bench's
# sustained run. Each change counts its flipped bits, so a bus that goes from
# 0101 to 1010 counts four toggles, and the counts are grouped into fixed time
# bins, as "VCD2Activity" (the article on RTL toggle activity for early power
# estimation) does. Toggles are summed as integers, not as a set-or-not flag,
# as "Automatic Investigation of Power Inefficiency" recommends for activity
# metrics. The window of the most toggles after the first frame is the one that
# power and IR analysis replay, because "Vectorless vs VCD-based dynamic IR:
# what does each assume?" warns that a window that misses the peak cycle
# makes the activity-based result worthless.

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Peak switching window of the bench's sustained run")
    parser.add_argument("--work", default="build/power/activity", help="folder for the simulation and dump")
    parser.add_argument("--vcd", help="use this dump instead of running the simulator")
    parser.add_argument("--log", help="bench log that belongs to --vcd")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=8.695")
    parser.add_argument("--scope", default="cwmb_tb.dut", help="hierarchy whose toggles are counted")
    parser.add_argument("--window-ns", type=float, default=1000.0)
    parser.add_argument("--step-ns", type=float, default=100.0)
    parser.add_argument("--after-frame", type=int, default=1,
                        help="windows start at or after this frame's first strobe")
    parser.add_argument("--busy", help="search only while this signal below --scope is 1 (its first such "
                                       "interval), instead of from --after-frame to the end of the workload")
    parser.add_argument("--report", default="build/power/peak_window.json")
    parser.add_argument("--keep-vcd", action="store_true", help="keep the dump after the count")
    return parser.parse_args()


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

def run_simulation(work, plusargs):
    simulate = os.environ.get("ACTIVITY_SIM", str(ROOT / "tools" / "activity_sim.sh"))
    vcd = work / "activity.vcd"
    log = work / "bench.log"
    command = [simulate, str(work / "sim"), str(vcd)] + plusargs.split()
    print("peak_window: " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"the simulation exited with {result.returncode}, see {log}")
    return vcd, log


# ------------------------------------------------------------------
# Bench log: pass verdict, period, frame strobes, end of the workload
# ------------------------------------------------------------------

def read_bench_log(path, after_frame, busy):
    text = Path(path).read_text()
    lines = text.splitlines()
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        raise CheckError(f"{path} has no BENCH PASS verdict")

    period = re.search(r"clk_core period ([0-9.]+) ns", text)
    if not period:
        raise CheckError(f"{path} gives no clk_core period")
    period_ns = float(period.group(1))
    if busy:
        return {"period_ns": period_ns, "frames": None, "start_ns": None, "end_ns": None, "strobes_ns": []}

    strobes = {}
    for match in re.finditer(r"INFO frame (\d+) \((\d+) cells\): input closed at cycle (\d+), "
                             r"first strobe at cycle (\d+)", text):
        strobes[int(match.group(1))] = int(match.group(4))
    if after_frame not in strobes:
        raise CheckError(f"{path} gives no first strobe of frame {after_frame}")

    done = re.search(r"INFO workload: done at ([0-9.]+) ns", text)
    if not done:
        raise CheckError(f"{path} gives no end of the workload")

    # The bench counts clk_core cycles from time zero
    return {
        "period_ns": period_ns,
        "frames": len(strobes),
        "start_ns": strobes[after_frame] * period_ns,
        "end_ns": float(done.group(1)),
        "strobes_ns": [round(strobes[frame] * period_ns, 3) for frame in sorted(strobes)],
    }


# ------------------------------------------------------------------
# Dump: toggles per bin, in total and per unit below the scope
# ------------------------------------------------------------------

def count_toggles(path, scope, step_ns, busy=None):
    scope_path = scope.split(".")
    busy_path = scope_path + busy.split(".") if busy else None
    busy_code = None
    busy_edges = []
    signals = {}
    units = []
    unit_index = {}
    stack = []
    timescale_ps = None

    with open(path, "r", errors="replace") as handle:

        # Header
        pending = ""
        for line in handle:
            pending += line
            if "$end" not in line:
                continue
            tokens = pending.split()
            pending = ""
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "$timescale":
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(tokens[1:-1]))
                if not match:
                    raise CheckError(f"{path}: unreadable timescale {tokens}")
                scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
                timescale_ps = int(match.group(1)) * scale
            elif keyword == "$scope":
                stack.append(tokens[2])
            elif keyword == "$upscope":
                stack.pop()
            elif keyword == "$var":
                kind, width, code = tokens[1], int(tokens[2]), tokens[3]
                if busy_path and stack + [tokens[4]] == busy_path:
                    if width != 1:
                        raise CheckError(f"{busy} is {width} bits wide, not one")
                    busy_code = code
                # The simulator may dump more than the named scope, so only the design's signals count
                if kind == "real" or stack[:len(scope_path)] != scope_path:
                    continue
                unit = stack[len(scope_path)] if len(stack) > len(scope_path) else "(top)"
                if unit not in unit_index:
                    unit_index[unit] = len(units)
                    units.append(unit)
                if code not in signals:
                    signals[code] = [width, unit_index[unit]]
            elif keyword == "$enddefinitions":
                break

        if timescale_ps is None:
            raise CheckError(f"{path} has no timescale")
        if not signals:
            raise CheckError(f"{path} holds no signal below {scope}")
        if busy_path and busy_code is None:
            raise CheckError(f"{path} holds no signal {busy} below {scope}")

        # Value changes; an unknown bit counts no toggle, a bus pads with its leading bit
        bin_ps = step_ns * 1000.0
        previous = {}
        totals = []
        per_unit = []
        current_bin = 0
        totals.append(0)
        per_unit.append([0] * len(units))
        bits = sum(width for width, _ in signals.values())
        unparsed = 0
        end_time = 0

        for line in handle:
            first = line[0:1]
            if first == "#":
                end_time = int(line[1:]) * timescale_ps
                target = int(end_time // bin_ps)
                while current_bin < target:
                    totals.append(0)
                    per_unit.append([0] * len(units))
                    current_bin += 1
                continue
            if first in "01xzXZ":
                code = line[1:].strip()
                if code == busy_code:
                    busy_edges.append((end_time / 1000.0, first))
                entry = signals.get(code)
                if entry is None:
                    continue
                value = first
                old = previous.get(code)
                previous[code] = value
                if old is not None and old != value and value in "01" and old in "01":
                    totals[current_bin] += 1
                    per_unit[current_bin][entry[1]] += 1
                continue
            if first in "bB":
                parts = line[1:].split()
                if len(parts) != 2:
                    unparsed += 1
                    continue
                entry = signals.get(parts[1])
                if entry is None:
                    continue
                text = parts[0]
                try:
                    value = int(text, 2)
                except ValueError:
                    value = None
                old = previous.get(parts[1])
                previous[parts[1]] = value
                if old is not None and value is not None:
                    flips = (old ^ value).bit_count()
                    totals[current_bin] += flips
                    per_unit[current_bin][entry[1]] += flips
                continue
            if first in "rR$" or line.strip() == "":
                continue
            unparsed += 1

    if unparsed:
        raise CheckError(f"{path}: {unparsed} value-change lines could not be read")
    return {
        "totals": totals,
        "per_unit": per_unit,
        "units": units,
        "signals": len(signals),
        "bits": bits,
        "end_ns": end_time / 1000.0,
        "busy_edges": busy_edges,
    }


def busy_interval(edges, busy):
    """First interval in which the signal is 1, in ns."""
    start = None
    for time_ns, value in edges:
        if value == "1" and start is None:
            start = time_ns
        elif value != "1" and start is not None:
            return start, time_ns
    if start is None:
        raise CheckError(f"{busy} is never 1 in the dump")
    raise CheckError(f"{busy} is still 1 at the end of the dump")


# ------------------------------------------------------------------
# Windows: sliding sums of whole bins
# ------------------------------------------------------------------

def find_peak(counts, run, window_ns, step_ns):
    bins_per_window = int(round(window_ns / step_ns))
    if abs(bins_per_window * step_ns - window_ns) > 1e-6 or bins_per_window < 1:
        raise CheckError("the window must be a whole number of steps")
    totals = counts["totals"]
    first_bin = int(-(-run["start_ns"] // step_ns))
    last_bin = int(run["end_ns"] // step_ns) - bins_per_window
    if last_bin < first_bin:
        raise CheckError("the sustained run is shorter than one window")
    if len(totals) < last_bin + bins_per_window:
        raise CheckError("the dump ends before the workload does")

    windows = []
    running = sum(totals[first_bin:first_bin + bins_per_window])
    for start in range(first_bin, last_bin + 1):
        if start > first_bin:
            running += totals[start + bins_per_window - 1] - totals[start - 1]
        windows.append((running, start))

    peak_count, peak_bin = max(windows)
    ordered = sorted(windows, reverse=True)
    mean = sum(count for count, _ in windows) / len(windows)
    lowest = min(count for count, _ in windows)

    unit_sums = [0] * len(counts["units"])
    for index in range(peak_bin, peak_bin + bins_per_window):
        for unit, value in enumerate(counts["per_unit"][index]):
            unit_sums[unit] += value
    ranking = sorted(zip(counts["units"], unit_sums), key=lambda item: -item[1])

    # Distinct runners-up: skip windows that overlap one already listed
    runners = []
    for count, start in ordered:
        if all(abs(start - other) >= bins_per_window for _, other in runners):
            runners.append((count, start))
        if len(runners) == 5:
            break

    return {
        "from_ns": round(peak_bin * step_ns, 3),
        "to_ns": round((peak_bin + bins_per_window) * step_ns, 3),
        "toggles": peak_count,
        "mean_toggles": round(mean, 1),
        "lowest_toggles": lowest,
        "peak_over_mean": round(peak_count / mean, 4) if mean else None,
        "windows": len(windows),
        "runners_up": [{"from_ns": round(start * step_ns, 3), "toggles": count} for count, start in runners],
        "units": [{"unit": unit, "toggles": value} for unit, value in ranking[:12]],
    }


def main():
    arguments = parse_arguments()
    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        if arguments.vcd:
            if not arguments.log:
                raise CheckError("--vcd needs the --log of the same run")
            vcd, log = Path(arguments.vcd), Path(arguments.log)
        else:
            vcd, log = run_simulation(work, arguments.plusargs)
        if not vcd.is_file():
            raise CheckError(f"no dump at {vcd}")
        run = read_bench_log(log, arguments.after_frame, arguments.busy)
        counts = count_toggles(vcd, arguments.scope, arguments.step_ns, arguments.busy)
        if arguments.busy:
            run["start_ns"], run["end_ns"] = busy_interval(counts["busy_edges"], arguments.busy)
        peak = find_peak(counts, run, arguments.window_ns, arguments.step_ns)
    except (CheckError, OSError) as error:
        print(f"peak_window: FAIL {error}")
        return 1

    report = {
        "plusargs": arguments.plusargs if not arguments.vcd else None,
        "vcd": str(vcd) if arguments.vcd else None,
        "scope": arguments.scope,
        "busy": arguments.busy,
        "signals": counts["signals"],
        "bits": counts["bits"],
        "period_ns": run["period_ns"],
        "window_ns": arguments.window_ns,
        "step_ns": arguments.step_ns,
        "search_from_ns": round(run["start_ns"], 3),
        "search_to_ns": run["end_ns"],
        "first_strobes_ns": run["strobes_ns"],
        **peak,
    }
    report_path = ROOT / arguments.report
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text(json.dumps(report, indent=2) + "\n")
    if not arguments.vcd and not arguments.keep_vcd:
        vcd.unlink()

    print(f"peak_window: {counts['signals']} signals, {counts['bits']} bits below {arguments.scope}")
    if arguments.busy:
        reason = f"while {arguments.busy} is 1"
    else:
        reason = f"frame {arguments.after_frame} first strobe to the end of the workload"
    print(f"peak_window: searched {run['start_ns']:.1f} to {run['end_ns']:.1f} ns ({reason})")
    print(f"peak_window: {peak['windows']} windows of {arguments.window_ns:g} ns at {arguments.step_ns:g} ns steps")
    print(f"peak_window: peak {peak['toggles']} toggles, mean {peak['mean_toggles']}, "
          f"lowest {peak['lowest_toggles']}, peak/mean {peak['peak_over_mean']}")
    for unit in peak["units"][:6]:
        print(f"peak_window:   {unit['unit']:<24} {unit['toggles']:>9}")
    print(f"peak_window: report {report_path}")
    print("For the sign-off configuration's [power]:")
    print(f"from_ns = {peak['from_ns']:g}")
    print(f"to_ns   = {peak['to_ns']:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
