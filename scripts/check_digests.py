#!/usr/bin/env python3
# ============================================================================
# check_digests.py  Compares built files with recorded sha256 digests
# ============================================================================

import argparse
import hashlib
import struct
import sys


# The flow's fill inserts its squares in the order in which its worker
# processes finish, and BGNLIB and BGNSTR carry the time of writing. The GDS
# digest therefore covers each structure's elements in sorted order, with
# those dates read as zeros: equal masks give equal digests.
GDS_DATED = (0x0102, 0x0502)
GDS_ELEMENTS = (0x0800, 0x0900, 0x0A00, 0x0B00, 0x0C00, 0x1500, 0x2D00)
GDS_ENDEL = 0x1100
GDS_BGNSTR = 0x0502
GDS_ENDSTR = 0x0700
GDS_ENDLIB = 0x0400


def gds_records(path):
    with open(path, 'rb') as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f'{path}: stream ends inside a record header')
        length, kind = struct.unpack('>HH', data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f'{path}: bad record at byte {position}')
        record = data[position:position + length]
        if kind in GDS_DATED:
            record = record[:4] + bytes(length - 4)
        yield kind, record
        position += length
        if kind == GDS_ENDLIB:
            return
    sys.exit(f'{path}: no ENDLIB record')


def gds_digest(path, hasher):
    structures = []
    header = bytearray()
    structure = None
    element = None
    for kind, record in gds_records(path):
        if structure is None:
            if kind == GDS_BGNSTR:
                structure = [bytearray(record), []]
            elif kind == GDS_ENDLIB:
                break
            else:
                header += record
        elif element is not None:
            element += record
            if kind == GDS_ENDEL:
                structure[1].append(bytes(element))
                element = None
        elif kind in GDS_ELEMENTS:
            element = bytearray(record)
        elif kind == GDS_ENDSTR:
            structures.append(bytes(structure[0]) + b''.join(sorted(structure[1])))
            structure = None
        else:
            structure[0] += record
    if structure is not None or element is not None:
        sys.exit(f'{path}: a structure or element is not closed')
    hasher.update(bytes(header))
    for item in sorted(structures):
        hasher.update(item)


def digest(path):
    hasher = hashlib.sha256()
    if path.endswith('.gds'):
        gds_digest(path, hasher)
        return hasher.hexdigest()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--digests', required=True)
    parser.add_argument('--file', action='append', required=True, metavar='NAME=PATH')
    args = parser.parse_args()

    recorded = {}
    with open(args.digests) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 3 or len(fields[1]) != 64:
                sys.exit(f'{args.digests}:{number}: unparsed line: {line}')
            recorded[fields[0]] = (fields[1], fields[2])

    failed = 0
    for item in args.file:
        name, _, path = item.partition('=')
        if name not in recorded:
            sys.exit(f'no digest recorded for {name}')
        expected, source = recorded[name]
        actual = digest(path)
        if actual == expected:
            print(f'{name:8} {path}: {actual} as recorded ({source})')
        else:
            print(f'{name:8} {path}: {actual} differs from {expected} ({source})')
            failed += 1
    if failed:
        sys.exit(f'digest check: {failed} of {len(args.file)} files differ from {args.digests}')
    print(f'digest check: {len(args.file)} files equal {args.digests}')


if __name__ == '__main__':
    main()
