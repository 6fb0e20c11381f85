#!/usr/bin/env python3
"""Content stamps of the flow's stages, kept by the Makefile."""
import argparse
import hashlib
import json
import os
import sys

# First line of a stamp written where the output was already there, which
# is the only kind that stamps-adopt accepts.
FIRST = "# first stamp over an existing output\n"


def stamp_path(output):
    folder, name = os.path.split(output)
    return os.path.join(folder, "." + name + ".inputs")


def modified(path):
    try:
        return os.stat(path).st_mtime_ns
    except FileNotFoundError:
        return None


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except FileNotFoundError:
        return None


def hashes(text):
    """Path to hash, from the text of a stamp."""
    pairs = {}
    for line in (text or "").splitlines():
        if line and not line.startswith("#"):
            digest, path = line.split("  ", 1)
            pairs[path] = digest
    return pairs


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


def digest(path):
    """Hash of a file, or of some keys of a JSON file named as FILE:KEY,KEY
    (synthesis reads only the file list of design.json, not its bench)."""
    name, _, keys = path.partition(":")
    with open(name, "rb") as handle:
        content = handle.read()
    if keys:
        table = json.loads(content)
        content = json.dumps({key: table[key] for key in keys.split(",")}, sort_keys=True).encode()
    return hashlib.sha256(content).hexdigest()


def update(output, inputs):
    """Rewrite the stamp of one stage when a hash of its inputs has changed."""
    lines = []
    for path in dict.fromkeys(inputs):
        lines.append(f"{digest(path)}  {path}\n")
    text = "".join(lines)

    stamp = stamp_path(output)
    made_from = stamp[: -len(".inputs")] + ".made"
    old = read(stamp)
    new = hashes(text)
    if old is not None and hashes(old) == new:
        return
    made = modified(output)

    # An output newer than its stamp was made from that stamp's inputs, so the
    # stamp is kept with its date, and comes back if an edit is undone.
    if old is not None and made is not None:
        if made >= modified(stamp):
            os.replace(stamp, made_from)
        if hashes(read(made_from)) == new and modified(made_from) <= made:
            os.replace(made_from, stamp)
            print(f"stamps: {output}: back to the inputs it was made from", file=sys.stderr)
            return

    if old is None:
        write(stamp, (FIRST if made is not None else "") + text)
        print(f"stamps: {output}: new stamp", file=sys.stderr)
        return
    before = hashes(old)
    changed = [path for path in new if before.get(path) != new[path]]
    changed += [path for path in before if path not in new]
    write(stamp, text)
    print(f"stamps: {output}: {' '.join(changed)} changed", file=sys.stderr)


def adopt(output):
    """Date a first stamp at its output, so that the output counts as made from it."""
    stamp = stamp_path(output)
    made = modified(output)
    if made is None:
        print(f"stamps: {output}: not built, the stage will run")
    elif modified(stamp) <= made:
        print(f"stamps: {output}: up to date")
    elif read(stamp).startswith(FIRST):
        os.utime(stamp, ns=(made, made))
        print(f"stamps: {output}: adopted")
    else:
        print(f"stamps: {output}: an input has changed since the first stamp, the stage will run")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["update", "adopt"])
    parser.add_argument("--stage", nargs="+", action="append", default=[], metavar=("OUTPUT", "INPUT"))
    args = parser.parse_args()

    for output, *inputs in args.stage:
        try:
            update(output, inputs)
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"stamps: {output}: {error!r}")
        if args.action == "adopt":
            adopt(output)


if __name__ == "__main__":
    main()
