#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import re
import sys

FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def read_regions(path):
    regions = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) < 6:
                sys.exit(f"{path}:{number}: region line needs a name, four bounds and instances")
            regions.append((fields[0], [int(v) for v in fields[1:5]], fields[5:]))
    if not regions:
        sys.exit(f"{path}: no regions")
    return regions


def open_cells(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def main():
    parser = argparse.ArgumentParser(description="check that every constrained cell was placed inside its region, "
                                                 "or within a number of tiles of its edge")
    parser.add_argument("regions", help="region list given to flow/pnr.sh")
    parser.add_argument("cells", help="cell to bel list written by flow/cell_bels.py (.tsv or .tsv.gz)")
    parser.add_argument("--tolerance", type=int, default=0,
                        help="tiles that a cell may lie outside its region's edge (default 0)")
    parser.add_argument("--json", help="write the figures and failures here")
    args = parser.parse_args()

    regions = read_regions(args.regions)
    inside = collections.Counter()
    outside = collections.defaultdict(list)
    with open_cells(args.cells) as f:
        for number, line in enumerate(f, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{args.cells}:{number}: unparsed line, four tab-separated fields are needed")
            name, kind, bel, _ = fields
            if not name or kind not in FABRIC:
                continue
            plain = name.lstrip("\\")
            for region, (x0, y0, x1, y1), instances in regions:
                if any(re.match(re.escape(instance) + r"[.\[]", plain) for instance in instances):
                    match = BEL.match(bel)
                    if not match:
                        sys.exit(f"{args.cells}:{number}: unparsed bel {bel}")
                    x, y = int(match.group(1)), int(match.group(2))
                    distance = max(x0 - x, x - x1, y0 - y, y - y1, 0)
                    if distance == 0:
                        inside[region] += 1
                    else:
                        outside[region].append((distance, f"{name} at {bel}"))
                    break

    failures, figures = [], {}
    for region, bounds, instances in regions:
        far = sorted((item for item in outside[region] if item[0] > args.tolerance), reverse=True)
        farthest = max([d for d, _ in outside[region]], default=0)
        figures[region] = {"bounds": bounds, "instances": instances, "inside": inside[region],
                           "outside": len(outside[region]), "farthest": farthest}
        print(f"{region} X{bounds[0]}-X{bounds[2]} Y{bounds[1]}-Y{bounds[3]}: {inside[region]} cells inside, "
              f"{len(outside[region])} outside, the farthest {farthest} tiles from the edge "
              f"(tolerance {args.tolerance})")
        for distance, text in sorted(outside[region], reverse=True)[:5]:
            print(f"  {distance} tiles: {text}")
        if not inside[region]:
            failures.append(f"{region}: no cell of {' '.join(instances)} inside")
        for distance, text in far[:5]:
            failures.append(f"{region}: {text}, {distance} tiles outside")
        if len(far) > 5:
            failures.append(f"{region}: and {len(far) - 5} more cells over {args.tolerance} tiles outside")
    for text in failures:
        print(f"FAIL {text}")
    if args.json:
        with open(args.json, "w") as f:
            json.dump({"regions": figures, "tolerance": args.tolerance, "failures": failures}, f, indent=1)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
