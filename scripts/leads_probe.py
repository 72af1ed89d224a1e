#!/usr/bin/env python3
"""Reads the probe logs of the bench's runs other than commits that place register
traffic by a lead in clk_core cycles before an integration boundary, and says for each
run how far that traffic stays from the boundary. The logs are those of
tests/commits_probe/commits_probe.sv, named .../TEST/run_PERIOD_SEED/sim.log.

  core_reset, resets  a core or register reset while a commit waits for its boundary:
                      the commit's request must still wait at the reset, and the
                      margin is the boundary after the request less the reset
  regs                COMMIT writes refused while a commit waits, after the first of
                      which the bench reads STATUS and expects BUSY 1: the margin is
                      BUSY's fall less the later of that read's acknowledge and the
                      last refused write's

A commit waits at a reset if its request rose before the reset and neither a take nor
a fall of BUSY came between them. A run fails if the bench failed it, if it has no
case to measure, or if a margin is 0 or less; so does a log that
scripts/commits_probe.py cannot read.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from commits_probe import ProbeError, read_run, write_report, STATUS_ADDRESS, COMMIT_ADDRESS  # noqa: E402

RUN = re.compile(r'(?:^|/)(\w+)/run_([0-9.]+)_(\d+)/sim\.log$')
START_NS = 1000.0


def between(times, start, end):
    return any(start < time < end for time in times)


def reset_margins(events):
    requests = events['request']
    takes = events['take']
    falls = events['busy_fall']
    margins = {}
    for reset, _kind in events['reset']:
        if reset < START_NS:
            continue
        earlier = [request for request in requests if request <= reset]
        if not earlier:
            continue
        request = earlier[-1]
        if between(takes, request, reset) or between(falls, request, reset):
            continue
        after = [boundary for boundary in events['boundary'] if boundary > request]
        if not after:
            raise ProbeError(f'no boundary after the request at {request:.3f} ns')
        # Each waiting request counts once, at its first reset
        if request not in margins:
            margins[request] = after[0] - reset
    return list(margins.values())


def refused_margins(events):
    requests = events['request']
    falls = events['busy_fall']
    acks = events['ack']
    # Refused COMMIT writes, by the waiting request that refused them
    refused = {}
    for number, ack in enumerate(acks):
        time, write, address = ack[0], ack[1], ack[2]
        if not (write == 1 and address == COMMIT_ADDRESS):
            continue
        earlier = [request for request in requests if request < time - 1e-6]
        if not earlier or between(falls, earlier[-1], time):
            continue
        refused.setdefault(earlier[-1], []).append(number)
    margins = []
    for request, numbers in refused.items():
        fall = [f for f in falls if f > request]
        reads = [later for later in acks[numbers[0] + 1:] if later[1] == 0 and later[2] == STATUS_ADDRESS]
        if not reads or not fall:
            raise ProbeError(f'no STATUS read or BUSY fall after the refused COMMIT at {acks[numbers[0]][0]:.3f} ns')
        last = max(max(acks[number][0] for number in numbers), reads[0][0])
        margins.append(fall[0] - last)
    return margins


MEASURES = {'core_reset': reset_margins, 'resets': reset_margins, 'regs': refused_margins}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('logs', nargs='+', help='simulation logs, .../TEST/run_PERIOD_SEED/sim.log')
    parser.add_argument('--out', help='also write the table here')
    args = parser.parse_args()

    failures = []
    table = {}
    for path in args.logs:
        match = RUN.search(path)
        if not match or match.group(1) not in MEASURES:
            failures.append(f'{path}: not a log of {", ".join(sorted(MEASURES))}')
            continue
        test, period, seed = match.group(1), float(match.group(2)), int(match.group(3))
        if not os.path.isfile(path):
            failures.append(f'{path}: no log')
            continue
        try:
            events, verdict = read_run(path)
            margins = MEASURES[test](events)
        except ProbeError as error:
            failures.append(f'{path}: {error}')
            continue
        if verdict[0] != 'PASS':
            failures.append(f'{path}: the bench says {verdict[0]} {verdict[1]}'.rstrip())
        if not margins:
            failures.append(f'{path}: no case to measure')
            continue
        if min(margins) <= 0:
            failures.append(f'{path}: margin {min(margins):.1f} ns')
        row = table.setdefault((test, period), {'runs': 0, 'cases': 0, 'min': None, 'seed': None})
        row['runs'] += 1
        row['cases'] += len(margins)
        if row['min'] is None or min(margins) < row['min']:
            row['min'], row['seed'] = min(margins), seed

    lines = ['test period_ns runs cases min_margin_ns at_seed']
    for (test, period), row in sorted(table.items()):
        lines.append(f"{test} {period:.4f} {row['runs']} {row['cases']} {row['min']:.1f} {row['seed']}")
    return write_report(lines, failures, 'LEADS PROBE', f'{len(args.logs)} logs', args.out)


if __name__ == '__main__':
    sys.exit(main())
