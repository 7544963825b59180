"""Helpers shared by the hand-off scripts: a file's digest and the end of a
check's report."""
import hashlib
import sys
from pathlib import Path


def digest(path):
    """SHA-256 of a file, read in blocks of 1 MiB."""
    value = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def finish(report, lines, faults, passed="PASS"):
    """Ends a check's report with its verdict and faults, writes it to report,
    prints it, and exits with 1 if there is any fault."""
    lines.append("FAIL" if faults else passed)
    lines.extend(f"  {fault}" for fault in faults)
    Path(report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)
