#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from the two runs' results of scripts/idle_power.tcl."""
import argparse
import json
import sys

LIMIT = 0.15


def load(path, check):
    try:
        with open(path) as handle:
            result = json.load(handle)
    except (OSError, ValueError) as error:
        fail(check, f"cannot read the result {path}: {error}")
    for key in ("design", "run", "flops", "total_w", "top_w", "slices_w", "slices"):
        if key not in result:
            fail(check, f"{path} gives no {key}")
    return result


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--check", required=True)
    args = parser.parse_args()

    full = load(args.full, args.check)
    idle = load(args.idle, args.check)
    if full["design"] != idle["design"] or full["slices"] != idle["slices"]:
        fail(args.check, f"the runs come from {full['design']} and {idle['design']}")
    if full["flops"] != idle["flops"]:
        fail(args.check, f"the runs set {full['flops']} and {idle['flops']} flops, "
                         "so one run would keep the other's activity on some")
    if full["total_w"] <= 0:
        fail(args.check, f"full-load standard-cell power is {1e3 * full['total_w']:.4f} mW")

    if full["slices"]:
        for part, name in (("top_w", "top cells"), ("slices_w", "slices")):
            share = 100 * idle[part] / full[part] if full[part] > 0 else 0
            print(f"INFO {name}: idle {1e3 * idle[part]:.4f} mW against full load "
                  f"{1e3 * full[part]:.4f} mW, {share:.1f}%")
    ratio = idle["total_w"] / full["total_w"]
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    level = "converter" if full["slices"] else "slice alone"
    print(f"{verdict} {args.check}: {level} idle {1e3 * idle['total_w']:.4f} mW against full load "
          f"{1e3 * full['total_w']:.4f} mW of standard-cell power, {100 * ratio:.1f}% against at most "
          f"{100 * LIMIT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
