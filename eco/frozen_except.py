#!/usr/bin/env python3
"""Writes the [frozen] exception of the ECO's sign-off configuration from the ECO run.

eco/eco.tcl lists the frozen cells that the ECO moved or removed in build/tsu_eco/final/frozen_except.toml. This script
puts that list, with its reason, in place of the except and reason lines of the [frozen] table of the configuration, so
that the sign-off run judges every other start cell as kept. It fails on a list it cannot read and on a configuration
without exactly one [frozen] table.
"""
import argparse
import re
import sys
import tomllib

MARK = "# except and reason: written by eco/frozen_except.py from the ECO run; do not edit by hand."


def fail(message):
    print(f"frozen_except FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("listing", help="frozen_except.toml written by eco/eco.tcl")
    parser.add_argument("config", help="the ECO's sign-off configuration, rewritten in place")
    args = parser.parse_args()

    try:
        with open(args.listing, "rb") as stream:
            listing = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.listing}: {error}")
    names = listing.get("except")
    reason = listing.get("reason")
    if not isinstance(names, list) or not all(isinstance(name, str) and name for name in names):
        fail(f"{args.listing} has no list of cell names under except")
    if not isinstance(reason, str) or not reason.strip():
        fail(f"{args.listing} gives no reason")

    try:
        with open(args.config) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        fail(f"cannot read {args.config}: {error}")
    headers = [index for index, line in enumerate(lines) if re.match(r"^\s*\[", line)]
    frozen = [index for index in headers if lines[index].strip() == "[frozen]"]
    if len(frozen) != 1:
        fail(f"{args.config} has {len(frozen)} [frozen] tables, expected 1")
    start = frozen[0]
    end = min([index for index in headers if index > start], default=len(lines))

    body = [line for line in lines[start + 1:end]
            if line != MARK and not re.match(r"^\s*(except|reason)\s*=", line)]
    while body and body[-1].strip() == "":
        body.pop()
    quoted = ", ".join(json_string(name) for name in names)
    written = [MARK]
    if names:
        written += [f"except = [{quoted}]", f"reason = {json_string(reason)}"]
    lines[start + 1:end] = body + written + [""]

    text = "\n".join(lines)
    try:
        config = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        fail(f"the rewritten configuration does not parse: {error}")
    if config.get("frozen", {}).get("except", []) != names:
        fail("the rewritten configuration does not hold the list")
    with open(args.config, "w") as stream:
        stream.write(text)
    print(f"frozen_except: {len(names)} cells excepted in {args.config}")


def json_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


if __name__ == "__main__":
    main()
