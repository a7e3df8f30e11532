"""Level settings shared with the Tcl stages"""

import re


def read_settings(level):
    """Return the plain numbers and lists that flow/config_LEVEL.tcl sets."""
    settings = {}
    with open(f"flow/config_{level}.tcl") as config:
        for line in config:
            match = re.match(r"set (\w+) (\S.*)$", line.strip())
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{") and value.endswith("}"):
                settings[name] = value[1:-1].split()
                continue
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings
