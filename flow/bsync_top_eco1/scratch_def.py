import argparse
import re
import sys


def split_section(text, section):
    match = re.search(r'^%s (\d+) ;\n(.*?)^END %s\n' % (section, section), text, re.S | re.M)
    if not match:
        sys.exit('scratch_def: no %s section' % section)
    body = match.group(2)
    entries = re.findall(r'^    - .*?;\n', body, re.S | re.M)
    if sum(len(entry) for entry in entries) != len(body):
        sys.exit('scratch_def: %s section not read in full' % section)
    return match, entries


def entry_name(entry):
    return entry.split(None, 2)[1]


def read_held(path):
    held = {}
    lines = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[0] == 'NET':
                lines = held.setdefault(fields[1], [])
            elif fields[0] == 'R':
                layer, x0, y0, x1, y1 = fields[1:]
                # The DEF reader wants one even side; a patch with two odd
                # sides is read one unit wider, which only adds to the obstacle.
                if (int(x1) - int(x0)) % 2 and (int(y1) - int(y0)) % 2:
                    x1 = str(int(x1) + 1)
                lines.append('      + RECT %s ( %s %s ) ( %s %s )\n' % (layer, x0, y0, x1, y1))
            elif fields[0] == 'V':
                layer, x, y, via = fields[1:]
                lines.append('      + ROUTED %s 0 ( %s %s ) %s\n' % (layer, x, y, via))
            else:
                sys.exit('scratch_def: unread line in %s: %s' % (path, line.strip()))
    return held


def special_entry(entry, lines):
    head = entry.rstrip()[:-1]
    cut = re.search(r'\n\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)', head)
    if cut:
        head = head[:cut.start()]
    use = re.search(r'\+ USE (\w+)', head)
    head = re.sub(r'\s*\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT) \w+', '', head)
    return head.rstrip() + '\n' + ''.join(lines) + '      + USE %s ;\n' % (use.group(1) if use else 'SIGNAL')


# Every held net (one with shapes in the held file) becomes a special net whose
# wiring is its exact shapes, so the router treats it as fixed. The touched
# nets stay regular and unrouted.
def read_branches(path):
    branches = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) < 8 or len(fields) % 2:
                sys.exit('scratch_def: unread line in %s: %s' % (path, line.strip()))
            net, layer, x, y, half_x, half_y = fields[:6]
            pins = ['( %s %s )' % (fields[index], fields[index + 1]) for index in range(6, len(fields), 2)]
            branches.append((net, layer, x, y, half_x, half_y, pins))
    return branches


