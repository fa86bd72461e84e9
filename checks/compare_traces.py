# Trace comparison of power-up runs

import sys
from pathlib import Path


def first_difference(reference, trace):
    for index, (expected, seen) in enumerate(zip(reference, trace)):
        if expected != seen:
            return index
    if len(reference) != len(trace):
        return min(len(reference), len(trace))
    return None


def main():
    if len(sys.argv) < 3:
        print("traces: usage: compare_traces.py REFERENCE TRACE...")
        return 2

    # Read every trace, the first being the reference
    paths = [Path(name) for name in sys.argv[1:]]
    traces = []
    for path in paths:
        try:
            traces.append(path.read_text().splitlines())
        except OSError as error:
            print(f"traces: FAIL, {error}")
            return 1
        if not traces[-1]:
            print(f"traces: FAIL, {path} is empty")
            return 1
    reference = traces[0]
    reference_name = paths[0].parent.name

    # Compare each trace with the reference, line by line
    differing = []
    for path, trace in zip(paths[1:], traces[1:]):
        name = path.parent.name
        index = first_difference(reference, trace)
        if index is None:
            print(f"traces: {name} matches {reference_name}, {len(trace)} samples")
            continue
        differing.append(name)
        expected = reference[index] if index < len(reference) else "(end of trace)"
        seen = trace[index] if index < len(trace) else "(end of trace)"
        print(f"traces: {name} differs from {reference_name} first at sample {index + 1}")
        print(f"    {reference_name}: {expected}")
        print(f"    {name}: {seen}")

    if differing:
        print(f"traces: FAIL, {len(differing)} of {len(paths) - 1} traces differ from {reference_name}: "
              f"{' '.join(differing)}")
        return 1
    print(f"traces: PASS, {len(paths)} traces of {len(reference)} samples alike")
    return 0


if __name__ == "__main__":
    sys.exit(main())
