"""View minus netlist slack over the tile's inputs, for make view-accuracy.

Reads the two files that scripts/view_accuracy.tcl writes for one corner
(port, setup slack, hold slack in ps, or "none") and prints the mean,
least and greatest difference, view minus netlist, for setup and hold.
Stops with an error on an unparsed line, on a port that only one file
holds, or when no port is timed in both.

Usage: view_accuracy_summary.py CORNER NETLIST_FILE VIEW_FILE
"""
import sys


def read_slacks(path):
    """{port: (setup, hold)}, each a float or None"""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"view_accuracy_summary: {path}:{number}: unparsed line: {line.strip()}")
            try:
                values = tuple(None if field == "none" else float(field) for field in fields[1:])
            except ValueError:
                raise SystemExit(f"view_accuracy_summary: {path}:{number}: unparsed line: {line.strip()}")
            slacks[fields[0]] = values
    return slacks


def main():
    corner, netlist_path, view_path = sys.argv[1:4]
    netlist = read_slacks(netlist_path)
    view = read_slacks(view_path)
    if set(netlist) != set(view):
        missing = sorted(set(netlist) ^ set(view))
        raise SystemExit(f"view_accuracy_summary: ports in one file only: {' '.join(missing[:8])}")
    for index, side in enumerate(("setup", "hold")):
        differences = [view[port][index] - netlist[port][index] for port in netlist
                       if view[port][index] is not None and netlist[port][index] is not None]
        if not differences:
            raise SystemExit(f"view_accuracy_summary: no input timed for {side} in both files")
        print(f"view minus netlist, {corner}, {side}: {sum(differences) / len(differences):+.1f} ps mean, "
              f"{min(differences):+.1f} to {max(differences):+.1f} ps over {len(differences)} inputs")


if __name__ == "__main__":
    main()
