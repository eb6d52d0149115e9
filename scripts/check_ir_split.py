#!/usr/bin/env python3
import argparse
import json
import os
import sys
import tomllib

LEVELS = ("ingress", "crossbar", "quad")
LIMITS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "signoff")


# TARGETS
# Each level's share of the supply is its own limits file's ir_drop_pct. The drops of the
# top and of one partition add up, so their sum is the quad's limit.
def share(level):
    path = os.path.join(LIMITS, f"{level}.limits.toml")
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ValueError(f"{level}: cannot read {path}: {error}") from error
    figure = limits.get("limits", {}).get("ir_drop_pct")
    if isinstance(figure, bool) or not isinstance(figure, (int, float)):
        raise ValueError(f"{level}: {path} has no ir_drop_pct limit")
    return float(figure)


def ir_drop(level, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise ValueError(f"{level}: cannot read {path}: {error}") from error
    if not isinstance(report, dict) or report.get("top") != level:
        raise ValueError(f"{level}: {path} is not a signoff report of {level}")
    if "ir" in report.get("not_run", []):
        raise ValueError(f"{level}: the ir check was not run in {path}")
    check = report.get("checks", {}).get("ir")
    figure = check.get("figures", {}).get("ir_drop_pct") if isinstance(check, dict) else None
    # Later reports give each figure as a record with its value.
    if isinstance(figure, dict):
        figure = figure.get("value")
    if isinstance(figure, bool) or not isinstance(figure, (int, float)):
        raise ValueError(f"{level}: {path} has no ir_drop_pct figure")
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each level against its share")
    for level in LEVELS:
        parser.add_argument(f"--{level}", required=True, metavar="REPORT_JSON",
                            help=f"report.json of the {level} signoff run")
    args = parser.parse_args()

    try:
        shares = {level: share(level) for level in LEVELS}
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    total_limit = shares["quad"] + max(shares["ingress"], shares["crossbar"])

    drops = {}
    errors = 0
    for level in LEVELS:
        try:
            drops[level] = ir_drop(level, getattr(args, level))
        except ValueError as error:
            print(f"FAIL {error}")
            errors += 1
    if errors:
        return 1

    print(f"{'level':<10} {'drop %':>7} {'share %':>8}  result")
    for level, limit in shares.items():
        verdict = "pass" if drops[level] <= limit else "FAIL"
        errors += verdict != "pass"
        print(f"{level:<10} {drops[level]:>7.2f} {limit:>8.2f}  {verdict}")
    total = drops["quad"] + max(drops["ingress"], drops["crossbar"])
    verdict = "pass" if total <= total_limit else "FAIL"
    errors += verdict != "pass"
    print(f"{'stacked':<10} {total:>7.2f} {total_limit:>8.2f}  {verdict}")
    print("IR split " + ("failed" if errors else "passed"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
