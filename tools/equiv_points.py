import json
import re
import sys


def read_points(path):
    points = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                sys.exit(f'{path}:{number}: {fields[0]} has no reason')
            pattern = re.escape(fields[0]).replace(r'\*', '.*')
            points.append((fields[0], re.compile(pattern + '$'), fields[1]))
    return points


# u_output.select_data[0]$_DFF_PP0_:data reads as u_output.select_data[0]:data
def point_name(name):
    return re.sub(r'\$_\w+_(?=:|$)', '', name)


def main():
    report_path, status, points_path = sys.argv[1:4]
    points = read_points(points_path)
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        sys.exit(f'no report: {error}')

    verdict = report.get('verdict')
    code = report.get('exit_code')
    if str(code) != status:
        sys.exit(f'the checker ended with {status}, its report says {code}')
    comparison = report.get('comparison') or {}
    print(f"verdict {verdict} (exit {code}), {comparison.get('compare_points_compared')} of "
          f"{comparison.get('compare_points_comparable')} points compared in "
          f"{report['resources']['wall_s']:.1f} s")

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

    status = 0
    for name in sorted(differing):
        listed = [reason for _, pattern, reason in points if pattern.match(name)]
        if listed:
            print(f'differs by design: {name} ({listed[0]})')
        else:
            print(f'differs: {name}')
            status = 1
    for text, pattern, _ in points:
        if not any(pattern.match(name) for name in differing):
            print(f'listed but equal: {text}')
            status = 1
    print('equal to the base but for the listed points' if status == 0 else 'FAIL')
    return status


sys.exit(main())
