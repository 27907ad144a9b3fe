#!/usr/bin/env python3
"""Power of the 900 MHz grade against the 800 MHz grade of the same database.

Each pair of whole sign-off runs (the tile's and the unit's) measures power
from its bench's activity at its own clock. With the same workload and the
same database, the dynamic part scales with the clock, 1.25 / 1.111 = 1.125,
and leakage and the macros' fixed power do not, so the ratio of the two
figures lies a little below 1.125. A ratio near 1 means the 900 MHz run took
its activity at 800 MHz. The check also requires both runs to have read the
same layout, by the figures that sign-off records for it.
"""

import argparse
import json
import pathlib
import sys

CLOCK_RATIO = 1.25 / 1.111
SAME_LAYOUT = ["die_area_um2", "cell_area_um2", "placed_cells"]


def figures(run):
    report = pathlib.Path(run) / "report.json"
    if not report.exists():
        raise SystemExit(f"FAIL {report} is missing")
    data = json.loads(report.read_text())
    found = data.get("figures")
    if not isinstance(found, dict):
        raise SystemExit(f"FAIL {report} has no figures")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("NAME", "RUN_800", "RUN_900"))
    parser.add_argument("--low", type=float, default=1.09, help="least ratio accepted")
    parser.add_argument("--high", type=float, default=1.13, help="largest ratio accepted")
    parser.add_argument("--fixed-mw", nargs=2, action="append", default=[], metavar=("NAME", "MW"),
                        help="power that does not follow the clock, such as the macros' configured figure")
    args = parser.parse_args()
    fixed = {name: float(mw) for name, mw in args.fixed_mw}
    failed = 0
    print(f"{'level':<10} {'800 MHz mW':>11} {'900 MHz mW':>11} {'ratio':>7} {'clocked ratio':>14}")
    for name, run_800, run_900 in args.pair:
        low, high = figures(run_800), figures(run_900)
        for key in ("power_mw",):
            if key not in low or key not in high:
                print(f"FAIL {name}: power_mw missing in one run")
                failed += 1
                break
        else:
            for key in SAME_LAYOUT:
                if key in low and key in high and low[key] != high[key]:
                    print(f"FAIL {name}: {key} differs, {low[key]} against {high[key]}: not the same database")
                    failed += 1
            ratio = high["power_mw"] / low["power_mw"]
            part = fixed.get(name, 0.0)
            clocked = (high["power_mw"] - part) / (low["power_mw"] - part)
            verdict = "ok" if args.low <= clocked <= args.high else "FAIL"
            print(f"{name:<10} {low['power_mw']:11.3f} {high['power_mw']:11.3f} {ratio:7.3f} {clocked:14.3f}  {verdict}")
            if verdict != "ok":
                failed += 1
    if failed:
        print(f"FAIL {failed} of the grade power pairs, against {args.low} to {args.high} (clock ratio {CLOCK_RATIO:.3f})")
        sys.exit(1)
    print(f"PASS every 900 MHz power figure is {args.low} to {args.high} times its 800 MHz figure, fixed power aside")


if __name__ == "__main__":
    main()
