#!/usr/bin/env python3
"""Compare two detailed routes of one global-route database."""
import argparse
import hashlib
import re
import sys

VIOLATIONS = re.compile(r'^\[INFO DRT-0199\]\s+Number of violations = (\d+)\.')
WIRE = re.compile(r'^Total wire length = (\d+) um\.')
VIAS = re.compile(r'^Total number of vias = (\d+)\.')


def fail(message):
    print(f'FAIL: {message}')
    sys.exit(1)


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    violations = [int(m.group(1)) for m in map(VIOLATIONS.match, lines) if m]
    wires = [int(m.group(1)) for m in map(WIRE.match, lines) if m]
    vias = [int(m.group(1)) for m in map(VIAS.match, lines) if m]
    if not violations or not wires or not vias:
        fail(f'{path}: no violation, wire length or via counts')
    if not any('DRT-0198' in line and 'Complete detail routing' in line for line in lines):
        fail(f'{path}: detailed routing did not complete')
    return violations, wires[-1], vias[-1]


def def_hash(path, corrupt):
    digest = hashlib.sha256()
    try:
        with open(path, 'rb') as handle:
            for block in iter(lambda: handle.read(1 << 20), b''):
                digest.update(block)
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    if corrupt:
        digest.update(b'+ VIA via1_0 ( 0 0 )\n')
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument('--log', nargs=2, required=True)
parser.add_argument('--def', dest='defs', nargs=2, required=True)
parser.add_argument('--corrupt', choices=['def'])
args = parser.parse_args()

runs = [read_log(path) for path in args.log]
hashes = [def_hash(path, index == 1 and args.corrupt == 'def') for index, path in enumerate(args.defs)]

print(f"{'iteration':>9} {'first':>8} {'second':>8}")
length = max(len(runs[0][0]), len(runs[1][0]))
for index in range(length):
    counts = [run[0][index] if index < len(run[0]) else '-' for run in runs]
    print(f'{index:>9} {counts[0]:>8} {counts[1]:>8}')
print(f"{'wire um':>9} {runs[0][1]:>8} {runs[1][1]:>8}")
print(f"{'vias':>9} {runs[0][2]:>8} {runs[1][2]:>8}")
print(f'DEF sha256 first  {hashes[0]}')
print(f'DEF sha256 second {hashes[1]}')

differences = []
if runs[0][0] != runs[1][0]:
    differences.append('violations after some iteration')
if runs[0][1] != runs[1][1]:
    differences.append('wire length')
if runs[0][2] != runs[1][2]:
    differences.append('via count')
if hashes[0] != hashes[1]:
    differences.append('routed DEF')
if differences:
    fail('the two routes differ in ' + ', '.join(differences))
print('PASS: both routes equal')
