#!/usr/bin/env python3
"""Digest of a level's hand-off views, free of the dates that the writers stamp.

usage: view_digest.py FOLDER            prints one line a file: NAME SHA256
       view_digest.py FOLDER DIGEST     compares with a digest written before

GDS: the creation and modification dates of the library (BGNLIB) and of each
structure (BGNSTR) are zeroed; every other record counts. Text views: lines
that carry a writer's date (SPEF *DATE, Liberty date) are left out. A file
named in DIGEST but missing from FOLDER, or one more in FOLDER, fails.
"""
import hashlib
import pathlib
import re
import struct
import sys

DATE_LINES = re.compile(rb'^\s*(\*DATE\b|date\s*:)')


def gds_digest(data):
    digest = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f'truncated record header at byte {offset}')
        length, = struct.unpack('>H', data[offset:offset + 2])
        if length < 4 or offset + length > len(data):
            raise ValueError(f'bad record length {length} at byte {offset}')
        record_type = data[offset + 2]
        record = data[offset:offset + length]
        if record_type in (0x01, 0x05):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if record_type == 0x04:
            break
    return digest.hexdigest()


def text_digest(data):
    digest = hashlib.sha256()
    for line in data.splitlines(keepends=True):
        if not DATE_LINES.match(line):
            digest.update(line)
    return digest.hexdigest()


def folder_digest(folder):
    result = {}
    for path in sorted(pathlib.Path(folder).iterdir()):
        if not path.is_file():
            continue
        data = path.read_bytes()
        result[path.name] = gds_digest(data) if path.suffix == '.gds' else text_digest(data)
    if not result:
        raise ValueError(f'no views in {folder}')
    return result


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    current = folder_digest(sys.argv[1])
    if len(sys.argv) == 2:
        for name, value in current.items():
            print(name, value)
        return
    expected = {}
    for number, line in enumerate(pathlib.Path(sys.argv[2]).read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f'DIGEST FAIL: line {number} of {sys.argv[2]} unparsed: {line}')
        expected[fields[0]] = fields[1]
    failures = 0
    for name in sorted(set(expected) | set(current)):
        if name not in current:
            status = 'FAIL (missing)'
        elif name not in expected:
            status = 'FAIL (not in the digest)'
        elif current[name] != expected[name]:
            status = 'FAIL (differs)'
        else:
            status = 'equal'
        failures += status != 'equal'
        print(f'DIGEST {name:24} {status}')
    print('DIGEST PASS' if not failures else f'DIGEST FAIL: {failures} of {len(set(expected) | set(current))} files')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
