#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="runs a check on a test case and compares its verdict")
parser.add_argument("--expect", choices=["pass", "fail"], required=True)
parser.add_argument("--match", help="pattern that the verdict line must contain")
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()

command = [sys.executable, "-B"] + [word for word in args.command if word != "--"]
result = subprocess.run(command, capture_output=True, text=True)
output = result.stdout + result.stderr
verdicts = [line for line in output.splitlines() if line.startswith(("PASS ", "FAIL "))]
print(output, end="")
verdict = verdicts[-1] if verdicts else ""
passed = result.returncode == 0 and verdict.startswith("PASS ")
failed = result.returncode != 0 and verdict.startswith("FAIL ")
if args.expect == "pass" and not passed:
    print(f"CASE FAIL: {' '.join(args.command)} was expected to pass")
    sys.exit(1)
if args.expect == "fail":
    if not failed:
        print(f"CASE FAIL: {' '.join(args.command)} was expected to fail")
        sys.exit(1)
    if args.match and not re.search(args.match, verdict):
        print(f"CASE FAIL: the verdict does not match '{args.match}'")
        sys.exit(1)
print(f"CASE PASS: {'passed' if args.expect == 'pass' else 'failed'} as expected")
