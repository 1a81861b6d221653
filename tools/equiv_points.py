import json
import re
import sys

SIDES = {'golden', 'candidate'}


# * matches any text, [A:B] one index from A to B
class Pattern:
    def __init__(self, text):
        self.text = text
        self.ranges = []
        parts = []
        for piece in re.split(r'(\[\d+:\d+\])', text):
            bounds = re.fullmatch(r'\[(\d+):(\d+)\]', piece)
            if bounds:
                low, high = sorted(int(value) for value in bounds.groups())
                self.ranges.append((low, high))
                parts.append(r'\[(\d+)\]')
            else:
                parts.append(re.escape(piece).replace(r'\*', '.*'))
        self.regex = re.compile(''.join(parts) + '$')

    def match(self, name):
        found = self.regex.match(name)
        if not found:
            return False
        indices = found.groups()[-len(self.ranges):] if self.ranges else ()
        return all(low <= int(index) <= high for index, (low, high) in zip(indices, self.ranges))


def read_points(path):
    points = []
    unpaired = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split()
            if fields[0] == 'point' and len(fields) >= 3:
                points.append((Pattern(fields[1]), line.split(None, 2)[2]))
            elif fields[0] == 'unpaired' and len(fields) >= 4 and fields[1] in SIDES:
                unpaired.append((fields[1], Pattern(fields[2]), line.split(None, 3)[3]))
            else:
                sys.exit(f'{path}:{number}: not "point NAME REASON" or "unpaired golden|candidate NAME REASON"')
    return points, unpaired


# u_output.select_data[0]$_DFF_PP0_:data reads as u_output.select_data[0]:data
def point_name(name):
    return re.sub(r'\$_\w+_(?=:|$)', '', name)


def read_report(report_path, status):
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        sys.exit(f'no report: {error}')
    code = report.get('exit_code')
    if str(code) != status:
        sys.exit(f'the checker ended with {status}, its report says {code}')
    comparison = report.get('comparison') or {}
    print(f"verdict {report.get('verdict')} (exit {code}), {comparison.get('compare_points_compared')} of "
          f"{comparison.get('compare_points_comparable')} points compared in {report['resources']['wall_s']:.1f} s, "
          f"{report['resources']['peak_rss_mb']} MB")
    return report, comparison


def check_listed(differing, patterns, label):
    status = 0
    for name in sorted(differing):
        listed = [reason for pattern, reason in patterns if pattern.match(name)]
        if listed:
            print(f'{label} by design: {name} ({listed[0]})')
        else:
            print(f'{label}: {name}')
            status = 1
    for pattern, _ in patterns:
        if not any(pattern.match(name) for name in differing):
            print(f'listed but not found: {pattern.text}')
            status = 1
    return status


def check_pair(report, comparison, points):
    verdict = report.get('verdict')
    code = report.get('exit_code')
    if code == 0 and verdict == 'EQUIVALENT':
        differing = set()
    elif code == 1 and verdict == 'NOT-EQUIVALENT':
        differences = comparison.get('differences', [])
        failing = report['diagnosis'].get('failing', [])
        if comparison.get('differences_truncated') or comparison.get('differences_found') != len(differences):
            sys.exit('the differences were cut short, so the rest is not known to be equal')
        if report['diagnosis'].get('undecided'):
            sys.exit(f"{report['diagnosis']['undecided']} points left undecided")
        for design in report['designs']:
            counts = design['compare_points']
            if counts['open'] or counts['broken'] or counts['one_sided']:
                sys.exit(f"{design['role']}: points open {counts['open']}, broken {counts['broken']}, "
                         f"one-sided {counts['one_sided']}")
        if comparison.get('compare_points_compared') != comparison.get('compare_points_comparable'):
            sys.exit('not every comparable point was compared')
        differing = {point_name(item['golden']) for item in differences + failing}
    else:
        print(report.get('why', ''))
        for item in report.get('diagnosis', {}).get('unmatched', [])[:40]:
            print(f"no partner: {item['design']} {item['register']} ({item['cause']})")
        sys.exit('no proof, so nothing is known to be equal')

    status = check_listed(differing, points, 'differs')
    print('equal register by register but for the listed points' if status == 0 else 'FAIL')
    return status


# The pairing job must stop on unmatched registers alone. Its list also holds clock gates of the golden
# (cause "gate: a clock gate"), which are counted but need no entry.
def check_unpaired(report, unpaired):
    if report.get('exit_code') != 2 or 'do not pair' not in report.get('why', ''):
        print(report.get('why', ''))
        sys.exit('the pairing did not stop on unmatched registers, so the registers left out are not known')
    unmatched = report.get('diagnosis', {}).get('unmatched', [])
    if not unmatched:
        sys.exit('the report names no unmatched register')
    gates = [item for item in unmatched if item['cause'].startswith('gate')]
    registers = [item for item in unmatched if item['cause'] == 'no partner']
    if len(gates) + len(registers) != len(unmatched):
        sys.exit('unmatched items of an unknown cause: ' +
                 ', '.join(sorted({item['cause'] for item in unmatched} - {'no partner'})))
    print(f'{len(registers)} registers without partner, {len(gates)} clock gates also named')

    status = 0
    for side in sorted(SIDES):
        names = {point_name(item['register']) for item in registers if item['design'] == side}
        patterns = [(pattern, reason) for listed, pattern, reason in unpaired if listed == side]
        for pattern, reason in patterns:
            count = sum(1 for name in names if pattern.match(name))
            print(f'{side} {pattern.text}: {count} bits ({reason})')
        for name in sorted(names):
            if not any(pattern.match(name) for pattern, _ in patterns):
                print(f'unlisted: {side} {name}')
                status = 1
        for pattern, _ in patterns:
            if not any(pattern.match(name) for name in names):
                print(f'listed but paired: {side} {pattern.text}')
                status = 1
    print('the registers without partner are those listed' if status == 0 else 'FAIL')
    return status


def check_reset(report, comparison):
    if report.get('exit_code') == 1 and report.get('verdict') == 'NOT-EQUIVALENT':
        print(report.get('why', ''))
        for item in comparison.get('differences', []):
            print(f"differs: {point_name(item['golden'])}")
        sys.exit('the designs part after reset')
    if report.get('exit_code') != 0 or report.get('verdict') != 'EQUIVALENT':
        print(report.get('why', ''))
        sys.exit('no proof from reset')
    if comparison.get('compare_points_compared') != comparison.get('compare_points_comparable'):
        sys.exit('not every comparable point was compared')
    counted = report.get('counted', {})
    print(f"equal from reset at {counted.get('outputs_compared')} outputs and "
          f"{counted.get('box_pins_compared')} macro pins")
    return 0


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ('pair', 'unpaired', 'reset'):
        sys.exit('usage: equiv_points.py pair|unpaired|reset REPORT EXIT_CODE LIST')
    step, report_path, status, points_path = sys.argv[1:5]
    points, unpaired = read_points(points_path)
    report, comparison = read_report(report_path, status)
    if step == 'pair':
        return check_pair(report, comparison, points)
    if step == 'unpaired':
        return check_unpaired(report, unpaired)
    return check_reset(report, comparison)


sys.exit(main())
