#!/usr/bin/env python3
"""Reads the commit timelines that tests/commits_probe/commits_probe.sv wrote beside the
bench's commits run, one run per clk_a period, and says for each period when the bench's
commit after BUSY fell reached the core against the end of the one-dump integration that
the bench expects it to follow.

The bench's commits run makes three accepted commits first: its first set (two-dump
integrations), a second set of one-dump integrations written just after a boundary of
the first, and, after six more register accesses and a poll that finds BUSY at 0, a
third. It expects the third at the boundary that ends the second set's only integration.
For that pair (--pair, the 1-based number of the earlier commit) the table gives:

  place    the earlier commit's request after the last dump boundary before it
  accesses register accesses from the earlier commit's write to the later one's, and
           their length
  polls    STATUS reads in the bench's wait for BUSY 0 (the STATUS reads right before
           the later COMMIT write); 1 means that BUSY was 0 at the first poll, so that
           the time of its fall did not hold the bench back
  poll     how long BUSY had been 0 when the first STATUS read after its fall sampled it
  window   from the earlier commit's request to the end of its set's integration
  fall     BUSY's fall after the boundary at which the earlier commit was taken
  seen     the core's sight of the later request after the request rose
  late     the core's sight of the later request after that end; the bench expects
           it before the end (late < 0)

The run's verdict is the bench's own last line. A run whose late figure and verdict
disagree fails the table, as does a run with no verdict, a missing event or a line that
this script does not read.

With --fault the runs are of RTL with a planted fault that makes the core take an
in-time commit one boundary late (tests/commits_probe/late_take.patch). Each run must
then be one that the synchronizer saw in time (late 0 or less) and that the bench
failed with one of its two messages for a missed boundary; any other run fails.
"""

import argparse
import os
import re
import sys

EVENT = re.compile(r'^PROBE (\w+) (.*)$')
VERDICT = re.compile(r'^BENCH (PASS|FAIL)(: .*)?$')
# The bench's two messages for a commit that missed the expected boundary
MISSED = ('the set taken first did not run exactly one integration',
          'the second commit was not taken at the next boundary')
STATUS_ADDRESS = 0x0008
COMMIT_ADDRESS = 0x0007
INTEGRATION_DUMPS = 1


class ProbeError(Exception):
    pass


def read_run(path):
    events = {name: [] for name in ('period', 'access', 'ack', 'request', 'busy_fall',
                                    'seen', 'take', 'boundary', 'reset')}
    verdict = None
    with open(path, encoding='utf-8', errors='replace') as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip('\n')
            match = EVENT.match(line)
            if match:
                name, rest = match.groups()
                if name not in events:
                    raise ProbeError(f'{path}:{number}: unknown probe event: {line}')
                fields = rest.split()
                try:
                    if name == 'access':
                        events[name].append((float(fields[0]), int(fields[1]), int(fields[2], 16)))
                    elif name == 'ack':
                        events[name].append((float(fields[0]), int(fields[1]), int(fields[2], 16),
                                             int(fields[3], 16)))
                    elif name == 'reset':
                        if len(fields) != 2 or fields[1] not in ('core', 'cfg'):
                            raise ValueError
                        events[name].append((float(fields[0]), fields[1]))
                    else:
                        if len(fields) != 1:
                            raise ValueError
                        events[name].append(float(fields[0]))
                except (ValueError, IndexError):
                    raise ProbeError(f'{path}:{number}: unreadable probe line: {line}')
                continue
            match = VERDICT.match(line)
            if match:
                verdict = (match.group(1), (match.group(2) or '')[2:])
            elif line.startswith('PROBE') or line.startswith('BENCH'):
                raise ProbeError(f'{path}:{number}: unreadable line: {line}')
    if verdict is None:
        raise ProbeError(f'{path}: no BENCH verdict line')
    if len(events['period']) != 1:
        raise ProbeError(f'{path}: {len(events["period"])} period lines, expected 1')
    return events, verdict


def first_after(times, start, what, path):
    for time in times:
        if time > start:
            return time
    raise ProbeError(f'{path}: no {what} after {start:.3f} ns')


def last_at_or_before(times, end, what, path):
    found = None
    for time in times:
        if time <= end:
            found = time
    if found is None:
        raise ProbeError(f'{path}: no {what} at or before {end:.3f} ns')
    return found


