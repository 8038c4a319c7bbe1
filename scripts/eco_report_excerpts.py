"""Excerpts of the ECO sign-off report and of the ECO stage's records, for the run record."""

import json
import sys

build = sys.argv[1] if len(sys.argv) > 1 else "build"
report = json.load(open(f"{build}/signoff/rmsc-eco/report.json"))
print("# Excerpts of the sign-off of signoff/rmsc-eco.toml and of the ECO stage's records,")
print("# written by scripts/eco_report_excerpts.py from signoff/rmsc-eco/report.json,")
print("# rmsc-eco/eco_spares.txt and rmsc-eco/eco_masks.txt in the build folder")
print()
for check in ["frozen", "equiv", "crossings", "goals"]:
    entry = report["checks"][check]
    print(f"{check}: {entry['status']}")
    for item in entry["items"]:
        print(f"  {item['status']:5s} {item['name']}: {item.get('text', '')}")
    for name, value in entry.get("figures", {}).items():
        print(f"  figure {name} = {value['value']}")
    print()
print("verdict:", report["verdict"])
print()

print("ECO stage, rmsc-eco/eco_spares.txt")
for line in open(f"{build}/rmsc-eco/eco_spares.txt"):
    if not line.startswith("#"):
        print("  " + line.rstrip())
print()

print("Wires and vias that differ from release 1.2's DEF, rmsc-eco/eco_masks.txt")
for line in open(f"{build}/rmsc-eco/eco_masks.txt"):
    print("  " + line.rstrip())
