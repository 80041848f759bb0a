# ECO targets from release 1.0's sign-off
"""Write the ECO's setup target in mode W: above the slack that release 1.0's
sign-off measured on the database that the ECO starts from.

Usage: eco_targets.py RELEASE_REPORT_JSON OUTPUT_TOML
"""

import json
import sys

FIGURE = "setup_slack_func_w_SS_ns"
STEP_NS = 0.0001


def main():
    report_path, output_path = sys.argv[1], sys.argv[2]
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict) or FIGURE not in figures:
        sys.exit(f"eco_targets: {report_path} has no figure {FIGURE}")
    start = float(figures[FIGURE])
    with open(output_path, "w") as handle:
        handle.write("# Written by flow/eco_targets.py from release 1.0's sign-off of the same build\n\n")
        handle.write("# Setup in mode W at SS above that of the database the ECO starts from\n")
        handle.write("[[goal]]\n")
        handle.write(f'figure = "{FIGURE}"\n')
        handle.write(f"min = {start + STEP_NS:.6f}\n")
    print(f"[eco] release 1.0 {FIGURE} = {start:.6f} ns; the ECO must exceed it ({output_path})")


if __name__ == "__main__":
    main()
