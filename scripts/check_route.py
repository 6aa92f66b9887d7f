# ------------------------------------------------------------
# check_route.py
# Routed stage figures against the open items
# ------------------------------------------------------------

import argparse
import re
import sys

# Each figure of the routing stage's summary, the bound it must meet, and the
# open-item key that may excuse a miss
FIGURES = [
    ("route_violations", "violations", lambda value: value == 0, "0"),
    ("wns_ps", "setup", lambda value: value >= 0.0, ">= 0 ps"),
    ("hold_wns_ps", "hold", lambda value: value >= 0.0, ">= 0 ps"),
    ("shift_wns_ps", "shift_setup", lambda value: value >= 0.0, ">= 0 ps"),
    ("shift_hold_wns_ps", "shift_hold", lambda value: value >= 0.0, ">= 0 ps"),
]


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for line in summary:
            words = line.split()
            if not words:
                continue
            if len(words) < 2:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            figures[words[0]] = words[1]
    return figures


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("summary")
    parser.add_argument("pending")
    parser.add_argument("--self-test", action="store_true",
                        help="make every figure miss and list nothing as open")
    args = parser.parse_args()

    try:
        figures = read_summary(args.summary)
        keys = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print(f"{args.level}: cannot read: {error}")
        return 2

    if args.self_test:
        figures.update({"route_violations": "3", "wns_ps": "-1.0", "hold_wns_ps": "-1.0",
                        "shift_wns_ps": "-1.0", "shift_hold_wns_ps": "-1.0"})
        keys = set()

    print(f"{args.level}: {args.summary}")
    failed = 0
    for name, kind, meets, bound in FIGURES:
        if name not in figures or not re.fullmatch(r"-?[0-9.]+", figures[name]):
            print(f"{name:22s} {figures.get(name, 'missing'):>12s}   {bound:10s} FAIL (unread)")
            failed += 1
            continue
        value = float(figures[name])
        key = f"{args.level}_route_{kind}"
        if meets(value):
            state = "ok"
        elif key in keys:
            state = f"open, listed as {key}"
        else:
            state = "FAIL"
            failed += 1
        print(f"{name:22s} {figures[name]:>12s}   {bound:10s} {state}")

    print(f"{failed} unlisted misses" if failed else "no unlisted miss")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
