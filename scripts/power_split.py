#!/usr/bin/env python3
"""Workload power of one sign-off run, split into the standard cells and the macros by master, from
the run's report and its per-instance power table. Macro figures are the macros' own Liberty power;
the fixed macro power of the statement of work comes on top in the run's macro total."""

import argparse
import csv
import json
import os
import sys
from collections import defaultdict

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")


def figure(figures, name):
    if name not in figures:
        sys.exit(f"power_split: no figure {name} in the report")
    return figures[name]["value"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="+", help="sign-off output folders (build/signoff/bru-base ...)")
    args = parser.parse_args()

    print(f"{'part':44s}" + "".join(f"{os.path.basename(run.rstrip('/')):>14s}" for run in args.run))
    columns = []
    for run in args.run:
        with open(os.path.join(run, "report.json")) as report:
            checks = json.load(report)["checks"]
        if "figures" not in checks.get("power", {}):
            sys.exit(f"power_split: {run} has no power check")
        figures = checks["power"]["figures"]

        liberty = defaultdict(float)
        gates = 0.0
        with open(os.path.join(run, "power", "instances.tsv")) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                total = float(row["total_w"]) * 1e3
                if row["cell"] in MACROS:
                    liberty[row["cell"]] += total
                elif "clock_gate.u_cell" in row["instance"] or row["instance"].startswith("macro_clock"):
                    gates += total
        total = figure(figures, "power_mw")
        macros = figure(figures, "macro_power_mw")
        column = {
            "total": total,
            "standard cells": total - macros,
            "  clock network": figure(figures, "clock_power_mw"),
            "  of it, macro clock gates or buffers": gates,
            "macros": macros,
            "  Liberty tables, all": sum(liberty.values()),
        }
        for master in MACROS:
            column[f"  Liberty tables, {master}"] = liberty[master]
        column["  fixed macro power"] = macros - sum(liberty.values())
        column["leakage, cells and macros"] = figure(figures, "leakage_power_mw")
        columns.append(column)

    for part in columns[0]:
        print(f"{part + ' (mW)':44s}" + "".join(f"{column[part]:14.1f}" for column in columns))


if __name__ == "__main__":
    main()
