#!/usr/bin/env python3
"""Flow slack of the timer correlation's paths against sign-off's slack.

usage: correlation_compare.py PATHS_FILE SIGNOFF_TIMING_DIR TABLE...

The paths are those that scripts/correlation_paths.py picked from the sign-off
timing folder, and each TABLE is a timer correlation table named
<setup>-<corner>.txt. Hold paths are compared at FF and setup paths at SS, as
sign-off times them. Each set-up gets a table by path class, in ps, and one
line per check such as "flow-session hold optimism worst +0.02 ps (L1)", where
a positive figure is the amount by which the flow is more optimistic than
sign-off.
"""

import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

CHECKS = {"min": ("hold", "FF", "ff"), "max": ("setup", "SS", "ss")}
CENTI = Decimal("0.01")

failures = []


def fail(text):
    failures.append(f"FAIL correlation_compare: {text}")


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
        return None


def read_paths(path):
    paths = []
    lines = read_lines(path)
    if lines is None:
        return paths
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in CHECKS or not re.fullmatch(r"[A-Za-z]+\d+", fields[0]):
            fail(f"unparsed row in {path} line {number}: {line.strip()}")
            continue
        if any(fields[0] == known[0] for known in paths):
            fail(f"label {fields[0]} twice in {path}")
            continue
        paths.append(tuple(fields))
    if not paths and lines:
        fail(f"no paths in {path}")
    return paths


# Sign-off rows by (kind, launch, checked), slack in ps, and the rows by
# (kind, checked) for the report of a path without a row
def read_signoff(timing, corner):
    path = Path(timing) / "func" / corner / "sta.tsv"
    own, endpoint = {}, {}
    lines = read_lines(path)
    if lines is None:
        return own, endpoint
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in CHECKS:
            fail(f"unparsed slack row in {path} line {number}: {line.strip()}")
            continue
        kind, _, _, slack, end, start = fields[1:]
        if not re.fullmatch(r"-?\d+(\.\d*)?", slack):
            fail(f"unparsed slack row in {path} line {number}: {line.strip()}")
            continue
        picoseconds = Decimal(slack) * 1000
        key = (kind, start, end)
        own[key] = min(own.get(key, picoseconds), picoseconds)
        worst = endpoint.get((kind, end))
        if worst is None or picoseconds < worst[0]:
            endpoint[(kind, end)] = (picoseconds, start)
    if not own:
        fail(f"no slack rows in {path}")
    return own, endpoint


# Rows of a timer correlation table: the lines between its header and the
# first path report
def read_table(path, paths):
    match = re.fullmatch(r"(.+)-(ss|ff)\.txt", Path(path).name)
    if not match:
        fail(f"{path} is not named <setup>-ss.txt or <setup>-ff.txt")
        return None
    setup, corner = match.groups()
    lines = read_lines(path)
    if lines is None:
        return None
    if not lines or not lines[0].startswith(f"# corner {corner} "):
        fail(f"{path} does not begin with the header of corner {corner}")
        return None

    kinds = {label: kind for label, kind, _, _ in paths}
    slacks = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            break
        if line.startswith("#"):
            continue
        row = re.fullmatch(r"(\S+)\s+(max|min)\s+(-?\d+\.\d+)", line.strip())
        if not row:
            fail(f"unparsed row in {path} line {number}: {line.strip()}")
            continue
        label, kind, slack = row.groups()
        if label not in kinds:
            fail(f"{path} times {label}, which is not in the paths list")
        elif kind != kinds[label]:
            fail(f"{path} times {label} as {kind}, the paths list as {kinds[label]}")
        elif label in slacks:
            fail(f"{path} times {label} twice")
        else:
            slacks[label] = Decimal(slack)
    for label in kinds:
        if label not in slacks:
            fail(f"path {label} is missing from {path}")
    return setup, corner, slacks


def signed(value):
    return "0.00" if value == 0 else f"{value:+.2f}"


def span(values):
    low, high = min(values), max(values)
    return signed(low) if low == high else f"{signed(low)} to {signed(high)}"


