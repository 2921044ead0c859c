#!/usr/bin/env python3
# Wire changes of the ECO trial

import re
import sys


def read_nets(path, section):
    """Each net of a DEF section with its use and routing text."""
    nets = {}
    with open(path) as channel:
        text = channel.read()
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"trial_wires: no {section} in {path}")
    for entry in match.group(1).split("\n    - ")[1:]:
        entry = entry.rstrip().rstrip(";")
        name = entry.split(None, 1)[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        routing = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD).*", entry, re.S)
        nets[name] = (use.group(1) if use else "SIGNAL", " ".join(routing.group(0).split()) if routing else "")
    return nets


def main():
    start_def, final_def, changes = sys.argv[1:4]
    named = set()
    made = set()
    with open(changes) as channel:
        for line in channel:
            words = line.split()
            if len(words) >= 2 and words[0] in ("connect_pin", "disconnect_pin"):
                named.add(words[1].strip("{}").replace("\\", ""))
            elif len(words) >= 2 and words[0] == "make_net":
                made.add(words[1].strip("{}").replace("\\", ""))

    failures = 0
    for section in ("NETS", "SPECIALNETS"):
        start = read_nets(start_def, section)
        final = read_nets(final_def, section)
        added = sorted(set(final) - set(start))
        removed = sorted(set(start) - set(final))
        changed = sorted(name for name in set(start) & set(final) if start[name][1] != final[name][1])
        unnamed = [name for name in changed if name not in named]
        clocks = [name for name in changed if start[name][0] == "CLOCK"]
        print(f"trial_wires: {section}: {len(changed)} nets of the start routed differently, "
              f"{len(added)} added, {len(removed)} removed")
        for name in added:
            if name not in made:
                print(f"trial_wires: {section}: {name} is new, and the list does not make it")
                failures += 1
        for name in removed:
            print(f"trial_wires: {section}: {name} was removed")
            failures += 1
        for name in unnamed:
            print(f"trial_wires: {section}: {name} ({start[name][0].lower()}) changed, and the list does not name it")
        for name in clocks:
            print(f"trial_wires: {section}: the clock net {name} changed")
            failures += 1
        if section == "SPECIALNETS" and changed:
            failures += 1
        if section == "NETS":
            print(f"trial_wires: {len(changed) + len(added)} nets routed anew, {len(unnamed)} of them not named "
                  f"by the list")
    print(f"trial_wires: {'FAIL' if failures else 'pass'}, {failures} findings on clock, power and removed nets")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
