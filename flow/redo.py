#!/usr/bin/env python3

import hashlib
import os
import subprocess
import sys

USAGE = """usage: redo.py [--log FILE] [--tag TEXT] STAMP OUTPUT.. -- INPUT.. -- COMMAND

Runs COMMAND in a shell unless the stamp holds the same digest of the command, the tag
(a tool's version, say) and the content of every input, and every output exists. The
stamp is written only when the command succeeds."""


def digest(command, inputs):
    total = hashlib.sha256(command.encode())
    for path in inputs:
        total.update(path.encode() + b"\0")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    words = sys.argv[1:]
    if words.count("--") < 2:
        sys.exit(USAGE)
    log = None
    tag = ""
    while words[0] in ("--log", "--tag"):
        if words[0] == "--log":
            log = words[1]
        else:
            tag = words[1]
        words = words[2:]
    first = words.index("--")
    second = words.index("--", first + 1)
    stamp, outputs = words[0], words[1:first]
    inputs, command = words[first + 1:second], " ".join(words[second + 1:])

    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"redo: missing input {missing[0]}")
    current = digest(tag + "\n" + command, inputs)
    if os.path.isfile(stamp) and all(os.path.exists(path) for path in outputs):
        with open(stamp) as stream:
            if stream.read().strip() == current:
                print(f"redo: {stamp} is up to date")
                return

    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    if os.path.isfile(stamp):
        os.remove(stamp)
    print(f"redo: {command}", flush=True)
    if log:
        with open(log, "w") as stream:
            result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run(command, shell=True)
    if result.returncode:
        sys.exit(f"redo: failed with exit code {result.returncode}" + (f", see {log}" if log else ""))
    with open(stamp, "w") as stream:
        stream.write(current + "\n")


if __name__ == "__main__":
    main()
