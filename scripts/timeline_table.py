#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timeline")
    parser.add_argument("--start", type=int, help="run start in seconds since the epoch")
    args = parser.parse_args()

    rows = []
    with open(args.timeline) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"{args.timeline}:{number}: expected 6 fields, found {len(fields)}")
            label, start, end, threads, peak, status = fields
            try:
                rows.append((label, int(start), int(end), threads, int(peak), int(status)))
            except ValueError:
                sys.exit(f"{args.timeline}:{number}: unparsed line '{line.strip()}'")
    if not rows:
        sys.exit(f"{args.timeline}: no step")

    origin = args.start if args.start is not None else min(row[1] for row in rows)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cell in ("step", "start (min)", "end (min)", "time (min)", "threads", "peak memory (GB)", "exit"):
        print(f"   {'* -' if cell == 'step' else '  -'} {cell}")
    for label, start, end, threads, peak, status in sorted(rows, key=lambda row: (row[1], row[2])):
        print(f"   * - {label}")
        print(f"     - {(start - origin) / 60:.1f}")
        print(f"     - {(end - origin) / 60:.1f}")
        print(f"     - {(end - start) / 60:.1f}")
        print(f"     - {threads}")
        print(f"     - {peak / 1048576:.1f}")
        print(f"     - {status}")
    last = max(row[2] for row in rows)
    print()
    print(f"Last step ended {(last - origin) / 60:.1f} minutes after the start.")


if __name__ == "__main__":
    main()
