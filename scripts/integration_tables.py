#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_tables.py  Pin, clock and supply tables from hand-off views
# ----------------------------------------------------------------------------
"""Write the generated tables of the integration notes.

The tables are read from the hand-off views that make handoff collects:
the top's abstract for its pins and supply straps, each corner's Liberty
model for the clock insertion delays, and the functional SDC of each
corner for the resolved port delays. The run that made the views is named
in the output.
"""

import argparse
import os
import re
import sys

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]

# Interfaces of the west edge, named by port
WEST_INTERFACES = [
    ("AHB-Lite inputs", ["ahb_hsel", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_haddr",
                         "ahb_hready", "ahb_hwdata"]),
    ("AHB-Lite outputs and ``irq``", ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "irq"]),
    ("``fabric_clk``, ``fabric_rst_n``", ["fabric_clk", "fabric_rst_n"]),
    ("DMA ingress", ["dma_in_valid", "dma_in_last", "dma_in_ready", "dma_in_data"]),
    ("``core_clk``, ``core_rst_n``", ["core_clk", "core_rst_n"]),
    ("Result egress", ["res_out_valid", "res_out_last", "res_out_ready", "res_out_data"]),
]
SINGLE_PINS = ["core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n", "scan_en", "test_mode"]

# Port delays of the functional mode: interface, port, direction, budget in ps
BUDGETS = [
    ("DMA ingress", "dma_in_valid", "input", 650),
    ("DMA ingress", "dma_in_ready", "output", 650),
    ("Result egress", "res_out_ready", "input", 450),
    ("Result egress", "res_out_valid", "output", 450),
    ("AHB-Lite", "ahb_hsel", "input", 800),
    ("AHB-Lite", "ahb_hrdata[0]", "output", 800),
]


def base_name(pin):
    return pin.split("[")[0]


