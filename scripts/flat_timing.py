#!/usr/bin/env python3
"""Flat timing across the hierarchy.

Reads the final netlists of every level (the top and each partition) with
their extracted parasitics into one OpenSTA session a corner and a mode, and
reports the worst setup and hold slack, the largest clock insertion delay to
any flip-flop and the skew over all flip-flops. Each corner runs in a session
of its own. The check fails on a missing file, an OpenSTA error, a result line
that is missing or does not parse, or a figure outside its limit:

  setup slack >= 0 at every corner and mode
  hold slack  >= 0 at every corner and mode
  clock insertion to every flip-flop <= 595 ps (functional mode)
  skew over all flip-flops            <= 100 ps (functional mode)

The top's parasitics are read with each net into a partition extended by the
partition's network of that port (spef_stitch.py), since OpenSTA keeps one
network a net and would otherwise drop the part inside the partition.

Insertion is the propagated arrival of the clock's rising edge at the
flip-flop's clock pin with the late derate; skew is the largest minus the
smallest of these arrivals over all flip-flops.
"""
import argparse
import os
import re
import subprocess
import sys

RESULT = re.compile(r'^FLAT (\S+) (\S+) (\S+) (-?[0-9.]+|INF|-INF)(?: (\S+))?$')
KEYS = ('setup', 'hold', 'insertion_max', 'insertion_min', 'skew', 'flops', 'stopped')


def session_tcl(args, corner, mode, libs):
    lines = ['set sta_continue_on_error 0']
    for lib in libs:
        lines.append(f'read_liberty {{{lib}}}')
    for block in args.block:
        lines.append(f'read_verilog {{{block[1]}}}')
    lines.append(f'read_verilog {{{args.netlist}}}')
    lines.append(f'link_design {args.top}')
    # each partition's parasitics at its instances, then the top's, whose nets
    # into the partitions carry the partitions' port nets (spef_stitch.py)
    for block in args.block:
        lines.append(f'foreach inst [get_cells -filter "ref_name == {block[0]}" *] {{')
        lines.append(f'  read_spef -path [get_full_name $inst] {{{block[2]}}}')
        lines.append('}')
    lines.append(f'read_spef {{{args.stitched}}}')
    # the port budgets count from the registers' mean clock arrival, which the
    # constraints measure on the propagated tree
    lines.append('set ::clock_tree_built 1')
    lines.append(f'read_sdc {{{args.sdc[mode]}}}')
    lines.append('set_propagated_clock [all_clocks]')
    lines.append(f'''
# worst_slack_cmd answers in seconds
set setup [expr {{[sta::worst_slack_cmd max] * 1e12}}]
set hold [expr {{[sta::worst_slack_cmd min] * 1e12}}]
puts "FLAT {corner} {mode} setup [format %.2f $setup]"
puts "FLAT {corner} {mode} hold [format %.2f $hold]"
# every edge-triggered register but the SRAM macros
set flops [get_cells -filter "ref_name !~ fake*" [all_registers -cells -edge_triggered]]
set lat_max -1e9
set lat_min 1e9
set worst_pin ""
set count 0
set stopped 0
foreach pin [get_pins -of_objects $flops -filter "is_clock == 1"] {{
  set arrival [get_property $pin arrival_max_rise]
  if {{$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6}} {{
    puts "FLAT {corner} {mode} unclocked 0 [get_full_name $pin]"
    incr stopped
    continue
  }}
  incr count
  if {{$arrival > $lat_max}} {{ set lat_max $arrival; set worst_pin [get_full_name $pin] }}
  if {{$arrival < $lat_min}} {{ set lat_min $arrival }}
}}
puts "FLAT {corner} {mode} flops $count"
puts "FLAT {corner} {mode} stopped $stopped"
puts "FLAT {corner} {mode} insertion_max [format %.2f $lat_max] $worst_pin"
puts "FLAT {corner} {mode} insertion_min [format %.2f $lat_min]"
puts "FLAT {corner} {mode} skew [format %.2f [expr {{$lat_max - $lat_min}}]]"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
''')
    if mode == 'func':
        lines.append(INSTANCE_TCL.format(corner=corner, mode=mode, groups=' '.join(GROUPS[1:])))
    return '\n'.join(lines) + '\n'


