#!/usr/bin/env python3
"""Excerpt of the layout rule checks of both levels from the sign-off runs' report.json.

Usage: layout_checks_excerpt.py SIGNOFF_FOLDER COMMIT > signoff/reports/layout_checks.txt
SIGNOFF_FOLDER holds s4rx_port/report.json and s4rx/report.json of one release run.
"""
import json
import sys

GROUPS = ["routing", "drc", "antenna", "lvs"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, commit = sys.argv[1:]
    print(f"# Layout rule checks of both levels in the release run of commit {commit}: the router's check "
          f"(routing), KLayout's deck (drc), antenna and LVS, excerpted from the sign-off runs' report.json "
          f"by scripts/layout_checks_excerpt.py")
    for name in ["s4rx_port", "s4rx"]:
        with open(f"{folder}/{name}/report.json") as handle:
            checks = json.load(handle)["checks"]
        print()
        print(f"== {name}")
        for group in GROUPS:
            if group not in checks:
                sys.exit(f"{name}: no check {group} in the report")
            check = checks[group]
            print(f"{check['status'].upper():5s} {group}")
            for item in check["items"]:
                print(f"        {item['status']} {item['name']}: {item['text']}")
            for note in check["notes"]:
                print(f"        note: {note}")


if __name__ == "__main__":
    main()
