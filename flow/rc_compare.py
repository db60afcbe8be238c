"""Hold the global-route estimate of each net against its routed extraction.

Usage: rc_compare.py ESTIMATE_SPEF ROUTED_SPEF CLOCK_NETS

Reads the total capacitance of every net (the *D_NET line) in both SPEF files
and prints, for signal and clock nets apart and for signal nets by the size of
their estimate, the number of nets, both sums and their ratio, and the middle
and outer deciles of the per-net ratio. A net found in one file only, a file
without nets, or a line of *D_NET that does not parse stops the script.
"""
import gzip
import re
import statistics
import sys


UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


def read_spef(path):
    """Total capacitance of each net in fF, by net name."""
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    caps = {}
    scale = None
    in_map = False
    with opener(path, "rt") as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    sys.exit(f"rc_compare: unparsed line in {path}: {line.strip()}")
                scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3 or scale is None:
                    sys.exit(f"rc_compare: unparsed line in {path}: {line.strip()}")
                net = names.get(fields[1], fields[1]).replace("\\", "")
                caps[net] = float(fields[2]) * scale
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                in_map = False
    if not caps:
        sys.exit(f"rc_compare: no nets in {path}")
    return caps


def row(label, pairs):
    if not pairs:
        print(f"RC {label:24s} 0 nets")
        return
    estimate = sum(e for e, _ in pairs)
    routed = sum(r for _, r in pairs)
    ratios = sorted(r / e for e, r in pairs if e > 0)
    # Under ten nets the outer figures are the least and the greatest ratio.
    deciles = statistics.quantiles(ratios, n=10) if len(ratios) >= 10 else [ratios[0]] + [ratios[-1]] * 8
    print(f"RC {label:24s} {len(pairs):7d} nets  estimate {estimate:10.1f}  routed {routed:10.1f}"
          f"  ratio {routed / estimate:5.3f}  per net: median {statistics.median(ratios):5.3f}"
          f"  10% {deciles[0]:5.3f}  90% {deciles[8]:5.3f}")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    estimate = read_spef(sys.argv[1])
    routed = read_spef(sys.argv[2])
    with open(sys.argv[3]) as stream:
        clocks = {line.strip().replace("\\", "") for line in stream if line.strip()}
    only = set(estimate) ^ set(routed)
    if only:
        sys.exit(f"rc_compare: {len(only)} nets in one file only, first {sorted(only)[:5]}")
    signal = [(estimate[n], routed[n]) for n in estimate if n not in clocks]
    clock = [(estimate[n], routed[n]) for n in estimate if n in clocks]
    print("RC capacitance per net, global-route estimate against extraction (fF)")
    row("signal nets", signal)
    row("clock nets", clock)
    bounds = [0, 1, 2, 5, 10, 20, 1e9]
    for low, high in zip(bounds, bounds[1:]):
        label = f"signal {low:g} to {high:g}" if high < 1e9 else f"signal over {low:g}"
        row(label, [(e, r) for e, r in signal if low <= e < high])


main()
