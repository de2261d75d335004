#!/usr/bin/env python3
"""Planted changes for the views comparison's fault target (make views-compare-fault).

  views_plant.py dates SRC DST   copy a GDS or SPEF with other write dates
  views_plant.py value SRC DST   copy a SPEF with its first capacitance doubled

The comparison must pass on the first copy and fail on the second.
"""
import re
import struct
import sys


def gds_dates(source, target):
    with open(source, 'rb') as handle:
        data = bytearray(handle.read())
    position = 0
    changed = 0
    while position + 4 <= len(data):
        length, record, data_type = struct.unpack_from('>HBB', data, position)
        if length < 4:
            break
        if record in (0x01, 0x05) and data_type == 0x02:
            # year 1999, January 1st, midnight, for both dates of the record
            for index in range((length - 4) // 2):
                struct.pack_into('>h', data, position + 4 + 2 * index, (1999, 1, 1, 0, 0, 0)[index % 6])
            changed += 1
        position += length
    if not changed:
        raise SystemExit(f'{source}: no dated record')
    with open(target, 'wb') as handle:
        handle.write(data)


def spef_dates(source, target):
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r'^\*DATE\s+"[^"]*"', '*DATE "Fri Jan  1 00:00:00 1999"', text, count=1, flags=re.M)
    if not count:
        raise SystemExit(f'{source}: no *DATE line')
    with open(target, 'w') as handle:
        handle.write(text)


def spef_value(source, target):
    with open(source) as handle:
        lines = handle.read().split('\n')
    inside = False
    for index, line in enumerate(lines):
        if line.startswith('*CAP'):
            inside = True
            continue
        fields = line.split()
        if inside and len(fields) >= 3:
            value = float(fields[-1])
            fields[-1] = repr(2 * value if value else 1.0)
            lines[index] = ' '.join(fields)
            break
    else:
        raise SystemExit(f'{source}: no capacitance')
    with open(target, 'w') as handle:
        handle.write('\n'.join(lines))


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ('dates', 'value'):
        raise SystemExit(__doc__)
    kind, source, target = sys.argv[1:]
    if kind == 'dates':
        (gds_dates if source.endswith('.gds') else spef_dates)(source, target)
    else:
        spef_value(source, target)


if __name__ == '__main__':
    main()
