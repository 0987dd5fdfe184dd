import argparse
import pathlib
import sys

MODES = ("func", "bist", "shift")


def worst_slacks(folder):
    worst = {}
    for mode in MODES:
        path = folder / f"{mode}.tsv"
        if not path.is_file():
            raise ValueError(f"{path} is missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            try:
                if len(fields) != 4 or fields[:2] not in (["slow", "max"], ["fast", "min"]):
                    raise ValueError
                slack = float(fields[2])
            except ValueError:
                raise ValueError(f"{path}:{number} not read: {line}") from None
            key = (mode, "setup" if fields[1] == "max" else "hold")
            worst[key] = min(worst.get(key, float("inf")), slack)
        for check in ("setup", "hold"):
            if (mode, check) not in worst:
                raise ValueError(f"{path} has no {check} endpoint")
    return worst


def main():
    parser = argparse.ArgumentParser(description="worst slack of the final layout under two standard-cell Liberty revisions")
    parser.add_argument("reference", type=pathlib.Path, help="endpoint tables timed with sign-off's revision")
    parser.add_argument("other", type=pathlib.Path, help="endpoint tables timed with the other revision")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    try:
        reference = worst_slacks(arguments.reference)
        other = worst_slacks(arguments.other)
    except ValueError as error:
        print(f"liberty revision cannot be compared: {error}")
        return 1

    lines = ["worst slack of the final layout (ns), setup at the slow corner and hold at the fast corner",
             f"{'mode':6} {'check':6} {'0.1.3':>8} {'0.1.4':>8} {'change':>8}"]
    for mode in MODES:
        for check in ("setup", "hold"):
            before, after = reference[(mode, check)], other[(mode, check)]
            lines.append(f"{mode:6} {check:6} {before:+8.3f} {after:+8.3f} {after - before:+8.3f}")
    setup = min(other[(mode, "setup")] for mode in MODES)
    hold = min(other[(mode, "hold")] for mode in MODES)
    lines.append(f"revision 0.1.4: setup {setup:+.3f} ns, hold {hold:+.3f} ns, measured without a limit")
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
