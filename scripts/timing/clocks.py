#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CORNERS = ("SS", "FF")

# the specification's targets, in ps
PORT_LIMITS = [
    ("rxclk_insertion", "max", 350.0, "rxclk insertion"),
    ("rxclk_skew", "max", 80.0, "rxclk skew"),
    ("capture_skew", "max", 30.0, "capture branch skew"),
    ("launch_skew", "max", 30.0, "launch branch skew"),
    ("receive_spread_max", "max", 70.0, "receive spread, late paths"),
    ("receive_spread_min", "max", 70.0, "receive spread, early paths"),
    ("transmit_late", "max", 80.0, "latest transmit change after the falling txclk edge"),
    ("transmit_early", "min", -80.0, "earliest transmit change before the falling txclk edge"),
]
CORE_LIMITS = [
    ("cclk_insertion", "max", 590.0, "cclk insertion"),
    ("cclk_skew", "max", 100.0, "cclk skew"),
]


def read_figures(path):
    if not path.is_file():
        raise SystemExit(f"FAIL {path}: missing, the measurement did not run")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            port, name, value = fields
            figures[(port, name)] = float(value)
        except ValueError:
            raise SystemExit(f"FAIL {path}:{number}: cannot read '{line}'")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["frq_port", "gateway_frq"])
    parser.add_argument("--dir", required=True, type=Path)
    args = parser.parse_args()

    ports = ["partition"] if args.level == "frq_port" else [str(port) for port in range(8)]
    results = []

    def judge(label, value, sense, limit, text):
        if value is None:
            results.append((False, f"{label}: {text} not measured"))
            return
        ok = value <= limit if sense == "max" else value >= limit
        bound = "at most" if sense == "max" else "at least"
        results.append((ok, f"{label}: {text} {value:.1f} ps ({bound} {limit:.0f})"))

    slew_modes = set()
    for corner in CORNERS:
        figures = read_figures(args.dir / f"{args.level}_func_{corner}.tsv")
        for port in ports:
            label = f"{corner} port {port}"
            for name, sense, limit, text in PORT_LIMITS:
                judge(label, figures.get((port, name)), sense, limit, text)
        if args.level == "gateway_frq":
            for name, sense, limit, text in CORE_LIMITS:
                judge(f"{corner} flat", figures.get(("all", name)), sense, limit, text)
        else:
            # the partition's cclk is judged only flat, across the hierarchy
            print(f"NOTE {corner}: partition cclk insertion {figures.get(('all', 'cclk_insertion'), 0):.1f} ps, "
                  f"skew {figures.get(('all', 'cclk_skew'), 0):.1f} ps over "
                  f"{figures.get(('all', 'cclk_sinks'), 0):.0f} sinks, judged only flat")
        if ("all", "clock_slew_limit") in figures:
            slew_modes.add("func")

    # clock-path slew, only where the constraints set a limit, then in every mode and corner
    if slew_modes:
        for mode in ("func", "shift"):
            for corner in CORNERS:
                figures = read_figures(args.dir / f"{args.level}_{mode}_{corner}.tsv")
                limit = figures.get(("all", "clock_slew_limit"))
                if limit is None:
                    results.append((False, f"{mode} {corner}: no clock-path slew limit read in this mode"))
                    continue
                judge(f"{mode} {corner}", figures.get(("all", "clock_slew_max")), "max", limit,
                      f"clock-path slew over {figures.get(('all', 'clock_slew_pins'), 0):.0f} pins, "
                      f"{figures.get(('all', 'clock_slew_over'), 0):.0f} over,")
    else:
        print("NOTE the constraints set no clock-path slew limit (set_max_transition -clock_path)")

    failed = [text for ok, text in results if not ok]
    for ok, text in results:
        print(("PASS " if ok else "FAIL ") + text)
    print(f"clock and port figures of {args.level}: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
