# ------------------------------------------------------------------
# gen_cases.py  Writes the testbench vector sets
# ------------------------------------------------------------------

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cwmb_model import (ADDRESS_GENERAL, ADDRESS_GEOMETRY, ADDRESS_PATTERN, ADDRESS_STATUS, TYPE_GRANT,
                        TYPE_READ_REQUEST, TYPE_TABLE_WRITE, Cwmb, ModelError, grant_descriptor,
                        pack_entries, packet, plan_info_bits, grant_capacity)


SENTINEL_WORD = "1FFFFFFFF"
SENTINEL_CELL = "10000"
SENTINEL_SYMBOL = "FFFF"


# ------------------------------------------------------------------
# Packet builders
# ------------------------------------------------------------------

def table_write(address, data, tag=0):
    return packet(TYPE_TABLE_WRITE, tag, [address] + list(data))


def read_request(address, count, tag):
    return packet(TYPE_READ_REQUEST, tag, [(address & 0xFFF) | (((count - 1) & 0xFF) << 16)])


def geometry_word(symbols, minislots):
    return ((minislots - 1) << 8) | symbols


def write_geometry(symbols, minislots):
    return table_write(ADDRESS_GEOMETRY, [geometry_word(symbols, minislots)])


def write_pattern(index, columns, symbols):
    return table_write(ADDRESS_PATTERN + 2 * index, [columns, symbols])


def write_profile(profile, entries):
    return table_write(128 * profile, pack_entries(entries))


