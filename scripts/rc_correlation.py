#!/usr/bin/env python3
"""Per-net wire resistance and capacitance of an estimate's SPEF against an extracted one."""

import statistics
import sys


# capacitance in fF, resistance in ohm
UNITS = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    names = {}
    nets = {}
    section = None
    current = None
    scale = {"C": None, "R": None}
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                scale[key[1]] = float(fields[1]) * UNITS[fields[2].upper()]
                continue
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = fields[1]
                continue
            if key == "*D_NET":
                section = "net"
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = nets.setdefault(name, [float(fields[2]) * scale["C"], 0.0])
                continue
            if key == "*RES":
                section = "res"
                continue
            if key in ("*CONN", "*CAP", "*END"):
                section = "net" if key != "*END" else None
                continue
            if section == "res" and len(fields) >= 4:
                current[1] += float(fields[3]) * scale["R"]
    return nets


def main():
    estimate_path, extracted_path, clocks_path = sys.argv[1:4]
    estimate = read_spef(estimate_path)
    extracted = read_spef(extracted_path)
    clocks = {line.strip().replace("\\", "") for line in open(clocks_path) if line.strip()}
    if not estimate or not extracted:
        sys.exit("rc_correlation: an SPEF holds no nets")
    for kind in ("signal", "clock"):
        pairs = [(estimate[name], extracted[name]) for name in estimate
                 if name in extracted and (name in clocks) == (kind == "clock")
                 and estimate[name][0] > 0 and extracted[name][0] > 0]
        if not pairs:
            sys.exit(f"rc_correlation: no {kind} nets in both SPEFs")
        cap_ratio = sum(b[0] for a, b in pairs) / sum(a[0] for a, b in pairs)
        resistive = [(a, b) for a, b in pairs if a[1] > 0 and b[1] > 0]
        res_ratio = sum(b[1] for a, b in resistive) / sum(a[1] for a, b in resistive)
        cap_median = statistics.median(b[0] / a[0] for a, b in pairs)
        res_median = statistics.median(b[1] / a[1] for a, b in resistive)
        print(f"{kind:6} nets {len(pairs):6}  capacitance extracted/estimate total {cap_ratio:.3f}"
              f" median {cap_median:.3f}  resistance total {res_ratio:.3f} median {res_median:.3f}")


if __name__ == "__main__":
    main()
