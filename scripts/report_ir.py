#!/usr/bin/env python3
# ----------------------------------------------------------------------
# report_ir.py
# Static IR drop per rail from the sign-off report
# ----------------------------------------------------------------------

import json
import re
import sys

NAME = "report_ir"
LIMIT_PCT = 2.0
DEFAULT_REPORT = "build/signoff/replay_egress/report.json"

# Item text as the ir check writes it, such as
# "1.234 % (at most 2), 13.5 mV at u_x.u_y (101.2, 55.0)"
ITEM_TEXT = re.compile(r"^\s*([-+0-9.eE]+)\s*%\s*\(at most [^)]*\)(?:,\s*([-+0-9.eE]+)\s*mV at (\S+))?")


def cannot_measure(message):
    print(f"{NAME}: ERROR cannot measure: {message}")
    sys.exit(2)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_REPORT
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        cannot_measure(f"{path} cannot be read ({error})")
    print(f"{NAME}: {path}, verdict {report.get('verdict')}")

    check = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []):
        cannot_measure("the ir check was not run")
    if not isinstance(check, dict):
        cannot_measure("the report has no ir check")
    if check.get("status") not in ("pass", "fail", "open"):
        reasons = "; ".join(item.get("text", "") for item in check.get("items", [])) or "; ".join(check.get("notes", []))
        cannot_measure(f"the ir check ended as {check.get('status')} ({reasons})")

    # Drop of each rail
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = ITEM_TEXT.match(item.get("text", ""))
        if not found:
            cannot_measure(f"the item {name} cannot be parsed: {item.get('text')!r}")
        rails[name[len("drop/"):]] = (float(found.group(1)), found.group(2), found.group(3))
    if not rails:
        cannot_measure("the ir check gives no drop for any supply net")

    figure = check.get("figures", {}).get("ir_drop_pct", {})
    worst = figure.get("value") if isinstance(figure, dict) else None
    if not isinstance(worst, (int, float)):
        cannot_measure("the ir check has no ir_drop_pct figure")
    if abs(worst - max(drop for drop, _, _ in rails.values())) > 1e-3 * max(1.0, worst):
        cannot_measure(f"ir_drop_pct {worst} is not the worst rail's drop")

    failures = 0
    for rail, (drop, millivolts, where) in sorted(rails.items()):
        status = "PASS" if drop <= LIMIT_PCT else "FAIL"
        failures += status == "FAIL"
        detail = f"({millivolts} mV at {where})" if millivolts else ""
        print(f"{'ir_drop_' + rail:<28} {drop:10.2f} %    limit {LIMIT_PCT:8.2f} %    {status} {detail}")

    if failures:
        print(f"{NAME}: FAIL ({failures} of {len(rails)} rails over {LIMIT_PCT} %)")
        sys.exit(1)
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