def judge(path, pair, fault):
    events, verdict = read_run(path)
    period = events['period'][0]
    requests = events['request']
    if len(requests) < pair + 1:
        raise ProbeError(f'{path}: {len(requests)} commit requests, the pair needs {pair + 1}')
    earlier = requests[pair - 1]
    later = requests[pair]
    boundaries = events['boundary']
    place_boundary = last_at_or_before(boundaries, earlier, 'boundary', path)
    take = first_after(events['take'], earlier, 'take', path)
    if take > later:
        raise ProbeError(f'{path}: the earlier commit was not taken before the later one was written')
    start = last_at_or_before(boundaries, take, 'boundary', path)
    end = start
    for _ in range(INTEGRATION_DUMPS):
        end = first_after(boundaries, end, 'boundary', path)
    seen = first_after(events['seen'], later, 'request seen by the core', path)
    busy_fall = first_after(events['busy_fall'], take, 'BUSY fall', path)
    if busy_fall > later:
        raise ProbeError(f'{path}: BUSY fell after the later commit was written')

    # Each request rises at the acknowledge of the COMMIT write that raised it
    writes = [ack[0] for ack in events['ack'] if ack[1] == 1 and ack[2] == COMMIT_ADDRESS]
    for request in (earlier, later):
        if not any(abs(write - request) < 1e-6 for write in writes):
            raise ProbeError(f'{path}: a commit request without its COMMIT write acknowledge')
    access_times = [access[0] for access in events['access']]
    first_access = last_at_or_before(access_times, earlier, 'access', path)
    last_access = last_at_or_before(access_times, later, 'access', path)
    between = [access for access in events['access'] if first_access <= access[0] <= last_access]

    status_reads = [ack for ack in events['ack']
                    if ack[1] == 0 and ack[2] == STATUS_ADDRESS and busy_fall < ack[0] <= later]
    if not status_reads:
        raise ProbeError(f'{path}: no STATUS read between the BUSY fall and the later commit')
    if status_reads[0][3] & 1:
        raise ProbeError(f'{path}: the first STATUS read after the BUSY fall reads BUSY 1')
    poll = status_reads[0][0] - busy_fall
    polls = 0
    for access in reversed(between[:-1]):
        if access[1] == 0 and access[2] == STATUS_ADDRESS:
            polls += 1
        else:
            break
    if polls == 0:
        raise ProbeError(f'{path}: no STATUS read right before the later COMMIT write')

    late = seen - end
    missed = verdict[0] == 'FAIL' and any(text in verdict[1] for text in MISSED)
    agrees = (late <= 0 and missed) if fault else ((late > 0) == missed)
    return {
        'period': period, 'verdict': verdict, 'place': earlier - place_boundary,
        'accesses': len(between) - 1, 'access_ns': later - earlier, 'polls': polls, 'poll': poll,
        'window': end - earlier, 'fall': busy_fall - start, 'seen': seen - later, 'late': late,
        'agrees': agrees,
        'timeline': [('boundary before the earlier commit', place_boundary),
                     ('earlier commit request', earlier), ('take', take),
                     ('boundary the set was taken at', start), ('BUSY falls', busy_fall),
                     ('first STATUS read after it samples', status_reads[0][0]),
                     ('later commit request', later), ('end of the one-dump integration', end),
                     ('the core sees the later request', seen)],
    }


def signed(value):
    text = f'{value:+.1f}'
    return '0.0' if text in ('+0.0', '-0.0') else text


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('logs', nargs='+', help='simulation logs, one per period')
    parser.add_argument('--pair', type=int, default=2, help='1-based number of the earlier commit')
    parser.add_argument('--out', help='also write the table here')
    parser.add_argument('--fault', action='store_true',
                        help='the RTL has the planted late-take fault: each run must be in time and failed')
    args = parser.parse_args()

    rows = []
    failures = []
    for path in args.logs:
        if not os.path.isfile(path):
            failures.append(f'{path}: no log')
            continue
        try:
            rows.append((path, judge(path, args.pair, args.fault)))
        except ProbeError as error:
            failures.append(str(error))
    rows.sort(key=lambda row: row[1]['period'])

    lines = ['period_ns verdict place_ns accesses access_ns polls poll_ns window_ns fall_ns seen_ns late_ns agrees']
    for path, row in rows:
        lines.append(f"{row['period']:.4f} {row['verdict'][0]} {row['place']:.1f} {row['accesses']} "
                     f"{row['access_ns']:.1f} {row['polls']} {row['poll']:.1f} {row['window']:.1f} "
                     f"{row['fall']:.1f} {row['seen']:.1f} {signed(row['late'])} "
                     f"{'yes' if row['agrees'] else 'NO'}")
        if not row['agrees'] and args.fault:
            failures.append(f"{path}: with the planted fault, late {signed(row['late'])} ns and the bench says "
                            f"{row['verdict'][0]} {row['verdict'][1]}".rstrip())
        elif not row['agrees']:
            failures.append(f"{path}: late {signed(row['late'])} ns but the bench says "
                            f"{row['verdict'][0]} {row['verdict'][1]}".rstrip())
    if rows:
        lines.append('')
        lines.append(f'timeline at {rows[0][1]["period"]:.4f} ns (ns)')
        for what, time in sorted(rows[0][1]['timeline'], key=lambda item: item[1]):
            lines.append(f'  {time:10.3f}  {what}')
    return write_report(lines, failures, 'COMMITS PROBE', f'{len(rows)} runs read', args.out)


def write_report(lines, failures, title, summary, path):
    """Ends a probe's table with its failures and verdict line, writes it to standard
    output and, if path is given, to that file, and returns the exit status."""
    lines = lines + [f'FAIL {failure}' for failure in failures]
    lines.append(f'{title} {"FAIL" if failures else "PASS"}: {summary}, {len(failures)} failed')
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if path:
        with open(path, 'w', encoding='utf-8') as out:
            out.write(text)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
