#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DESIGN = "dre_chip"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
THREADS = "2"
SIDES = ["west", "north", "east", "south"]
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}

ERROR = re.compile(r"^(\[ERROR|Error|ERROR)")
WARNING = re.compile(r"^(\[WARNING|Warning)")


class Item:
    def __init__(self, name, tool):
        self.name = name
        self.tool = tool
        self.problems = []
        self.facts = []
        self.warnings = {}

    def line(self):
        verdict = "FAIL" if self.problems else "pass"
        text = "; ".join(self.problems + self.facts)
        return f"{self.name:<24} {self.tool:<9} {verdict:<5} {text}"


def run(command, log_path, timeout, environment=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {timeout} s"
        except OSError as error:
            status = f"could not start: {error}"
    with open(log_path) as log:
        return status, log.read().splitlines()


def read_log(item, status, lines, log_path):
    if status != 0:
        item.problems.append(f"exit {status}, see {log_path}")
    errors = [line for line in lines if ERROR.match(line)]
    if errors:
        item.problems.append(f"{len(errors)} errors, first: {errors[0]}")
    for line in lines:
        if WARNING.match(line) and not line.startswith("Warning: There"):
            # Warnings are grouped by their text without numbers, so that one cause
            # counts once with its number of lines.
            key = re.sub(r"\d+(\.\d+)?", "N", re.sub(r"line \d+, ", "", line))
            item.warnings.setdefault(key, [0, line])[0] += 1
    for key, (count, first) in sorted(item.warnings.items(), key=lambda pair: -pair[1][0]):
        item.facts.append(f"{count} x warning: {first}" if count > 1 else f"warning: {first}")


def summary(item, lines, prefix):
    found = [line[len(prefix):].strip() for line in lines if line.startswith(prefix)]
    if not found:
        item.problems.append(f"no '{prefix}' line")
    return found


# LEF, LIBERTY, TIMING
def openroad_items(views, work, timeout, groups, corners):
    items = []
    if "lef" in groups:
        environment = dict(os.environ, CHECK_VIEWS_DIR=views, CHECK_VIEW="lef")
        item = Item(f"{DESIGN}.lef", "OpenROAD")
        log_path = os.path.join(work, "lef.log")
        status, lines = run(["openroad", "-no_init", "-exit", "-threads", THREADS,
                             os.path.join(HERE, "check_views.tcl")], log_path, timeout, environment)
        read_log(item, status, lines, log_path)
        item.facts[:0] = summary(item, lines, "check_views: lef")
        items.append(item)

    for corner in corners if "liberty" in groups else []:
        environment = dict(os.environ, CHECK_VIEWS_DIR=views, CHECK_VIEW="liberty", CHECK_CORNER=corner)
        item = Item(f"{DESIGN}_{corner}_func.lib", "OpenSTA")
        log_path = os.path.join(work, f"liberty_{corner}.log")
        status, lines = run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "check_views.tcl")],
                            log_path, timeout, environment)
        read_log(item, status, lines, log_path)
        item.facts[:0] = summary(item, lines, "check_views: liberty")
        items.append(item)

    for corner in corners if "timing" in groups else []:
        for mode in MODES:
            environment = dict(os.environ, CHECK_VIEWS_DIR=views, CHECK_VIEW="timing", CHECK_CORNER=corner,
                               CHECK_MODE=mode)
            item = Item(f"{corner} {mode}", "OpenSTA")
            log_path = os.path.join(work, f"timing_{corner}_{mode}.log")
            status, lines = run(["sta", "-no_init", "-no_splash", "-threads", THREADS, "-exit",
                                 os.path.join(HERE, "check_views.tcl")], log_path, timeout, environment)
            read_log(item, status, lines, log_path)
            summary(item, lines, "check_views: timing")
            timing_facts(item, lines)
            items.append(item)
    return items


