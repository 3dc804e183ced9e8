#!/usr/bin/env python3
"""Judge a check made of parts, each with its own result file."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()

    # Read each part's verdict and its figures
    failures = 0
    for path in args.results:
        part = os.path.splitext(os.path.basename(path))[0]
        try:
            with open(path) as handle:
                lines = [line.rstrip("\n") for line in handle]
        except OSError:
            print(f"FAIL {part}: no result at {path}")
            failures += 1
            continue
        for line in lines:
            if line.startswith("FIGURE "):
                print(line)
        failed = [line[len("FAIL "):] for line in lines if line.startswith("FAIL ")]
        reasons = [line for line in lines if line.startswith("check: ")]
        if lines and lines[-1] == "CHECK PASS":
            print(f"PASS {part}")
        elif failed:
            print(f"FAIL {part}: {'; '.join(failed)}")
            failures += 1
        else:
            reason = reasons[-1][len("check: "):] if reasons else "no verdict"
            print(f"FAIL {part}: {reason}")
            failures += 1

    print(f"check: {args.name}, {len(args.results) - failures} of {len(args.results)} parts passed")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
