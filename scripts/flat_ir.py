#!/usr/bin/env python3
# ============================================================================
# flat_ir.py : flat drop of top and partition at 1.25 x peak
# ============================================================================
# The top's drop runs from the bumps to the partitions' M6 pins, and the
# partition's from the top's M7 crossings to its cells. Every partition meets
# the same crossings, so one partition run serves all eight. Both figures are
# those of the sign-off command at 1.0 times peak power.

import argparse
import json
import sys
from pathlib import Path

SCALE = 1.25
LIMIT_PCT = 3.0


def sign_off_figure(name, path):
    """ir_drop_pct of a sign-off report; exits with FAIL where there is none."""
    if not path.exists():
        fail(f"{name}: {path} missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{name}: {path} unreadable ({error})")
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        state = "ir not run" if "ir" in report.get("not_run", []) else "no ir_drop_pct"
        fail(f"{name}: {path}: {state}")
    print(f"{name:<10} {float(value):7.3f}%  {path}")
    return float(value)


def fail(reason):
    print(f"flat-ir FAIL {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-report", type=Path, default=Path("build/signoff/juneau_lstm/report.json"))
    parser.add_argument("--partition-report", type=Path, default=Path("build/signoff/lstm_partition/report.json"))
    args = parser.parse_args()

    top = sign_off_figure("top", args.top_report)
    partition = sign_off_figure("partition", args.partition_report)
    peak = top + partition
    flat = SCALE * peak
    verdict = "PASS" if flat <= LIMIT_PCT else "FAIL"
    print(f"flat-ir {verdict} {flat:.3f}% at {SCALE} x peak (limit {LIMIT_PCT}%): "
          f"top {top:.3f}% + partition {partition:.3f}% = {peak:.3f}% at 1.0 x peak")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
