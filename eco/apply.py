#!/usr/bin/env python3
"""Builds release 1.1's sources: release 1.0's locked rtl/, tb/ and
design.json, copied and patched with eco/release-1.1.patch. The copy's
design.json names the copied files. A file is rewritten only when its content
changes, so the flow's signatures see content alone."""

import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: apply.py PATCH FOLDER")
    patch = ROOT / sys.argv[1]
    folder = Path(sys.argv[2])
    target = folder if folder.is_absolute() else ROOT / folder
    prefix = str(folder).rstrip("/") + "/"

    with tempfile.TemporaryDirectory(dir=target.parent if target.parent.exists() else None) as scratch:
        work = Path(scratch)
        for name in ("rtl", "tb"):
            shutil.copytree(ROOT / name, work / name)
        shutil.copy(ROOT / "design.json", work / "design.json")

        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-d", str(work), "-i", str(patch)], capture_output=True, text=True)
        if result.returncode:
            sys.exit(f"{patch.name} does not apply:\n{result.stdout}{result.stderr}")
        rejects = sorted(work.rglob("*.rej")) + sorted(work.rglob("*.orig"))
        if rejects:
            sys.exit(f"{patch.name} left {', '.join(str(r) for r in rejects)}")

        facts = json.loads((work / "design.json").read_text())
        copied = lambda name: prefix + name if name.startswith(("rtl/", "tb/")) else name
        facts["files"] = [copied(name) for name in facts["files"]]
        facts["bench"]["files"] = [copied(name) for name in facts["bench"]["files"]]
        (work / "design.json").write_text(json.dumps(facts, indent=2) + "\n")

        wanted = {path.relative_to(work) for path in work.rglob("*") if path.is_file()}
        target.mkdir(parents=True, exist_ok=True)
        for relative in sorted(wanted):
            new = (work / relative).read_bytes()
            old = target / relative
            if old.is_file() and old.read_bytes() == new:
                continue
            old.parent.mkdir(parents=True, exist_ok=True)
            old.write_bytes(new)
            print(f"wrote {prefix}{relative}")
        for path in sorted(target.rglob("*")):
            if path.is_file() and path.parent != target and path.relative_to(target) not in wanted:
                path.unlink()
                print(f"removed {prefix}{path.relative_to(target)}")


if __name__ == "__main__":
    main()
