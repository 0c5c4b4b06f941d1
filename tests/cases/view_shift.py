#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Writes a copy of a Liberty view with every value of one timing check of one pin moved by a number of ps:
# view_shift.py VIEW PIN TIMING_TYPE SHIFT OUT
view, pin, timing_type, shift, out = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5]
text = Path(view).read_text()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"{pin} is not in {view}")
kind = text.find(f"timing_type : {timing_type};", start)
following = text.find("pin(", start + 1)
if kind < 0 or (following >= 0 and kind > following):
    sys.exit(f"{pin} has no {timing_type} arc in {view}")
end = text.find("timing()", kind)
end = following if end < 0 or (following >= 0 and following < end) else end


def moved(match):
    numbers = [f"{float(value) + shift:.2f}" for value in match.group(1).split(",")]
    return f'"{",".join(numbers)}"'


block = re.sub(r'"([-\d.,e]+)"', moved, text[kind:end])
Path(out).write_text(text[:kind] + block + text[end:])
print(f"{pin} {timing_type} moved by {shift:+g} ps in {out}")
