#!/usr/bin/env python3
"""Passes only when a check fails (exit 1) and its output names the expected fault."""

import re
import subprocess
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: expect_failure.py LOG PATTERN COMMAND...")
        return 2
    log, pattern, command = sys.argv[1], sys.argv[2], sys.argv[3:]
    name = next((word for word in command if word.endswith(".py")), command[0])
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)
    if result.returncode == 0:
        print(f"self-test: {name} passed a bad input, see {log}")
        return 1
    if result.returncode != 1 or not re.search(pattern, output, re.M):
        print(f"self-test: {name} exited {result.returncode} without '{pattern}', see {log}")
        return 1
    print(f"self-test: {name} failed as expected: {re.search(pattern, output, re.M).group()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
