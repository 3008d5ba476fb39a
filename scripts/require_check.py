#!/usr/bin/env python3
"""Require one check of a sign-off report to have passed."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: require_check.py REPORT_JSON CHECK")
    report_path, check = sys.argv[1], sys.argv[2]
    with open(report_path) as report_file:
        report = json.load(report_file)
    entry = report.get("checks", {}).get(check)
    if entry is None:
        sys.exit(f"require_check: {report_path} has no check {check}")
    for item in entry.get("items", []):
        print(f"require_check: {check} {item.get('name')}: {item.get('status')}: {item.get('text', '')}")
    if entry.get("status") != "pass":
        sys.exit(f"require_check: {check} is {entry.get('status')}, not pass")
    print(f"require_check: {check} passed")


if __name__ == "__main__":
    main()
