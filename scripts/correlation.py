#!/usr/bin/env python3
import argparse
import pathlib
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
KINDS = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}


def signoff_slacks(timing_dir, corner):
    path = pathlib.Path(timing_dir) / "func" / CORNERS[corner] / "sta.tsv"
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 6 and fields[2] in KINDS:
            key = (KINDS[fields[2]], fields[5])
            slack = float(fields[4])
            slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_tsv")
    parser.add_argument("signoff_timing")
    parser.add_argument("--period", type=float, default=8.138)
    parser.add_argument("--share", type=float, default=0.02)
    args = parser.parse_args()

    limit = args.share * args.period
    rows = []
    for line in pathlib.Path(args.flow_tsv).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"FAIL correlation - unparsed line in {args.flow_tsv}: {line!r}")
        rows.append((fields[0], fields[1], fields[2], float(fields[3])))
    if not rows:
        sys.exit(f"FAIL correlation - no endpoints in {args.flow_tsv}")

    cache = {}
    worst = 0.0
    missing = 0
    print(f"{'check':6} {'corner':6} {'flow':>8} {'signoff':>8} {'diff':>7}  endpoint")
    for check, corner, endpoint, flow in rows:
        if corner not in cache:
            cache[corner] = signoff_slacks(args.signoff_timing, corner)
        signoff = cache[corner].get((check, endpoint))
        if signoff is None:
            missing += 1
            print(f"{check:6} {corner:6} {flow:8.3f} {'-':>8} {'-':>7}  {endpoint}")
            continue
        diff = flow - signoff
        worst = max(worst, abs(diff))
        print(f"{check:6} {corner:6} {flow:8.3f} {signoff:8.3f} {diff:7.3f}  {endpoint}")

    verdict = "PASS" if missing == 0 and worst <= limit else "FAIL"
    print(f"{verdict} correlation - worst difference {worst:.3f} ns against {limit:.3f} ns, "
          f"{missing} endpoints missing from sign-off")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
