#!/usr/bin/env python3
"""Wire correlation of estimated against extracted parasitics"""
import gzip
import re
import statistics
import sys


def read_spef(path):
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    nets = {}
    section = None
    current = None
    cap_unit = 1.0
    res_unit = 1.0
    with opener(path, "rt") as spef:
        for line in spef:
            line = line.strip()
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                current = names.get(key, key)
                nets[current] = [float(fields[2]) * cap_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "names" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif section == "res" and current is not None and line:
                fields = line.split()
                if len(fields) >= 4:
                    nets[current][1] += float(fields[3]) * res_unit
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: correlation.py ESTIMATE.spef EXTRACTED.spef")
    estimate = read_spef(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    bins = [(0, 2), (2, 5), (5, 10), (10, 20), (20, 50), (50, 1e9)]
    rows = {edge: ([], []) for edge in bins}
    matched = 0
    for name, (cap, res) in extracted.items():
        if name not in estimate:
            continue
        est_cap, est_res = estimate[name]
        if est_cap <= 0 or cap <= 0:
            continue
        matched += 1
        for edge in bins:
            if edge[0] <= cap < edge[1]:
                rows[edge][0].append(cap / est_cap)
                if est_res > 0 and res > 0:
                    rows[edge][1].append(res / est_res)
    if matched == 0:
        sys.exit("correlation: no net matched between the two files")
    print(f"correlation: {matched} nets matched of {len(extracted)} extracted and {len(estimate)} estimated")
    print("extracted cap (fF)  nets    cap ratio p10 / median / p90    res ratio p10 / median / p90")
    for edge in bins:
        caps, ress = rows[edge]
        if not caps:
            continue
        def spread(values):
            if len(values) < 10:
                return "        -"
            deciles = statistics.quantiles(values, n=10)
            return f"{deciles[0]:5.2f} / {statistics.median(values):5.2f} / {deciles[-1]:5.2f}"
        high = "up" if edge[1] > 1e8 else f"{edge[1]:g}"
        print(f"{edge[0]:>6g} to {high:<6}  {len(caps):7d}    {spread(caps)}    {spread(ress)}")


if __name__ == "__main__":
    main()
