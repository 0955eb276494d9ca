#!/usr/bin/env python3
"""Stage runner keyed on input content"""

import argparse
import hashlib
import os
import resource
import subprocess
import sys
import time


def digest_file(hasher, path):
    hasher.update(("file %s\n" % path).encode())
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", nargs="+", required=True, help="files the stage writes")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[], help="scripts and input files")
    parser.add_argument("--after", nargs="*", default=[], help="stages whose key this one includes")
    parser.add_argument("--env", nargs="*", default=[], help="environment settings that change the result")
    build = os.environ.get("FLOW_BUILD", "build/flow")
    parser.add_argument("--logs", default=os.path.join(build, "logs"))
    parser.add_argument("--stamps", default=os.path.join(build, "stamps"))
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    stamp_dir = args.stamps
    stamp = os.path.join(stamp_dir, args.name + ".sha256")

    # hash every input, the earlier stages' keys and the settings
    hasher = hashlib.sha256()
    hasher.update(" ".join(command).encode())
    for path in args.inputs:
        if not os.path.isfile(path):
            print("stage %s: missing input %s" % (args.name, path))
            return 1
        digest_file(hasher, path)
    for name in args.after:
        path = os.path.join(stamp_dir, name + ".sha256")
        if not os.path.isfile(path):
            print("stage %s: stage %s has no key yet" % (args.name, name))
            return 1
        digest_file(hasher, path)
    for name in sorted(args.env):
        hasher.update(("env %s=%s\n" % (name, os.environ.get(name, ""))).encode())
    key = hasher.hexdigest()

    # reuse the saved result when the key is unchanged
    if os.path.isfile(stamp) and all(os.path.isfile(path) for path in args.out):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print("stage %s: inputs unchanged, reusing %s" % (args.name, " ".join(args.out)))
                return 0

    os.makedirs(args.logs, exist_ok=True)
    os.makedirs(stamp_dir, exist_ok=True)
    log_path = os.path.join(args.logs, args.name + ".log")
    if os.path.isfile(stamp):
        os.remove(stamp)
    print("stage %s: running, log in %s" % (args.name, log_path), flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
        for line in process.stdout:
            log.write(line)
            log.flush()
        status = process.wait()
    seconds = time.time() - start
    peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0
    summary = "stage %s: exit %d, %.0f s, peak %.0f MB" % (args.name, status, seconds, peak_mb)
    with open(os.path.join(args.logs, args.name + ".time"), "w") as handle:
        handle.write("%s\n" % summary)
    print(summary)

    if status != 0:
        with open(log_path) as handle:
            tail = handle.readlines()[-25:]
        sys.stdout.write("".join(tail))
        return 1
    missing = [path for path in args.out if not os.path.isfile(path)]
    if missing:
        print("stage %s: did not write %s" % (args.name, " ".join(missing)))
        return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