def timing_facts(item, lines):
    text = "\n".join(lines)
    unannotated = re.search(r"Found (\d+) unannotated drivers", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    if not unannotated or not partial:
        item.problems.append("no parasitic annotation report")
    else:
        # Drivers without a wire (clock-tree dummy loads, pad-to-port nets) have no
        # parasitics by nature. A net that is only partly annotated has lost a node.
        item.facts.insert(0, f"{unannotated.group(1)} drivers without parasitics, "
                             f"{partial.group(1)} partly annotated")
        if int(partial.group(1)):
            item.problems.append(f"{partial.group(1)} partly annotated drivers")
    missing = sum(count for key, (count, _) in item.warnings.items() if "not found" in key and ".spef" in key)
    if missing:
        item.problems.append(f"{missing} SPEF references to objects the netlist lacks")
    slacks = re.findall(r"^worst slack (max|min) (\S+)", text, re.M)
    tns = re.search(r"^tns max (\S+)", text, re.M)
    if len(slacks) != 2 or not tns:
        item.problems.append("no slack report")
    else:
        values = dict(slacks)
        item.facts.insert(0, f"setup WNS {values['max']} ns, TNS {tns.group(1)} ns, hold WNS {values['min']} ns")
    for count, what in re.findall(r"^Warning: There (?:is|are) (\d+) (.+)\.$", text, re.M):
        item.facts.append(f"check_setup: {count} {what}")


# NETLIST WITH SUPPLIES
# CORNER ORDER OF THE TIMING MODELS
# Written with several corners loaded in one session, the fast model took the slow
# corner's clock-to-output, which hides hold misses at the level above. The views are
# written one corner a session; this item reads each output's clock-to-output arcs
# (first entry of cell_rise and cell_fall) from the three models and wants every arc
# in all three and slower at slow than at typ than at fast.
EDGE_ARC = re.compile(r'related_pin : "([^"]+)";\s*timing_type : (rising_edge|falling_edge);(.*?)\n {6}\}', re.S)
TABLE = re.compile(r'(cell_rise|cell_fall)\([^)]*\)\s*\{\s*index_1\([^)]*\);\s*values\("([^",]+)')


def model_arcs(path):
    arcs = {}
    with open(path) as handle:
        text = handle.read()
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n {4}\}', text, re.S):
        for arc in EDGE_ARC.finditer(pin.group(2)):
            for table in TABLE.finditer(arc.group(3)):
                key = f"{arc.group(1)}->{pin.group(1)} {arc.group(2)} {table.group(1)}"
                arcs[key] = float(table.group(2))
    return arcs


def model_corners_item(views):
    item = Item("model_corners", "Python")
    arcs = {}
    for corner in CORNERS:
        path = os.path.join(views, f"{DESIGN}_{corner}_func.lib")
        if not os.path.isfile(path):
            item.problems.append(f"no {os.path.basename(path)}")
            continue
        arcs[corner] = model_arcs(path)
        if not arcs[corner]:
            item.problems.append(f"no clock-to-output arc read from {os.path.basename(path)}")
    if item.problems:
        return item
    keys = set(arcs[CORNERS[0]])
    for corner in CORNERS[1:]:
        if set(arcs[corner]) != keys:
            item.problems.append(f"{corner} has other arcs than {CORNERS[0]}")
    if item.problems:
        return item
    disorder = [key for key in sorted(keys)
                if not arcs["slow"][key] > arcs["typ"][key] > arcs["fast"][key]]
    for key in disorder[:4]:
        item.problems.append(f"{key} slow {arcs['slow'][key]:.3f} typ {arcs['typ'][key]:.3f} "
                             f"fast {arcs['fast'][key]:.3f} ns out of order")
    if len(disorder) > 4:
        item.problems.append(f"{len(disorder) - 4} more out of order")
    if disorder:
        return item
    first = sorted(keys)[0]
    item.facts.append(f"{len(keys)} arcs ordered slow > typ > fast, e.g. {first} "
                      f"{arcs['slow'][first]:.3f}/{arcs['typ'][first]:.3f}/{arcs['fast'][first]:.3f} ns")
    return item


def netgen_item(views, work, timeout):
    item = Item(f"{DESIGN}_pg.v", "Netgen")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "cdl", "sg13g2_stdcell.cdl")
    pads = os.path.join(kit, "sg13g2_io", "cdl", "sg13g2_io.cdl")
    netlist = os.path.join(views, f"{DESIGN}_pg.v")
    for path in (cells, pads, netlist):
        if not os.path.isfile(path):
            item.problems.append(f"missing {path}")
            return item
    script = os.path.join(work, "netgen.tcl")
    with open(script, "w") as handle:
        handle.write(f"set circuit [readnet spice {cells}]\n")
        handle.write(f"readnet spice {pads} $circuit\n")
        handle.write(f"readnet verilog {netlist} $circuit\n")
        handle.write(f"if {{[lsearch [cells list all $circuit] {DESIGN}] < 0}} {{ puts \"Error: no cell {DESIGN}\" }}\n")
        handle.write("puts \"check_views: netgen [llength [cells list all $circuit]] cell definitions\"\n")
    log_path = os.path.join(work, "netgen.log")
    status, lines = run(["netgen", "-batch", "source", script], log_path, timeout)
    read_log(item, status, lines, log_path)
    facts = summary(item, lines, "check_views: netgen")
    placeholder = r"Creating placeholder cell definition for module (\S+)\."
    placeholders = sorted(set(re.findall(placeholder, "\n".join(lines))))
    implicit = sum(1 for line in lines if line.startswith("Note:  Implicit pin"))
    item.facts[:0] = facts + [f"placeholders for {', '.join(placeholders) or 'none'}",
                              f"{implicit} notes on unconnected output pins"]
    return item


