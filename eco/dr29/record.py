#!/usr/bin/env python3
# Frozen bounds and attempts of the release 1.5 ECO

import builtins
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "dr25"))
import record  # noqa: E402


def renamed(text):
    return str(text).replace("release 1.4 ECO", "release 1.5 ECO")


def fail(text):
    sys.exit(f"dr29 record: FAIL, {text}")


# The 1.4 script names its release in the lines that it prints and writes, so both go through the new name
def show(*items, **options):
    builtins.print(*(renamed(item) for item in items), **options)


record.RECORD_HEAD = renamed(record.RECORD_HEAD)
record.fail = fail
record.print = show

if __name__ == "__main__":
    try:
        record.main()
    finally:
        out = Path(sys.argv[sys.argv.index("--out") + 1])
        if out.exists():
            out.write_text(renamed(out.read_text()))
