#!/usr/bin/env python3
"""Expect one item of a sign-off report to have a given status."""
import json
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: expect_item.py REPORT CHECK ITEM STATUS")
    report, check, item_name, status = sys.argv[1:]
    try:
        items = json.load(open(report))["checks"][check]["items"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"expect_item: cannot read check {check} from {report}: {error}")

    # Print every item of the check
    found = None
    for item in items:
        print(f"{check}: {item.get('name')} {item.get('status')}, {item.get('text', '')}")
        if item.get("name") == item_name:
            found = item

    if found is None:
        sys.exit(f"expect_item: FAIL, {check} has no item {item_name}")
    if found.get("status") != status:
        sys.exit(f"expect_item: FAIL, {check}:{item_name} is {found.get('status')}, not {status}")
    print(f"expect_item: PASS, {check}:{item_name} is {status}")


main()
