#!/usr/bin/env python3
# ============================================================================
# ir_drop.py  Static IR drop of both levels added per rail
# ============================================================================

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
LEVELS = ("rtx_partition", "rtx_top")

# The sign-off item text, e.g. "0.06725 % (at most 1.5), 0.807 mV at wire37706 (4105.88, 2127.69)"
# (signoff 1.6d; the limit's own "%" is taken too, as earlier cases wrote it)
ITEM = re.compile(r"^(?P<share>[0-9.eE+-]+) % \(at most [0-9.eE+-]+(?: %)?\), "
                  r"(?P<millivolts>[0-9.eE+-]+) mV at (?P<where>.+)$")


def level_drops(path, level, findings):
    """The worst drop of each rail in one sign-off report, as (share, mV, place)."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        findings.append(f"{level}: cannot read {path}: {error}")
        return {}
    if report.get("name") != level:
        findings.append(f"{level}: {path} is the report of {report.get('name')!r}")
        return {}
    check = report.get("checks", {}).get("ir")
    if not check:
        findings.append(f"{level}: {path} has no ir check")
        return {}

    drops = {}
    for item in check.get("items", []):
        name, text = item.get("name", ""), item.get("text", "")
        if not name.startswith("drop/"):
            findings.append(f"{level}: ir item {name} ({item.get('status')}): {text}")
            continue
        rail = name[len("drop/"):]
        match = ITEM.match(text)
        if item.get("status") == "error" or not match:
            findings.append(f"{level}: {name} not measured: {text}")
            continue
        drops[rail] = (float(match["share"]), float(match["millivolts"]), match["where"])
    for rail in RAILS:
        if rail not in drops:
            findings.append(f"{level}: no figure for {rail} in {path}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="sign-off report.json of rtx_partition")
    parser.add_argument("--top", required=True, help="sign-off report.json of rtx_top")
    parser.add_argument("--report", required=True, help="table written here")
    arguments = parser.parse_args()

    findings = []
    drops = {
        "rtx_partition": level_drops(arguments.partition, "rtx_partition", findings),
        "rtx_top": level_drops(arguments.top, "rtx_top", findings),
    }

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    # Both levels are analysed at the same supply, so their shares add.
    lines = [f"Static IR drop, partition and top added (limit {LIMIT_PCT:.1f}% per rail)",
             f"{'Rail':<6} {'rtx_partition':>22} {'rtx_top':>22} {'Sum':>8}"]
    for rail in RAILS:
        cells = []
        shares = []
        for level in LEVELS:
            if rail in drops[level]:
                share, millivolts, _ = drops[level][rail]
                shares.append(share)
                cells.append(f"{share:.3f}% {millivolts:7.2f} mV")
            else:
                cells.append("missing")
        total = f"{sum(shares):.3f}%" if len(shares) == len(LEVELS) else "-"
        lines.append(f"{rail:<6} {cells[0]:>22} {cells[1]:>22} {total:>8}")
        if len(shares) == len(LEVELS) and sum(shares) > LIMIT_PCT:
            findings.append(f"{rail}: {sum(shares):.3f}% above {LIMIT_PCT:.1f}%")
    for level in LEVELS:
        for rail, (_, _, where) in sorted(drops[level].items()):
            lines.append(f"worst {level} {rail}: {where}")

    # Supply of each figure, from its drop in mV and as a share. The item text
    # rounds the drop to three digits, hence the 2% tolerance.
    supplies = {f"{level} {rail}": millivolts / share / 10.0
                for level in LEVELS for rail, (share, millivolts, _) in drops[level].items() if share >= 0.05}
    if supplies:
        lines.append("supply: " + ", ".join(f"{name} {volts:.3f} V" for name, volts in supplies.items()))
        if max(supplies.values()) > 1.02 * min(supplies.values()):
            findings.append("the levels' figures are shares of different supplies")
    lines.append("")
    lines += [f"FAIL {finding}" for finding in findings]
    lines.append(f"RESULT FAIL ir, {len(findings)} failure{'s' if len(findings) != 1 else ''}" if findings else "RESULT PASS ir")

    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
