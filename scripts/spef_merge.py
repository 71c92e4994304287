"""Merge two SPEF files of one design: every net of the base file, except the nets listed in a
file of names, whose parasitics come from the other file. The taken nets are written with full
names, since the two files number their names differently. Stops when a listed net is missing
from either file.

usage: spef_merge.py BASE OTHER NAMES OUT
"""
import re
import sys
base, other, names_file, dst = sys.argv[1:5]
def clean(name):
    return name.replace('\\', '')
want = set(clean(l.strip()) for l in open(names_file) if l.strip())

def read_map(path):
    names = {}
    with open(path) as f:
        in_map = False
        for line in f:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if line.startswith('*D_NET'):
                    break
                if line.startswith('*') and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
    return names

other_map = read_map(other)
token = re.compile(r'\*(\d+)')
blocks = []
with open(other) as f:
    keep = False
    for line in f:
        if line.startswith('*D_NET'):
            name = other_map.get(line.split()[1], line.split()[1])
            keep = clean(name) in want
            if keep:
                blocks.append([])
        if keep:
            blocks[-1].append(token.sub(lambda m: other_map['*' + m.group(1)], line))
            if line.startswith('*END'):
                keep = False
if len(blocks) != len(want):
    sys.exit('spef_merge: %d of %d nets found in %s' % (len(blocks), len(want), other))

base_map = read_map(base)
replaced = 0
with open(base) as f, open(dst, 'w') as out:
    skip = False
    for line in f:
        if line.startswith('*D_NET'):
            name = base_map.get(line.split()[1], line.split()[1])
            skip = clean(name) in want
            replaced += skip
        if not skip:
            out.write(line)
        elif line.startswith('*END'):
            skip = False
    for block in blocks:
        out.write('\n')
        out.writelines(block)
if replaced != len(want):
    sys.exit('spef_merge: %d of %d nets found in %s' % (replaced, len(want), base))
print('spef_merge: %d nets taken from %s' % (len(blocks), other))
