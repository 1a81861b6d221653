import sys

failures = 0


def result(passed, text):
    global failures
    print(f"{'ok  ' if passed else 'FAIL'}  {text}")
    if not passed:
        failures += 1


def listed(names):
    names = sorted(names)
    return f": {', '.join(names[:10])}" if names else ""


def finish(name):
    if failures:
        print(f"{name}: {failures} checks failed")
        sys.exit(1)
    print(f"{name}: all checks passed")
