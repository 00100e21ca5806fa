#!/usr/bin/env python3
"""Compare port slack in the flow's mode with sign-off's, port by port.

Reads the files that scripts/port_budgets.tcl writes: one of the flow's
mode with every corner loaded, and one of sign-off's functional mode for
each corner. The flow must read every port path no better than sign-off,
to within the tolerance; a port timed on one side only fails too.

Prints 'pass  port_budgets/CORNER/CHECK ...' or 'FAIL  ...' for each
corner and check, and exits non-zero on any FAIL.
"""
import argparse
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4 or words[2] not in ("setup", "hold"):
                raise SystemExit(f"FAIL  port_budgets: {path} line {number} unparsed: {line}")
            figures[(words[0], words[1], words[2])] = float(words[3])
    if not figures:
        raise SystemExit(f"FAIL  port_budgets: {path} holds no figure")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="figures of the flow's mode, all corners")
    parser.add_argument("--signoff", required=True, nargs="+", help="figures of sign-off's mode, one file a corner")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps that the flow may read better")
    arguments = parser.parse_args()

    flow = read_figures(arguments.flow)
    signoff = {}
    for path in arguments.signoff:
        signoff.update(read_figures(path))

    failed = False
    groups = sorted({(corner, check) for (_, corner, check) in signoff})
    for corner, check in groups:
        keys = [key for key in signoff if key[1] == corner and key[2] == check]
        missing = [key[0] for key in keys if key not in flow]
        extra = [key[0] for key in flow if key[1] == corner and key[2] == check and key not in signoff]
        worst_port, worst_gap, least_gap = None, None, None
        for key in keys:
            if key not in flow:
                continue
            gap = flow[key] - signoff[key]
            if worst_gap is None or gap > worst_gap:
                worst_port, worst_gap = key[0], gap
            least_gap = gap if least_gap is None else min(least_gap, gap)
        item = f"port_budgets/{corner}/{check}"
        if missing or extra:
            failed = True
            print(f"FAIL  {item:28s} {len(missing)} ports timed in sign-off's mode only, "
                  f"{len(extra)} in the flow's only (first: {(missing + extra)[0]})")
        elif worst_gap is None:
            failed = True
            print(f"FAIL  {item:28s} no port compared")
        elif worst_gap > arguments.tolerance:
            failed = True
            print(f"FAIL  {item:28s} the flow reads {worst_port} {worst_gap:+.1f} ps better than sign-off "
                  f"({flow[(worst_port, corner, check)]:.1f} against {signoff[(worst_port, corner, check)]:.1f} ps), "
                  f"{len(keys)} ports")
        else:
            print(f"pass  {item:28s} the flow reads the ports {worst_gap:+.1f} to {least_gap:+.1f} ps "
                  f"against sign-off ({worst_port} nearest), {len(keys)} ports")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
