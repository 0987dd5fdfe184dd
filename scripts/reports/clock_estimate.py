import argparse
import sys


class Unread(Exception):
    pass


# clock_arrival.txt: clock, region, kind, registers, planned, slow min, mean, max, fast min, mean, max
def read_arrivals(path):
    try:
        table = open(path)
    except OSError:
        raise Unread(f"{path} is missing")
    means = {}
    with table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or fields[0] == "clock" or line.startswith(("planned arrival", "fast corner:")):
                continue
            if len(fields) != 11 or fields[0] not in ("clk", "reg_clk"):
                raise Unread(f"{path}:{number} not read: {line.rstrip()}")
            if fields[2] == "all":
                means[(fields[0], fields[1])] = (float(fields[6]), float(fields[9]))
    if not means:
        raise Unread(f"{path} holds no regions")
    return means


def main():
    parser = argparse.ArgumentParser(description="the tree stage's estimated clock arrival against the final extraction")
    parser.add_argument("estimate", help="the tree stage's clock_arrival.txt")
    parser.add_argument("extraction", help="the final stage's clock_arrival.txt")
    parser.add_argument("--bound", type=float, default=0.050, help="largest difference of a region's mean in ns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        estimate = read_arrivals(args.estimate)
        extraction = read_arrivals(args.extraction)
    except Unread as problem:
        print(f"clock estimate cannot be judged: {problem}")
        return 1
    regions = sorted(set(estimate) | set(extraction))
    lines = [f"mean clock arrival of each region, the final extraction less the tree stage's estimate, "
             f"bound {args.bound:.3f} ns",
             f"{'clock':8} {'region':26} {'slow':>8} {'fast':>8}  verdict"]
    failed = 0
    for region in regions:
        if region not in estimate or region not in extraction:
            side = "the estimate" if region not in estimate else "the extraction"
            lines.append(f"{region[0]:8} {region[1]:26} {'-':>8} {'-':>8}  fail, not in {side}")
            failed += 1
            continue
        slow, fast = (extraction[region][corner] - estimate[region][corner] for corner in (0, 1))
        verdict = "pass" if abs(slow) <= args.bound and abs(fast) <= args.bound else "fail"
        failed += verdict == "fail"
        lines.append(f"{region[0]:8} {region[1]:26} {slow:+8.3f} {fast:+8.3f}  {verdict}")
    lines.append(f"{len(regions) - failed} of {len(regions)} regions within {args.bound:.3f} ns at both corners")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
