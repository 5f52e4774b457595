#!/usr/bin/env python3
"""Flow's hold estimates against sign-off's extracted hold, endpoint by endpoint.

Reads the flow's endpoint dumps (pin, slack in ps, startpoint, clocks) and the
sign-off command's timing facts of one mode at the fast corner, and prints how
far each estimate reads above sign-off (positive means the flow was hopeful),
for endpoints that sign-off puts under a given slack.
"""

import argparse
import sys


def read_dump(path):
    slacks = {}
    expected = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("# hold at"):
                expected = int(line.split(",")[1].split()[0])
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: not an endpoint line")
            slacks[fields[0]] = float(fields[1])
    if expected is None or expected != len(slacks):
        sys.exit(f"{path}: header and endpoint count disagree")
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min" and fields[2] == "hold":
                slacks[fields[5]] = float(fields[4]) * 1000.0
    if not slacks:
        sys.exit(f"{path}: no hold slack lines")
    return slacks


def kind(endpoint):
    if endpoint.endswith("/SI"):
        return "scan input"
    if ".u_macro/" in endpoint:
        return "SRAM input"
    return "other"


def quantile(values, share):
    ordered = sorted(values)
    return ordered[int(share * (len(ordered) - 1))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off timing facts, fast corner")
    parser.add_argument("dumps", nargs="+", help="stage=dump of the flow")
    parser.add_argument("--under", type=float, default=30.0,
                        help="only endpoints under this sign-off slack, ps")
    args = parser.parse_args()

    signoff = read_signoff(args.signoff)
    print(f"{len(signoff)} endpoints with hold in sign-off; rows for those under {args.under:g} ps there")
    print(f"{'stage':<22} {'kind':<11} {'count':>6} {'mean':>6} {'median':>7} {'99%':>6} {'99.9%':>6} {'max':>6} {'min':>6}")
    for item in args.dumps:
        stage, path = item.split("=", 1)
        flow = read_dump(path)
        missing = [name for name in signoff if name not in flow]
        if missing:
            sys.exit(f"{path}: {len(missing)} sign-off endpoints missing, first {missing[0]}")
        for group in ("scan input", "SRAM input", "other"):
            gaps = [flow[name] - slack for name, slack in signoff.items()
                    if slack < args.under and kind(name) == group]
            if not gaps:
                continue
            print(f"{stage:<22} {group:<11} {len(gaps):>6} {sum(gaps) / len(gaps):>6.1f} "
                  f"{quantile(gaps, 0.5):>7.1f} {quantile(gaps, 0.99):>6.1f} {quantile(gaps, 0.999):>6.1f} "
                  f"{max(gaps):>6.1f} {min(gaps):>6.1f}")


if __name__ == "__main__":
    main()
