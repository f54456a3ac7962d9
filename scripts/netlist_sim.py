"""File lists and runs of the four-state netlist simulation."""

import subprocess
from pathlib import Path


def write_file_list(path, sources, libraries, defines):
    lines = [f"+define+{name}" for name in defines]
    lines += [str(source) for source in sources]
    lines += [f"-v {library}" for library in libraries]
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(command, file_list, top, plusargs, log, timeout):
    """Run the simulator and return its output, or None when it crashed or ran out of time."""
    # The command may start with variable settings, so a shell runs it
    words = ["bash", "-c", command + ' "$@"', "simulate", str(file_list), top, *plusargs]
    try:
        result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except OSError as error:
        Path(log).write_text(f"{error}\n")
        return None, str(error)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        Path(log).write_text(output + f"\nstopped after {timeout} s\n")
        return None, f"time-out after {timeout} s"
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        return result.stdout, f"simulator exit status {result.returncode}"
    return result.stdout, None
