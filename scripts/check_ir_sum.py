#!/usr/bin/env python3
import json
import sys


def stop(message):
    print(f"IR SUM FAIL (cannot run: {message})")
    sys.exit(2)


def drop(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        stop(f"cannot read {path}: {error}")
    if report.get("top") != level:
        stop(f"{path} is the report of {report.get('top')}, not {level}")
    if "ir" not in report.get("checks", {}):
        stop(f"{path} has no ir check")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        stop(f"{path} gives no ir_drop_pct")
    print(f"{level}: {value:.3f} % ({report['checks']['ir'].get('status')} at its own level), from {path}")
    return value


if len(sys.argv) != 4:
    stop("usage: check_ir_sum.py TOP_REPORT PARTITION_REPORT LIMIT_PCT")
limit = float(sys.argv[3])

# the partition's drop from its own pins comes on top of the top's drop to those pins
total = drop(sys.argv[1], "tsa_top") + drop(sys.argv[2], "tsa_band")
if total > limit:
    print(f"IR SUM FAIL ({total:.3f} % static drop from the bumps to the partition cells, at most {limit:g} %)")
    sys.exit(1)
print(f"IR SUM PASS ({total:.3f} % static drop from the bumps to the partition cells, at most {limit:g} %)")
