#!/usr/bin/env python3
"""A short excerpt of one sign-off run's report, to commit beside the run records.

Reads OUT/report.json of a run (build/signoff/CONFIG) and writes its verdict, every check's
status and item count, the text of each item that failed, the slow-corner setup and fast-corner hold items of each mode, and the
run's main figures. The excerpt names this script and the report it was written from.

    signoff_excerpt.py build/signoff/itc_group excerpt.txt

Fails when the report is missing, has no verdict or lacks a check's items.
"""
import json
import sys
from pathlib import Path

FIGURES = ["period_ns", "setup_slack_ns", "hold_slack_ns", "power_mw", "synth_cells", "cell_area_um2",
           "wire_length_um", "ir_drop_pct", "timed_endpoints"]
TIMING = ("setup/", "hold/", "min_period/")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, out = Path(sys.argv[1]), Path(sys.argv[2])
    report = json.loads((folder / "report.json").read_text())
    if not report.get("verdict"):
        sys.exit(f"{folder}/report.json has no verdict")
    lines = [f"Excerpt of sign-off's report {folder}/report.json, written by scripts/signoff_excerpt.py.",
             f"signoff {report['version']}: {report['name']}, top {report['top']}, release bars "
             f"{'applied' if report.get('release') else 'not applied'}",
             f"verdict: SIGNOFF {report['verdict']}", "", "checks:"]
    for name, check in report["checks"].items():
        items = check.get("items")
        if items is None:
            sys.exit(f"check {name} has no items")
        passed = sum(1 for item in items if item["status"] == "pass")
        counted = f"{passed} of {len(items)} items passed" if items else "no item"
        lines.append(f"  {check['status'].upper():5} {name:12} {counted}")
        lines += [f"        fail {item['name']}: {item['text']}" for item in items if item["status"] not in ("pass", "n/a")]
    if report.get("not_run"):
        lines.append(f"  not run: {', '.join(report['not_run'])}")
    slack = report["checks"].get("slack", {}).get("items", [])
    picked = [item for item in slack if item["name"].startswith(TIMING)
              and (("slow" in item["name"] and not item["name"].startswith("hold/"))
                   or ("fast" in item["name"] and item["name"].startswith("hold/")))]
    if picked:
        lines += ["", "timing items (setup and minimum period at the slow corner, hold at the fast):"]
        lines += [f"  {item['status'].upper():5} {item['name']}: {item['text']}" for item in picked]
    figures = report.get("figures", {})
    lines += ["", "figures:"]
    lines += [f"  {name} = {figures[name]:.6g}" for name in FIGURES if name in figures]
    out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
