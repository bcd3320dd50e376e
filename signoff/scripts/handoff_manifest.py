#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def expected_files():
    files = [
        ("sde_channel/final.gds", "sde_channel", "-", "-"),
        ("sde_top/final.gds", "sde_top", "-", "-"),
        ("sde_channel/sde_channel.lef", "sde_channel", "-", "-"),
        ("sde_channel/6_final.v", "sde_channel", "-", "-"),
        ("sde_top/6_final.v", "sde_top", "-", "-"),
        ("sde_channel/6_final.spef", "sde_channel", "-", "-"),
        ("sde_top/6_final.spef", "sde_top", "-", "-"),
    ]
    files += [(f"sde_channel/sde_channel_{corner}.lib", "sde_channel", corner, "-")
              for corner in ("slow", "typical", "fast")]
    files += [(f"{level}/{level}_{mode}.sdc", level, "-", mode) for level in ("sde_channel", "sde_top") for mode in MODES]
    files += [("reports/clock.txt", "flat", "-", "func")]
    files += [(f"reports/flat_clock_{corner}.txt", "flat", corner, "func") for corner in CORNERS]
    files += [("reports/flat_timing.txt", "flat", "-", "-")]
    files += [(f"reports/flat_timing_{mode}_{corner}.{suffix}", "flat", corner, mode)
              for mode in MODES for corner in CORNERS for suffix in ("txt", "paths")]
    files += [(f"reports/view_hold_{mode}_fast.txt", "sde_top", "fast", mode) for mode in MODES]
    return files


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


# RUN TABLE
# The last run of a level that reached its final layout, from the simple table in the runs folder.
def last_final_runs(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return {}
    borders = [index for index, line in enumerate(lines)
               if line.startswith("=") and " " in line.strip() and set(line.strip()) <= {"=", " "}]
    if len(borders) < 3:
        return {}
    border = lines[borders[0]]
    spans = []
    start = None
    for column, character in enumerate(border + " "):
        if character == "=" and start is None:
            start = column
        elif character != "=" and start is not None:
            spans.append((start, column))
            start = None
    header = [lines[borders[0] + 1][left:right].strip().lower() for left, right in spans]
    runs = {}
    for line in lines[borders[1] + 1:borders[2]]:
        cells = dict(zip(header, (line[left:right].strip() for left, right in spans)))
        if cells.get("stage", "").startswith("final") and cells.get("run"):
            runs[cells.get("level")] = (cells["run"], cells.get("commit", "-"))
    return runs


def report_provenance(path):
    commit = "-"
    sources = {}
    try:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "commit" and commit == "-":
                commit = words[1]
            elif len(words) == 6 and words[0] == "source":
                sources[words[1]] = words[5]
    except OSError:
        pass
    return commit, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the collected views")
    parser.add_argument("--runs", default="runs/table.rst", help="table of runs, for runs not given here")
    for level in ("top", "channel"):
        parser.add_argument(f"--{level}-run", default="")
        parser.add_argument(f"--{level}-commit", default="")
    parser.add_argument("--eco", default="", help="the ECO whose top is handed over")
    arguments = parser.parse_args()

    misses = []
    table = last_final_runs(arguments.runs)
    runs = {}
    for level, row in (("sde_top", "top"), ("sde_channel", "channel")):
        run = getattr(arguments, f"{row}_run")
        commit = getattr(arguments, f"{row}_commit")
        if not run and row in table:
            run, commit = table[row]
            print(f"NOTE  {level}: run {run} at {commit} taken from {arguments.runs}, whose last final row it is")
        if not run or not commit:
            misses.append(f"{level}: no run and commit given or found in {arguments.runs}")
            run, commit = run or "-", commit or "-"
        runs[level] = (run, commit)
    # The top's views come from its ECO'd layout, which the top's run rebuilds and the ECO patches.
    if arguments.eco:
        print(f"NOTE  sde_top: the views are those of ECO {arguments.eco} on run {runs['sde_top'][0]}")
        runs["sde_top"] = (f"{runs['sde_top'][0]} + ECO {arguments.eco}", runs["sde_top"][1])
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", "flow/sdc"],
                           capture_output=True, text=True).stdout.strip()
    checkout = (head or "-") + ("+local" if dirty else "")

    expected = expected_files()
    listed = {entry[0] for entry in expected}
    found = []
    for folder, _, names in os.walk(arguments.handoff):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), arguments.handoff)
            if relative != "MANIFEST.tsv" and relative not in listed:
                found.append((relative, relative.split("/")[0] if "/" in relative else "-", "-", "-"))

    flat_run = f"flat on {runs['sde_top'][0]} and {runs['sde_channel'][0]}"
    # Summaries and path files carry no commit of their own: they take that of the session reports.
    report_commits = {report_provenance(os.path.join(arguments.handoff, entry[0]))[0] for entry in expected
                      if entry[0].startswith("reports/") and entry[0].endswith(".txt")} - {"-"}
    flat_commit = " ".join(sorted(report_commits)) or "-"
    hashes = {}
    rows = []
    for relative, level, corner, mode in expected + sorted(found):
        path = os.path.join(arguments.handoff, relative)
        if not os.path.isfile(path):
            misses.append(f"missing {relative}")
            continue
        hashes[relative] = digest(path)
        if relative.startswith("reports/"):
            commit, _ = report_provenance(path)
            commit = flat_commit if commit == "-" else commit
            run = flat_run if level == "flat" else f"{runs['sde_top'][0]} with the partition's timing views"
        elif relative.endswith(".sdc"):
            run, commit = "checkout", checkout
        else:
            run, commit = runs.get(level, ("-", "-"))
        rows.append((relative, level, corner, mode, run, commit, str(os.path.getsize(path)), hashes[relative]))

    # The reports must have been made on the netlists and parasitics handed over.
    handed = {"sde_top.v": "sde_top/6_final.v", "sde_top.spef": "sde_top/6_final.spef",
              "sde_channel.v": "sde_channel/6_final.v", "sde_channel.spef": "sde_channel/6_final.spef"}
    for relative, *_ in rows:
        if not relative.startswith("reports/") or not relative.endswith(".txt"):
            continue
        _, sources = report_provenance(os.path.join(arguments.handoff, relative))
        for copy, view in handed.items():
            if copy in sources and view in hashes and sources[copy] != hashes[view]:
                misses.append(f"{relative} was made on another {view} than the one handed over")

    with open(os.path.join(arguments.handoff, "MANIFEST.tsv"), "w") as handle:
        handle.write("file\tlevel\tcorner\tmode\trun\tcommit\tbytes\tsha256\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"{len(rows)} files listed in {os.path.join(arguments.handoff, 'MANIFEST.tsv')}")
    for row in rows:
        print(f"      {row[0]:40} {row[1]:12} {row[2]:8} {row[3]:6} {row[4]} ({row[5]})")
    for miss in misses:
        print(f"FAIL  {miss}")
    if misses:
        print(f"HANDOFF MANIFEST FAIL: {len(misses)} missed")
        return 1
    print("HANDOFF MANIFEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
