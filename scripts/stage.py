#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stage.py
# Runs a build stage when its inputs' content changes
# ----------------------------------------------------------------------

import hashlib
import os
import subprocess
import sys

USAGE = "usage: stage.py STAMP [--log FILE] --in FILE.. --out FILE.. -- COMMAND.."


def parse(arguments):
    if "--" not in arguments:
        sys.exit("stage.py: no command after --")
    split = arguments.index("--")
    options = arguments[:split]
    command = arguments[split + 1:]
    if not options or not command:
        sys.exit(USAGE)

    stamp = options[0]
    log = None
    inputs = []
    outputs = []
    target = None
    for word in options[1:]:
        if word in ("--in", "--out", "--log"):
            target = word
        elif target == "--in":
            inputs.append(word)
        elif target == "--out":
            outputs.append(word)
        elif target == "--log":
            log = word
            target = None
        else:
            sys.exit(f"stage.py: unexpected word {word}")
    return stamp, log, inputs, outputs, command


# Names and contents of the inputs and the command words; dates are never read
def digest(inputs, command):
    total = hashlib.sha256()
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage.py: input {path} is missing")
        content = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                content.update(block)
        total.update(f"{path}\0{content.hexdigest()}\n".encode())
    total.update("\0".join(command).encode())
    return total.hexdigest()


# The command without its leading environment settings
def shown(command):
    words = list(command)
    if words and words[0] == "env":
        words.pop(0)
        while words and "=" in words[0] and not words[0].startswith("-"):
            words.pop(0)
    return " ".join(words)


def run(command, log):
    if log is None:
        return subprocess.call(command)

    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    with open(log, "wb") as record:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        for line in process.stdout:
            sys.stdout.buffer.write(line)
            sys.stdout.flush()
            record.write(line)
        return process.wait()


def main():
    stamp, log, inputs, outputs, command = parse(sys.argv[1:])
    folder = os.path.basename(os.path.dirname(stamp))
    base = os.path.splitext(os.path.basename(stamp))[0]
    name = folder if base == "stamp" else f"{folder} {base}"
    wanted = digest(inputs, command)

    # Up to date
    if os.path.isfile(stamp) and all(os.path.exists(path) for path in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"stage {name}: up to date")
                return 0

    # Run
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage {name}: running {shown(command)}", flush=True)
    status = run(command, log)
    if status != 0:
        print(f"stage {name}: failed with exit code {status}", file=sys.stderr)
        return status

    # The stamp is written only once every output exists
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {name}: missing outputs {' '.join(missing)}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
