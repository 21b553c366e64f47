"""Writes the except list of the [frozen] table of signoff/dms_eco1.toml.

It names the cells that the ECO removed (its removal record) and the flops
that it added (its change list), as sign-off prints them, and replaces the
list between the marker comments in the configuration.
"""
import argparse
import re


def quoted(names):
    lines = []
    line = '  '
    for name in names:
        item = '"%s", ' % name
        if len(line) + len(item) > 100:
            lines.append(line.rstrip())
            line = '  '
        line += item
    lines.append(line.rstrip())
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--removed', required=True, help='the ECO\'s removal record')
    parser.add_argument('--changes', required=True, help='the ECO\'s change list')
    parser.add_argument('--config', required=True)
    args = parser.parse_args()

    with open(args.removed) as handle:
        removed = sorted(line.split()[0] for line in handle if line.strip())
    with open(args.changes) as handle:
        text = handle.read()
    block = text[text.index('set eco_flops {'):text.index('set eco_rewire')]
    flops = [re.sub(r'([\[\]])', r'\\\\\1', match) for match in re.findall(r'^\s*\{(\S+) ', block, re.M)]

    listing = ('except = [\n  # removed cells\n%s\n  # added flops\n%s\n]'
               % (quoted(removed), quoted(flops).rstrip(',')))
    with open(args.config) as handle:
        config = handle.read()
    begin = '# BEGIN EXCEPT (eco/eco1/frozen_except.py)\n'
    end = '\n# END EXCEPT'
    start = config.index(begin) + len(begin)
    config = config[:start] + listing + config[config.index(end):]
    with open(args.config, 'w') as handle:
        handle.write(config)
    print('%d removed cells and %d added flops listed' % (len(removed), len(flops)))


if __name__ == '__main__':
    main()
