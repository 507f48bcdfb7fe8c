#!/usr/bin/env python3
# ============================================================================
# stage.py
# Runs a flow stage when its inputs' content changes
# ============================================================================
# stage.py --stage DIR/NAME --in FILE.. --out FILE.. [--log FILE] [--also TEXT..] -- COMMAND..
#   The stage is redone when the command, --also or an input's bytes differ from the last pass
#   Record DIR/.stage/NAME.json: hash, seconds; status lines go to stdout

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def parse():
    parser = argparse.ArgumentParser(description="Content-hash flow stage")
    parser.add_argument("--stage", required=True, help="build folder and stage name, e.g. build/vagos_tile/2_floorplan")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[], help="files whose content the stage reads")
    parser.add_argument("--out", dest="outputs", nargs="+", required=True, help="files the stage must write")
    parser.add_argument("--log", help="log of the command (default: DIR/logs/NAME.log)")
    parser.add_argument("--also", nargs="*", default=[], help="further words hashed with the command, e.g. tool versions")
    parser.add_argument("--force", action="store_true", help="run even when the hash matches")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the command")
    arguments = parser.parse_args()
    if arguments.command[:1] == ["--"]:
        arguments.command = arguments.command[1:]
    if not arguments.command:
        parser.error("no command after --")
    return arguments


def digest(arguments):
    total = hashlib.sha256()
    total.update(json.dumps(arguments.command).encode())
    total.update(json.dumps(arguments.also).encode())
    for path in sorted(set(arguments.inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        total.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    arguments = parse()
    folder, name = os.path.split(arguments.stage)
    record_path = os.path.join(folder, ".stage", name + ".json")
    log_path = arguments.log or os.path.join(folder, "logs", name + ".log")
    current = digest(arguments)

    # Same content and every output present: nothing to do
    record = {}
    if os.path.isfile(record_path):
        with open(record_path) as handle:
            record = json.load(handle)
    present = all(os.path.isfile(path) for path in arguments.outputs)
    if not arguments.force and present and record.get("hash") == current:
        print(f"stage {name:<14} up to date ({record.get('seconds', 0):.0f} s when run)")
        return 0

    # Run, with the old record gone until the stage passes
    for path in (record_path, log_path):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    if os.path.isfile(record_path):
        os.remove(record_path)
    for path in arguments.outputs:
        if os.path.isfile(path):
            os.remove(path)
    print(f"stage {name:<14} running, log {log_path}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(arguments.command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start

    missing = [path for path in arguments.outputs if not os.path.isfile(path)]
    if result.returncode != 0 or missing:
        with open(log_path) as log:
            tail = log.readlines()[-20:]
        sys.stdout.write("".join(tail))
        reason = f"exit {result.returncode}" if result.returncode else "missing " + " ".join(missing)
        print(f"stage {name:<14} FAILED ({reason}) after {seconds:.0f} s, log {log_path}")
        return result.returncode or 1

    with open(record_path, "w") as handle:
        json.dump({"hash": current, "seconds": round(seconds, 1), "command": arguments.command}, handle, indent=1)
    print(f"stage {name:<14} done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
