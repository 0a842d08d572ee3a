#!/usr/bin/env python3
"""usage: scripts/handoff_compare.py SIGNOFF_DIR LOG_DIR LEVEL:MODE:CORNER ...

Compares the port paths of each hand-off session log with sign-off's timing record of the same level,
mode and corner, endpoint by endpoint."""
import os
import sys

TOLERANCE_PS = 0.5
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class Unreadable(Exception):
    pass


def fields_of(path, kinds):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"{path} is missing or empty")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in kinds:
                yield number, fields


def slack_entry(path, number, fields):
    if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
        raise Unreadable(f"{path}:{number}: unexpected slack line {fields}")
    try:
        slack = float(fields[4]) * 1000.0
    except ValueError:
        raise Unreadable(f"{path}:{number}: slack {fields[4]} is not a number")
    return (fields[1], fields[2], fields[5]), (slack, fields[6], fields[3] == "1")


def hand_off_paths(log):
    paths = {}
    for number, fields in fields_of(log, {"slack"}):
        key, value = slack_entry(log, number, fields)
        paths[key] = value
    if not paths:
        raise Unreadable(f"{log} holds no port path")
    return paths


def signoff_paths(record):
    inputs = set()
    lines = []
    for number, fields in fields_of(record, {"port", "slack"}):
        if fields[0] == "port":
            if len(fields) < 3:
                raise Unreadable(f"{record}:{number}: unexpected port line {fields}")
            if fields[2] == "input":
                inputs.add(fields[1])
        else:
            lines.append((number, fields))
    if not inputs or not lines:
        raise Unreadable(f"{record} lists no input port or no slack")
    paths = {}
    for number, fields in lines:
        key, value = slack_entry(record, number, fields)
        if value[2] or value[1] in inputs:
            paths[key] = value
    return paths


def worst(paths, output, side):
    slacks = [slack for (path_side, _, _), (slack, _, at_port) in paths.items()
              if path_side == side and at_port == output]
    return min(slacks) if slacks else None


def figure(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    if len(sys.argv) < 4:
        print("HANDOFF CHECK FAIL: usage: handoff_compare.py SIGNOFF_DIR LOG_DIR LEVEL:MODE:CORNER ...")
        return 1
    signoff_dir, log_dir, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
    faults = []
    largest = 0.0
    print(f"{'level':9} {'mode':6} {'corner':8} {'input setup':>17} {'input hold':>17} "
          f"{'output setup':>17} {'output hold':>17} {'paths':>6} {'max diff':>9}")
    print(f"{'':25} {'hand-off/sign-off (ps)':>71}")
    for run in runs:
        try:
            level, mode, corner = run.split(":")
            record = os.path.join(signoff_dir, level, "timing", mode, CORNERS[corner], "sta.tsv")
            mine = hand_off_paths(os.path.join(log_dir, f"{level}_{mode}_{corner}.log"))
            theirs = signoff_paths(record)
        except (ValueError, KeyError, Unreadable) as error:
            print(f"HANDOFF CHECK FAIL (cannot run: {run}: {error})")
            return 2
        only_mine = sorted(set(mine) - set(theirs))
        only_theirs = sorted(set(theirs) - set(mine))
        if only_mine:
            faults.append(f"{run}: {len(only_mine)} port paths that sign-off does not time, first {only_mine[0]}")
        if only_theirs:
            faults.append(f"{run}: {len(only_theirs)} port paths of sign-off missing, first {only_theirs[0]}")
        difference = 0.0
        for key in set(mine) & set(theirs):
            apart = abs(mine[key][0] - theirs[key][0])
            if apart > difference:
                difference = apart
            if apart > TOLERANCE_PS or mine[key][1] != theirs[key][1]:
                faults.append(f"{run}: {key[2]} ({key[1]}) {mine[key][0]:+.3f} ps from {mine[key][1]}, "
                              f"sign-off {theirs[key][0]:+.3f} ps from {theirs[key][1]}")
        largest = max(largest, difference)
        cells = []
        for output in (False, True):
            for side in ("max", "min"):
                cells.append(f"{figure(worst(mine, output, side))}/{figure(worst(theirs, output, side))}")
        print(f"{level:9} {mode:6} {corner:8} {cells[0]:>17} {cells[1]:>17} {cells[2]:>17} {cells[3]:>17} "
              f"{len(mine):>6} {difference:>9.3f}")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        print(f"HANDOFF CHECK FAIL: {len(faults)} differences from sign-off over {TOLERANCE_PS} ps or in the startpoint")
        return 1
    print(f"HANDOFF CHECK PASS: {len(runs)} sessions on the hand-off alone, port slacks within {largest:.3f} ps "
          f"of sign-off (at most {TOLERANCE_PS} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
