#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PATH_COUNT = 5
LARGEST_STAGES = 5
PS_PER_NS = 1000.0  # the sign-off reports times in ns

# Rounding of three four-digit figures
TOLERANCE_NS = 0.00016

# Fixed columns of report_checks -fields {slew cap fanout} -digits 4
COLUMNS = {'fanout': (0, 6), 'cap': (6, 16), 'slew': (16, 26), 'delay': (26, 36), 'time': (36, 46)}
HEADER = 'Fanout Cap Slew Delay Time Description'
NUMBER = re.compile(r'^-?\d+(\.\d+)?$')

LABELS = re.compile(
    r'^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)'
    r'|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism'
    r'|library setup time|library hold time|max_delay|min_delay)$')
PIN = re.compile(r'^(\S+) \((\S+)\)$')
POINT_NAME = re.compile(r'^ [\^v ] (\S.*)$')
SUMMARY = re.compile(r'^\s+(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$')
ENDS = re.compile(r'^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$')
CONTINUED = re.compile(r'^\s+\((.+)\)$')
DASHES = re.compile(r'^-{20,}$')


class ReportError(Exception):
    pass


class Report:
    def __init__(self, path):
        self.path = path
        try:
            self.lines = path.read_text().splitlines()
        except OSError as error:
            raise ReportError(f'cannot read {path}: {error.strerror}')
        self.at = 0

    def fail(self, message):
        line = self.lines[self.at] if self.at < len(self.lines) else '<end of file>'
        raise ReportError(f'{self.path}:{self.at + 1}: {message}: {line.strip()!r}')

    def peek(self):
        return self.lines[self.at] if self.at < len(self.lines) else None

    def take(self, pattern, message):
        line = self.peek()
        match = pattern.match(line) if line is not None else None
        if not match:
            self.fail(message)
        self.at += 1
        return match

    def skip_blank(self):
        while self.peek() is not None and not self.peek().strip():
            self.at += 1

    # PATH BLOCKS
    def paths(self):
        found = []
        self.skip_blank()
        while self.peek() is not None:
            found.append(self.path_block())
            self.skip_blank()
        return found

    def end_point(self, kind):
        match = self.take(ENDS, f'expected the {kind.lower()}')
        if match.group(1) != kind:
            self.at -= 1
            self.fail(f'expected the {kind.lower()}')
        detail = match.group(3)
        if detail is None:
            detail = self.take(CONTINUED, f'expected the {kind.lower()} description').group(1)
        return match.group(2), detail

    def path_block(self):
        path = {'line': self.at + 1}
        path['start'], path['start_detail'] = self.end_point('Startpoint')
        path['end'], path['end_detail'] = self.end_point('Endpoint')
        path['group'] = self.take(re.compile(r'^Path Group: (.+)$'), 'expected the path group').group(1)
        path['type'] = self.take(re.compile(r'^Path Type: (max|min)$'), 'expected the path type').group(1)
        self.take(re.compile(r'^$'), 'expected a blank line')
        line = self.peek()
        if line is None or ' '.join(line.split()) != HEADER:
            self.fail('expected the column header')
        self.at += 1
        self.take(DASHES, 'expected a rule')

        path['arrival_points'], path['arrival'] = self.section('data arrival time')
        self.take(re.compile(r'^$'), 'expected a blank line')
        path['required_points'], path['required'] = self.section('data required time')

        self.take(DASHES, 'expected a rule')
        required = self.summary('data required time')
        arrival = self.summary('data arrival time')
        self.take(DASHES, 'expected a rule')
        slack_line = self.peek()
        slack = self.summary('slack')
        verdict = SUMMARY.match(slack_line).group(3)

        if abs(required - path['required']) > TOLERANCE_NS or abs(-arrival - path['arrival']) > TOLERANCE_NS:
            self.at -= 1
            self.fail('summary differs from the sections above')
        difference = path['required'] - path['arrival'] if path['type'] == 'max' else path['arrival'] - path['required']
        if abs(difference - slack) > TOLERANCE_NS:
            self.at -= 1
            self.fail(f'slack is not required less arrival time ({difference:.4f})')
        if (verdict == 'MET') != (slack >= 0):
            self.at -= 1
            self.fail('slack and verdict disagree')
        path['slack'] = slack
        path['stages'], path['input_delay'], path['launch'] = data_stages(path, self)
        return path

    def summary(self, label):
        match = self.take(SUMMARY, f'expected the {label} line')
        if not match.group(2).startswith(label):
            self.at -= 1
            self.fail(f'expected the {label} line')
        return float(match.group(1))

    def section(self, closing):
        points, time = [], 0.0
        while True:
            line = self.peek()
            if line is None:
                self.fail(f'report ends before the {closing}')
            summary = SUMMARY.match(line)
            if summary:
                if summary.group(2) != closing:
                    self.fail(f'expected the {closing}')
                total = float(summary.group(1))
                if not points or abs(total - time) > TOLERANCE_NS:
                    self.fail(f'{closing} differs from the last point ({time:.4f})')
                self.at += 1
                return points, total
            point = self.point(line)
            if abs(point['time'] - (time + point['delay'])) > TOLERANCE_NS:
                self.fail(f'time is not the previous time plus the delay ({time + point["delay"]:.4f})')
            time = point['time']
            points.append(point)
            self.at += 1

    def point(self, line):
        point = {}
        for field, (left, right) in COLUMNS.items():
            text = line[left:right].strip()
            if text and not NUMBER.match(text):
                self.fail(f'column {field} is no number')
            point[field] = float(text) if text else None
        if point['delay'] is None or point['time'] is None:
            self.fail('point without delay or time')
        name = POINT_NAME.match(line[COLUMNS['time'][1]:])
        if not name:
            self.fail('unparsed line')
        description = name.group(1)
        pin = PIN.match(description)
        if LABELS.match(description):
            point['label'] = description
        elif pin:
            point['pin'], point['cell'] = pin.groups()
        else:
            self.fail('unparsed line')
        return point


