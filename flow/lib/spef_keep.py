#!/usr/bin/env python3
"""Copies a SPEF without the nets named in a list file (one name a line).

The ECO rounds (flow/lib/eco.tcl) read the copy back after each repair
step, so that every net whose pins the repair left where they were is
timed on its routed parasitics again, and only the nets that it made or
reconnected keep placement estimates."""
import sys

def plain(name):
    return name.replace('\\', '')

def main():
    if len(sys.argv) != 4:
        sys.exit('usage: spef_keep.py IN.spef DROP.list OUT.spef')
    source, drop_list, target = sys.argv[1:]
    with open(drop_list) as f:
        drop = {plain(line.strip()) for line in f if line.strip()}
    names = {}
    kept = dropped = 0
    with open(source) as f, open(target, 'w') as out:
        section = None
        skip = False
        for line in f:
            if line.startswith('*NAME_MAP'):
                section = 'map'
            elif section == 'map' and line.startswith('*') and not line.startswith('*NAME_MAP'):
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = plain(parts[1].strip())
                else:
                    section = None
            if line.startswith('*D_NET'):
                section = None
                key = line.split()[1]
                skip = names.get(key, plain(key)) in drop
                if skip:
                    dropped += 1
                else:
                    kept += 1
            if not skip:
                out.write(line)
            if skip and line.startswith('*END'):
                skip = False
    missing = len(drop) - dropped
    print(f'spef_keep: {kept} nets kept, {dropped} dropped, {missing} of the list not in {source}')

main()
