#!/usr/bin/env python3
"""Copies signoff's ir/ solve and plants one fault for flow/ir_report.py to catch."""
import argparse
import csv
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument('ir_dir')
parser.add_argument('fault_dir')
parser.add_argument('--case', required=True, choices=['clock_gate', 'sram_pin', 'unparsed', 'missing'])
parser.add_argument('--points', required=True, help='flow/ir_points.tcl output')
parser.add_argument('--supply', type=float, required=True)
args = parser.parse_args()

os.makedirs(args.fault_dir, exist_ok=True)
for name in os.listdir(args.fault_dir):
    os.remove(os.path.join(args.fault_dir, name))
for name in ('VDD.voltage.csv', 'VSS.voltage.csv', 'VDD.log', 'VSS.log', 'VDD.tcl'):
    shutil.copy(os.path.join(args.ir_dir, name), args.fault_dir)

clock_gates = []
with open(args.points) as stream:
    for line in stream:
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'clock' and fields[2] == 'sg13g2_slgcp_1':
            clock_gates.append(fields[1].replace('\\', ''))


def plant(rail, match, volts):
    path = os.path.join(args.fault_dir, f'{rail}.voltage.csv')
    with open(path, newline='') as stream:
        rows = list(csv.reader(stream))
    hits = [row for row in rows[1:] if match(row)]
    if not hits:
        sys.exit(f'ir_fault: nothing to plant in {rail} for {args.case}')
    hits[0][5] = volts
    with open(path, 'w', newline='') as stream:
        csv.writer(stream, lineterminator='\n').writerows(rows)
    print(f'ir_fault: {args.case}: {hits[0][0]}/{hits[0][1]} set to {volts} in {rail}.voltage.csv')


# A clock gate's ground 1.3% high at 1x (1.63% at 1.25x) passes the rail limit and fails the clock one.
if args.case == 'clock_gate':
    if not clock_gates:
        sys.exit('ir_fault: no clock gate in the points file')
    plant('VSS', lambda row: row[0] == clock_gates[0], f'{0.013 * args.supply:.6f}')

# An SRAM's array supply 1.7% low at 1x (2.13% at 1.25x) fails the rail limit.
elif args.case == 'sram_pin':
    plant('VDD', lambda row: row[0] == 'u_core/hist0/macro' and row[1] == 'VDDARRAY!', f'{0.983 * args.supply:.6f}')

elif args.case == 'unparsed':
    plant('VDD', lambda row: row[0].startswith('u_core/'), 'nan(solver)')

else:
    os.remove(os.path.join(args.fault_dir, 'VSS.voltage.csv'))
    print('ir_fault: missing: VSS.voltage.csv removed')
