"""Excerpt of a whole sign-off run: verdict lines, failing items and the worst timing paths.

Usage: python3 runs/excerpt.py OUT_FOLDER LOG HEADER_FILE > runs/RUN/signoff.txt
OUT_FOLDER is the run's --out folder, LOG its printed output, HEADER_FILE the lines that
name the run. A timing report that can't be read stops the script with an error.
"""
import re
import sys

out, log, header = sys.argv[1:4]
lines=open(log).read().splitlines()
print(open(header).read().rstrip())
print()
for l in lines:
    if l.startswith('signoff ') or re.match(r'^(PASS|FAIL|OPEN|N/A) ',l) or l.startswith('SIGNOFF'):
        print(l)
    elif l.startswith('        fail '):
        print(l[:400])
print()
print('Worst path of each timing report (ns):')
for mode in ('func','shift'):
    for corner in ('SS','TT','FF'):
        for kind in ('setup','hold'):
            t=open(f'{out}/timing/{mode}/{corner}/{kind}.rpt').read()
            paths=re.findall(r'Endpoint: (\S+).*?(-?[0-9.]+)\s+slack',t,re.S)
            if not paths: raise SystemExit(f'unparsed {mode} {corner} {kind}')
            end,slack=min(paths,key=lambda p: float(p[1]))
            print(f'{mode} {corner} {kind}: slack {slack}, endpoint {end} (worst of {len(paths)} paths in the report)')
