import sys, collections

# hold cells by cause, from a hold_causes.tcl dump; optional second argument lists
# the hold cells present after the clock tree stage
rows = [l.rstrip('\n').split('\t') for l in open(sys.argv[1])]
cts = set(open(sys.argv[2]).read().split()) if len(sys.argv) > 2 else None


def kind(e):
    master, pin, inst = e.split(' ', 2)
    if master.startswith('RM_IHPSG13'):
        if pin.startswith('A_BM'):
            return 'sram mask'
        if pin.startswith('A_DIN'):
            return 'sram data'
        if pin.startswith('A_ADDR'):
            return 'sram address'
        return 'sram control'
    if master == 'port':
        return 'port'
    if 'sdfrbpq' in master:
        return {'SCD': 'scan', 'D': 'D'}.get(pin, 'flop ' + pin)
    return 'logic'


def cause(src, kinds):
    sm, sp, si = src.split(' ', 2)
    if kinds == {'scan'}:
        return 'scan shift'
    if any(k.startswith('sram') for k in kinds):
        return 'SRAM inputs'
    if 'scan' in kinds:
        return 'shared scan and functional'
    if sm == 'port':
        return 'functional from input ports'
    return 'functional register to register'


order = ['scan shift', 'shared scan and functional', 'SRAM inputs',
         'functional from input ports', 'functional register to register']
table = collections.Counter()
ports = collections.Counter()
sram_kinds = collections.Counter()
mask_cells = collections.Counter()
mask_pins = collections.defaultdict(set)
data_pins = collections.defaultdict(set)
masters = collections.Counter()
for name, master, src, eps in rows:
    if name.startswith('eco_'):
        stage = 'eco'
    elif name.startswith('setup_'):
        stage = 'setup'
    elif cts is None:
        stage = 'flow'
    else:
        stage = 'cts' if name in cts else 'grt'
    ends = [e for e in eps.split('|') if e]
    kinds = set(kind(e) for e in ends)
    c = cause(src, kinds)
    table[(stage, c)] += 1
    masters[(stage, master)] += 1
    if c == 'functional from input ports':
        ports[(stage, src.split(' ', 2)[1].split('[')[0])] += 1
    if c == 'SRAM inputs':
        sram_kinds[(stage, '/'.join(sorted(k for k in kinds if k.startswith('sram')))
                    + (' and scan' if 'scan' in kinds else ''))] += 1
    for e in ends:
        master_e, pin, inst = e.split(' ', 2)
        if master_e.startswith('RM_IHPSG13') and pin.startswith('A_BM'):
            mask_pins[stage].add(inst + '/' + pin)
        if master_e.startswith('RM_IHPSG13') and pin.startswith('A_DIN'):
            data_pins[stage].add(inst + '/' + pin)
    if 'sram mask' in kinds:
        mask_cells[stage] += 1

stages = sorted(set(s for s, _ in table))
print('cause'.ljust(34) + ''.join(s.rjust(7) for s in stages) + '  total')
for c in order:
    counts = [table[(s, c)] for s in stages]
    print(c.ljust(34) + ''.join(str(n).rjust(7) for n in counts) + str(sum(counts)).rjust(7))
totals = [sum(table[(s, c)] for c in order) for s in stages]
print('all'.ljust(34) + ''.join(str(n).rjust(7) for n in totals) + str(sum(totals)).rjust(7))
print('\ninput ports:', dict(sorted(ports.items())))
print('SRAM input kinds:', dict(sorted(sram_kinds.items())))
print('cells:', dict(sorted(masters.items())))
for s in stages:
    print(f'{s}: {mask_cells[s]} cells end at mask pins, {len(mask_pins[s])} mask pins and '
          f'{len(data_pins[s])} data pins reached')
all_mask = set().union(*mask_pins.values()) if mask_pins else set()
print(f'mask pins reached by any hold cell: {len(all_mask)}')
