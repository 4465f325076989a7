#!/usr/bin/env python3
"""Static IR drop of the top with each hardened block's current along its supply pins.

The sign-off command's analysis takes a hardened block's whole current at the
centre of each of its supply pin shapes. A slice's supply pins are 14 M6
straps across its width, and the slice draws its current into them through
its own M5 straps every 5.4 um, so that point model reads the slice's M6 and
the top's vias as carrying each pin's current over half the slice's width.
This check runs the same kind of solver on the top's layout with each block
supply pin cut into pieces at the block's own strap pitch, so that its
current enters along the pin. It is the project's stand-in for that item and
nothing more: its figure is the top's share of the drop, to which the slice's
own drop (the slice's sign-off) adds.

    check_ir.py --def TOP.def --lef TECH.lef --lef CELLS.lef ... \
        --block lce_slice=SLICE.lef --pitch 5.4 \
        --instances POWER.tsv --block-report lce_slice=REPORT.json \
        --sources POWER.toml --rc SETRC.tcl --volts 0.7 --limits LIMITS.toml \
        --solver 'COMMAND' --out DIR

Every failure to run (a missing input, a tool error, a missing or unparsed
result) is a FAIL, and so is a drop above the limit.
"""
import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(os.path.dirname(HERE), 'flow', 'ir_top.tcl')


def fail(message):
    print('FAIL  ir: %s' % message)
    sys.exit(1)


def split_supply_pins(lef_text, pitch):
    """Cut every RECT of the USE POWER and USE GROUND pins into pieces of at most pitch along their length."""
    out = []
    pin = None
    supply = False
    pieces = 0
    for line in lef_text.split('\n'):
        start = re.match(r'\s*PIN\s+(\S+)\s*$', line)
        if start:
            pin, supply = start.group(1), False
        elif pin and re.match(r'\s*END\s+%s\s*$' % re.escape(pin), line):
            pin, supply = None, False
        elif pin and re.match(r'\s*USE\s+(POWER|GROUND)\s*;', line):
            supply = True
        rect = re.match(r'(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$', line)
        if pin and supply and rect and pitch > 0:
            indent = rect.group(1)
            x0, y0, x1, y1 = map(float, rect.groups()[1:])
            horizontal = (x1 - x0) >= (y1 - y0)
            low, high = (x0, x1) if horizontal else (y0, y1)
            position = low
            while position < high - 1e-9:
                end = min(position + pitch, high)
                if horizontal:
                    out.append('%sRECT %.4f %.4f %.4f %.4f ;' % (indent, position, y0, end, y1))
                else:
                    out.append('%sRECT %.4f %.4f %.4f %.4f ;' % (indent, x0, position, x1, end))
                pieces += 1
                position = end
            continue
        out.append(line)
    return '\n'.join(out), pieces