# DATA PATH
def data_stages(path, report):
    points = path['arrival_points']
    labels = [i for i, point in enumerate(points) if point.get('label') == 'input external delay']
    if labels:
        first = labels[-1] + 1
        input_delay = points[labels[-1]]['delay']
    else:
        clock_pins = [i for i, point in enumerate(points)
                      if point.get('pin', '').startswith(path['start'] + '/') and point['fanout'] is None]
        if not clock_pins:
            report.fail(f'path of line {path["line"]}: no clock pin of startpoint {path["start"]}')
        first = clock_pins[0] + 1
        input_delay = None
    stages = points[first:]
    if not stages or any('pin' not in point for point in stages):
        report.fail(f'path of line {path["line"]}: data path is empty or holds a label')
    return stages, input_delay, points[first - 1]['time']


def stage_kind(point):
    if point['cell'] in ('in', 'out'):
        return 'port'
    return 'cell' if point['fanout'] is not None else 'net'


# EXCERPT
def ps(value):
    return value * PS_PER_NS


def describe(number, path):
    stages = path['stages']
    data_delay = path['arrival'] - path['launch']
    summary = f'{number}. slack {ps(path["slack"]):+.1f} ps, group {path["group"]}, {len(stages)} stages, data path {ps(data_delay):.1f} ps'
    if path['input_delay'] is not None:
        summary += f' after an input delay of {ps(path["input_delay"]):.1f} ps'
    lines = [summary,
             f'   from {path["start"]} ({path["start_detail"]})',
             f'   to   {stages[-1]["pin"]} ({path["end_detail"]})']
    largest = sorted(stages, key=lambda point: -point['delay'])[:LARGEST_STAGES]
    heading = 'largest stages' if len(stages) > len(largest) else 'all stages'
    lines.append(f'   {heading}:')
    width = max(len(point['pin']) for point in largest)
    for point in largest:
        lines.append(f'   {ps(point["delay"]):7.1f}  {point["pin"]:<{width}}  {point["cell"]:<20}  {stage_kind(point)}')
    return lines


def worst(paths, count, where):
    if len(paths) < count:
        raise ReportError(f'{where} holds {len(paths)} paths, fewer than the {count} to excerpt')
    return sorted(paths, key=lambda path: path['slack'])[:count]


