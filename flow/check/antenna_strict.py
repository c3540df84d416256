#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py  Antenna rules on a GDS without the deck's diode credit
# ============================================================================
# The sign-off command does not see antennas on nets that cross a hardened
# partition's edge: the partition's abstract has no antenna values, and the
# kit's antenna deck passes most such nets, since it counts a driver that only
# a higher metal joins as a protection diode. This check runs a copy of the
# kit's deck, made at run time in the report folder, in which a net earns no
# diode credit from the flag, and a net with a diode of over 0.16 um2 is left
# out of the ratios instead. Every marker fails.
#
#   antenna_strict.py --gds GDS --top CELL --out FOLDER [--timeout S]
#
# A missing deck, GDS or report, a deck edit that finds nothing to change, an
# unread report or a time-out fails.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

EDITS = [
    # no diode credit from the flag
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # each ratio sees the net's diodes
    (r"\{ var =>", '{ "d" => diode, var =>'),
    # a net with a diode counts no metal
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(text):
    print("FAIL %s" % text)
    print("RESULT FAIL antenna_strict")
    sys.exit(1)


def make_deck(kit_deck, path):
    with open(kit_deck) as source:
        text = source.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            fail("the kit's antenna deck has no '%s' to edit" % pattern)
    deck_dir = os.path.dirname(kit_deck)
    text, count = re.subn(r"(?m)^( *)script_dir = .*$", r"\1script_dir = '%s'" % deck_dir, text)
    if count == 0:
        fail("the kit's antenna deck sets no script_dir")
    with open(path, "w") as target:
        target.write(text)


def read_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("report %s not read: %s" % (report, error))
    if root.tag != "report-database":
        fail("report %s is no marker database" % report)
    counts = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "?").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=10800)
    args = parser.parse_args()

    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail("no antenna deck at %s" % kit_deck)
    if not os.path.isfile(args.gds):
        fail("no GDS at %s" % args.gds)
    os.makedirs(args.out, exist_ok=True)
    # klayout reads paths from the deck's folder
    args.gds, args.out = os.path.abspath(args.gds), os.path.abspath(args.out)
    deck = os.path.join(args.out, "strict.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    make_deck(kit_deck, deck)

    command = ["klayout", "-b", "-r", deck, "-rd", "input=%s" % args.gds,
               "-rd", "topcell=%s" % args.top, "-rd", "report=%s" % report]
    print("klayout, strict antenna deck on %s (%s)" % (args.gds, args.top))
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("klayout did not end within %d s, see %s" % (args.timeout, log))
    if result.returncode != 0:
        fail("klayout ended with status %d, see %s" % (result.returncode, log))
    if not os.path.isfile(report):
        fail("klayout wrote no report, see %s" % log)

    counts = read_markers(report)
    print("markers by rule (%s)" % report)
    for category in sorted(counts):
        print("  %-24s %6d" % (category, counts[category]))
    total = sum(counts.values())
    print("  %-24s %6d" % ("all", total))
    if total:
        fail("%d antenna markers" % total)
    print("RESULT PASS antenna_strict")
    return 0


if __name__ == "__main__":
    sys.exit(main())
