#!/usr/bin/env python3
"""Markdown table of every sign-off check of both levels, from their reports.

    python3 scripts/signoff_summary.py TILE_REPORT TOP_REPORT

Each cell gives the check's status, how many of its items passed and the
figures listed below for it. A report that is missing or lacks a check
prints as such, and the script then exits with status 1.
"""
import json
import sys

# figures shown with each check: (key, label, scale, unit[, decimals])
FIGURES = {
    "bench": [("bench_cycles_per_block", "", 1, " cycles a block")],
    "coverage": [("lines_percent", "lines ", 1, "%"), ("branches_percent", "branches ", 1, "%")],
    "mutants": [("mutants_percent", "", 1, "%"), ("control_mutants_percent", "control ", 1, "%")],
    "size": [("synth_cells", "", 1, " cells after synthesis")],
    "crossings": [("crossings", "", 1, " crossings")],
    "placement": [("placed_cells", "", 1, " cells"), ("utilisation_pct", "", 1, "%")],
    "routing": [("router_violations", "", 1, " router violations")],
    "power": [("power_mw", "", 1, " mW")],
    "ir": [("ir_drop_pct", "", 1, "%", 3)],
    "drc": [("drc_violations", "", 1, " violations")],
    "slack": [("setup_slack_func_SS_ns", "setup SS ", 1000, " ps"), ("hold_slack_func_SS_ns", "hold SS ", 1000, " ps"),
              ("hold_slack_func_TT_ns", "TT ", 1000, " ps"), ("hold_slack_func_FF_ns", "FF ", 1000, " ps")],
    "clocks": [("clock_skew_ns", "skew ", 1000, " ps"), ("port_skew_ns", "port skew ", 1000, " ps"),
               ("clock_slew_ps", "slew ", 1, " ps")],
    "constrained": [("timed_endpoints", "", 1, " endpoints")],
    "exceptions": [("exceptions", "", 1, " exceptions"), ("excepted_endpoints", "", 1, " endpoints covered")],
}


def number(value, decimals=None):
    if decimals is not None:
        return f"{value:.{decimals}f}"
    if isinstance(value, float) and not value.is_integer():
        return f"{value:.1f}" if abs(value) >= 10 else f"{value:.3g}" if abs(value) < 1 else f"{value:.2f}"
    return f"{int(value):,}"


def cell(check):
    status = check["status"].upper()
    items = check.get("items", [])
    text = status
    if items:
        passed = sum(1 for item in items if item["status"] == "pass")
        text += f", {passed} of {len(items)}"
    return text


def main(paths):
    reports = []
    for path in paths:
        try:
            with open(path) as stream:
                reports.append(json.load(stream))
        except (OSError, ValueError) as error:
            print(f"signoff_summary: {path}: {error}", file=sys.stderr)
            return 1
    names = []
    for report in reports:
        for name in report["checks"]:
            if name not in names:
                names.append(name)
    header = "| check | " + " | ".join(report["name"] for report in reports) + " |"
    print(header)
    print("|---" * (len(reports) + 1) + "|")
    missing = 0
    for name in names:
        row = [name]
        for report in reports:
            check = report["checks"].get(name)
            if check is None:
                row.append("not in the report")
                missing += 1
                continue
            text = cell(check)
            shown = []
            for key, label, scale, unit, *decimals in FIGURES.get(name, []):
                figure = check.get("figures", {}).get(key)
                if figure is not None:
                    shown.append(f"{label}{number(figure['value'] * scale, *decimals)}{unit}")
            if shown:
                text += ": " + ", ".join(shown)
            row.append(text)
        print("| " + " | ".join(row) + " |")
    print()
    print(" ".join(f"{report['name']}: SIGNOFF {report['verdict']} (signoff {report['version']})" for report in reports))
    return 1 if missing else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
