import re

# GLOBAL ROUTE MESSAGES
# The overflow is the last line of either kind (Tools, "Global route log").
# A route that ends clean prints nothing for its last pass, so the last line
# then gives the pass before (9 tracks on tile-r17, whose congestion table
# reads 0).
OVERFLOW = re.compile(r"^\[INFO GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks"
                      r"|^\[INFO GRT-9038\] Overflow(?: of the first routes)?: (\d+) tracks on ")
TIGHTEST = re.compile(r"^\[INFO GRT-9011\] Tightest area \(([-\d.]+), ([-\d.]+)\) \(([-\d.]+), ([-\d.]+)\) um: "
                      r"(\d+)% of what detailed routing can fill")


def global_route_figures(path):
    """The last overflow of a global route log in tracks and its tightest area
    as (x0, y0, x1, y1, percent) in um, each None where the log has none."""
    overflow = None
    tightest = None
    with open(path) as log:
        for line in log:
            match = OVERFLOW.match(line)
            if match:
                overflow = int(match.group(1) or match.group(2))
            match = TIGHTEST.match(line)
            if match:
                tightest = tuple(float(value) for value in match.groups()[:4]) + (int(match.group(5)),)
    return overflow, tightest
