#!/usr/bin/env python3
"""Run one check and pass only on its own PASS line: run_check.py NAME LOG COMMAND..."""

import subprocess
import sys
from pathlib import Path

TIMEOUT = 1800


def main():
    name, log, command = sys.argv[1], Path(sys.argv[2]), sys.argv[3:]
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(["bash", "-c", " ".join(command)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else expired.stdout or ""
        status = f"time-out after {TIMEOUT} s"
    log.write_text(output)

    lines = [line for line in output.splitlines() if line.startswith(f"{name}:") or line.startswith(f"{name} ")]
    for line in lines:
        print(line)
    passed = [line for line in lines if line.startswith(f"{name}: PASS")]
    failed = [line for line in lines if line.startswith(f"{name}: FAIL")]
    if status != 0 or failed or not passed:
        if not failed:
            print(f"{name}: FAIL, the check ended ({status if status else 'no result'}) without a PASS line, see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
