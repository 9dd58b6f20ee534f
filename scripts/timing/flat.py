#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_rows(path):
    if not path.is_file():
        raise SystemExit(f"FAIL {path}: missing, the timing session did not run")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("wns", "tns") or fields[2] not in ("setup", "hold"):
            raise SystemExit(f"FAIL {path}:{number}: cannot read '{line}'")
        kind, clock, check, value, endpoint = fields
        try:
            slacks[(kind, clock, check)] = (None if value == "none" else float(value), endpoint)
        except ValueError:
            raise SystemExit(f"FAIL {path}:{number}: cannot read '{line}'")
    if not any(kind == "wns" for kind, _, _ in slacks):
        raise SystemExit(f"FAIL {path}: no clock")
    return slacks


def text(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    failures = []
    print(f"{'mode':6} {'corner':6} {'clock':12} {'check':6} {'flat':>9} {'views':>9} {'flat-views':>10}  worst flat endpoint")
    for mode in args.modes:
        for corner in args.corners:
            flat = read_rows(args.dir / f"flat_{mode}_{corner}.tsv")
            views = read_rows(args.dir / f"views_{mode}_{corner}.tsv")
            for key in sorted(flat, key=lambda key: (key[0] == "tns", key[1], key[2])):
                kind, clock, check = key
                slack, endpoint = flat[key]
                other = views.get(key, (None, "-"))[0]
                difference = "" if slack is None or other is None else f"{slack - other:+.1f}"
                print(f"{mode:6} {corner:6} {clock if kind == 'wns' else 'TNS':12} {check:6} {text(slack):>9} "
                      f"{text(other):>9} {difference:>10}  {endpoint if kind == 'wns' else ''}")
                if kind == "wns" and slack is not None and slack < 0:
                    failures.append(f"{mode} {corner} {clock} {check} {slack:.1f} ps at {endpoint}")
            for key in views:
                if key not in flat:
                    failures.append(f"{mode} {corner}: {key[1]} {key[2]} is timed on the views but not flat")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"flat timing: {len(failures)} clock checks with negative slack or unmatched")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