def group_name(letter, labels):
    numbers = [label[len(letter):] for label in labels]
    return letter + numbers[0] + (f"-{numbers[-1]}" if len(numbers) > 1 else "")


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    paths_file, timing, tables = sys.argv[1], sys.argv[2], sys.argv[3:]

    paths = read_paths(paths_file)
    signoff = {corner: read_signoff(timing, corner) for corner in ("FF", "SS")}

    # Sign-off slack of each path, None without a row
    signoff_slack = {}
    for label, kind, start, end in paths:
        own, _ = signoff[CHECKS[kind][1]]
        signoff_slack[label] = own.get((kind, start, end))

    # Sign-off keeps each endpoint's worst path only, so the SRAM read path
    # timed for hold (R2 beside R1) has a row only if it is also the worst
    # there. A path without a row is accepted only when the list holds the
    # same path under the other check and that one has a row.
    for label, kind, start, end in paths:
        if signoff_slack[label] is not None or not signoff[CHECKS[kind][1]][0]:
            continue
        partners = [other for other, other_kind, other_start, other_end in paths
                    if other_kind != kind and (other_start, other_end) == (start, end)
                    and signoff_slack[other] is not None]
        if not partners:
            fail(f"{label} ({kind} from {start} to {end}) has no sign-off row")

    setups = {}
    for table in tables:
        result = read_table(table, paths)
        if result is None:
            continue
        setup, corner, slacks = result
        if corner in setups.setdefault(setup, {}):
            fail(f"set-up {setup} at {corner} is given twice")
        setups[setup][corner] = (table, slacks)

    if failures:
        print("\n".join(failures))
        sys.exit(1)

    print(f"Flow less sign-off in ps, paths of {paths_file}, sign-off {timing}")
    for setup, corners in setups.items():
        print()
        print(f"{setup}: " + ", ".join(f"{CHECKS[kind][0]} from {Path(corners[CHECKS[kind][2]][0]).name}"
                                       for kind in ("min", "max") if CHECKS[kind][2] in corners))
        print(f"{'Path':<7}{'Check':<11}{'Sign-off':>10}{'Flow':>10}   Flow less sign-off")

        # Classes in list order
        classes = {}
        missing = []
        worst = {}
        for label, kind, start, end in paths:
            check, _, corner = CHECKS[kind]
            if corner not in corners:
                continue
            flow = corners[corner][1][label]
            reference = signoff_slack[label]
            if reference is None:
                missing.append((label, kind, start, end, flow))
                continue
            # Sign-off is rounded to the tables' 0.01 ps first, so that the
            # printed columns subtract to the printed difference.
            reference = reference.quantize(CENTI, rounding=ROUND_HALF_UP)
            difference = flow - reference
            letter = re.match(r"[A-Za-z]+", label).group()
            classes.setdefault((letter, kind), []).append((label, reference, flow, difference))
            if kind not in worst or difference > worst[kind][0]:
                worst[kind] = (difference, label)

        for (letter, kind), rows in classes.items():
            check, corner, _ = CHECKS[kind]
            name = group_name(letter, [row[0] for row in rows])
            _, reference, flow, _ = rows[0]
            print(f"{name:<7}{check + ', ' + corner:<11}{reference:>10.2f}{flow:>10.2f}   "
                  f"{span([row[3] for row in rows])}")
        for label, kind, start, end, flow in missing:
            check, corner, _ = CHECKS[kind]
            text = f"{label:<7}{check + ', ' + corner:<11}{'none':>10}{flow:>10.2f}   no sign-off row of its own"
            other = signoff[corner][1].get((kind, end))
            if other:
                text += f" (sign-off's worst {check} there: {other[0]:.2f} from {other[1]})"
            print(text)

        for kind in ("min", "max"):
            check, _, corner = CHECKS[kind]
            if kind in worst:
                difference, label = worst[kind]
                print(f"{setup} {check} optimism worst {signed(difference)} ps ({label})")
            elif corner not in corners:
                print(f"{setup} {check} optimism not compared (no {corner} table)")
            else:
                print(f"{setup} {check} optimism not compared (no {check} path with a sign-off row)")


if __name__ == "__main__":
    main()
