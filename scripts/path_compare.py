"""Compare the setup endpoints of two dumps of scripts/path_compare.tcl (A, then B): for the endpoints in both,
the mean and spread of A's slack less B's, of the capture clock delay and of the data arrival, and the worst
endpoints of B with their figures in both. Usage: path_compare.py A.paths B.paths [ROWS]"""
import statistics
import sys


def load(path):
    endpoints = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 10 or words[0] != "EP":
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            endpoints[words[1]] = {key: float(words[i]) for key, i in (("slack", 3), ("arrival", 5), ("capture", 9))}
    if not endpoints:
        sys.exit(f"{path}: no endpoints")
    return endpoints


a, b = load(sys.argv[1]), load(sys.argv[2])
rows = int(sys.argv[3]) if len(sys.argv) > 3 else 20
common = [name for name in b if name in a]
if not common:
    sys.exit("no endpoint in both dumps")
for key in ("slack", "capture", "arrival"):
    diff = [a[name][key] - b[name][key] for name in common]
    print(f"{key}: A - B mean {statistics.mean(diff):+.3f} ns, spread {statistics.pstdev(diff):.3f} ns over {len(common)} endpoints")
print(f"{'endpoint (worst of B first)':64} {'slack A':>8} {'slack B':>8} {'capture':>8} {'arrival':>8}")
for name in sorted(common, key=lambda n: b[n]["slack"])[:rows]:
    print(f"{name[:64]:64} {a[name]['slack']:8.3f} {b[name]['slack']:8.3f} "
          f"{b[name]['capture'] - a[name]['capture']:+8.3f} {b[name]['arrival'] - a[name]['arrival']:+8.3f}")
