#!/usr/bin/env python3
"""Prints a sign-off run's verdict lines and main figures from its report.json, in the
form that the sign-off command prints them, for the excerpts kept under runs/.
usage: signoff_excerpt.py REPORT_JSON [REPORT_JSON ...]
Stops with an error if a report is missing, empty or lacks its verdict or checks."""
import json
import sys

FIGURES = ["setup_slack_ns", "hold_slack_ns", "power_mw", "period_ns", "max_delays_ns",
           "rows_per_kcycle_at_64_tags", "synth_cells", "timed_endpoints"]


def excerpt(path):
    with open(path) as f:
        report = json.load(f)
    for key in ("name", "verdict", "checks", "figures"):
        if key not in report:
            sys.exit(f"{path}: no '{key}' in the report")
    lines = [f"== {report['name']} ({report.get('version', '?')}, release={report.get('release')})"]
    for name, check in report["checks"].items():
        status = check["status"]
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        if status == "pass":
            lines.append(f"PASS  {name:<12} {passed} of {len(items)} items passed, {round(check.get('seconds', 0))} s")
        elif status == "n/a":
            lines.append(f"N/A   {name:<12} {'; '.join(check.get('notes', []))}")
        else:
            lines.append(f"{status.upper():<5} {name:<12} {passed} of {len(items)} items passed")
            lines += [f"      {item['name']}: {item.get('text', '')}" for item in items if item["status"] != "pass"]
    figures = report["figures"]
    lines.append("figures: " + " ".join(f"{key}={figures[key]:.6g}" for key in FIGURES if key in figures))
    lines.append(f"verdict: {report['verdict']}")
    return lines


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    out = []
    for path in sys.argv[1:]:
        out += excerpt(path) + [""]
    print("\n".join(out).rstrip())
