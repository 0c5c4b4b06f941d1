import os
import re
import sys
from pathlib import Path

# messages of the timer that leave a result unfit to judge
UNFIT = re.compile(r"^(?:Error.*|Warning \d+: .*(?:spef|SPEF|parasitic|not found|unannotated|no liberty|unknown).*)$", re.M)
PHYSICAL = re.compile(r"module (TAPCELL|FILLER|DECAP)\w* not found")


def stop(message):
    print(f"FAIL  can't run: {message}")
    sys.exit(2)


def need(path):
    if not Path(path).is_file():
        stop(f"{path} is missing")
    return path


class Report:
    def __init__(self, title):
        self.title = title
        self.failures = []
        print(title)

    def judge(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
        if not good:
            self.failures.append(name)

    def note(self, text):
        print(f"note  {text}")

    # OpenROAD's Python does not return from a plain exit, so the process ends here
    def finish(self):
        print(f"{self.title}: {len(self.failures)} failed" if self.failures else f"{self.title}: all passed")
        sys.stdout.flush()
        os._exit(1 if self.failures else 0)
