#!/usr/bin/env python3
"""Changes a GDS in place, for the view digest's self-test.

usage: view_digest_mutate.py dates|moved FILE
  dates  sets every BGNLIB and BGNSTR date to 1 January 2000
  moved  adds one database unit to the first x coordinate of the first XY record
"""
import struct
import sys

mode, path = sys.argv[1], sys.argv[2]
data = bytearray(open(path, 'rb').read())
offset = 0
changed = 0
while offset < len(data):
    length, = struct.unpack('>H', data[offset:offset + 2])
    record_type = data[offset + 2]
    if mode == 'dates' and record_type in (0x01, 0x05) and length == 28:
        data[offset + 4:offset + length] = struct.pack('>12h', *([100, 1, 1, 0, 0, 0] * 2))
        changed += 1
    if mode == 'moved' and record_type == 0x10:
        x, = struct.unpack('>i', data[offset + 4:offset + 8])
        data[offset + 4:offset + 8] = struct.pack('>i', x + 1)
        changed += 1
        break
    if record_type == 0x04:
        break
    offset += length
if not changed:
    sys.exit(f'view_digest_mutate: nothing to change for {mode} in {path}')
open(path, 'wb').write(data)
print(f'view_digest_mutate: {mode}, {changed} records changed in {path}')
