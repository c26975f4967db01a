#!/usr/bin/env python3
"""Copies signoff's ir/ voltages and lowers one clock buffer's VDD by a given share of the supply."""
import argparse
import csv
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument('ir_dir')
parser.add_argument('fault_dir')
parser.add_argument('--supply', type=float, required=True)
parser.add_argument('--drop-pct', type=float, default=1.3)
args = parser.parse_args()

os.makedirs(args.fault_dir, exist_ok=True)
shutil.copy(os.path.join(args.ir_dir, 'VSS.voltage.csv'), args.fault_dir)

# LOWER THE FIRST TREE BUFFER
with open(os.path.join(args.ir_dir, 'VDD.voltage.csv')) as stream:
    reader = csv.DictReader(stream)
    fields = reader.fieldnames
    rows = list(reader)
target = next((row for row in rows if re.match(r'clkbuf_', row['Instance'])), None)
if target is None:
    sys.exit('make_fault: no clkbuf_ instance in VDD.voltage.csv')
target['Voltage'] = f"{args.supply * (1.0 - args.drop_pct / 100.0):.6f}"
with open(os.path.join(args.fault_dir, 'VDD.voltage.csv'), 'w', newline='') as stream:
    writer = csv.DictWriter(stream, fieldnames=fields)
    writer.writeheader()
    writer.writerows(rows)
print(f"make_fault: {target['Instance']} set to {target['Voltage']} V")