def layer_resistances(tech_lef, rc_tcl):
    """Ohms per square of each routing layer and ohms per cut of each via layer, from the platform's RC settings."""
    widths = {}
    layer = None
    for line in open(tech_lef):
        start = re.match(r'\s*LAYER\s+(\S+)\s*$', line)
        if start:
            layer = start.group(1)
            continue
        width = re.match(r'\s*WIDTH\s+([\d.]+)\s*;', line)
        if layer and width and layer not in widths:
            widths[layer] = float(width.group(1))
        if layer and re.match(r'\s*END\s+%s\s*$' % re.escape(layer), line):
            layer = None
    ohms = {}
    text = open(rc_tcl).read()
    for name, value in re.findall(r'set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)', text):
        if name not in widths:
            fail('no width for %s in %s' % (name, tech_lef))
        ohms[name] = float(value) * 1000.0 * widths[name]
    for name, value in re.findall(r'set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)', text):
        ohms[name] = float(value) * 1000.0
    routing = sorted((n for n in ohms if re.fullmatch(r'M\d', n)), key=lambda n: int(n[1:]))
    if not routing:
        fail('no layer resistance in %s' % rc_tcl)
    # The platform gives the top supply layers and their vias none; they take the last one it gives.
    last = routing[-1]
    for name in ('M8', 'M9'):
        ohms.setdefault(name, ohms[last])
    vias = sorted((n for n in ohms if re.fullmatch(r'V\d', n)), key=lambda n: int(n[1:]))
    if not vias:
        fail('no via resistance in %s' % rc_tcl)
    for name in ('V8', 'V9'):
        ohms.setdefault(name, ohms[vias[-1]])
    ohms['V0'] = 0.0
    return ohms


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', default=[], required=True)
    parser.add_argument('--block', action='append', default=[], help='NAME=LEF of a hardened block')
    parser.add_argument('--pitch', type=float, required=True, help='piece length of block supply pins, um (0: uncut)')
    parser.add_argument('--instances', required=True)
    parser.add_argument('--block-report', action='append', default=[], help='NAME=report.json with power_mw')
    parser.add_argument('--sources', required=True)
    parser.add_argument('--rc', required=True)
    parser.add_argument('--volts', type=float, required=True)
    parser.add_argument('--limits', required=True, help='limits TOML whose [limits] ir_drop_pct is the bar')
    parser.add_argument('--solver', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=3600)
    args = parser.parse_args()

    for path in [args.def_file, args.instances, args.sources, args.rc, args.limits] + args.lef:
        if not os.path.isfile(path):
            fail('missing input %s' % path)
    try:
        args.limit = float(tomllib.load(open(args.limits, 'rb'))['limits']['ir_drop_pct'])
    except (KeyError, ValueError, TypeError) as error:
        fail('no [limits] ir_drop_pct in %s (%s)' % (args.limits, error))
    os.makedirs(args.out, exist_ok=True)

    lefs = list(args.lef)
    for entry in args.block:
        name, path = entry.split('=', 1)
        if not os.path.isfile(path):
            fail('missing block LEF %s' % path)
        text, pieces = split_supply_pins(open(path).read(), args.pitch)
        if args.pitch > 0 and pieces == 0:
            fail('no supply pin shape in %s' % path)
        cut = os.path.join(args.out, '%s.lef' % name)
        open(cut, 'w').write(text)
        lefs.append(cut)
        print('ir: %s supply pins in %d pieces' % (name, pieces))

    block_watts = {}
    for entry in args.block_report:
        name, path = entry.split('=', 1)
        try:
            block_watts[name] = json.load(open(path))['figures']['power_mw'] / 1000.0
        except (OSError, KeyError, ValueError) as error:
            fail('no power_mw in %s (%s)' % (path, error))

    powers = os.path.join(args.out, 'powers.tsv')
    counted = 0
    with open(args.instances) as source, open(powers, 'w') as out:
        reader = csv.DictReader(source, delimiter='\t')
        if not reader.fieldnames or not {'instance', 'cell', 'total_w'} <= set(reader.fieldnames):
            fail('%s lacks the columns instance, cell and total_w' % args.instances)
        for row in reader:
            watts = float(row['total_w'])
            if row['cell'] in block_watts:
                watts = block_watts[row['cell']]
            if watts > 0:
                out.write('%s\t%.6e\n' % (row['instance'], watts))
                counted += 1
    if counted == 0:
        fail('no instance power in %s' % args.instances)
    print('ir: %d instance powers' % counted)

    try:
        sources = tomllib.load(open(args.sources, 'rb'))['power']['sources']
    except (OSError, KeyError, ValueError) as error:
        fail('no [power] sources in %s (%s)' % (args.sources, error))

    ohms = layer_resistances(args.lef[0], args.rc)
    worst = {}
    for net, volts in (('VDD', args.volts), ('VSS', 0.0)):
        points = sources.get(net)
        if not points:
            fail('no feed point for %s' % net)
        boxes = ' '.join('{%s %.3f %.3f %.3f %.3f}' % (layer, x - 0.05, y - 0.05, x + 0.05, y + 0.05)
                         for layer, x, y in points)
        data = os.path.join(args.out, '%s.data.tcl' % net)
        with open(data, 'w') as out:
            out.write('set ir_volts %s\n' % args.volts)
            out.write('set ir_ohms {%s}\n' % ' '.join('%s %.6g' % item for item in sorted(ohms.items())))
            out.write('set ir_power_file %s\n' % os.path.abspath(powers))
            out.write('set ir_sources {%s}\n' % boxes)
        voltages = os.path.join(args.out, '%s.voltage.csv' % net)
        if os.path.exists(voltages):
            os.remove(voltages)
        log = os.path.join(args.out, '%s.log' % net)
        env = dict(os.environ, LEFS=' '.join(os.path.abspath(p) for p in lefs), DEF=os.path.abspath(args.def_file),
                   NET=net, DATA=os.path.abspath(data), OUT=os.path.abspath(voltages))
        try:
            with open(log, 'w') as out:
                status = subprocess.run(shlex.split(args.solver) + [SCRIPT], env=env, stdout=out,
                                        stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail('%s: the solver ran out of its %d s' % (net, args.timeout))
        text = open(log).read()
        if status != 0 or 'ir_top: done' not in text or re.search(r'^\[?ERROR', text, re.M):
            fail('%s: the solver failed (exit %d), see %s' % (net, status, log))
        if not os.path.isfile(voltages):
            fail('%s: the solver wrote no %s' % (net, voltages))
        low = high = None
        rows = 0
        with open(voltages) as source:
            for row in csv.DictReader(source):
                try:
                    value = float(row['Voltage'])
                except (KeyError, TypeError, ValueError):
                    fail('%s: unparsed line in %s: %s' % (net, voltages, row))
                rows += 1
                place = (row['Instance'], row['Layer'], row['X location'], row['Y location'])
                if low is None or value < low[0]:
                    low = (value, place)
                if high is None or value > high[0]:
                    high = (value, place)
        if rows == 0:
            fail('%s: no node in %s' % (net, voltages))
        drop, place = (args.volts - low[0], low[1]) if net == 'VDD' else (high[0], high[1])
        worst[net] = (100.0 * drop / args.volts, drop, place)
        print('ir: %s worst drop %.2f%% (%.1f mV) at %s %s (%s, %s), %d nodes'
              % (net, worst[net][0], 1000 * drop, place[0], place[1], place[2], place[3], rows))
    figure = max(value[0] for value in worst.values())
    if figure > args.limit:
        fail('worst drop %.2f%% against %.2f%%' % (figure, args.limit))
    print('PASS  ir: worst drop %.2f%% against %.2f%%' % (figure, args.limit))


if __name__ == '__main__':
    main()