# GDS
def gds_item(views, lef_size, timeout):
    item = Item(f"{DESIGN}.gds", "KLayout")
    path = os.path.join(views, f"{DESIGN}.gds")
    if not os.path.isfile(path):
        item.problems.append(f"missing {path}")
        return item
    python = os.environ.get("PYTHON_EXE", "python3")
    code = (
        "import sys, klayout.db as db\n"
        "layout = db.Layout()\n"
        "layout.read(sys.argv[1])\n"
        "tops = [cell.name for cell in layout.top_cells()]\n"
        "box = layout.top_cell().dbbox() if len(tops) == 1 else None\n"
        "print('tops', ' '.join(tops))\n"
        "print('dbu', layout.dbu)\n"
        "print('cells', layout.cells())\n"
        "print('layers', len(layout.layer_indexes()))\n"
        "if box is not None:\n"
        "    print('box', box.left, box.bottom, box.right, box.top)\n"
    )
    try:
        result = subprocess.run([python, "-c", code, path], capture_output=True, text=True, timeout=timeout)
    except (subprocess.TimeoutExpired, OSError) as error:
        item.problems.append(f"KLayout did not finish: {error}")
        return item
    if result.returncode != 0:
        item.problems.append(f"KLayout exited with {result.returncode}: {result.stderr.strip().splitlines()[-1:]}")
        return item
    values = dict(line.split(" ", 1) for line in result.stdout.splitlines() if " " in line)
    if values.get("tops") != DESIGN:
        item.problems.append(f"top cells '{values.get('tops')}', expected {DESIGN}")
    if "box" in values:
        left, bottom, right, top = (float(value) for value in values["box"].split())
        item.facts.append(f"top {values['tops']}, dbu {values['dbu']} um, {values['cells']} cells, "
                          f"{values['layers']} layers, extent ({left:g}, {bottom:g}) to ({right:g}, {top:g}) um")
        if lef_size and (abs(right - left - lef_size[0]) > 0.001 or abs(top - bottom - lef_size[1]) > 0.001):
            item.problems.append(f"extent differs from the LEF size {lef_size[0]:g} x {lef_size[1]:g} um")
    return item


# PAD ORDER
def pad_order_item(path, lef_pins, lef_size):
    item = Item("pad_order.csv", "Python")
    if not os.path.isfile(path):
        item.problems.append(f"missing {path}")
        return item
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    columns = ["pad", "side", "start_um", "centre_um", "master", "signal", "core_net", "bond_x_um", "bond_y_um"]
    if not rows or list(rows[0].keys()) != columns:
        item.problems.append(f"columns are not {','.join(columns)}")
        return item
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDES}
    if sum(counts.values()) != len(rows) or any(count != 16 for count in counts.values()):
        item.problems.append(f"pads a side {counts}, expected 16 on each of {', '.join(SIDES)}")
    signals = {row["signal"] for row in rows} - SUPPLIES
    if lef_pins and signals - lef_pins:
        item.problems.append(f"signals that are no LEF pin: {', '.join(sorted(signals - lef_pins))}")
    if lef_pins and lef_pins - signals:
        item.problems.append(f"LEF pins without a pad: {', '.join(sorted(lef_pins - signals))}")
    for row in rows:
        x, y = float(row["bond_x_um"]), float(row["bond_y_um"])
        if lef_size and not (0 < x < lef_size[0] and 0 < y < lef_size[1]):
            item.problems.append(f"bond pad of {row['pad']} at ({x}, {y}) lies off the die")
    item.facts.append(f"{len(rows)} pads, {len(signals)} signals, "
                      f"{sum(1 for row in rows if row['signal'] in SUPPLIES)} supply pads")
    return item


def lef_contents(path):
    if not os.path.isfile(path):
        return set(), None
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            pins.add(name)
    return pins, (float(size.group(1)), float(size.group(2))) if size else None


