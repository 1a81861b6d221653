"""Writes a copy of a block's timing model with one output's clock-to-output tables made later.

usage: late_model.py MODEL PIN DELAY_NS OUT
"""
import re
import sys


def main():
    model, pin, delay, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    with open(model) as file:
        text = file.read()
    start = text.find(f'\n    pin("{pin}") {{')
    if start < 0:
        sys.exit(f"{model} has no pin {pin}")
    end = text.find("\n    }", start)

    def later(match):
        values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + delay:.5f}", match.group(2))
        return match.group(1) + values

    body, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", later, text[start:end])
    if not count:
        sys.exit(f"{pin} has no clock-to-output table in {model}")
    with open(out, "w") as file:
        file.write(text[:start] + body + text[end:])
    print(f"{out}: {count} tables of {pin} {delay * 1000:.0f} ps later")


main()
