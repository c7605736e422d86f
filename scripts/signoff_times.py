#!/usr/bin/env python3
"""Tool run times of a sign-off run"""
# Each tool's command file is written as the tool starts and its log is
# closed as it ends, so the two dates bound the run.

import os
import sys


def runs(folder):
    found = []
    for root, _, names in os.walk(folder):
        for name in names:
            if not name.endswith(".cmd"):
                continue
            command = os.path.join(root, name)
            log = command[:-4]
            if not os.path.exists(log):
                raise SystemExit(f"signoff_times: no log beside {command}")
            start = os.path.getmtime(command)
            end = os.path.getmtime(log)
            found.append((end - start, os.path.relpath(log, folder), start))
    if not found:
        raise SystemExit(f"signoff_times: no tool run under {folder}")
    return found


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: signoff_times.py SIGNOFF_FOLDER [COUNT]")
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 5
    found = runs(sys.argv[1])
    first = min(start for _, _, start in found)
    last = max(start + seconds for seconds, _, start in found)
    print(f"{sys.argv[1]}: {len(found)} tool runs over {(last - first) / 60:.1f} min")
    for seconds, log, _ in sorted(found, reverse=True)[:count]:
        print(f"  {seconds / 60:6.1f} min  {log}")


main()