# PLANTED FAULTS
# A copy of the views links every file but four, which are broken: the LEF loses the
# end of its macro, the typical SPEF names an SRAM that the netlist lacks, the pad
# order loses the clock pad, and the fast timing model is the slow one. Each must fail
# its own item.
PLANTED = {f"{DESIGN}.lef": f"{DESIGN}.lef", f"{DESIGN}_typ.spef": "typ func", "pad_order.csv": "pad_order.csv",
           f"{DESIGN}_fast_func.lib": "model_corners"}


def plant(views, pad_order, folder):
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(views):
        source = os.path.join(views, name)
        target = os.path.join(folder, name)
        if os.path.isfile(source) and name not in PLANTED:
            if os.path.lexists(target):
                os.remove(target)
            os.symlink(source, target)
    with open(os.path.join(views, f"{DESIGN}.lef")) as source, \
            open(os.path.join(folder, f"{DESIGN}.lef"), "w") as target:
        target.writelines(line for line in source if line.strip() != f"END {DESIGN}")
    renamed = 0
    with open(os.path.join(views, f"{DESIGN}_typ.spef")) as source, \
            open(os.path.join(folder, f"{DESIGN}_typ.spef"), "w") as target:
        for line in source:
            if not renamed and line.rstrip().endswith("u_core/hist0/macro"):
                line = line.rstrip() + "_planted\n"
                renamed = 1
            target.write(line)
    with open(pad_order) as source, open(os.path.join(folder, "pad_order.csv"), "w") as target:
        target.writelines(line for line in source if not line.startswith("pad_clk,"))
    with open(os.path.join(views, f"{DESIGN}_slow_func.lib")) as source, \
            open(os.path.join(folder, f"{DESIGN}_fast_func.lib"), "w") as target:
        target.write(source.read())
    return renamed


def main():
    parser = argparse.ArgumentParser(description="Loads each hand-off view once in the tool that uses it")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--pad-order", help="pad order CSV, by default the one in the hand-off folder")
    parser.add_argument("--work", required=True, help="folder for the logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--plant", action="store_true", help="check a broken copy, whose broken views must fail")
    args = parser.parse_args()
    views = os.path.abspath(args.views)
    work = os.path.abspath(args.work)
    pad_order = os.path.abspath(args.pad_order or os.path.join(views, "pad_order.csv"))
    os.makedirs(work, exist_ok=True)
    if not os.path.isdir(views):
        print(f"check_views: FAIL no folder {views}")
        return 1
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            print(f"check_views: FAIL {name} is not set")
            return 1

    groups = {"lef", "liberty", "timing", "netgen", "gds", "pad_order"}
    corners = CORNERS
    if args.plant:
        folder = os.path.join(work, "planted")
        for name in (f"{DESIGN}.lef", f"{DESIGN}_typ.spef", f"{DESIGN}_slow_func.lib"):
            if not os.path.isfile(os.path.join(views, name)):
                print(f"check_views: FAIL missing {name} to plant a fault in")
                return 1
        if not os.path.isfile(pad_order) or not plant(views, pad_order, folder):
            print("check_views: FAIL the faults could not be planted")
            return 1
        views = folder
        pad_order = os.path.join(folder, "pad_order.csv")
        groups = {"lef", "timing", "pad_order"}
        corners = ["typ"]

    lef_pins, lef_size = lef_contents(os.path.join(args.views, f"{DESIGN}.lef"))
    items = openroad_items(views, work, args.timeout, groups, corners)
    if "netgen" in groups:
        items.append(netgen_item(views, work, args.timeout))
    if "gds" in groups:
        items.append(gds_item(views, lef_size, args.timeout))
    items.append(pad_order_item(pad_order, lef_pins, lef_size))
    items.append(model_corners_item(views))

    lines = [item.line() for item in items]
    failed = [item.name for item in items if item.problems]
    if args.plant:
        missed = [name for name in PLANTED.values() if name not in failed]
        if missed:
            lines.append(f"check_views: planted faults FAIL, not reported: {', '.join(missed)}")
        else:
            lines.append("check_views: planted faults PASS, each reported")
    else:
        lines.append(f"check_views: {'FAIL ' + ', '.join(failed) if failed else 'PASS'}, "
                     f"{len(items) - len(failed)} of {len(items)} loads clean")
    with open(os.path.join(work, "check_views.txt"), "w") as handle:
        handle.write(f"views {views}\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.plant:
        return 1 if missed else 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
