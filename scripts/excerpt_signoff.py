"""Write an excerpt of whole sign-off runs for runs/.

For each run given as TITLE LOG REPORT: the title, the verdict lines of the
log as printed (from the line that names the command's version to the
verdict), then the items of the chosen checks from the run's report.json.
A missing log line, report or check stops the script.

Usage: python3 scripts/excerpt_signoff.py OUTPUT HEADER TITLE LOG REPORT [TITLE LOG REPORT ...]
"""
import json
import sys

CHOSEN = ('frozen', 'equiv', 'slack', 'clocks', 'power', 'ir', 'goals', 'coverage', 'mutants', 'record')


def run_excerpt(title, log, report):
    lines = open(log).read().splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith('signoff ')]
    if not starts or not lines[-1].startswith('SIGNOFF '):
        raise SystemExit('excerpt: no verdict lines in %s' % log)
    result = [title, '']
    result += lines[starts[0]:]
    result.append('')
    result.append('Items of ' + ', '.join(CHOSEN) + ' (report.json):')
    checks = json.load(open(report))['checks']
    for name in CHOSEN:
        if name not in checks:
            raise SystemExit('excerpt: no check %s in %s' % (name, report))
        for item in checks[name]['items']:
            result.append('  %s %s %s: %s' % (name, item['name'], item['status'], item['text']))
    result.append('')
    return result


def main():
    if len(sys.argv) < 6 or (len(sys.argv) - 3) % 3 != 0:
        raise SystemExit(__doc__)
    output = sys.argv[1]
    result = [sys.argv[2], '']
    runs = sys.argv[3:]
    for index in range(0, len(runs), 3):
        result += run_excerpt(runs[index], runs[index + 1], runs[index + 2])
    with open(output, 'w') as channel:
        channel.write('\n'.join(result))


main()
