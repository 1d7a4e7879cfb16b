#!/usr/bin/env python3
# ============================================================================
# wrap_table.py
# The loss at each wrap of the loops of the wraps bench run, as a table
# ============================================================================
# Usage: scripts/wrap_table.py LOG... Each log is one run of +test=wraps for
# one kind of loop (scripts/run_wraps.sh). A loop of n lines runs from line s
# of a group to line e - 1 of the group k groups on (n = 8k - s + e), and its
# loss is the largest number of cycles that n consecutive acceptances take
# beyond n (eight lanes) or 2n (four lanes), after the first pass. The table
# gives the largest loss over every s and e of a class and every run, for
# each k; a row whose runs differ says so. Exits 1 on a log that did not
# pass, an unparsed loop line or a missing loop.

import collections
import re
import sys

LOOP = re.compile(r'^wrap (\d+) (\S+) start (\d) end (\d) lines (\d+) requests (\d+) loss max (-?\d+) '
                  r'min (-?\d+) first_pass (-?\d+) cycles_per_kline ([0-9.]+)$')
KINDS = {'writes': 'writes', 'reads': 'reads', 'alt_reads_first': 'alternating',
         'alt_writes_first': 'alternating'}


def fail(message):
    print('wrap_table: ' + message)
    sys.exit(1)


def main(logs):
    if not logs:
        fail('no logs given')
    # (lanes, kind, class, k) -> {log: largest loss}
    losses = collections.defaultdict(dict)
    slowest = collections.defaultdict(float)
    for log in logs:
        lines = open(log).read().splitlines()
        if 'BENCH PASS' not in lines:
            fail('%s did not pass' % log)
        loops = 0
        expected = None
        for line in lines:
            if line.startswith('wrap_loops '):
                expected = int(line.split()[1])
            if not line.startswith('wrap '):
                continue
            match = LOOP.match(line)
            if not match:
                fail('%s: unparsed line: %s' % (log, line))
            lanes, kind, s, e, n, count, worst, _, _, mean = match.groups()
            lanes, s, e, n, worst, mean = int(lanes), int(s), int(e), int(n), int(worst), float(mean)
            if kind not in KINDS or (n + s - e) % 8:
                fail('%s: unknown loop: %s' % (log, line))
            k = (n + s - e) // 8
            if s == 0 and e == 0:
                group_class = 'boundary'
            else:
                group_class = 'partial'
            if KINDS[kind] == 'alternating':
                group_class += ', n odd' if n % 2 else ', n even'
            key = (lanes, KINDS[kind], group_class, k)
            losses[key][log] = max(losses[key].get(log, -1), worst)
            slowest[key] = max(slowest[key], mean)
            loops += 1
        if expected is None or loops != expected:
            fail('%s: %d loops, %s expected' % (log, loops, expected))

    for lanes in sorted({key[0] for key in losses}):
        keys = [key for key in losses if key[0] == lanes]
        ks = sorted({key[3] for key in keys})
        rows = sorted({key[1:3] for key in keys}, key=lambda r: (list(KINDS.values()).index(r[0]), r[1]))
        print('%d lanes: largest loss per wrap in cycles, by k' % lanes)
        print('%-12s %-20s' % ('kind', 'range') + ''.join('%5d' % k for k in ks))
        for kind, group_class in rows:
            cells = []
            spread = []
            for k in ks:
                per_log = losses.get((lanes, kind, group_class, k), {})
                if not per_log:
                    cells.append('    -')
                    continue
                cells.append('%5d' % max(per_log.values()))
                if len(set(per_log.values())) > 1:
                    spread.append('k=%d: %d to %d' % (k, min(per_log.values()), max(per_log.values())))
            print('%-12s %-20s' % (kind, group_class) + ''.join(cells))
            if spread:
                print('%33s runs differ at %s' % ('', '; '.join(spread)))
        print('%d lanes: slowest mean over a loop after its first pass, cycles per 1000 lines, by k' % lanes)
        print('%-12s %-20s' % ('kind', 'range') + ''.join('%7d' % k for k in ks))
        for kind, group_class in rows:
            print('%-12s %-20s' % (kind, group_class) +
                  ''.join('%7.0f' % slowest[(lanes, kind, group_class, k)]
                          if (lanes, kind, group_class, k) in slowest else '      -' for k in ks))
        # Each run's largest loss over the loops of k = 12 and more
        long_keys = [key for key in keys if key[3] >= 12]
        names = sorted({re.sub(r'_k\d+\.log$', '', log.split('/')[-1])
                        for key in long_keys for log in losses[key]},
                       key=lambda name: [int(part) if part.isdigit() else part
                                         for part in re.split(r'(\d+)', name)])
        if names:
            print('%d lanes: largest loss per wrap in cycles at k = 12 and more, by run' % lanes)
            print('%-16s' % 'run' + ''.join('%20s' % ('%s %s' % (kind[:3], group_class.replace(', n ', ' n')))
                                         for kind, group_class in rows))
            for name in names:
                cells = []
                for kind, group_class in rows:
                    values = [value for key in long_keys if key[1:3] == (kind, group_class)
                              for log, value in losses[key].items()
                              if re.sub(r'_k\d+\.log$', '', log.split('/')[-1]) == name]
                    cells.append('%20s' % (max(values) if values else '-'))
                print('%-16s' % name + ''.join(cells))
            print('(wri: writes, rea: reads, alt: alternating; n: the lines in the loop)')
        print()


if __name__ == '__main__':
    main(sys.argv[1:])
