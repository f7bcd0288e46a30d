#!/usr/bin/env python3
"""Runs a check on a bad input; passes only when the check fails and prints every line that the case expects.

usage: expect_failures.py CASE LOG COMMAND [ARGUMENT ...]
"""

import json
import os
import subprocess
import sys

if len(sys.argv) < 4:
    sys.exit(__doc__.strip())
case, log_path, command = sys.argv[1], sys.argv[2], sys.argv[3:]
name = os.path.splitext(os.path.basename(case))[0]
with open(case) as source:
    expected = json.load(source)["expect"]

os.makedirs(os.path.dirname(log_path) or ".", exist_ok=True)
with open(log_path, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
with open(log_path, errors="replace") as log:
    text = log.read()

for line in text.splitlines():
    if line.startswith("FAIL"):
        print(line)
if result.returncode == 0:
    print(text[-3000:])
    sys.exit(f"{name}: the bad input passed")
missed = [line for line in expected if line not in text]
if missed:
    sys.exit(f"{name}: the check failed, but did not report {missed}; log in {log_path}")
print(f"{name}: every expected failure was reported")
