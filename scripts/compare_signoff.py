"""Print a reStructuredText table of sign-off figures from several runs.

Usage: compare_signoff.py LABEL=REPORT_JSON [LABEL=REPORT_JSON ...]

Each REPORT_JSON is the report.json that `signoff run` writes in its --out
folder. A figure that a report lacks is printed as "not in report", never as a
zero. The run records paste the output under a note that names this script.
"""

import json
import sys

# (label, figure, scale, unit, format)
FIGURES = [
    ("Verdict", "verdict", None, "", "{}"),
    ("Setup, SS, func_w", "setup_slack_func_w_SS_ns", 1000.0, "ps", "{:+.1f}"),
    ("Setup, SS, func_n", "setup_slack_func_n_SS_ns", 1000.0, "ps", "{:+.1f}"),
    ("Setup, SS, shift", "setup_slack_shift_SS_ns", 1000.0, "ps", "{:+.1f}"),
    ("Hold, FF, func_w", "hold_slack_func_w_FF_ns", 1000.0, "ps", "{:+.1f}"),
    ("Hold, FF, func_n", "hold_slack_func_n_FF_ns", 1000.0, "ps", "{:+.1f}"),
    ("Hold, FF, shift", "hold_slack_shift_FF_ns", 1000.0, "ps", "{:+.1f}"),
    ("Placed cells", "placed_cells", 1.0, "", "{:,.0f}"),
    ("Cell area", "cell_area_um2", 1.0, "um2", "{:,.1f}"),
    ("Utilization", "utilisation_pct", 1.0, "%", "{:.2f}"),
    ("Registers", "registers", 1.0, "", "{:,.0f}"),
    ("Clock insertion, SS, func_w", "clock_arrival_clk_core_func_w_SS_ns", 1000.0, "ps", "{:.1f}"),
    ("Clock slew, TT", "clock_slew_ps", 1.0, "ps", "{:.1f}"),
    ("Power, func_w", "power_mw", 1.0, "mW", "{:.1f}"),
    ("IR drop", "ir_drop_pct", 1.0, "%", "{:.2f}"),
    ("Vias", "vias", 1.0, "", "{:,.0f}"),
    ("Router violations", "router_violations", 1.0, "", "{:.0f}"),
    ("DRC violations", "drc_violations", 1.0, "", "{:.0f}"),
]


def value(report, figure, scale, unit, fmt):
    if figure == "verdict":
        verdict = report.get("verdict")
        return "not in report" if verdict is None else str(verdict)
    figures = report.get("figures", {})
    if figure not in figures:
        return "not in report"
    text = fmt.format(float(figures[figure]) * scale)
    return f"{text} {unit}".strip()


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    columns = []
    for argument in sys.argv[1:]:
        if "=" not in argument:
            sys.exit(f"compare_signoff: expected LABEL=REPORT_JSON, got {argument}")
        label, path = argument.split("=", 1)
        with open(path) as handle:
            columns.append((label, json.load(handle)))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    for label, _ in columns:
        print(f"     - {label}")
    for name, figure, scale, unit, fmt in FIGURES:
        print(f"   * - {name}")
        for _, report in columns:
            print(f"     - {value(report, figure, scale, unit, fmt)}")


if __name__ == "__main__":
    main()
