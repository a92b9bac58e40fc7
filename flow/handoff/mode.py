#!/usr/bin/env python3
# Constraints of one sign-off mode

import os
import shlex
import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: mode.py signoff/LEVEL.VARIANT.toml MODE")
config, mode = sys.argv[1:]

# Find the mode in the variant's configuration
with open(config, "rb") as file:
    modes = [entry for entry in tomllib.load(file).get("mode", []) if entry.get("name") == mode]
if len(modes) != 1:
    sys.exit(f"mode.py: {config} has {len(modes)} modes named {mode}")
sdc = modes[0].get("sdc", [])
if not sdc:
    sys.exit(f"mode.py: mode {mode} of {config} names no SDC")

# Print shell assignments, as sign-off sets them, with the files from the project's root
variables = dict(modes[0].get("vars", {}))
variables["SIGNOFF_MODE"] = mode
print(f"export HANDOFF_MODE_SDC={shlex.quote(' '.join(os.path.abspath(path) for path in sdc))}")
print(f"export HANDOFF_MODE_VARS={shlex.quote(' '.join(f'{name} {value}' for name, value in variables.items()))}")
