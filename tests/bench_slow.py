#!/usr/bin/env python3
"""Compile the largest generated files of a bench as slow code, as sign-off's build does.

The locked bench's run selection becomes one C++ function of about 19 MB, which takes some 20 minutes to
compile with optimisation and runs once. Every generated class file above the size limit moves from the
fast to the slow class list of the generated makefile, whose files compile without optimisation.

usage: bench_slow.py OBJ_FOLDER [LIMIT_BYTES]
"""

import os
import re
import sys


def main():
    folder = sys.argv[1]
    limit = int(sys.argv[2]) if len(sys.argv) > 2 else 4_000_000
    classes = os.path.join(folder, "Vbench_classes.mk")
    with open(classes) as handle:
        text = handle.read()
    fast = re.search(r"^VM_CLASSES_FAST \+= \\\n((?:  \S+(?: \\)?\n)+)", text, flags=re.M)
    if not fast:
        sys.exit(f"bench_slow: no fast class list in {classes}")
    names = [line.strip().rstrip("\\").strip() for line in fast.group(1).splitlines()]
    moved = [name for name in names
             if os.path.getsize(os.path.join(folder, name + ".cpp")) > limit]
    kept = [name for name in names if name not in moved]
    listing = "".join(f"  {name} \\\n" for name in kept[:-1]) + (f"  {kept[-1]}\n" if kept else "")
    text = text[:fast.start(1)] + listing + text[fast.end(1):]
    text += "".join(f"VM_CLASSES_SLOW += {name}\n" for name in moved)
    with open(classes, "w") as handle:
        handle.write(text)
    print(f"bench_slow: {len(moved)} files compiled as slow code: {' '.join(moved) or 'none'}")


if __name__ == "__main__":
    main()
