#!/usr/bin/env python3
"""Collects the inputs of a release record: the commit, each level's sign-off verdict and the hand-off checksums."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="sign-off names, in the order of the record")
    parser.add_argument("--signoff", required=True, help="folder with one sign-off output folder per level")
    parser.add_argument("--handoff", required=True, help="hand-off folder with SHA256SUMS")
    parser.add_argument("--files", nargs="*", default=[], help="the build's files that the hand-off copied")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"commit {git('rev-parse', 'HEAD')} {git('log', '-1', '--format=%cI %s')}"]
    changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
    lines.append("checkout clean" if not changed else f"checkout has {len(changed)} changed files")

    failed = bool(changed)
    judged = {}
    for level in args.levels:
        report = pathlib.Path(args.signoff) / level / "report.json"
        try:
            result = json.loads(report.read_text())
        except (OSError, ValueError) as error:
            print(f"release_record: cannot read {report}: {error}")
            return 1
        mode = "release" if result.get("release") else "not a release run"
        lines.append(f"{level}: SIGNOFF {result.get('verdict')} ({mode}, signoff {result.get('version')})")
        failed |= result.get("verdict") != "PASS" or not result.get("release")
        for path, digest in result.get("inputs", {}).items():
            judged[path] = (digest, level)

    sums = pathlib.Path(args.handoff) / "SHA256SUMS"
    if not sums.is_file():
        print(f"release_record: no {sums}")
        return 1
    shutil.copyfile(sums, out / "SHA256SUMS")
    lines.append(f"hand-off {args.handoff}, SHA256SUMS:")
    lines.extend("  " + line for line in sums.read_text().splitlines())

    # Every handed-off file that sign-off read must be the file it judged.
    copied = dict(reversed(line.split(maxsplit=1)) for line in sums.read_text().splitlines())
    for path in args.files:
        name = pathlib.Path(path).name
        if path in judged and copied.get(name) != judged[path][0]:
            lines.append(f"{name} is not the {path} that sign-off of {judged[path][1]} judged")
            failed = True

    (out / "record.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print("release_record: not a release, see the lines above")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
