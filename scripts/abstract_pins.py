#!/usr/bin/env python3
"""Cut the abstract's obstructions back at its signal pins.

write_abstract_lef -bloat_occupied_layers writes one obstruction over the
block's extent on every occupied layer, the pins included, which a router that
holds a macro's obstruction against that macro's own pins cannot reach. This
script rewrites the OBS section so that every obstruction ends at the macro's
outline and, on each signal pin's own layer, the
obstruction leaves the pin itself free and a gap beside it along the edge that
it touches: the pin's rectangle is widened by CUT on both sides parallel to
that edge and subtracted from the obstruction, from the die edge to the pin's
inner end. Everything else stays covered, and so does every metal shape of
the layout (--gds, metal on layer n/0 of the platform's map for Mn) that lies in
such a gap: run 26's abstract left a wire on the track beside an M5 pin free,
which make lef-gds-check found. make lef-gds-check judges the result on the GDS.

  abstract_pins.py --lef IN [--gds LAYOUT] --out OUT --cut M4=0.072,M5=0.072,M6=0.072 [--keep PIN]

--keep names a pin whose obstruction is left whole. The output says how many
pins were freed on each layer and on how many layers an obstruction was clipped.
"""
import argparse
import re
import sys

import klayout.db as kdb

SCALE = 10000  # database units per micron for the geometry


def to_units(value):
    return int(round(float(value) * SCALE))


def to_microns(value):
    text = f'{value / SCALE:.4f}'.rstrip('0').rstrip('.')
    return text if text else '0'


def parse_macro(lines):
    """Pins (name, use, layer rectangles), the OBS span and the outline."""
    size = None
    pins = {}
    obs_start = obs_end = None
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        match = re.match(r'SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', line)
        if match:
            size = (to_units(match.group(1)), to_units(match.group(2)))
        match = re.match(r'PIN\s+(\S+)$', line)
        if match:
            name = match.group(1)
            use = 'SIGNAL'
            layer = None
            rects = []
            index += 1
            while not re.match(r'END\s+' + re.escape(name) + r'$', lines[index].strip()):
                text = lines[index].strip()
                found = re.match(r'USE\s+(\S+)\s*;', text)
                if found:
                    use = found.group(1)
                found = re.match(r'LAYER\s+(\S+)\s*;', text)
                if found:
                    layer = found.group(1)
                found = re.match(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', text)
                if found:
                    if layer is None:
                        raise ValueError(f'pin {name}: RECT before LAYER')
                    rects.append((layer, kdb.Box(*(to_units(v) for v in found.groups()))))
                elif text.startswith(('POLYGON', 'VIA')):
                    raise ValueError(f'pin {name}: only RECT shapes are handled: {text}')
                index += 1
            pins[name] = (use, rects)
        if line == 'OBS':
            obs_start = index
            while lines[index].strip() != 'END':
                index += 1
            obs_end = index
        index += 1
    if size is None or obs_start is None:
        raise ValueError('no SIZE or no OBS section in the macro')
    return size, pins, obs_start, obs_end


def parse_obs(lines):
    layers = {}
    layer = None
    for line in lines:
        text = line.strip()
        found = re.match(r'LAYER\s+(\S+)\s*;', text)
        if found:
            layer = found.group(1)
            layers.setdefault(layer, kdb.Region())
            continue
        found = re.match(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', text)
        if found:
            layers[layer].insert(kdb.Box(*(to_units(v) for v in found.groups())))
        elif text and not text.startswith(('OBS', 'END')):
            raise ValueError(f'unexpected line in OBS: {text}')
    return layers


def cut_box(box, width, height, cut):
    """The pin and the gap beside it, from the die edge to the pin's inner end."""
    if box.left == 0 or box.right == width:
        return kdb.Box(box.left, box.bottom - cut, box.right, box.top + cut)
    if box.bottom == 0 or box.top == height:
        return kdb.Box(box.left - cut, box.bottom, box.right + cut, box.top)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--gds', help='the layout whose metal stays covered (none before routing)')
    parser.add_argument('--out', required=True)
    parser.add_argument('--cut', required=True, help='LAYER=MICRONS,...')
    parser.add_argument('--keep', action='append', default=[])
    args = parser.parse_args()

    cuts = {}
    for item in args.cut.split(','):
        layer, value = item.split('=')
        cuts[layer] = to_units(value)

    with open(args.lef) as handle:
        lines = handle.read().split('\n')
    (width, height), pins, obs_start, obs_end = parse_macro(lines)
    obstructions = parse_obs(lines[obs_start:obs_end + 1])

    # The writer bloats the obstructions over the block's extent, which on an
    # unlegalized database reaches past the die, so each one ends at the outline.
    outline = kdb.Region(kdb.Box(0, 0, width, height))
    clipped = []
    for layer in obstructions:
        inside = obstructions[layer] & outline
        if (obstructions[layer] - outline).area() > 0:
            clipped.append(layer)
        obstructions[layer] = inside

    # metal of the layout, read where the gaps lie
    layout = kdb.Layout()
    if args.gds:
        layout.read(args.gds)
    scale = layout.dbu * SCALE

    def layout_metal(layer, box):
        if not args.gds:
            return kdb.Region()
        top = layout.top_cell()
        index = layout.find_layer(int(layer[1:]) * 10, 0)
        if index is None:
            raise ValueError(f'{args.gds}: no metal layer {int(layer[1:]) * 10}/0 for {layer}')
        search = kdb.Box(int(box.left / scale), int(box.bottom / scale), int(box.right / scale), int(box.top / scale))
        region = kdb.Region(top.begin_shapes_rec_touching(index, search))
        return region.transformed(kdb.ICplxTrans(scale)) & kdb.Region(box)

    freed = {}
    covered = 0
    for name in args.keep:
        if name not in pins:
            raise ValueError(f'--keep {name}: no such pin')
    for name, (use, rects) in sorted(pins.items()):
        if use in ('POWER', 'GROUND') or name in args.keep:
            continue
        for layer, box in rects:
            if layer not in cuts:
                raise ValueError(f'pin {name} on {layer}, which has no --cut')
            cut = cut_box(box, width, height, cuts[layer])
            if cut is None:
                raise ValueError(f'pin {name} touches no edge of the macro')
            if layer in obstructions:
                obstructions[layer] -= kdb.Region(cut)
                metal = layout_metal(layer, cut) - kdb.Region(box)
                if not metal.is_empty():
                    obstructions[layer] += metal
                    covered += 1
            freed[layer] = freed.get(layer, 0) + 1

    indent = re.match(r'\s*', lines[obs_start]).group(0)
    out = [f'{indent}OBS']
    for layer, region in obstructions.items():
        out.append(f'{indent}  LAYER {layer} ;')
        for polygon in region.merged().each():
            for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
                if not piece.is_box():
                    raise ValueError(f'{layer}: obstruction piece is not a rectangle: {piece}')
                box = piece.bbox()
                out.append(f'{indent}    RECT {to_microns(box.left)} {to_microns(box.bottom)} '
                           f'{to_microns(box.right)} {to_microns(box.top)} ;')
    out.append(f'{indent}END')
    lines[obs_start:obs_end + 1] = out
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines))
    summary = ', '.join(f'{layer} {count} pins ({to_microns(cuts[layer])} um)' for layer, count in sorted(freed.items()))
    print(f'abstract: obstructions cut back at {summary}; {len(args.keep)} pins kept covered; '
          f'obstructions clipped to the outline on {len(clipped)} layers; '
          f'layout metal kept covered in the gaps of {covered} pins')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f'abstract_pins: {error}', file=sys.stderr)
        sys.exit(1)
