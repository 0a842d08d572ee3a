#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:]
lines = open(source).read().splitlines()

kept = []
removed_groups = 0
depth = 0
skipping = False
for line in lines:
    if not skipping and re.match(r'\s*internal_power\s*\(\s*\)\s*\{', line):
        skipping = True
        depth = 0
    if skipping:
        depth += line.count('{') - line.count('}')
        if depth == 0:
            skipping = False
            removed_groups += 1
        continue
    if re.match(r'\s*cell_leakage_power\s*:', line):
        line = re.sub(r':\s*[-0-9.eE+]+\s*;', ': 0;', line)
    kept.append(line)

text = '\n'.join(kept) + '\n'
if skipping or removed_groups == 0 or 'internal_power' in text or not re.search(r'cell_leakage_power\s*:\s*0;', text):
    sys.exit('strip_liberty_power: unexpected structure in %s' % source)
if text.count('{') != text.count('}'):
    sys.exit('strip_liberty_power: unbalanced braces after editing %s' % source)
open(target, 'w').write(text)
print('strip_liberty_power: %s, %d internal_power groups removed' % (target, removed_groups))
