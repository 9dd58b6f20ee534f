#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
FIELDS = {
    "net": re.compile(r"^Net\s*:\s*(\S+)\s*$"),
    "supply": re.compile(r"^Supply voltage\s*:\s*([-+0-9.eE]+)\s*V\s*$"),
    "drop": re.compile(r"^Worstcase IR drop\s*:\s*([-+0-9.eE]+)\s*V\s*$"),
}


class Unreadable(Exception):
    pass


def read_level(folder):
    """Worst drop in volts for each rail of one level, and the level's supply voltage."""
    logs = sorted((folder / "ir").glob("*.log"))
    if not logs:
        raise Unreadable(f"{folder}/ir: no IR report; run signoff with the ir check")
    drops = {}
    supply = 0.0
    for log in logs:
        found = {}
        for line in log.read_text(errors="replace").splitlines():
            for key, pattern in FIELDS.items():
                match = pattern.match(line.strip())
                if match and key not in found:
                    found[key] = match.group(1)
        missing = [key for key in FIELDS if key not in found]
        if missing:
            raise Unreadable(f"{log}: no {', '.join(missing)} line in the IR report")
        if found["net"] != log.stem:
            raise Unreadable(f"{log}: reports net {found['net']}")
        drops[found["net"]] = float(found["drop"])
        supply = max(supply, float(found["supply"]))
    if supply <= 0:
        raise Unreadable(f"{folder}/ir: no rail with a supply voltage")
    return drops, supply


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, type=Path, help="sign-off output of frq_port")
    parser.add_argument("--top", required=True, type=Path, help="sign-off output of gateway_frq")
    args = parser.parse_args()

    try:
        partition, partition_supply = read_level(args.partition)
        top, top_supply = read_level(args.top)
    except (Unreadable, OSError) as error:
        print(f"FAIL {error}")
        return 1
    if abs(partition_supply - top_supply) > 1e-6:
        print(f"FAIL supplies differ: partition {partition_supply} V, top {top_supply} V")
        return 1
    if set(partition) != set(top):
        print(f"FAIL rails differ: partition {sorted(partition)}, top {sorted(top)}")
        return 1

    failed = 0
    print(f"{'rail':6} {'partition':>10} {'top':>10} {'sum':>10}")
    for rail in sorted(top):
        shares = [100.0 * drop / top_supply for drop in (partition[rail], top[rail])]
        total = sum(shares)
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{rail:6} {shares[0]:9.3f}% {shares[1]:9.3f}% {total:9.3f}%  {verdict} (at most {LIMIT_PCT:.0f}%)")
    print(f"IR sum over both levels: {len(top) - failed} rails passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
