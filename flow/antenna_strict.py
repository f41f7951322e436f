#!/usr/bin/env python3
"""Antenna check of a GDS with a stricter reading of the kit's antenna deck.

The kit's deck takes a net as protected at every metal level when any diffusion joins it, even
one that only a higher metal reaches; while the lower levels are etched, such a gate still has no
discharge path. This script derives a deck at run time from the installed kit (nothing of it is
kept in the project) in which a net counts as protected at a level only where a diffusion joins
it through that level or a lower one, and every net is then held to the ratio limit without a
diode. It runs the derived deck with KLayout and fails on any marker.

usage: antenna_strict.py GDS TOPCELL WORKDIR [THREADS]
Exit 0: no marker. 1: markers. 2: the check could not run (deck not as expected, KLayout failed,
report missing or unreadable).
"""
import os
import subprocess
import sys
import xml.etree.ElementTree as ET

# each edit: (text in the kit's deck, replacement, occurrences expected)
EDITS = [
    # the whole-net diode flag is dropped: every net is judged against the limit without a diode
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\"", 1),
    # the cumulative ratio at each level sees the diffusion joined up to that level ...
    ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }", 1),
    # ... and is zero where one is joined
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"", 1),
    # the deck's helper scripts stay in the kit
    ("script_dir = File.expand_path(File.dirname(__FILE__))", None, 1),
]

# rules the report must define, so that a deck that stops early is not read as clean
REQUIRED_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [
    f"Ant.{rule}_{layer}" for rule in "be"
    for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]]

TIMEOUT_S = 4 * 3600


def fail(message, code=2):
    print(f"antenna-strict: ERROR {message}")
    sys.exit(code)


def derive_deck(kit_deck, out_path):
    with open(kit_deck) as handle:
        text = handle.read()
    deck_dir = os.path.dirname(kit_deck)
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            fail(f"the kit's antenna deck has {found} of '{old}', {count} expected: it has changed")
        if new is None:
            new = f"script_dir = '{deck_dir}'"
        text = text.replace(old, new)
    with open(out_path, "w") as handle:
        handle.write(text)


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        fail(f"report {path} unreadable: {error}")
    rules = [c.findtext("name") for c in root.iter("category")]
    missing = [r for r in REQUIRED_RULES if r not in rules]
    if missing:
        fail(f"report defines no rule {', '.join(missing)}")
    counts = {}
    items = root.find("items")
    for item in (items if items is not None else []):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    return len(rules), counts


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: antenna_strict.py GDS TOPCELL WORKDIR [THREADS]")
    gds, top, work = sys.argv[1:4]
    threads = sys.argv[4] if len(sys.argv) == 5 else "4"
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no antenna deck at {kit_deck}")
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "antenna_strict.drc")
    report = os.path.join(work, "antenna_strict.lyrdb")
    log = os.path.join(work, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    derive_deck(kit_deck, deck)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"topcell={top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={threads}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S, check=False)
    except FileNotFoundError:
        fail("klayout not found")
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not end in {TIMEOUT_S} s (log {log})")
    if result.returncode != 0:
        fail(f"KLayout exited with {result.returncode} (log {log})")
    rules, counts = read_report(report)
    total = sum(counts.values())
    print(f"antenna-strict: {os.path.basename(gds)} top {top}, {rules} rules read, {total} markers")
    for rule in sorted(counts):
        print(f"antenna-strict: {rule} {counts[rule]}")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
