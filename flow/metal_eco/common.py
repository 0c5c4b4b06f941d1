import gzip
import re
import time

STARTED = time.time()


class EcoError(Exception):
    pass


def log(message):
    print(message, flush=True)


def elapsed():
    return time.time() - STARTED


def step(message):
    log(f"[{elapsed():6.1f} s] {message}")


def open_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# geometry, in um

def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def hpwl(points):
    return max(point[0] for point in points) - min(point[0] for point in points) + \
        max(point[1] for point in points) - min(point[1] for point in points)


def mean(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def drive_strength(cell_name):
    match = re.search(r"x(\d+)", cell_name.split("_")[0])
    return int(match.group(1)) if match else 1
