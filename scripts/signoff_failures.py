#!/usr/bin/env python3
"""Print what each failed sign-off run under a folder left behind, for a CI log.

usage: scripts/signoff_failures.py FOLDER...

For every report.json below the folders whose checks did not all pass, this prints the failed
items' texts and the last lines of the logs in the faults folder (the clean runs' logs and each
failed fault's own logs), and the free space of the temporary folders, which the faults check
fills with copies of the project. It judges nothing: it exits 0 whatever it finds, and 1 only
when a report cannot be read.
"""
import json
import os
import shutil
import sys

TAIL = 15


def tail(path, count=TAIL):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return [f"(cannot read: {error})"]
    return lines[-count:]


def show_faults(run_dir, failed_items):
    faults_dir = os.path.join(run_dir, "faults")
    if not os.path.isdir(faults_dir):
        print(f"  (no faults folder in {run_dir})")
        return
    logs = sorted(f for f in os.listdir(faults_dir) if f.startswith("clean-") and f.endswith(".log"))
    for item in failed_items:
        item_dir = os.path.join(faults_dir, item)
        if os.path.isdir(item_dir):
            logs += [os.path.join(item, f) for f in sorted(os.listdir(item_dir)) if f.endswith(".log")]
    for log in logs:
        print(f"  --- last lines of {os.path.join(faults_dir, log)}")
        for line in tail(os.path.join(faults_dir, log)):
            print(f"  | {line[:300]}")


def main(folders):
    status = 0
    for folder in folders:
        for root, dirs, files in os.walk(folder):
            # a fault's own sign-off run below faults/ is meant to fail
            dirs[:] = [d for d in dirs if d != "faults"]
            # sign-off reports only: other tools write report.json files of their own
            if "report.json" not in files or "signoff" not in root.split(os.sep):
                continue
            path = os.path.join(root, "report.json")
            try:
                with open(path) as handle:
                    report = json.load(handle)
                checks = report["checks"]
            except (OSError, ValueError, KeyError) as error:
                print(f"{path}: cannot be read ({error})")
                status = 1
                continue
            failed = {name: check for name, check in checks.items()
                      if check.get("status") not in ("pass", "n/a")}
            if not failed:
                continue
            print(f"== {root}: {report.get('verdict', 'no verdict')}")
            for name, check in failed.items():
                items = [i for i in check.get("items", []) if i.get("status") != "pass"]
                for item in items:
                    print(f"  {name} {item.get('name')}: {item.get('status')}: {item.get('text')}")
                if name == "faults":
                    show_faults(root, [i.get("name") for i in items])
    for place in ("/var/tmp", "/tmp", "."):
        usage = shutil.disk_usage(place)
        print(f"free space in {place}: {usage.free / 2**30:.1f} GiB of {usage.total / 2**30:.1f} GiB")
    try:
        with open("/proc/meminfo") as handle:
            for line in handle:
                if line.startswith(("MemTotal:", "MemAvailable:")):
                    print(line.strip())
    except OSError as error:
        print(f"memory figures cannot be read ({error})")
    return status


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1:]))