def burst_for(rng, info_bits, extra=0):
    return [rng.getrandbits(32) for _ in range(max(0, (info_bits + 31) // 32 + extra))]


def grant_packet(rng, start, count, profile, frame_end, entries, symbols, patterns, extra=0, tag=0):
    info_bits = plan_info_bits(grant_capacity(entries, symbols, patterns))
    descriptor = grant_descriptor(start, count, profile, frame_end)
    return packet(TYPE_GRANT, tag, [descriptor] + burst_for(rng, info_bits, extra))


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def case_workload():
    rng = random.Random(1001)
    symbols, minislots = 8, 128
    patterns = [(0, 0)] * 8
    entries = [0x000C] * minislots
    stream = write_geometry(symbols, minislots)
    stream += write_pattern(0, 0, 0)
    stream += write_profile(0, entries)
    for frame in range(5):
        stream += grant_packet(rng, 0, minislots, 0, 1, entries, symbols, patterns, tag=frame)
    return stream


def case_short_grants():
    rng = random.Random(1002)
    symbols, minislots = 4, 256
    patterns = [(0, 0)] * 8
    entries = [0x000C] * minislots
    stream = write_geometry(symbols, minislots)
    stream += write_pattern(0, 0, 0)
    stream += write_profile(0, entries)
    stream += write_pattern(1, *boundary_patterns[1])
    stream += write_profile(1, boundary_profile)

    # sixteen one-minislot grants, implicit frame end
    for start in range(16):
        stream += grant_packet(rng, start, 1, 0, 0, entries[:1], symbols, patterns)

    # spaced one-minislot grants, the last with frame end
    for index in range(16):
        stream += grant_packet(rng, 2 * index, 1, 0, int(index == 15), entries[:1], symbols, patterns)

    # sizes whose last codeword is heavily shortened, whole frame
    sizes = [1, 2, 3, 16, 43, 1, 1, 3, 16, 43, 1, 2, 3, 42]
    sizes.append(minislots - sum(sizes))
    start = 0
    for index, count in enumerate(sizes):
        last = int(index == len(sizes) - 1)
        stream += grant_packet(rng, start, count, 0, last, entries[:count], symbols, patterns)
        start += count

    for start in range(240, 256):
        stream += grant_packet(rng, start, 1, 0, 0, entries[:1], symbols, patterns)

    # capacities on each side of the plan's thresholds
    start = 0
    targets = [287, 288, 1120, 1121, 5940, 5941, 16200, 16487, 16488]
    for index, capacity in enumerate(targets):
        count = len(boundary_entries(capacity))
        last = int(index == len(targets) - 1)
        stream += grant_packet(rng, start, count, 1, last, boundary_profile[start:start + count], symbols,
                               boundary_patterns)
        start += count
    return stream


# One pilot at column 0, symbol 0, lets a K = 4 minislot hold an odd number of cells
boundary_patterns = [(0, 0), (0x01, 0x1)] + [(0, 0)] * 6


def residual_entry(cells, loading):
    columns = (cells + 3) // 4
    exclusion = 0xFF & ~((1 << columns) - 1)
    pattern = 1 if cells % 4 else 0
    return loading | (pattern << 4) | (exclusion << 8)


def boundary_entries(capacity):
    # Full minislots at L = 12, then at most two partial ones that make up the rest exactly
    single = {}
    for cells in [4 * columns - pilot for columns in range(1, 9) for pilot in (0, 1)]:
        for loading in range(1, 13):
            single.setdefault(cells * loading, [residual_entry(cells, loading)])
    for full in range(capacity // 384, -1, -1):
        rest = capacity - 384 * full
        if rest == 0:
            return [0x000C] * full
        if rest in single:
            return [0x000C] * full + single[rest]
        for value, entry in single.items():
            if rest - value in single:
                return [0x000C] * full + entry + single[rest - value]
    raise ModelError(f"no minislots make up {capacity} bits")


def boundary_layout():
    layout = []
    for capacity in [287, 288, 1120, 1121, 5940, 5941, 16200, 16487, 16488]:
        layout += boundary_entries(capacity)
    return layout + [0] * (256 - len(layout))


boundary_profile = boundary_layout()


def case_exclusion():
    rng = random.Random(1003)
    symbols, minislots = 8, 128
    patterns = [(0, 0)] * 8
    patterns[1] = (0x81, 0xFFFFFFFF)
    patterns[7] = (0xFF, 0x55555555)
    dense = 0x0070 | 12

    layout = []
    layout += [dense] * 16
    layout += [dense | 0xFF00] * 20
    layout += [dense | 0x3C00] * 12
    layout += [0x000C] * 16
    layout += [dense | 0xFF00] * 36
    layout += [0x001C | 0x7E00] * 4
    layout += [0x001C] * 24
    second = [dense] * 20 + [dense | 0xFF00] * 20 + [dense | 0x0100] * 8 + [0x000C] * 80

    stream = write_geometry(symbols, minislots)
    for index, (columns, symbol_mask) in enumerate(patterns):
        stream += write_pattern(index, columns, symbol_mask)
    stream += write_profile(0, layout)
    stream += write_profile(1, second)
    stream += write_profile(2, unloaded)

    stream += grant_packet(rng, 0, 128, 0, 1, layout, symbols, patterns)
    ranges = [(0, 41), (41, 50), (91, 37)]
    for index, (start, count) in enumerate(ranges):
        stream += grant_packet(rng, start, count, 0, int(index == 2), layout[start:start + count],
                               symbols, patterns)
    stream += grant_packet(rng, 10, 118, 1, 1, second[10:], symbols, patterns)

    # frames closed by grants whose minislots carry no cells
    empty_close = [
        [(0, 0, 16), (0, 16, 20)],
        [(1, 0, 40)],
        [(0, 64, 36)],
        [(0, start, 1) for start in range(15)] + [(0, 16, 1)],
        [(0, 0, 1)],
        [(0, 16, 1)],
        [(0, 48, 16), (0, 100, 4)],
        [(2, 0, 16)],
        [(2, 8, 8)],
        [(1, 48, 80)],
    ]
    tables = {0: layout, 1: second, 2: unloaded}
    for grants in empty_close:
        for index, (profile, start, count) in enumerate(grants):
            last = int(index == len(grants) - 1 and len(grants) < 16)
            stream += grant_packet(rng, start, count, profile, last, tables[profile][start:start + count],
                                   symbols, patterns)
    return stream


# Loadings 0, 13, 14 and 15 give no cells, whatever the pattern, reserved and exclusion bits
unloaded = [0x000C] * 8 + [0x0070, 0x0000, 0x007D, 0x000D, 0x00FF, 0x000F, 0x0080, 0x0E0E] + [0x000C] * 112


def random_entry(rng):
    loading = rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 12, 12, 12, 13, 15])
    pattern = rng.randrange(8)
    exclusion = rng.choice([0, 0, 0, 0, rng.getrandbits(8), 1 << rng.randrange(8), 0xFF])
    return loading | (pattern << 4) | (rng.getrandbits(1) << 7) | (exclusion << 8)


def random_attempt(seed):
    rng = random.Random(seed)
    symbols = rng.randint(1, 32)
    most = min(256, 1024 // symbols)
    minislots = rng.randint(max(1, most // 2), most)
    patterns = [(0, 0)] + [(rng.getrandbits(8), rng.getrandbits(32)) for _ in range(7)]
    profiles = [[random_entry(rng) for _ in range(minislots + (minislots & 1))] for _ in range(7)]

    stream = write_geometry(symbols, minislots)
    for index, (columns, symbol_mask) in enumerate(patterns):
        stream += write_pattern(index, columns, symbol_mask)
    for profile, entries in enumerate(profiles):
        stream += write_profile(profile, entries)

    for frame in range(3):
        grants = rng.randint(2, 6)
        start = 0
        for index in range(grants):
            remaining = minislots - start
            if remaining <= 0:
                break
            start += rng.randint(0, min(3, remaining - 1))
            count = rng.randint(1, max(1, (minislots - start) // max(1, grants - index)))
            profile = rng.randrange(7)
            last = index == grants - 1 or start + count >= minislots
            entries = profiles[profile][start:start + count]
            extra = rng.choice([0, 0, 0, 2, -3])
            grant = grant_packet(rng, start, count, profile, int(last), entries, symbols, patterns,
                                 extra=extra, tag=rng.getrandbits(8))

            # reserved header and descriptor bits are ignored
            header, descriptor = grant[0][0], grant[1][0]
            header |= rng.getrandbits(4) << 24
            descriptor |= (rng.getrandbits(5) << 19) | (rng.getrandbits(7) << 25)
            grant[0:2] = [(header, grant[0][1]), (descriptor, grant[1][1])]
            stream += grant
            start += count
            if last:
                break
    return stream


def case_random():
    # Seeds are tried in order until every symbol of every frame carries cells
    for seed in range(2000, 2100):
        stream = random_attempt(seed)
        model = Cwmb().run(stream)
        counts = [len(cells) for frame in model.frames for cells in frame.cells]
        if len(model.frames) == 3 and min(counts) > 0 and model.open_frame is None:
            return stream
    raise ModelError("no random seed gave three frames with cells in every symbol")


def case_tables():
    rng = random.Random(1005)
    stream = read_request(ADDRESS_STATUS, 3, tag=1)

    image = [rng.getrandbits(32) for _ in range(1024)]
    stream += table_write(0x000, image)
    stream += read_request(0x000, 256, tag=2)
    stream += read_request(0x37C, 8, tag=3)
    stream += table_write(0x123, [0x11112222, 0x33334444, 0x55556666])
    stream += read_request(0x122, 5, tag=4)

    stream += table_write(ADDRESS_GEOMETRY, [0xABCD0F50])
    stream += table_write(ADDRESS_GEOMETRY, [geometry_word(0, 16)])
    stream += table_write(ADDRESS_GEOMETRY, [0x0F21])
    stream += table_write(ADDRESS_GEOMETRY, [geometry_word(8, 129)])
    stream += table_write(ADDRESS_GEOMETRY, [geometry_word(32, 32)])
    stream += read_request(ADDRESS_GEOMETRY, 1, tag=5)

    pattern_words = []
    for index in range(8):
        pattern_words += [0x12345600 | rng.getrandbits(8), rng.getrandbits(32)]
    stream += table_write(ADDRESS_PATTERN, pattern_words)
    stream += read_request(0x3F8, 48, tag=6)

    stream += table_write(0x401, [1, 2])
    stream += table_write(ADDRESS_STATUS, [0xFFFFFFFF])
    stream += table_write(0x800, [5])
    stream += table_write(0xFFE, [0xDEAD0001, 0xDEAD0002, 0xDEAD0003, 0xDEAD0004])
    stream += read_request(0xFFE, 4, tag=7)
    stream += read_request(ADDRESS_STATUS, 3, tag=8)

    # profile in use by a grant of the open frame
    symbols, minislots = 8, 128
    patterns = [(0, 0)] * 8
    stream += write_geometry(symbols, minislots)
    stream += table_write(ADDRESS_PATTERN, [0, 0])
    first = [0x0003, 0x0005, 0x0C0C, 0x000C]
    second = [0x0008, 0x0001, 0x000C, 0x000A]
    stream += table_write(128 * 1, pack_entries(first))
    stream += table_write(128 * 2 + 2, pack_entries(second))
    stream += grant_packet(rng, 0, 4, 1, 0, first, symbols, patterns, tag=9)
    stream += table_write(128 * 1, [0x000C000C])
    stream += table_write(128 * 2 + 2, pack_entries([0x000B, 0x0002, 0x000C, 0x0007]))
    stream += write_geometry(4, 64)
    stream += table_write(ADDRESS_PATTERN + 2, [0xFF, 0xFF])
    stream += table_write(ADDRESS_GENERAL + 5, [0x5A5A5A5A])
    stream += read_request(128 * 1, 2, tag=10)
    stream += read_request(128 * 2 + 2, 2, tag=11)
    stream += read_request(ADDRESS_GEOMETRY, 1, tag=12)
    stream += read_request(ADDRESS_PATTERN + 2, 2, tag=13)
    stream += read_request(ADDRESS_GENERAL + 4, 3, tag=14)
    stream += read_request(ADDRESS_STATUS, 2, tag=15)
    changed = [0x000B, 0x0002, 0x000C, 0x0007]
    stream += grant_packet(rng, 4, 4, 2, 1, changed, symbols, patterns, tag=16)
    stream += read_request(ADDRESS_STATUS, 2, tag=17)

    # Table write while the loader holds the MAP SRAM
    # Profiles 4 and 5 share MAP SRAM 2. The loader reads one entry a cycle for
    # about 128 cycles through the 112 empty minislots that open the next frame.
    # That frame's 36 burst words bring the one-word write to profile 5 near the
    # middle of the walk, so the write still waits for the SRAM when the grant
    # naming profile 5 arrives.
    walk = [0xFF04] * 112 + [0xF004] * 16
    narrow = [0xF00C] * 8
    widened = narrow[:6] + [0x0003, 0x000C]
    stream += write_profile(5, narrow)
    stream += write_profile(4, walk)
    stream += grant_packet(rng, 0, minislots, 4, 1, walk, symbols, patterns, tag=18)
    stream += table_write(128 * 5 + 3, pack_entries(widened[6:]))
    stream += grant_packet(rng, 0, 8, 5, 1, widened, symbols, patterns, tag=19)
    stream += read_request(128 * 5 + 3, 1, tag=20)
    stream += read_request(ADDRESS_STATUS, 2, tag=21)

    # Read request while a write waits for the MAP SRAM
    # The same walk in profile 6 holds MAP SRAM 3, which also holds the general table.
    stream += write_profile(6, walk)
    stream += grant_packet(rng, 0, minislots, 6, 1, walk, symbols, patterns, tag=22)
    stream += table_write(ADDRESS_GENERAL + 0x70, [0x13579BDF])
    stream += read_request(ADDRESS_GENERAL + 0x70, 1, tag=23)
    return stream


def case_malformed():
    rng = random.Random(1006)
    symbols, minislots = 4, 64
    patterns = [(0, 0)] * 8
    full = [0x000C] * minislots
    half = [0x0006] * minislots

    # The bench holds mac_out_tready low at first, so this answer stops the dispatcher
    # and the padding of the header-only table write meets a full ingress FIFO.
    stream = read_request(ADDRESS_GEOMETRY, 256, tag=20)
    stream += [((TYPE_TABLE_WRITE << 28) | (21 << 16) | 1025, 1)]

    stream += write_geometry(symbols, minislots)
    stream += table_write(ADDRESS_PATTERN, [0, 0])
    stream += write_profile(0, full)
    stream += write_profile(3, half)
    stream += table_write(ADDRESS_GENERAL, [0x0BADC0DE])

    # bad types and lengths
    stream += packet(0, 1, [0x10000002, 0x20000001])
    stream += packet(4, 2, [1, 2, 3])
    stream += packet(7, 3, [])
    stream += packet(15, 4, [0xF0000001])
    stream += packet(TYPE_TABLE_WRITE, 5, [ADDRESS_GENERAL])
    stream += packet(TYPE_TABLE_WRITE, 6, [ADDRESS_GENERAL, 1, 2], length=1026)
    stream += packet(TYPE_READ_REQUEST, 7, [], length=0)
    stream += packet(TYPE_READ_REQUEST, 8, [0, 0])
    stream += packet(TYPE_GRANT, 9, [grant_descriptor(0, 4, 0, 1)], length=0)

    # frame 0 with bad grants among good ones
    stream += grant_packet(rng, 0, 4, 0, 0, full[:4], symbols, patterns)
    stream += grant_packet(rng, 2, 4, 0, 1, full[:4], symbols, patterns)
    stream += grant_packet(rng, 4, 4, 7, 1, full[:4], symbols, patterns)
    stream += grant_packet(rng, 62, 4, 0, 1, full[:4], symbols, patterns)
    stream += packet(TYPE_GRANT, 17, [grant_descriptor(4, 4, 7, 1)])
    stream += grant_packet(rng, 0, 256, 0, 1, full, symbols, patterns)
    stream += grant_packet(rng, 10, 6, 3, 0, half[:6], symbols, patterns, extra=4)
    stream += grant_packet(rng, 8, 1, 0, 1, full[:1], symbols, patterns)
    stream += packet(TYPE_GRANT, 10, [grant_descriptor(20, 3, 3, 0)])
    stream += grant_packet(rng, 30, 2, 0, 1, full[:2], symbols, patterns, extra=-5)

    # short and long packets
    stream += packet(TYPE_GRANT, 11, [grant_descriptor(0, 8, 0, 0), 0x12345678, 0x9ABCDEF0], length=20)
    stream += packet(TYPE_TABLE_WRITE, 12, [ADDRESS_GENERAL + 1, 0xCAFEF00D], length=5)
    stream += [((TYPE_READ_REQUEST << 28) | (13 << 16) | 1, 1)]
    stream += packet(TYPE_READ_REQUEST, 14, [ADDRESS_GENERAL | (4 << 16), 0x55, 0x66], length=1)
    long_grant = grant_packet(rng, 8, 8, 3, 1, half[:8], symbols, patterns)
    body = [word for word, _ in long_grant[1:]] + [rng.getrandbits(32) for _ in range(5)]
    stream += packet(TYPE_GRANT, 15, body, length=len(long_grant) - 1)
    stream += [(0x00000000, 1)]

    # frame 2: descending grant after a good one
    stream += grant_packet(rng, 40, 8, 0, 0, full[:8], symbols, patterns)
    stream += grant_packet(rng, 39, 2, 0, 0, full[:2], symbols, patterns)
    stream += grant_packet(rng, 48, 16, 3, 1, half[:16], symbols, patterns)

    stream += read_request(ADDRESS_STATUS, 2, tag=16)
    return stream


def case_cuts():
    # The bench drives this stream only up to a cut point and then asserts rst_mac_n
    rng = random.Random(1007)
    symbols, minislots = 8, 128
    patterns = [(0, 0)] * 8
    patterns[3] = (0x24, 0x96)
    plain = [0x000C] * minislots
    mixed = [0x003C if index % 3 else 0x013A for index in range(minislots)]

    stream = write_geometry(symbols, minislots)
    for index, (columns, symbol_mask) in enumerate(patterns):
        stream += write_pattern(index, columns, symbol_mask)
    stream += write_profile(0, plain)
    stream += write_profile(1, mixed)

    # a full burst, a grant with no burst words (all information bits zero), then the frame end
    stream += grant_packet(rng, 0, 20, 1, 0, mixed[:20], symbols, patterns)
    stream += packet(TYPE_GRANT, 0, [grant_descriptor(20, 100, 0, 0)])
    stream += grant_packet(rng, 120, 8, 0, 1, plain[120:], symbols, patterns)

    # sent after the release, while the cut frame is still being encoded
    stream += grant_packet(rng, 0, 30, 1, 1, mixed[:30], symbols, patterns)
    return stream


# Runs of minislots with the given number of data columns (0 for an exclusion
# band), then minislots at full loading
def band_layout(runs, minislots):
    layout = []
    for columns, count in runs:
        layout += [0x000C | ((0xFF << columns) & 0xFF) << 8] * count
    return layout + [0x000C] * (minislots - len(layout))


def case_band():
    rng = random.Random(1008)
    symbols, minislots = 4, 256
    patterns = [(0, 0)] * 8
    whole = [(0, minislots)]

    # Single-minislot grants on the odd minislots below 31, each with two cells
    singles = [(8, 1), (2, 1)] * 15 + [(8, 1), (2, 1), (1, 16), (0, 28)]
    single_grants = [(2 * index + 1, 1) for index in range(15)] + [(31, minislots - 31)]

    # The first two frames break the band rule, the others meet it at its limits
    frames = [
        ([(1, 35), (0, 220)], whole),
        ([(1, 1), (0, 1)] * 21 + [(0, 213)], whole),
        ([(1, 48), (0, 28)] * 3, whole),
        (([(1, 1), (2, 1)] * 24 + [(0, 50)]) * 2, whole),
        ([(4, 48), (0, 160)], whole),
        ([(5, 48), (0, 207)], whole),
        (singles, single_grants),
    ]

    # Every table is written before the first grant
    stream = write_geometry(symbols, minislots)
    stream += write_pattern(0, 0, 0)
    layouts = [band_layout(runs, minislots) for runs, _ in frames]
    for profile, layout in enumerate(layouts):
        stream += write_profile(profile, layout)
    for profile, (layout, (_, grants)) in enumerate(zip(layouts, frames)):
        for index, (start, count) in enumerate(grants):
            last = int(index == len(grants) - 1)
            stream += grant_packet(rng, start, count, profile, last, layout[start:start + count], symbols,
                                   patterns, tag=profile)
    return stream


CASES = {
    "workload":     case_workload,
    "random":       case_random,
    "short_grants": case_short_grants,
    "exclusion":    case_exclusion,
    "tables":       case_tables,
    "malformed":    case_malformed,
    "cuts":         case_cuts,
    "band":         case_band,
}


# ------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------

def write_lines(path, lines, sentinel):
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(lines + [sentinel]) + "\n")


def write_case(folder, name, stream):
    model = Cwmb().run(stream)
    if model.open_frame is not None:
        raise ModelError(f"{name}: the stream leaves a frame open")

    cells = [cell for frame in model.frames for symbol in frame.cells for cell in symbol]
    symbols = [len(symbol) for frame in model.frames for symbol in frame.cells]
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "mac_in.hex"), [f"{(last << 32) | word:09X}" for word, last in stream],
                SENTINEL_WORD)
    write_lines(os.path.join(folder, "cells.hex"), [f"{cell:04X}" for cell in cells], SENTINEL_CELL)
    write_lines(os.path.join(folder, "symbols.hex"), [f"{count:04X}" for count in symbols], SENTINEL_SYMBOL)
    write_lines(os.path.join(folder, "answers.hex"), [f"{(last << 32) | word:09X}" for word, last in model.answers],
                SENTINEL_WORD)

    geometry = model.frames[0].symbols if model.frames else model.symbols
    minislots = model.minislots
    grants = sum(len(frame.grants) for frame in model.frames)
    first_frame = sum(len(symbol) for symbol in model.frames[0].cells) if model.frames else 0
    # rough core cycles: first fill, then one cell a cycle plus strobe latency per symbol
    core_cycles = first_frame + len(cells) + 8 * len(symbols)
    config = [
        f"K={geometry}",
        f"M={minislots}",
        f"frames={len(model.frames)}",
        f"grants={grants}",
        f"symbols={len(symbols)}",
        f"cells={len(cells)}",
        f"mac_in_words={len(stream)}",
        f"answer_words={len(model.answers)}",
        f"bad_grants={model.bad_grants}",
        f"notes_bad_header={model.notes_bad_header}",
        f"notes_short_long={model.notes_short_long}",
        f"table_errors={model.table_errors}",
        f"core_cycles_estimate={core_cycles}",
    ]
    with open(os.path.join(folder, "config.txt"), "w", newline="\n") as handle:
        handle.write("\n".join(config) + "\n")
    return model, cells, symbols


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector sets")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    arguments = parser.parse_args()

    for name in arguments.case or list(CASES):
        began = time.time()
        stream = CASES[name]()
        model, cells, symbols = write_case(os.path.join(arguments.out, name), name, stream)
        print(f"{name:13s} words {len(stream):6d}  answers {len(model.answers):4d}  frames {len(model.frames)}  "
              f"symbols {len(symbols):4d}  cells {len(cells):6d}  {time.time() - began:5.2f} s")


if __name__ == "__main__":
    main()
