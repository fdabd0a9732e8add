"""Compare clock arrivals written by runs/cts_6_arrivals.tcl (runs/cts_6.rst).

    python3 runs/cts_6_compare.py ROUTED.tsv ESTIMATE.tsv [ESTIMATE.tsv ...]
    python3 runs/cts_6_compare.py --spread FILE.tsv [FILE.tsv ...]

The first form prints, for each estimate, the mean and standard deviation of the routed
arrival minus the estimated one over the clk registers of both files. The second prints the
clk registers' arrival range and the worst register clock slew. Registers on cfg_clk and
macro pins are left out of both.
"""
import statistics
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"{path}:{number}: expected 5 fields, found {len(fields)}")
            name, _, arrival, slew, chain = fields
            if "u_macro" in name or "cfg_clk" in chain:
                continue
            rows[name] = (float(arrival), float(slew))
    if not rows:
        raise SystemExit(f"{path}: no clk register")
    return rows


def main(args):
    if len(args) >= 2 and args[0] == "--spread":
        for path in args[1:]:
            rows = load(path)
            arrivals = sorted(arrival for arrival, _ in rows.values())
            slews = [slew for _, slew in rows.values()]
            print(f"{path}: {len(rows)} registers, mean {statistics.mean(arrivals):.3f} ns, "
                  f"earliest {arrivals[0]:.3f} ns, latest {arrivals[-1]:.3f} ns, "
                  f"skew {arrivals[-1] - arrivals[0]:.3f} ns, worst slew {max(slews):.3f} ns")
        return
    if len(args) < 2:
        raise SystemExit(__doc__)
    routed = load(args[0])
    for path in args[1:]:
        estimate = load(path)
        common = [name for name in routed if name in estimate]
        if len(common) != len(routed):
            raise SystemExit(f"{path}: {len(routed) - len(common)} routed registers missing")
        gaps = [routed[name][0] - estimate[name][0] for name in common]
        print(f"{path}: {len(common)} registers, routed minus estimate mean {statistics.mean(gaps):+.3f} ns, "
              f"standard deviation {statistics.pstdev(gaps):.3f} ns")


if __name__ == "__main__":
    main(sys.argv[1:])
