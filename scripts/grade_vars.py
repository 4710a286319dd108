#!/usr/bin/env python3
"""Variables of a speed grade, from its sign-off configurations.

Prints NAME=VALUE for each variable of the functional mode ([[mode]] named
func, key vars) of every configuration given, in their order. A name that two
configurations give must have the same value in both. Exits 1, with the reason
on standard error, when a file can't be read, has no functional mode or gives
no variable, or when a value has a space or two values disagree.
"""
import sys
import tomllib


def main(paths):
    found = {}
    for path in paths:
        try:
            with open(path, "rb") as handle:
                config = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            sys.exit(f"grade_vars: FAIL {path}: {error}")
        modes = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
        if len(modes) != 1:
            sys.exit(f"grade_vars: FAIL {path} has {len(modes)} modes named func, not one")
        variables = modes[0].get("vars", {})
        if not variables:
            sys.exit(f"grade_vars: FAIL {path}: its func mode gives no variables")
        for name, value in variables.items():
            value = str(value)
            if not value or any(c.isspace() for c in value):
                sys.exit(f"grade_vars: FAIL {path}: {name} is empty or holds a space")
            if name in found and found[name] != value:
                sys.exit(f"grade_vars: FAIL {name} is {found[name]} in one configuration and {value} in {path}")
            found[name] = value
    print(" ".join(f"{name}={value}" for name, value in found.items()))


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: grade_vars.py CONFIG.toml ...")
    main(sys.argv[1:])
