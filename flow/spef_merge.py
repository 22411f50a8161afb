#!/usr/bin/env python3
"""Extracted parasitics with placement estimates for the nets an ECO changed.

Usage: spef_merge.py EXTRACTED ESTIMATE NETS OUT

EXTRACTED is a SPEF from the extraction of the routed top (name map, NS, PF,
OHM). ESTIMATE is OpenROAD's `estimate_parasitics -placement -spef_file`
output (plain names, PS, FF, KOHM). NETS lists one net name a line, as the
database names it. OUT gets the extracted file without the D_NETs of those
nets, followed by their D_NETs from the estimate in the extracted file's
units.

OpenSTA's read_spef leaves every net that the file does not annotate without
wire parasitics, so that an ECO reading its extraction after a change timed
the changed and new nets with their pin loads only. Every listed net must be
in the estimate; a missing one, or a line of a D_NET that does not parse,
stops the merge.
"""
import re
import sys


def canon(name):
    # the database, the estimate and the extraction escape [, ] and $ each
    # in their own way; names are compared without the escapes
    return name.replace('\\', '')


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    extracted, estimate, net_file, out_path = sys.argv[1:]
    wanted = set()
    with open(net_file) as handle:
        for line in handle:
            if line.strip():
                wanted.add(line.strip())
    wanted = {canon(name) for name in wanted}

    blocks = {}
    current = None
    section = None
    with open(estimate) as handle:
        units = {}
        for line in handle:
            match = re.match(r'^\*([TCR])_UNIT (\S+) (\S+)', line)
            if match:
                units[match.group(1)] = (float(match.group(2)), match.group(3))
                continue
            if line.startswith('*D_NET'):
                tokens = line.split()
                name = canon(tokens[1])
                current = None
                if name in wanted:
                    if units.get('C') != (1.0, 'FF') or units.get('R') != (1.0, 'KOHM'):
                        sys.exit(f'spef_merge: {estimate}: units {units}, expected 1 FF and 1 KOHM')
                    current = [f'*D_NET {tokens[1]} {float(tokens[2]) * 1e-3:.6g}\n']
                    blocks[name] = current
                    section = None
                continue
            if current is None:
                continue
            stripped = line.strip()
            if stripped in ('*CONN', '*CAP', '*RES'):
                section = stripped
                current.append(line)
                continue
            if stripped.startswith('*END'):
                current.append(line)
                current = None
                continue
            if not stripped:
                continue
            tokens = stripped.split()
            if section == '*CONN' and tokens[0] in ('*I', '*P'):
                current.append(line)
            elif section == '*CAP' and len(tokens) in (3, 4):
                tokens[-1] = f'{float(tokens[-1]) * 1e-3:.6g}'
                current.append(' '.join(tokens) + '\n')
            elif section == '*RES' and len(tokens) == 4:
                tokens[-1] = f'{float(tokens[-1]) * 1e3:.6g}'
                current.append(' '.join(tokens) + '\n')
            else:
                sys.exit(f'spef_merge: {estimate}: unparsed line in {section}: {stripped}')
    missing = wanted - set(blocks)
    if missing:
        sys.exit(f'spef_merge: {len(missing)} nets not in {estimate}, such as {sorted(missing)[0]}')

    indices = set()
    dropped = 0
    with open(extracted) as source, open(out_path, 'w') as out:
        header = True
        skipping = False
        saw_units = False
        for line in source:
            if header:
                if line.startswith('*C_UNIT'):
                    saw_units = True
                    if line.split()[1:3] != ['1', 'PF']:
                        sys.exit(f'spef_merge: {extracted}: {line.strip()}, expected 1 PF')
                if line.startswith('*R_UNIT') and line.split()[1:3] != ['1', 'OHM']:
                    sys.exit(f'spef_merge: {extracted}: {line.strip()}, expected 1 OHM')
                match = re.match(r'^\*(\d+) (\S+)$', line)
                if match and canon(match.group(2)) in wanted:
                    indices.add(match.group(1))
                if line.startswith('*D_NET'):
                    header = False
            if line.startswith('*D_NET'):
                skipping = line.split()[1].lstrip('*') in indices or canon(line.split()[1]) in wanted
                if skipping:
                    dropped += 1
            if skipping:
                if line.startswith('*END'):
                    skipping = False
                continue
            out.write(line)
        if not saw_units:
            sys.exit(f'spef_merge: {extracted}: no *C_UNIT line')
        for name in sorted(blocks):
            out.writelines(blocks[name])
    print(f'spef_merge: {len(blocks)} nets from the estimate, {dropped} extracted D_NETs replaced')


if __name__ == '__main__':
    main()