# The plan shares the skew out by instance: the top's own flip-flops and each
# partition instance. Each instance's mean arrival and its flip-flops' largest
# distance from that mean are reported, and the spread of the top's port
# registers (those behind a data input or in front of a data output).
GROUPS = ('top', 'u_lane0', 'u_lane1', 'u_lane2', 'u_lane3', 'u_tracker')
INSTANCE_TCL = '''
foreach group {{top {groups}}} {{ set sum($group) 0.0; set n($group) 0; set arrivals($group) {{}} }}
foreach pin [get_pins -of_objects $flops -filter "is_clock == 1"] {{
  set arrival [get_property $pin arrival_max_rise]
  if {{$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6}} continue
  set group [lindex [split [get_full_name $pin] /] 0]
  if {{$group ni {{{groups}}}}} {{ set group top }}
  set sum($group) [expr {{$sum($group) + $arrival}}]
  incr n($group)
  lappend arrivals($group) $arrival
}}
foreach group {{top {groups}}} {{
  if {{$n($group) == 0}} {{ puts "FLAT {corner} {mode} unclocked 0 no-flip-flops-in-$group"; continue }}
  set mean [expr {{$sum($group) / $n($group)}}]
  set far 0.0
  foreach arrival $arrivals($group) {{ set far [expr {{max($far, abs($arrival - $mean))}}] }}
  puts "FLAT {corner} {mode} mean_$group [format %.2f $mean]"
  puts "FLAT {corner} {mode} far_$group [format %.2f $far]"
}}
set data_inputs [get_ports -filter "direction == input" {{in_* report_ready reverify_ready}}]
set data_outputs [get_ports -filter "direction == output" {{in_ready report_* reverify_*}}]
foreach cell $flops {{ set is_flop([get_full_name $cell]) 1 }}
set port_flops {{}}
# a search frees the path ends of the one before
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 2000 \\
    -endpoint_path_count 1] {{
  set cell [get_full_name [get_cells -of_objects [$path_end pin]]]
  if {{[info exists is_flop($cell)]}} {{ lappend port_flops $cell }}
}}
foreach path_end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 2000 \\
    -endpoint_path_count 4 -unique_paths_to_endpoint] {{
  if {{[catch {{get_full_name [get_cells -of_objects [get_property $path_end startpoint]]}} cell]}} continue
  if {{[info exists is_flop($cell)]}} {{ lappend port_flops $cell }}
}}
set port_max -1e9
set port_min 1e9
foreach pin [get_pins -of_objects [get_cells [lsort -unique $port_flops]] -filter "is_clock == 1"] {{
  set arrival [get_property $pin arrival_max_rise]
  if {{$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6}} continue
  set port_max [expr {{max($port_max, $arrival)}}]
  set port_min [expr {{min($port_min, $arrival)}}]
}}
puts "FLAT {corner} {mode} port_flops [llength [lsort -unique $port_flops]]"
puts "FLAT {corner} {mode} port_spread [format %.2f [expr {{$port_max - $port_min}}]]"
'''


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--top', default='lrc_scrub')
    parser.add_argument('--netlist', required=True, help="the top's final netlist")
    parser.add_argument('--spef', required=True, help="the top's extracted parasitics")
    parser.add_argument('--block', action='append', default=[], nargs=3,
                        metavar=('MODULE', 'NETLIST', 'SPEF'),
                        help='a partition: its module name, final netlist and parasitics')
    parser.add_argument('--func-sdc', required=True)
    parser.add_argument('--shift-sdc', required=True)
    parser.add_argument('--slow-libs', required=True, help='file listing the slow Liberty files')
    parser.add_argument('--fast-libs', required=True, help='file listing the fast Liberty files')
    parser.add_argument('--work', required=True)
    parser.add_argument('--max-insertion', type=float, default=595.0)
    parser.add_argument('--max-skew', type=float, default=100.0)
    parser.add_argument('--timeout', type=int, default=3600)
    args = parser.parse_args()
    args.sdc = {'func': args.func_sdc, 'shift': args.shift_sdc}

    failures = []
    files = [args.netlist, args.spef, args.func_sdc, args.shift_sdc, args.slow_libs, args.fast_libs]
    for block in args.block:
        files += block[1:]
    for path in files:
        if not os.path.isfile(path):
            failures.append(f'missing file {path}')
    if failures:
        for failure in failures:
            print(f'FAIL  {failure}')
        return 1
    libs = {}
    for corner, listing in (('slow', args.slow_libs), ('fast', args.fast_libs)):
        libs[corner] = open(listing).read().split()
        if not libs[corner]:
            print(f'FAIL  no Liberty files listed in {listing}')
            return 1
        for lib in libs[corner]:
            if not os.path.isfile(lib):
                print(f'FAIL  missing Liberty file {lib}')
                return 1

    os.makedirs(args.work, exist_ok=True)
    # A net into a partition has its parasitics in two files, and OpenSTA keeps
    # the one read last: the top's nets are extended by the partitions' port
    # nets first.
    args.stitched = os.path.join(args.work, 'stitched.spef')
    stitch = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'spef_stitch.py'),
              '--top', args.spef, '--out', args.stitched]
    for block in args.block:
        stitch += ['--block', block[0], block[2]]
    run = subprocess.run(stitch, capture_output=True, text=True)
    for line in (run.stdout + run.stderr).splitlines()[:3]:
        print(f'info  {line}')
    if run.returncode != 0:
        print(f'FAIL  the parasitics were not stitched: {(run.stdout + run.stderr).strip()}')
        return 1
    results = {}
    for corner in ('slow', 'fast'):
        for mode in ('func', 'shift'):
            tcl = os.path.join(args.work, f'flat_{corner}_{mode}.tcl')
            log = os.path.join(args.work, f'flat_{corner}_{mode}.log')
            with open(tcl, 'w') as handle:
                handle.write(session_tcl(args, corner, mode, libs[corner]))
            try:
                run = subprocess.run(['sta', '-no_init', '-no_splash', '-exit', tcl],
                                     capture_output=True, text=True, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                failures.append(f'{corner} {mode}: timed out after {args.timeout} s')
                continue
            with open(log, 'w') as handle:
                handle.write(run.stdout + run.stderr)
            if run.returncode != 0:
                failures.append(f'{corner} {mode}: sta exited with {run.returncode} (see {log})')
            for line in (run.stdout + run.stderr).splitlines():
                if re.match(r'^(Error|\[ERROR)', line):
                    failures.append(f'{corner} {mode}: {line}')
                if not line.startswith('FLAT '):
                    continue
                match = RESULT.match(line)
                if not match:
                    failures.append(f'{corner} {mode}: unparsed result line: {line}')
                    continue
                _, _, key, value, detail = match.groups()
                if key == 'unclocked':
                    failures.append(f'{corner} {mode}: flip-flop without a clock arrival: {detail}')
                    continue
                results[(corner, mode, key)] = (float(value), detail)
            expected = list(KEYS)
            if mode == 'func':
                expected += [f'{kind}_{group}' for group in GROUPS for kind in ('mean', 'far')]
                expected += ['port_flops', 'port_spread']
            for key in expected:
                if (corner, mode, key) not in results:
                    failures.append(f'{corner} {mode}: no {key} figure in {log}')

    for (corner, mode, key), (value, detail) in sorted(results.items()):
        verdict = 'ok  '
        if key.startswith(('mean_', 'far_', 'port_')):
            continue
        if key in ('setup', 'hold') and value < 0:
            verdict = 'FAIL'
        if mode == 'func' and key == 'insertion_max' and value > args.max_insertion:
            verdict = 'FAIL'
        if mode == 'func' and key == 'skew' and value > args.max_skew:
            verdict = 'FAIL'
        if (key == 'flops' and value < 1) or (key == 'stopped' and value > 0):
            verdict = 'FAIL'
        text = f'{corner:4} {mode:5} {key:14} {value:10.2f}' + (f'  {detail}' if detail else '')
        print(f'{verdict}  {text}')
        if verdict == 'FAIL':
            failures.append(text)
    # the plan's shares of the skew, reported beside the specification's
    # limits and not judged: instance means within 10 ps of one target, each
    # flip-flop within 30 ps of its instance's mean, port registers within 40 ps
    for corner in ('slow', 'fast'):
        means = {group: results[(corner, 'func', f'mean_{group}')][0] for group in GROUPS
                 if (corner, 'func', f'mean_{group}') in results}
        for group, mean in means.items():
            far = results.get((corner, 'func', f'far_{group}'), (float('nan'), None))[0]
            print(f'info  {corner:4} func  instance {group:9} mean {mean:7.2f}  farthest flip-flop {far:6.2f}'
                  f' from it (plan: 30)')
        if means:
            print(f'info  {corner:4} func  instance means span {max(means.values()) - min(means.values()):.2f}'
                  f' (plan: within 10 of one target, 20)')
        if (corner, 'func', 'port_spread') in results:
            print(f'info  {corner:4} func  port registers: {results[(corner, "func", "port_flops")][0]:.0f},'
                  f' spread {results[(corner, "func", "port_spread")][0]:.2f} (plan: 40)')
    for failure in failures:
        print(f'FAIL  {failure}')
    print('FLAT TIMING ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
