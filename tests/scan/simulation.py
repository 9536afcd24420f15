import os
import pathlib
import shlex
import signal
import subprocess
import sys
import time


class CheckError(Exception):
    pass


def require_files(paths):
    missing = [str(path) for path in paths if not pathlib.Path(path).is_file()]
    if missing:
        raise CheckError("missing input: " + ", ".join(missing))


def write_defines(path, defines):
    lines = []
    for name, value in defines.items():
        if value is True:
            lines.append(f"`define {name}\n")
        elif isinstance(value, str):
            lines.append(f'`define {name} "{value}"\n')
        else:
            lines.append(f"`define {name} {value}\n")
    pathlib.Path(path).write_text("".join(lines))


def simulate(simulator, options, sources, top, plusargs, work, log_name, timeout):
    work = pathlib.Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / f"{log_name}.f"
    file_list.write_text("".join(f"{pathlib.Path(source).resolve()}\n" for source in sources))
    command = shlex.split(simulator) + shlex.split(options) + ["-f", str(file_list), "--top", top] + list(plusargs)
    log = work / f"{log_name}.log"
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                returncode = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise CheckError(f"simulation stopped after {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"simulator not found: {command[0]}")
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace")
    if returncode != 0:
        tail = "".join(text.splitlines(keepends=True)[-15:])
        raise CheckError(f"simulation exited with {returncode} after {seconds:.0f} s, see {log}\n{tail}")
    print(f"{log_name}: simulated in {seconds:.0f} s")
    return text


def finish(failures, what):
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"{what}: FAIL ({len(failures)} problems)")
        sys.exit(1)
    print(f"{what}: PASS")
