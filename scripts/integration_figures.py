#!/usr/bin/env python3
"""Print the figures of the integration notes from one build and its sign-off run."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from check_views import check_liberty, glob, netlist_ports, read_lef, read_port_timing, read_setup, view_port_timing

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
INTERFACES = {
    "stream_in": r"s_axis_.*",
    "stream_out": r"m_axis_.*",
    "register_port": r"reg_.*",
    "scan": r"scan_.*",
}


MISSING = []


def figure(key, value, source):
    print(f"{key:34} {value}    [{source}]")
    if value.startswith("not "):
        MISSING.append(key)


def pin_figures(lef, design, settings):
    macro = read_lef(lef, [])[design]
    for edge, layer, span, patterns in settings["pins"]:
        positions = []
        for name, pin in macro["pins"].items():
            if any(glob(name, pattern) for pattern in patterns):
                for _, box, _ in pin["shapes"]:
                    positions.append((box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2)
        if positions:
            figure(f"pins.{edge}.{patterns[0]}", f"{len(positions)} pins on {layer} from {min(positions):.2f} to "
                   f"{max(positions):.2f} um", lef.name)
    for supply in ("VDD", "VSS"):
        boxes = sorted(box for _, box, _ in macro["pins"][supply]["shapes"])
        lefts = sorted({box[0] for box in boxes})
        widths = sorted({round(box[2] - box[0], 3) for box in boxes})
        pitch = min(b - a for a, b in zip(lefts, lefts[1:])) if len(lefts) > 1 else 0.0
        figure(f"supply.{supply}", f"{len(boxes)} shapes in {len(lefts)} straps, {'/'.join(map(str, widths))} um wide, "
               f"{pitch:.1f} um apart, first at x = {lefts[0]:.2f} um", lef.name)


def notch_figure(gds, notch):
    try:
        import klayout.db as db
    except ImportError:
        figure("gds.notch", "not read: no klayout module in this Python", gds.name)
        return
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    box = db.Box(*(int(round(value / layout.dbu)) for value in notch))
    reach = []
    for index in layout.layer_indexes():
        inside = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        if not inside.is_empty():
            info = layout.get_info(index)
            extent = inside.bbox()
            depth = min(extent.width(), extent.height()) * layout.dbu
            reach.append(f"{info.layer}/{info.datatype} by {depth:.2f} um")
    figure("gds.notch", ", ".join(reach) if reach else "nothing in the notch", gds.name)


def timing_figures(views, tables, design, ports):
    for corner, cell_view in CORNERS.items():
        liberty = views / f"{design}_{cell_view}.lib"
        table = tables / f"{design}_{cell_view}.txt"
        failures = []
        _, pins, _ = check_liberty(liberty, design, ports, failures)
        flat = read_port_timing(table, failures)
        if flat is None or failures:
            figure(f"view.{corner}", f"not read: {failures[0] if failures else 'no table'}", liberty.name)
            continue
        load = flat[1]
        figures = view_port_timing(liberty, pins, load, (1.0, 1.0), [])
        for interface, pattern in INTERFACES.items():
            worst = {}
            for (port, check, _), (clock, value) in figures.items():
                if check == "clock_to_output_min" or not re.fullmatch(pattern, port):
                    continue
                if check not in worst or value > worst[check][1]:
                    worst[check] = (port, value, clock)
            for check, (port, value, clock) in sorted(worst.items()):
                figure(f"view.{corner}.{interface}.{check}", f"{value:.3f} ns at {port} to {clock}"
                       + (f", {load * 1000:g} fF" if check == "clock_to_output" else ""), liberty.name)
        insertion = {}
        for name, (_, group) in pins.items():
            for kind, _, attributes, children in group[3] if group[0] == "pin" else []:
                timing_type = attributes.get("timing_type", "")
                if kind == "timing" and timing_type.endswith("clock_tree_path"):
                    values = [float(row[0]) for child in children for row in child[2].get("values", [])]
                    insertion.setdefault(name, {})[timing_type.split("_")[0]] = (min(values), max(values))
        for clock, limits in sorted(insertion.items()):
            low, high = limits.get("min", (None,))[0], limits.get("max", (None, None))[1]
            figure(f"view.{corner}.insertion.{clock}", f"{low:.3f} to {high:.3f} ns, nominal", liberty.name)


def clock_tree_figures(reports):
    for corner in CORNERS:
        path = reports / f"clock_tree_{corner}.txt"
        if not path.exists():
            figure(f"clock.{corner}", "not run: no clock-tree report", path.name)
            continue
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) == 8 and fields[2] == "all" and fields[1] == corner:
                clock, _, _, count, low, mean, high, spread = fields
                figure(f"clock.{corner}.{clock}", f"mean {mean} ns, {low} to {high} ns over {count} sinks, "
                       f"spread {spread} ns", path.name)


def signoff_figures(report, limits, typical):
    data = json.loads(report.read_text())
    figures = data.get("figures", {})
    power = figures.get("power_mw")
    if power is not None:
        figure("power.copy", f"{power:.1f} mW", f"{report.name}, verdict {data.get('verdict')}")
        figure("power.four", f"{4 * power:.1f} mW", f"{report.name}, four copies")
    limit_pct = tomllib.loads(limits.read_text()).get("limits", {}).get("ir_drop_pct")
    voltage = float(re.search(r"nom_voltage\s*:\s*([0-9.]+)", typical.read_text()).group(1))
    for item in data.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)", item.get("name", ""))
        drop = re.search(r"([0-9.]+) mV", item.get("text", ""))
        if not match or not drop:
            continue
        block = float(drop.group(1))
        rail = f"{block:.2f} mV ({100 * block / 1000 / voltage:.2f}%) at {voltage:g} V"
        if limit_pct is not None:
            share = limit_pct / 100 * voltage * 1000 - block
            rail += f", {share:.1f} mV left to the chip's grid of {limit_pct / 100 * voltage * 1000:.0f} mV"
        figure(f"ir.{match.group(1)}", rail, report.name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--setup", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True, help="the design's build folder, with views/ and reports/")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off run's folder, with report.json")
    parser.add_argument("--limits", type=Path, required=True)
    args = parser.parse_args()

    views = args.build / "views"
    settings = read_setup(args.setup)
    ports = netlist_ports(views / f"{args.design}.v", args.design)
    print(f"figures of {args.build} and {args.signoff}")
    pin_figures(views / f"{args.design}.lef", args.design, settings)
    notch_figure(views / f"{args.design}.gds", settings["notch"])
    timing_figures(views, args.build / "reports" / "port_timing", args.design, ports)
    clock_tree_figures(args.build / "reports" / "clock_tree")
    report = args.signoff / "report.json"
    if report.exists():
        signoff_figures(report, args.limits, views / f"{args.design}_{CORNERS['typ']}.lib")
    else:
        figure("power, ir", "not read: no sign-off report", str(report))
    if MISSING:
        print(f"integration figures: {len(MISSING)} not read ({', '.join(MISSING)})")
        sys.exit(1)


if __name__ == "__main__":
    main()
