"""Runs a flow stage unless the content of its inputs is what the stage last ran on.

Usage: stage.py NAME --inputs PATH... [--after STAGE...] [--outputs PATH...] -- COMMAND...
An input that is a folder counts with every file in it, and one written FILE.json#KEY,KEY with only those
keys of the JSON file (the design descriptions also list the bench, which no stage reads). The stamp holds a digest of the command, of each
input's path and content, and of the upstream stages' stamps, so a stage runs again when any of them
changes and a stage downstream of it follows.
"""
import argparse
import hashlib
import json
import os
import shlex
import subprocess
import sys

STAMPS = os.path.join("build", "stamps")


def files(path):
    if os.path.isdir(path):
        for folder, folders, names in os.walk(path):
            folders.sort()
            for name in sorted(names):
                yield os.path.join(folder, name)
    elif os.path.exists(path):
        yield path
    else:
        sys.exit(f"stage: input {path} is missing")


def digest(arguments):
    total = hashlib.sha256()
    total.update(" ".join(arguments.command).encode())
    for path in arguments.inputs:
        if "#" in path:
            path, keys = path.split("#")
            if not os.path.exists(path):
                sys.exit(f"stage: input {path} is missing")
            content = json.load(open(path))
            for key in keys.split(","):
                if key not in content:
                    sys.exit(f"stage: input {path} has no key {key}")
                total.update(f"{path}#{key}={json.dumps(content[key], sort_keys=True)}".encode())
            continue
        for name in files(path):
            total.update(name.encode())
            with open(name, "rb") as stream:
                total.update(hashlib.sha256(stream.read()).digest())
    for stage in arguments.after:
        stamp = os.path.join(STAMPS, stage)
        if not os.path.exists(stamp):
            sys.exit(f"stage: {arguments.name} runs after {stage}, which has not run")
        total.update(open(stamp).read().encode())
    return total.hexdigest()


def main():
    if "--" not in sys.argv:
        sys.exit("stage: no command after --")
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    arguments = parser.parse_args(sys.argv[1:split])
    arguments.command = sys.argv[split + 1:]
    if not arguments.command:
        sys.exit("stage: no command after --")

    stamp = os.path.join(STAMPS, arguments.name)
    wanted = digest(arguments)
    kept = os.path.exists(stamp) and open(stamp).read().strip() == wanted
    if kept and all(os.path.exists(path) for path in arguments.outputs):
        print(f"stage {arguments.name}: inputs unchanged since its last run, kept")
        return
    os.makedirs(STAMPS, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage {arguments.name}: running", flush=True)
    result = subprocess.run(shlex.join(arguments.command), shell=True)
    if result.returncode:
        sys.exit(f"stage {arguments.name}: failed with exit status {result.returncode}")
    with open(stamp, "w") as stream:
        stream.write(wanted + "\n")


main()