def scratch(arguments):
    text = open(arguments.edited).read()
    branches = read_branches(arguments.branches)
    held = read_held(arguments.held)
    touched = set(open(arguments.touched).read().split())
    nets_match, nets = split_section(text, 'NETS')
    special_match, specials = split_section(text, 'SPECIALNETS')
    kept, moved = [], []
    branch_pins = {}
    for net, layer, x, y, half_x, half_y, pins in branches:
        branch_pins.setdefault(net, []).extend(pins)
    for entry in nets:
        name = entry_name(entry)
        if name in held:
            for connection in branch_pins.pop(name, []):
                if connection not in entry:
                    sys.exit('scratch_def: %s is not on %s' % (connection, name))
                entry = entry.replace(' ' + connection, '', 1)
            moved.append(special_entry(entry, held.pop(name)))
        else:
            if name not in touched and '+ ROUTED' in entry:
                sys.exit('scratch_def: net %s is routed but has no held shapes' % name)
            kept.append(entry)
    if branch_pins:
        sys.exit('scratch_def: branch nets not held: %s' % ' '.join(branch_pins))
    pins_match, pin_entries = split_section(text, 'PINS')
    for index, (net, layer, x, y, half_x, half_y, pins) in enumerate(branches):
        kept.append('    - eco1_branch_%d %s ( PIN eco1_tap_%d ) + USE SIGNAL ;\n' % (index, ' '.join(pins), index))
        pin_entries.append('    - eco1_tap_%d + NET eco1_branch_%d + DIRECTION INPUT + USE SIGNAL\n'
                    '      + PORT\n        + LAYER %s ( -%s -%s ) ( %s %s )\n        + FIXED ( %s %s ) N ;\n'
                    % (index, index, layer, half_x, half_y, half_x, half_y, x, y))
    if held:
        sys.exit('scratch_def: %d held nets are not in the DEF, such as %s' % (len(held), next(iter(held))))
    missing = touched - {entry_name(entry) for entry in kept}
    if missing:
        sys.exit('scratch_def: touched nets missing from the DEF: %s' % ' '.join(sorted(missing)[:5]))
    if not pins_match.start() < special_match.start() < nets_match.start():
        sys.exit('scratch_def: sections not in the order PINS, SPECIALNETS, NETS')
    out = text[:pins_match.start()] + 'PINS %d ;\n' % len(pin_entries) + ''.join(pin_entries) + 'END PINS\n'
    out += text[pins_match.end():special_match.start()]
    out += 'SPECIALNETS %d ;\n' % (len(specials) + len(moved)) + ''.join(specials) + ''.join(moved) + 'END SPECIALNETS\n'
    out += text[special_match.end():nets_match.start()]
    out += 'NETS %d ;\n' % len(kept) + ''.join(kept) + 'END NETS\n' + text[nets_match.end():]
    open(arguments.out, 'w').write(out)
    print('scratch_def: %d nets held as special, %d left to route' % (len(moved), len(kept)))


# The touched nets' entries of the routed copy replace theirs in the edited DEF.
def splice(arguments):
    text = open(arguments.edited).read()
    branches = read_branches(arguments.branches)
    routed_text = open(arguments.routed).read()
    touched = set(open(arguments.touched).read().split())
    nets_match, nets = split_section(text, 'NETS')
    routed = {entry_name(entry): entry for entry in split_section(routed_text, 'NETS')[1]}
    added = {}
    for index, branch in enumerate(branches):
        entry = routed.get('eco1_branch_%d' % index, '')
        if '+ ROUTED' not in entry:
            sys.exit('scratch_def: branch %d of %s was not routed' % (index, branch[0]))
        route = entry[entry.index('+ ROUTED') + len('+ ROUTED'):].rstrip()[:-1].rstrip()
        added.setdefault(branch[0], []).append('\n      NEW' + route)
    out_nets = []
    spliced = 0
    for entry in nets:
        name = entry_name(entry)
        if name in added:
            if '+ ROUTED' not in entry:
                sys.exit('scratch_def: branch net %s has no wire' % name)
            entry = entry.rstrip()[:-1].rstrip() + ''.join(added.pop(name)) + ' ;\n'
        if name in touched:
            if name not in routed:
                sys.exit('scratch_def: touched net %s is not in the routed copy' % name)
            entry = routed[name]
            spliced += 1
        out_nets.append(entry)
    if added:
        sys.exit('scratch_def: branch nets not found: %s' % ' '.join(added))
    if spliced != len(touched):
        sys.exit('scratch_def: %d of %d touched nets spliced' % (spliced, len(touched)))
    out = text[:nets_match.start()] + 'NETS %d ;\n' % len(out_nets) + ''.join(out_nets) + 'END NETS\n'
    out += text[nets_match.end():]
    open(arguments.out, 'w').write(out)
    print('scratch_def: %d routed nets spliced' % spliced)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest='command', required=True)
command = commands.add_parser('scratch')
command.add_argument('edited')
command.add_argument('held')
command.add_argument('touched')
command.add_argument('branches')
command.add_argument('out')
command.set_defaults(run=scratch)
command = commands.add_parser('splice')
command.add_argument('edited')
command.add_argument('routed')
command.add_argument('touched')
command.add_argument('branches')
command.add_argument('out')
command.set_defaults(run=splice)
arguments = parser.parse_args()
arguments.run(arguments)
