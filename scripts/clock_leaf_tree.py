#!/usr/bin/env python3
"""Summarise a clock-leaf file of scripts/clock_leaf_groups.tcl.

Prints, per file: the clock gates with registers, the arrival range at
their CLK pins, the gate delay (GCLK less CLK), the delay from GCLK to the
gate's latest register, the arrival ranges of the free and the gated
registers and the leaf spread. The two earliest registers are left out of
the spread, as the clock report leaves out the divider flops, which hang
on a trunk tap of their own. Used for the trials of run r30.
"""
import collections
import statistics
import sys


def summarise(path):
    regs, gates = [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == 'GATE' and len(fields) == 5:
                gates[fields[1]] = (float(fields[3]), float(fields[4]))
            elif len(fields) == 4:
                regs.append((fields[1], float(fields[3])))
            else:
                sys.exit(f'{path}:{number}: unparsed line: {line.rstrip()}')
    if len(regs) < 3 or not gates:
        sys.exit(f'{path}: no registers or no clock gates')
    groups = collections.defaultdict(list)
    for gate, arrival in regs:
        groups[gate].append(arrival)
    used = [g for g in gates if g in groups]
    clk = [gates[g][0] for g in used]
    delay = [gates[g][1] - gates[g][0] for g in used]
    below = [max(groups[g]) - gates[g][1] for g in used]
    leaves = sorted(a for _, a in regs)[2:]
    free = sorted(a for g, a in regs if g not in gates)[2:]
    gated = [a for g, a in regs if g in gates]
    print(f'{path}: {len(used)} gates; CLK {min(clk):.1f} to {max(clk):.1f} ps; '
          f'gate delay {min(delay):.1f} to {max(delay):.1f}; GCLK to latest register '
          f'{min(below):.1f} to {max(below):.1f} (median {statistics.median(below):.1f}); '
          f'free {free[0]:.1f} to {free[-1]:.1f}; gated {min(gated):.1f} to {max(gated):.1f}; '
          f'spread {leaves[-1] - leaves[0]:.1f} ps')


if __name__ == '__main__':
    if len(sys.argv) < 2:
        sys.exit('usage: clock_leaf_tree.py LEAF_FILE...')
    for name in sys.argv[1:]:
        summarise(name)
