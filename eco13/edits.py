# Wiring edits of the ECO

import sys


def read_edits(path, tool):
    """Lines 'INSTANCE/PIN NET' as (instance, pin, net, line number)."""
    edits = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0].count("/") != 1:
            sys.exit(f"{tool}: {path}:{number}: expected 'INSTANCE/PIN NET', got '{line.strip()}'")
        instance, pin = words[0].split("/")
        edits.append((instance, pin, words[1], number))
    return edits