def ties(paths, chosen):
    taken = {id(path) for path in chosen}
    rest = [path for path in paths if id(path) not in taken and path['slack'] == chosen[-1]['slack']]
    if not rest:
        return []
    more = '1 more path has' if len(rest) == 1 else f'{len(rest)} more paths have'
    return [f'Note: {more} the slack of the last one at the report\'s precision, from',
            f'{rest[0]["start"]} to {rest[0]["stages"][-1]["pin"]}.', '']


def read_paths(run, mode, corner, side):
    folder = run / 'timing' / mode / corner
    report = Report(folder / f'{side}.rpt')
    paths = report.paths()
    wanted = 'max' if side == 'setup' else 'min'
    for path in paths:
        if path['type'] != wanted:
            raise ReportError(f'{report.path}:{path["line"]}: a {path["type"]} path in the {side} report')

    # A report cut between two paths still parses, so every clock must have its group.
    try:
        constraints = (folder / 'effective.sdc').read_text()
    except OSError as error:
        raise ReportError(f'cannot read the clocks of {folder}: {error.strerror}')
    clocks = re.findall(r'^create_clock\b.*?-name (\S+)', constraints, re.M)
    if not clocks:
        raise ReportError(f'{folder / "effective.sdc"} defines no clock')
    groups = {path['group'] for path in paths}
    missing = [clock for clock in clocks if clock not in groups]
    if missing:
        raise ReportError(f'{report.path} has no paths of clock {", ".join(missing)}')
    return report.path, paths


def section(run, title, where, paths, chosen, remark=None):
    count = f'{len(chosen)} worst' if len(chosen) > 1 else 'worst'
    lines = ['', f'{title}: {count} of {len(paths)} paths in {where.relative_to(run)}']
    if remark:
        lines.append(remark)
    lines.append('')
    for number, path in enumerate(chosen, 1):
        lines += describe(number, path) + ['']
    return lines + ties(paths, chosen)


def excerpt(run):
    if not (run / 'timing').is_dir():
        raise ReportError(f'{run} has no timing folder')
    lines = [f'# Generated by scripts/path_excerpt.py from the sign-off run in {run}',
             '# Times in ps. A cell stage holds the cell arc and the wire into its input, a net',
             '# stage the wire into the endpoint, and a port stage the input or output port.']

    where, paths = read_paths(run, 'func', 'SS', 'setup')
    lines += section(run, 'SETUP, mode func, corner SS', where, paths, worst(paths, PATH_COUNT, where))

    where, paths = read_paths(run, 'func', 'FF', 'hold')
    lines += section(run, 'HOLD, mode func, corner FF', where, paths, worst(paths, PATH_COUNT, where))

    corners = sorted(folder.name for folder in (run / 'timing' / 'shift').glob('*') if folder.is_dir())
    if not corners:
        raise ReportError(f'{run / "timing" / "shift"} holds no corner')
    candidates = []
    for corner in corners:
        where, paths = read_paths(run, 'shift', corner, 'setup')
        candidates.append((worst(paths, 1, where)[0]['slack'], corner, where, paths))
    slack, corner, where, paths = min(candidates, key=lambda candidate: candidate[0])
    per_corner = ', '.join(f'{name} {ps(value):+.1f} ps' for value, name, _, _ in candidates)
    lines += section(run, f'SETUP, mode shift, corner {corner}', where, paths, worst(paths, 1, where),
                     f'Worst setup slack in mode shift per corner: {per_corner}.')
    return '\n'.join(lines).rstrip() + '\n'


def main():
    parser = argparse.ArgumentParser(description='Worst timing paths of a sign-off run.')
    parser.add_argument('run', nargs='?', default='build/signoff/mfnr', type=Path)
    parser.add_argument('-o', '--output', type=Path)
    options = parser.parse_args()
    try:
        text = excerpt(options.run)
    except ReportError as error:
        sys.exit(f'path_excerpt: FAIL {error}')
    if options.output:
        options.output.parent.mkdir(parents=True, exist_ok=True)
        options.output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == '__main__':
    main()
