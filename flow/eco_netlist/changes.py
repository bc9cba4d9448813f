#!/usr/bin/env python3
"""Counts the nets that a revision routed anew, and fails where its supply wiring differs from the start's."""

import argparse
import re
import sys
from pathlib import Path


def nets(text, section):
    """{net: (connections, wiring)} of one NETS or SPECIALNETS section."""
    found = {}
    body = re.search(rf"^{section} \d+ ;$(.*?)^END {section}$", text, re.M | re.S)
    if not body:
        sys.exit(f"changes: no {section} section")
    for statement in body[1].split(" ;\n")[:-1]:
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        wiring = re.search(r"\+ (ROUTED|FIXED|COVER)\s", statement)
        split = wiring.start() if wiring else len(statement)
        found[name] = (statement[:split], re.sub(r"\s+", " ", statement[split:]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="the start's 6_final.def")
    parser.add_argument("final", help="the revision's 6_final.def")
    parser.add_argument("--destroyed", type=int, help="nets whose wires the edit removed")
    arguments = parser.parse_args()
    start_text = Path(arguments.start).read_text()
    final_text = Path(arguments.final).read_text()

    # signal nets
    before, after = nets(start_text, "NETS"), nets(final_text, "NETS")
    common = before.keys() & after.keys()
    rerouted = sorted(name for name in common if before[name][1] != after[name][1])
    reconnected = sorted(name for name in common if before[name][0] != after[name][0])
    print(f"signal nets        {len(before)} start, {len(after)} final, "
          f"{len(after.keys() - before.keys())} new, {len(before.keys() - after.keys())} removed")
    print(f"nets reconnected   {len(reconnected)}")
    print(f"nets rerouted      {len(rerouted)} of the start's, "
          f"{len([name for name in rerouted if name not in reconnected])} of them untouched by the edit")
    if arguments.destroyed is not None:
        print(f"wires removed      {arguments.destroyed} by the edit, the router changed the rest")

    # supplies
    before, after = nets(start_text, "SPECIALNETS"), nets(final_text, "SPECIALNETS")
    changed = sorted(name for name in before.keys() | after.keys() if before.get(name, (0, 0))[1] != after.get(name, (0, 0))[1])
    print(f"supply wiring      {'unchanged' if not changed else 'changed on ' + ', '.join(changed)}")
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
