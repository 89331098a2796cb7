#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown commit"
    state = "with local changes" if changes.stdout.strip() else "clean"
    return f"commit {head.stdout.strip()} ({state})"


# A package is read back only as its manifest lists it.
def verify(package, manifest):
    if not manifest.is_file():
        print(f"FAIL  tapein manifest: no {manifest} (make tapein-package)")
        sys.exit(1)
    listed = {}
    for line in manifest.read_text().splitlines()[3:]:
        name, size, value = line.split()
        listed[name] = (int(size), value)
    present = {str(path.relative_to(package)) for path in package.rglob("*") if path.is_file()} - {manifest.name}
    failures = [f"{name} is not in the manifest" for name in sorted(present - set(listed))]
    for name, (size, value) in sorted(listed.items()):
        path = package / name
        if not path.is_file():
            failures.append(f"{name} is missing")
        elif path.stat().st_size != size or digest(path) != value:
            failures.append(f"{name} differs from the manifest")
    for text in failures:
        print(f"FAIL  tapein manifest: {text}")
    if failures:
        sys.exit(1)
    print(f"PASS  tapein manifest: {len(listed)} files match {manifest}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--verify", action="store_true", help="check the package against an existing manifest")
    parser.add_argument("--free", action="append", default=[], help="a folder whose files are all taken")
    parser.add_argument("files", nargs="*", type=Path, help="every file that the package must hold")
    arguments = parser.parse_args()

    package = arguments.package.resolve()
    if arguments.verify:
        verify(package, arguments.out.resolve())
        return
    wanted = {path.resolve() for path in arguments.files}
    present = {path.resolve() for path in package.rglob("*") if path.is_file()} - {arguments.out.resolve()}
    failures = [f"missing {path.relative_to(package)}" for path in sorted(wanted - present)]
    free = [(package / folder).resolve() for folder in arguments.free]
    extra = [path for path in present - wanted if not any(folder in path.parents for folder in free)]
    failures += [f"{path.relative_to(package)} is left from an earlier build (make tapein-clean)"
                 for path in sorted(extra)]
    if failures:
        for text in failures:
            print(f"FAIL  tapein manifest: {text}")
        sys.exit(1)

    rows = [(str(path.relative_to(package)), path.stat().st_size, digest(path)) for path in sorted(present)]
    width = max(len(name) for name, _, _ in rows)
    with open(arguments.out, "w") as channel:
        channel.write(f"bsync_top tape-in package, built from {commit()} by tests/tapein.mk\n\n")
        channel.write(f"{'file':{width}}  {'bytes':>12}  sha256\n")
        for name, size, value in rows:
            channel.write(f"{name:{width}}  {size:12d}  {value}\n")
    print(f"PASS  tapein manifest: {len(rows)} files in {arguments.out}")


if __name__ == "__main__":
    main()
