#!/usr/bin/env python3
"""Copy a SPEF without the *D_NET sections of the nets named in a file, so
that a session which reads it estimates those nets from placement. Fails
unless every named net was found. Usage: spef_without_nets.py IN NAMES OUT"""
import sys
src, names_file, dst = sys.argv[1:4]
names = set(line.strip() for line in open(names_file) if line.strip())
index = {}
dropped = 0
with open(src) as f, open(dst, 'w') as out:
    in_map = False
    skip = False
    for line in f:
        if line.startswith('*NAME_MAP'):
            in_map = True
        elif in_map and line.startswith('*') and not line.startswith('*NAME_MAP'):
            parts = line.split()
            if len(parts) == 2 and parts[0][1:].isdigit():
                if parts[1].replace('\\', '') in names:
                    index[parts[0]] = parts[1]
            elif line.startswith('*PORTS') or line.startswith('*D_NET') or line.startswith('*POWER') or line.startswith('*GROUND'):
                in_map = False
        if line.startswith('*D_NET'):
            key = line.split()[1]
            if key in index or key.replace('\\', '') in names:
                skip = True
                dropped += 1
        if not skip:
            out.write(line)
        if skip and line.startswith('*END'):
            skip = False
print(f"spef_without_nets: {dropped} of {len(names)} nets left out")
if dropped != len(names):
    sys.exit(1)
