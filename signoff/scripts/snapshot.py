#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import sys
import time

# A level's netlist and parasitics come from one final step, a few seconds apart. Files further apart
# than this belong to different runs, or to a run still writing them.
SAME_RUN_S = 900


def stamp(path):
    status = os.stat(path)
    return status.st_size, int(status.st_mtime)


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def read_sources(path):
    sources = {}
    try:
        for line in open(path):
            words = line.split()
            if len(words) == 6 and words[0] == "source":
                sources[words[1]] = words[2:]
    except OSError:
        pass
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True, help="folder of the copies and their source.txt")
    parser.add_argument("--level", action="append", default=[], metavar="NAME=FILE,FILE",
                        help="files of one run that must be of one age")
    parser.add_argument("files", nargs="+", metavar="NAME=PATH")
    arguments = parser.parse_args()

    wanted = dict(entry.split("=", 1) for entry in arguments.files)
    missing = [f"{name} ({path})" for name, path in wanted.items() if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  snapshot: missing {', '.join(missing)}")
        return 1

    for entry in arguments.level:
        level, names = entry.split("=", 1)
        times = {name: stamp(wanted[name])[1] for name in names.split(",")}
        if max(times.values()) - min(times.values()) > SAME_RUN_S:
            listed = ", ".join(f"{wanted[name]} {time.strftime('%H:%M:%S', time.gmtime(mtime))}"
                               for name, mtime in times.items())
            print(f"FAIL  snapshot: {level} files are more than {SAME_RUN_S} s apart: {listed}")
            return 1

    os.makedirs(arguments.into, exist_ok=True)
    record = os.path.join(arguments.into, "source.txt")
    previous = read_sources(record)
    lines = []
    for name, path in wanted.items():
        copy = os.path.join(arguments.into, name)
        size, mtime = stamp(path)
        old = previous.get(name)
        if old and old[:3] == [path, str(size), str(mtime)] and os.path.isfile(copy):
            lines.append(f"source {name} {' '.join(old)}")
            print(f"kept  {name} from {path}")
            continue
        shutil.copyfile(path, copy)
        if stamp(path) != (size, mtime):
            print(f"FAIL  snapshot: {path} changed while it was copied")
            return 1
        lines.append(f"source {name} {path} {size} {mtime} {digest(copy)}")
        print(f"copied {name} from {path} ({size} bytes, {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime(mtime))})")

    with open(record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
