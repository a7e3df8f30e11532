# Hand-off manifest

import argparse
import hashlib
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

KINDS = [
    (".gds", "layout, merged with the cell and macro layouts"),
    (".v", "final netlist"),
    (".lef", "abstract, signal pins on the edges, supply pins on the top supply layer"),
    (".spef", "parasitics, one extraction rule set for SS, TT and FF"),
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def describe(level, name):
    stem = Path(name).stem
    suffix = Path(name).suffix
    if suffix == ".lib":
        return f"timing model at {stem.rsplit('_', 1)[1]}, arcs without OCV derate or clock uncertainty"
    if suffix == ".sdc":
        mode, corner = stem[len(level) + 1:].split("_")
        return f"{mode} mode constraints as read at {corner}"
    for kind, text in KINDS:
        if suffix == kind:
            return text
    raise ValueError(f"no description for {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    # Drop the previous manifest
    # A failed call must not leave the manifest of an earlier hand-off beside new files.
    manifest = args.folder / "MANIFEST.txt"
    manifest.unlink(missing_ok=True)

    # Hold the folder to the expected files
    expected = {path.name for path in args.files}
    present = {path.name for path in args.folder.iterdir() if path.name != "MANIFEST.txt"}
    if expected != present:
        for name in sorted(expected - present):
            print(f"handoff_manifest: missing {name}")
        for name in sorted(present - expected):
            print(f"handoff_manifest: not expected {name}")
        sys.exit(f"handoff_manifest: {args.folder} does not hold exactly the hand-off files")

    # Record the source
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    print(f"handoff_manifest: {args.level} at commit {commit}, run {args.run}")
    lines = [
        f"level     {args.level}",
        f"run       {args.run}",
        f"commit    {commit}",
        f"database  {args.database} sha256 {digest(args.database)}",
        f"written   {datetime.now(timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
        "",
        f"{'file':<28} {'bytes':>11}  {'sha256':<64}  contents",
    ]

    # Hash every file
    for name in sorted(expected):
        path = args.folder / name
        lines.append(f"{name:<28} {path.stat().st_size:>11}  {digest(path)}  {describe(args.level, name)}")
        print(f"handoff_manifest: hashed {name}")

    manifest.write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: wrote {manifest}, {len(expected)} files")


if __name__ == "__main__":
    main()
