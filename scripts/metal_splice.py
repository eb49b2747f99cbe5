#!/usr/bin/env python3
"""Put the wires of the changed nets, routed alone, into the full DEF of the changed database."""
import argparse
import re
import sys


def net_entries(path):
    """The NETS section as (head, {name: entry text}, order, tail)."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r'^NETS \d+ ;\n', text, re.M)
    end = re.search(r'^END NETS\n', text, re.M)
    if not start or not end:
        raise SystemExit(f'metal splice: no NETS section in {path}')
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for chunk in re.split(r'(?m)^(?=    - )', body):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        entries[name] = chunk
        order.append(name)
    return text[:start.end()], entries, order, text[end.start():]


def pins(entry):
    head = entry.split('+', 1)[0]
    return sorted(re.findall(r'\( (\S+) (\S+) \)', head))


def layers(entry):
    found = set()
    for part in entry.split('+ ROUTED', 1)[1:]:
        found.update(re.findall(r'(?:^|\s)(?:NEW )?(M\d+|Pad)\s', ' ' + part))
        found.update(re.findall(r'\b(VIA\d\d)\b', part))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--changed', required=True, help='DEF of the changed database, changed nets unrouted')
    parser.add_argument('--routed', required=True, help='DEF of the session that routed the changed nets')
    parser.add_argument('--nets', required=True, help='the changed nets, one a line')
    parser.add_argument('--layers', required=True, help='layers and vias that the change may use, comma separated')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    allowed = set(args.layers.split(','))
    head, entries, order, tail = net_entries(args.changed)
    _, routed, _, _ = net_entries(args.routed)

    faults = 0
    for name in changed:
        key = name if name in entries else re.sub(r'([\[\]])', r'\\\1', name)
        if key not in entries or key not in routed:
            print(f'metal splice: net {name} is missing from a DEF')
            faults += 1
            continue
        if pins(entries[key]) != pins(routed[key]):
            print(f'metal splice: net {name} has other pins in the routed DEF')
            faults += 1
        if '+ ROUTED' in entries[key]:
            print(f'metal splice: net {name} still has its old wires')
            faults += 1
        used = layers(routed[key])
        if not used:
            print(f'metal splice: net {name} was not routed')
            faults += 1
        if used - allowed:
            print(f'metal splice: net {name} uses {" ".join(sorted(used - allowed))}, outside the opened layers')
            faults += 1
        print(f'metal splice: {name}: {" ".join(sorted(used))}')
        entries[key] = routed[key]

    if faults:
        print(f'metal splice: {faults} faults')
        return 1
    with open(args.out, 'w') as handle:
        handle.write(head)
        for name in order:
            handle.write(entries[name])
        handle.write(tail)
    print(f'metal splice: {len(changed)} nets spliced into {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
