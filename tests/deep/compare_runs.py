import argparse
import sys
from collections import defaultdict


def read_trace(path):
    groups = defaultdict(list)
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "out":
                groups[f"output {fields[2]}"].append((fields[1], fields[3]))
            else:
                groups[fields[0]].append(tuple(fields[1:]))
    return groups


def unknown(group):
    return [entry for entry in group if any(digit in "xXzZ" for field in entry for digit in field)]


def describe(entry):
    return " ".join(entry)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("deep")
    args = parser.parse_args()

    reference = read_trace(args.reference)
    deep = read_trace(args.deep)
    status = 0

    epochs = len(reference["epoch"])
    if epochs < 2 or len(deep["epoch"]) != epochs:
        print(f"differential: {epochs} and {len(deep['epoch'])} epochs in the traces, expected the same and 2 or more")
        return 1
    outputs = sum(len(entries) for name, entries in reference.items() if name.startswith("output"))
    if outputs == 0:
        print("differential: no character was written into a transmit FIFO")
        return 1

    # Characters are compared in order for each output, everything else in the order written.
    for name in sorted(set(reference) | set(deep)):
        expected = reference[name]
        seen = deep[name]
        for label, group in (("release 1.5", expected), ("derivative", seen)):
            bad = unknown(group)
            if bad:
                print(f"differential: {name}: unknown value in the {label} trace: {describe(bad[0])}")
                status = 1
        first = next((k for k, pair in enumerate(zip(expected, seen)) if pair[0] != pair[1]), None)
        if first is None and len(expected) == len(seen):
            print(f"differential: {name}: {len(expected)} entries, equal")
            continue
        status = 1
        print(f"differential: {name}: {len(expected)} entries in release 1.5, {len(seen)} in the derivative")
        if first is None:
            first = min(len(expected), len(seen))
        for label, group in (("release 1.5", expected), ("derivative", seen)):
            window = " | ".join(describe(entry) for entry in group[max(first - 2, 0):first + 3])
            print(f"  {label} from entry {max(first - 2, 0)}: {window}")
    print("differential: " + ("no difference" if status == 0 else "the runs differ"))
    return status


if __name__ == "__main__":
    sys.exit(main())
