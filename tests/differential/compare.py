import argparse
import sys


def read_trace(path):
    with open(path) as trace:
        names = trace.readline().split()
        rows = [line.split() for line in trace if line.strip()]
    return names, rows


def unknown(value):
    return any(digit in "xXzZ" for digit in value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("gated")
    parser.add_argument("cycles", type=int)
    args = parser.parse_args()

    names, reference = read_trace(args.reference)
    gated_names, gated = read_trace(args.gated)
    problems = []
    if not names or names != gated_names:
        problems.append("the traces have different or no column names")
    for label, rows in (("reference", reference), ("gated", gated)):
        if len(rows) != args.cycles:
            problems.append(f"the {label} trace has {len(rows)} cycles, expected {args.cycles}")
        if any(len(row) != len(names) for row in rows):
            problems.append(f"the {label} trace has lines with a wrong number of columns")
    if problems:
        for problem in problems:
            print(f"differential: {problem}")
        return 1

    # X or Z in a column would compare equal in both runs and hide a difference.
    status = 0
    for label, rows in (("reference", reference), ("gated", gated)):
        for row in rows:
            columns = [names[k] for k, value in enumerate(row) if unknown(value)]
            if columns:
                print(f"differential: unknown value in the {label} trace at cycle {row[0]}: {', '.join(columns)}")
                status = 1
                break

    first = None
    differing_cycles = 0
    differing_columns = {}
    for expected, seen in zip(reference, gated):
        columns = [k for k in range(1, len(names)) if expected[k] != seen[k]]
        if not columns:
            continue
        differing_cycles += 1
        for k in columns:
            differing_columns.setdefault(names[k], int(expected[0]))
        if first is None:
            first = (expected, seen, columns)

    if first is None:
        print(f"differential: {len(reference)} cycles, {len(names) - 1} columns, no difference")
        return status

    expected, seen, columns = first
    print(f"differential: first difference at clk_sys cycle {expected[0]}")
    for k in columns:
        print(f"  {names[k]}: reference {expected[k]}, gated {seen[k]}")
    print(f"differential: {differing_cycles} of {len(reference)} cycles differ")
    print("differential: columns by the cycle of their first difference:")
    for name, cycle in sorted(differing_columns.items(), key=lambda item: item[1]):
        print(f"  {cycle} {name}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
