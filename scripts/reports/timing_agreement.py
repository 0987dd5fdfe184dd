import argparse
import os
import sys

CHECKS = [
    ("func", "setup", "slow_1p08V_125C", "max"),
    ("bist", "setup", "slow_1p08V_125C", "max"),
    ("func", "hold", "fast_1p32V_m40C", "min"),
    ("bist", "hold", "fast_1p32V_m40C", "min"),
    ("shift", "hold", "fast_1p32V_m40C", "min"),
]


class Unread(Exception):
    pass


def worst_by_endpoint(rows):
    slacks = {}
    for endpoint, slack in rows:
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def read_flow(path, delay):
    if not os.path.isfile(path):
        raise Unread(f"{path} is missing")
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in ("max", "min"):
                raise Unread(f"{path}:{number} not read: {line.rstrip()}")
            if fields[1] == delay:
                rows.append((fields[3], float(fields[2])))
    if not rows:
        raise Unread(f"{path} holds no {delay} endpoints")
    return worst_by_endpoint(rows)


# sign-off's facts table: kind, max or min, check, flag, slack, endpoint, startpoint
def read_signoff(path, delay):
    if not os.path.isfile(path):
        raise Unread(f"{path} is missing")
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Unread(f"{path}:{number} not read: {line.rstrip()}")
            if fields[1] == delay:
                rows.append((fields[5], float(fields[4])))
    if not rows:
        raise Unread(f"{path} holds no {delay} slacks")
    return worst_by_endpoint(rows)


def worst(slacks, count):
    return sorted(slacks, key=lambda endpoint: (slacks[endpoint], endpoint))[:count]


def main():
    parser = argparse.ArgumentParser(description="flow's final slack against sign-off's, endpoint by endpoint")
    parser.add_argument("flow", help="folder with the flow's MODE.tsv endpoint slacks")
    parser.add_argument("signoff", help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints of each side")
    parser.add_argument("--bound", type=float, default=0.020, help="largest difference in ns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"flow's final slack against sign-off's on the {args.count} worst endpoints of each, "
             f"bound {args.bound:.3f} ns",
             f"{'mode':6} {'check':5} {'corner':16} {'endpoints':>9} {'flow WNS':>9} {'sign-off':>9} "
             f"{'mean':>7} {'largest':>8}  verdict"]
    details = []
    failed = 0
    try:
        for mode, check, corner, delay in CHECKS:
            flow = read_flow(os.path.join(args.flow, f"{mode}.tsv"), delay)
            signoff = read_signoff(os.path.join(args.signoff, mode, corner, "sta.tsv"), delay)
            endpoints = sorted(set(worst(flow, args.count)) | set(worst(signoff, args.count)))
            missing = [endpoint for endpoint in endpoints if endpoint not in flow or endpoint not in signoff]
            pairs = [(flow[endpoint] - signoff[endpoint], endpoint) for endpoint in endpoints
                     if endpoint in flow and endpoint in signoff]
            if not pairs:
                raise Unread(f"{mode} {check}: no endpoint on both sides")
            largest = max(pairs, key=lambda pair: abs(pair[0]))
            outside = [pair for pair in pairs if abs(pair[0]) > args.bound]
            verdict = "pass" if not outside and not missing else "fail"
            failed += verdict == "fail"
            mean = sum(pair[0] for pair in pairs) / len(pairs)
            lines.append(f"{mode:6} {check:5} {corner:16} {len(endpoints):9d} {min(flow.values()):9.4f} "
                         f"{min(signoff.values()):9.4f} {mean:+7.4f} {largest[0]:+8.4f}  {verdict}")
            for difference, endpoint in sorted(outside, key=lambda pair: -abs(pair[0]))[:10]:
                details.append(f"{mode} {check}: {endpoint} flow {flow[endpoint]:.4f} sign-off "
                               f"{signoff[endpoint]:.4f} ({difference:+.4f})")
            for endpoint in missing[:10]:
                side = "the flow" if endpoint not in flow else "sign-off"
                details.append(f"{mode} {check}: {endpoint} has no slack in {side}")
    except Unread as problem:
        print(f"timing agreement cannot be judged: {problem}")
        return 1

    lines += details
    lines.append(f"{len(CHECKS) - failed} of {len(CHECKS)} checks within {args.bound:.3f} ns")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
