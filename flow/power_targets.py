# Power ECO targets from release 1.1's sign-off
"""Write release 1.2's goals from release 1.1's sign-off of the same build:
logic power in mode W (power less the macros' share) at least 7% lower,
fewer cells and less cell area.

Usage: power_targets.py RELEASE_REPORT_JSON OUTPUT_TOML
"""

import json
import sys

LOGIC_POWER_CUT = 0.07
STEP = 1e-6


def figure(figures, name, path):
    if name not in figures:
        sys.exit(f"power_targets: {path} has no figure {name}")
    return float(figures[name])


def main():
    report_path, output_path = sys.argv[1], sys.argv[2]
    with open(report_path) as handle:
        figures = json.load(handle).get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"power_targets: {report_path} has no figures")
    logic = figure(figures, "power_mw", report_path) - figure(figures, "macro_power_mw", report_path)
    cells = int(figure(figures, "placed_cells", report_path))
    area = figure(figures, "cell_area_um2", report_path)
    goals = [
        ("logic_power_mw", "power_mw - macro_power_mw", "max", f"{logic * (1 - LOGIC_POWER_CUT):.4f}",
         f"Logic power in mode W at least 7% below release 1.1's {logic:.4f} mW"),
        ("placed_cells", None, "max", f"{cells - 1}", f"Fewer cells than release 1.1's {cells}"),
        ("cell_area_um2", None, "max", f"{area - STEP:.6f}", f"Less cell area than release 1.1's {area:.4f} um2"),
        ("setup_slack_func_w_SS_ns", None, "min", "0.005", "Setup in mode W at SS of at least 5 ps"),
    ]
    with open(output_path, "w") as handle:
        handle.write("# Written by flow/power_targets.py from release 1.1's sign-off of the same build\n")
        for name, value, bound, limit, comment in goals:
            handle.write(f"\n# {comment}\n[[goal]]\nfigure = \"{name}\"\n")
            if value:
                handle.write(f"value = \"{value}\"\n")
            handle.write(f"{bound} = {limit}\n")
    print(f"[power] release 1.1: logic power {logic:.4f} mW, {cells} cells, {area:.4f} um2 of cells; goals in {output_path}")


if __name__ == "__main__":
    main()
