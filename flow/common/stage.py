#!/usr/bin/env python3
"""usage: stage.py --build DIR --name NAME --inputs FILE... --outputs FILE... -- COMMAND..."""
import argparse
import hashlib
import pathlib
import subprocess
import sys


def stage_key(name, command, inputs, outputs):
    digest = hashlib.sha256()
    for text in [name, " ".join(command), " ".join(outputs)]:
        digest.update(text.encode() + b"\0")
    for path in sorted(set(inputs)):
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def main():
    if "--" not in sys.argv:
        sys.exit("stage.py: the command follows --")
    split = sys.argv.index("--")
    command = sys.argv[split + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--inputs", nargs="+", default=[])
    parser.add_argument("--outputs", nargs="+", default=[])
    parser.add_argument("--force", action="store_true")
    args = parser.parse_args(sys.argv[1:split])

    missing = [path for path in args.inputs if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"{args.name}: missing inputs {' '.join(missing)}")
    build = pathlib.Path(args.build)
    (build / "stamps").mkdir(parents=True, exist_ok=True)
    (build / "logs").mkdir(parents=True, exist_ok=True)
    stamp = build / "stamps" / f"{args.name}.key"
    key = stage_key(args.name, command, args.inputs, args.outputs)
    outputs_present = all(pathlib.Path(path).exists() for path in args.outputs)
    if not args.force and outputs_present and stamp.exists() and stamp.read_text().strip() == key:
        print(f"{args.name}: up to date")
        return

    stamp.unlink(missing_ok=True)
    log = build / "logs" / f"{args.name}.log"
    print(f"{args.name}: running, log in {log}", flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        sys.exit(f"{args.name}: failed with exit code {result.returncode}")
    absent = [path for path in args.outputs if not pathlib.Path(path).exists()]
    if absent:
        sys.exit(f"{args.name}: did not write {' '.join(absent)}")
    stamp.write_text(key + "\n")
    print(f"{args.name}: done")


if __name__ == "__main__":
    main()
