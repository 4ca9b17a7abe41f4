#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_spef.py  Parasitics of the untouched nets only
# ------------------------------------------------------------------

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a SPEF without the nets that an ECO touched")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--touched", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    names = {}
    dropped = 0
    kept = 0
    skipping = False
    section = None
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                name = names.get(fields[1], fields[1])
                skipping = name in touched
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            elif section == "names" and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                names[index] = name.strip()
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    if section != "nets":
        print(f"eco_spef: no nets in {args.spef}", file=sys.stderr)
        sys.exit(1)
    print(f"eco_spef: {kept} nets kept, {dropped} touched nets left to estimation")


if __name__ == "__main__":
    main()