def bit_index(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else None


def read_lef(path):
    """Die size and, for every pin, its use and (layer, rectangle) shapes."""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if rect:
                shapes.append((layer, tuple(float(value) for value in rect.groups())))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise ValueError(f"{path}: no pins")
    return float(size.group(1)), float(size.group(2)), pins


def signal_place(pin, width, height):
    """Edge, layer and position along the edge of a signal pin's first shape."""
    layer, (x1, y1, x2, y2) = pin["shapes"][0]
    x = (x1 + x2) / 2
    y = (y1 + y2) / 2
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        raise ValueError(f"pin shape at ({x}, {y}) lies on no edge")
    return edge, layer, (y if edge in ("west", "east") else x)


def clock_tree_paths(path):
    """{clock pin: {min or max: rising-edge delay in ps}} from a Liberty model."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for pin_match in re.finditer(r'pin\("(\w+)"\)\s*\{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true\s*;(.*?)\n    \}',
                                 text, re.S):
        name, body = pin_match.groups()
        for side in ("min", "max"):
            arc = re.search(side + r"_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-\d.]+)\"\)",
                            body)
            if not arc:
                raise ValueError(f"{path}: no {side}_clock_tree_path on {name}")
            found.setdefault(name, {})[side] = float(arc.group(1))
    if not found:
        raise ValueError(f"{path}: no clock pin")
    return found


def port_delay(path, port, direction):
    """Resolved -max delay of one port in an SDC that write_sdc wrote."""
    with open(path) as handle:
        text = handle.read()
    pattern = (r"^set_" + direction + r"_delay\s+([-\d.]+)\s+-clock\s+\[get_clocks\s+\{(\w+)\}\]\s+-max\s+-add_delay\s+"
               r"\[get_ports\s+\{" + re.escape(port) + r"\}\]\s*$")
    matches = re.findall(pattern, text, re.M)
    if len(matches) != 1:
        raise ValueError(f"{path}: {len(matches)} -max {direction} delays on {port}")
    return float(matches[0][0]), matches[0][1]


def table(intro, header, rows):
    """A simple reStructuredText table under an introducing sentence."""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [intro, "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff", help="the folder that make handoff fills")
    parser.add_argument("--run", required=True, help="the run that made the final databases")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top = os.path.join(arguments.handoff, "gnn_top")
    tile = os.path.join(arguments.handoff, "gnn_tile")
    width, height, pins = read_lef(os.path.join(top, "gnn_top.lef"))
    _, _, tile_pins = read_lef(os.path.join(tile, "gnn_tile.lef"))
    tile_chains = sum(1 for name in tile_pins if base_name(name) == "scan_in")

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    places = {name: signal_place(pin, width, height) for name, pin in signals.items()}
    out = [f".. Generated by scripts/integration_tables.py from the hand-off views of run {arguments.run}.",
           ".. Run it again after make handoff, never edit it by hand.", ""]

    # Pin map
    out += [".. pins-start", ""]
    groups = []
    for interface, names in WEST_INTERFACES:
        groups.append((interface, [pin for pin in signals if base_name(pin) in names]))
    scan = [pin for pin in signals if base_name(pin) in ("scan_in", "scan_out")]
    north = [pin for pin in scan if bit_index(pin) < 16 * tile_chains and (bit_index(pin) // tile_chains) % 2 == 0]
    south = [pin for pin in scan if bit_index(pin) < 16 * tile_chains and (bit_index(pin) // tile_chains) % 2 == 1]
    own = [pin for pin in scan if bit_index(pin) >= 16 * tile_chains]
    own_chains = len(own) // 2
    groups.append((f"Scan, chains of tiles N0 to N7 ({8 * tile_chains} pairs)", north))
    groups.append((f"Scan, ``scan_en``, ``test_mode`` and the top's {own_chains} chains",
                   own + [pin for pin in signals if pin in ("scan_en", "test_mode")]))
    groups.append((f"Scan, chains of tiles S0 to S7 ({8 * tile_chains} pairs)", south))
    grouped = sum(len(members) for _, members in groups)
    if grouped != len(signals) or len({pin for _, members in groups for pin in members}) != len(signals):
        raise ValueError(f"{grouped} grouped pins against {len(signals)} signal pins")

    # One row for each interface and edge, so that a pin moved to another
    # edge shows as a row of its own
    rows = []
    for interface, members in groups:
        for edge in ("west", "north", "east", "south"):
            on_edge = [pin for pin in members if places[pin][0] == edge]
            if not on_edge:
                continue
            layers = sorted({places[pin][1] for pin in on_edge})
            positions = [places[pin][2] for pin in on_edge]
            rows.append([interface, edge, ", ".join(layers), str(len(on_edge)),
                         f"{min(positions):.3f}", f"{max(positions):.3f}"])
    out += table(f"The signal pins of ``gnn_top`` are below, by interface and edge (run {arguments.run}, "
                 f"die {width:.2f} x {height:.2f} um). Positions are pin centres along the edge from the "
                 "die's south-west corner, in y on the west and east edges and in x on the north and south "
                 "edges, and every pin is 0.2 um deep.",
                 ["Interface", "Edge", "Layer", "Pins", "From (um)", "To (um)"], rows)

    rows = [[f"``{name}``", places[name][0], places[name][1], f"{places[name][2]:.3f}"] for name in SINGLE_PINS]
    out += table("The clock, reset and test-enable pins stand as below.",
                 ["Pin", "Edge", "Layer", "Position (um)"], rows)
    out += [".. pins-end", ""]

    # Clocks
    out += [".. clocks-start", ""]
    rows = [[f"``{name}``", *[str(value) for value in places[name][:2]], f"{places[name][2]:.3f}"]
            for name in ("core_clk", "fabric_clk")]
    out += table(f"The clock pins are below (run {arguments.run}).", ["Clock", "Edge", "Layer", "Position (um)"],
                 rows)
    rows = []
    for corner, process in CORNERS:
        top_paths = clock_tree_paths(os.path.join(top, f"gnn_top_{corner}.lib"))
        tile_paths = clock_tree_paths(os.path.join(tile, f"gnn_tile_{corner}.lib"))
        sdc = os.path.join(top, f"gnn_top_func_{corner}.sdc")
        means = {}
        for _, port, direction, budget in BUDGETS:
            delay, clock = port_delay(sdc, port, direction)
            mean = delay - budget if direction == "input" else budget - delay
            means.setdefault(clock, set()).add(round(mean, 1))
        for clock in ("core_clk", "fabric_clk"):
            if len(means.get(clock, ())) != 1:
                raise ValueError(f"{sdc}: {clock} port delays give means {sorted(means.get(clock, ()))}")
            rows.append([f"``{clock}``", process, f"{top_paths[clock]['min']:.1f}",
                         f"{top_paths[clock]['max']:.1f}", f"{next(iter(means[clock])):.1f}"])
        rows.append(["``core_clk`` of a tile", process, f"{tile_paths['core_clk']['min']:.1f}",
                     f"{tile_paths['core_clk']['max']:.1f}", "--"])
    rows.sort(key=lambda row: (row[0], [process for _, process in CORNERS].index(row[1])))
    out += table(f"The insertion delays below are the rising-edge clock tree paths of each corner's Liberty "
                 f"model, from the clock pin to the earliest and the latest register (run {arguments.run}, "
                 "extracted). The mean register arrival is the one from which that corner's port budgets "
                 "count, read back from the resolved functional SDC.",
                 ["Clock", "Corner", "Earliest (ps)", "Latest (ps)", "Mean for budgets (ps)"], rows)
    out += [".. clocks-end", "", ".. budgets-start", ""]

    rows = []
    for interface, port, direction, budget in BUDGETS:
        values = []
        for corner, _ in CORNERS:
            delay, clock = port_delay(os.path.join(top, f"gnn_top_func_{corner}.sdc"), port, direction)
            values.append(f"{delay:.1f}")
        rows.append([interface, f"``{port}``", direction, f"{budget}", *values])
    out += table("Each resolved port delay counts from the clock pin and is the budget plus that corner's "
                 "mean (an output delay is the budget less the mean). The table gives one port of each "
                 "kind, and every other port of its interface has the same values.",
                 ["Interface", "Port", "Direction", "Budget (ps)", "SS (ps)", "TT (ps)", "FF (ps)"], rows)
    out += [".. budgets-end", ""]

    # Supply pins
    out += [".. supply-start", ""]
    rows = []
    for net in ("VDD", "VSS"):
        if net not in pins:
            raise ValueError(f"no {net} pin in the top's abstract")
        shapes = pins[net]["shapes"]
        layers = sorted({layer for layer, _ in shapes})
        widths = sorted({round(box[2] - box[0], 3) for _, box in shapes})
        starts = sorted(box[0] for _, box in shapes)
        steps = [round(second - first, 3) for first, second in zip(starts, starts[1:])]
        pitch = max(set(steps), key=steps.count)
        spans = sorted({(box[1], box[3]) for _, box in shapes})
        rows.append([net, ", ".join(layers), str(len(shapes)), ", ".join(f"{value:g}" for value in widths),
                     f"{pitch:g}",
                     f"{spans[0][0]:g} to {spans[-1][1]:g}"])
    out += table(f"The supply pins of the top's abstract are upright straps at the pitch below "
                 f"(run {arguments.run}).",
                 ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Span in y (um)"], rows)
    out += [".. supply-end", ""]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"integration_tables: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        sys.exit(1)
