#!/usr/bin/env python3
# One line for each proof of a chain, from eqcheck's reports: verdict, wall time, registers, what was assumed.
# Usage: chain_summary.py FOLDER...  (exit 1 unless every proof ended EQUIVALENT with exit 0)
import json
import os
import sys

failed = False
for folder in sys.argv[1:]:
    name = os.path.basename(os.path.normpath(folder))
    try:
        report = json.load(open(os.path.join(folder, "eqcheck_report.json")))
        verdict = report["verdict"]
        code = report["exit_code"]
        wall = report["resources"]["wall_s"]
        paired = report.get("registers", {}).get("paired")
        assumed = "; ".join(report.get("assumes", []))
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"{name:<16} no report read: {error}")
        failed = True
        continue
    registers = f"{paired} paired" if paired else "free"
    print(f"{name:<16} {verdict} (exit {code})  {wall:7.1f} s  registers {registers}  assuming: {assumed}")
    failed |= verdict != "EQUIVALENT" or code != 0
sys.exit(1 if failed else 0)
