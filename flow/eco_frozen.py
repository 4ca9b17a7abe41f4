#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_frozen.py  Frozen-layout exceptions of an ECO, from its layout
# ------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
FLOP = re.compile(r"^sg13g2_s?df")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# Cells and the net on each flop's clock pin, from the start snapshot
def read_snapshot(path):
    cells = {}
    clock_nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("cell "):
                fields = line.split()
                cells[plain(fields[1].strip("{}"))] = fields[2]
            elif line.startswith("net "):
                name = line.split(None, 2)[1]
                for pin in re.findall(r"\{?([^\s{}]+)/CLK\}?", line):
                    clock_nets[plain(pin)] = plain(name)
    return cells, clock_nets


# The same from a DEF, in one pass over its COMPONENTS and NETS sections
def read_def(path):
    cells = {}
    clock_nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                fields = line.split()
                cells[plain(fields[1])] = fields[2]
            elif section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net = plain(stripped.split()[1])
                for inst in re.findall(r"\(\s*(\S+)\s+CLK\s*\)", line):
                    clock_nets[plain(inst)] = net
    return cells, clock_nets


# Bus and register names folded to one pattern each, kept only where it matches no other cell
def patterns(names, others):
    groups = {}
    for name in names:
        match = re.match(r"^(.*?)((\[\d+\])*)(\$_\w+_)?$", name)
        groups.setdefault((match.group(1), match.group(4) or ""), []).append(name)
    result = []
    for (base, suffix), members in sorted(groups.items()):
        pattern = base + "*" + suffix
        if len(members) > 1 and not any(fnmatch.fnmatchcase(other, pattern) for other in others):
            result.append((pattern, len(members)))
        else:
            result.extend((member, 1) for member in sorted(members))
    return result


def quoted(items, indent="  ", width=118):
    lines = []
    line = indent
    for item in items:
        text = f'"{item}", '
        if len(line) + len(text) > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += text
    if line.strip():
        lines.append(line.rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Lists the removed cells, added flops, added clock buffers and flops on another clock net")
    parser.add_argument("--start", required=True, help="snapshot of the start database")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start, start_clocks = read_snapshot(args.start)
    final, final_clocks = read_def(args.final)
    if not start or not final:
        print("eco_frozen: no cells read", file=sys.stderr)
        sys.exit(1)

    removed = sorted(name for name, master in start.items() if name not in final and not PHYSICAL.match(master))
    added = {name: master for name, master in final.items() if name not in start}
    flops = sorted(name for name, master in added.items() if FLOP.match(master))
    clock_buffers = sorted(name for name in added if name.startswith("eco_clock_buffer_"))
    physical_removed = sum(1 for name, master in start.items() if name not in final and PHYSICAL.match(master))

    # Release flops whose clock pin the ECO moved to another net
    moved = sorted(name for name, master in final.items() if name in start and FLOP.match(master)
                   and name in start_clocks and final_clocks.get(name) != start_clocks[name])

    others = [name for name in final if name not in flops] + [name for name in start if name not in final]
    flop_patterns = patterns(flops, others)
    buffer_pattern = "eco_clock_buffer_*"
    if any(fnmatch.fnmatchcase(name, buffer_pattern) for name in start):
        print("eco_frozen: the clock buffer pattern matches a start cell", file=sys.stderr)
        sys.exit(1)

    with open(args.out, "w") as out:
        out.write(f"# cells_removed {len(removed)}, flops_added {len(flops)}, clock_buffers_added "
                  f"{len(clock_buffers)}, flops_moved_clock {len(moved)}, fill_and_decap_removed {physical_removed}\n")
        out.write("except = [\n")
        out.write("  # Old cones of the changed registers, swept once nothing reads them\n")
        out.write("\n".join(quoted(removed)) + "\n")
        out.write("  # New registers\n")
        out.write("\n".join(quoted([pattern for pattern, _ in flop_patterns])) + "\n")
        if moved:
            out.write("  # Release flops on another clock net of their clock\n")
            out.write("\n".join(quoted(moved)) + "\n")
        if clock_buffers:
            out.write("  # Clock buffers of the new flops' own subtree, its tap on an upper clk_core net and the delay\n")
            out.write("  # buffers that match its latency to the release's leaves\n")
            out.write(f'  "{buffer_pattern}",\n')
        out.write("]\n")
        for pattern, count in flop_patterns:
            out.write(f"# {pattern}: {count} flops\n")
    print(f"eco_frozen: {len(removed)} cells removed, {len(flops)} flops and {len(clock_buffers)} clock buffers "
          f"added, {len(moved)} flops on another clock net, {physical_removed} fill and decap cells removed; "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
