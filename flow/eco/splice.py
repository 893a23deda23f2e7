import argparse
import re
import sys


def read_nets(path):
    """Return the lines of the NETS section and each net's statement."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    nets = {}
    name = None
    for index in range(start + 1, end):
        text = lines[index].strip()
        if text.startswith("- "):
            name = text.split()[1]
            nets[name] = [index, index]
        if name is not None:
            nets[name][1] = index
            if text.endswith(";"):
                name = None
    return lines, nets


def wiring(statement):
    """Split a net's statement into its connections and its routing paths."""
    text = " ".join(line.strip() for line in statement).rstrip(";").strip()
    match = re.search(r"\+ ROUTED ", text)
    if match is None:
        return text, []
    head = text[:match.start()].strip()
    body = text[match.end():]
    tail = ""
    properties = re.search(r"\s\+ (?!ROUTED)", body)
    if properties is not None:
        tail = body[properties.start():]
        body = body[:properties.start()]
    paths = [path.strip() for path in re.split(r"\bNEW ", body) if path.strip()]
    return head + tail, paths


SEGMENT = re.compile(r"^(\S+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)$")


def segment(path):
    """Return layer, axis, line and span of a straight two-point path, or None."""
    match = SEGMENT.match(path)
    if match is None:
        return None
    layer, x0, y0, x1, y1 = match.groups()
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    if not (x1.isdigit() and y1.isdigit()):
        return None
    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
    if x0 == x1:
        return layer, "x", x0, (min(y0, y1), max(y0, y1))
    if y0 == y1:
        return layer, "y", y0, (min(x0, x1), max(x0, x1))
    return None


def trimmed(path, old_segments):
    """Cut the parts of a new straight path that old paths of the net already cover."""
    shape = segment(path)
    if shape is None:
        return [path]
    layer, axis, line, span = shape
    pieces = [span]
    for old_layer, old_axis, old_line, (low, high) in old_segments:
        if (old_layer, old_axis, old_line) != (layer, axis, line):
            continue
        cut = []
        for start, end in pieces:
            if high <= start or low >= end:
                cut.append((start, end))
                continue
            if start < low:
                cut.append((start, low))
            if high < end:
                cut.append((high, end))
        pieces = cut
    paths = []
    for start, end in pieces:
        if axis == "x":
            paths.append(f"{layer} ( {line} {start} ) ( * {end} )")
        else:
            paths.append(f"{layer} ( {start} {line} ) ( {end} * )")
    return paths


def statement(head, paths):
    """Write a net back as DEF, one path a line."""
    if not paths:
        return [f"    {head} ;\n"]
    parts = head.split(" + ", 1)
    lines = [f"    {parts[0]}\n"]
    lines.append(f"      + ROUTED {paths[0]}\n")
    lines += [f"      NEW {path}\n" for path in paths[1:]]
    if len(parts) > 1:
        lines.append(f"      + {parts[1]}\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="nets routed anew")
    parser.add_argument("--branch", required=True, help="net that gains a branch")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines, nets = read_nets(options.edited)
    routed_lines, routed = read_nets(options.routed)

    replacements = {}
    for name in options.nets + [options.branch]:
        if name not in nets or name not in routed:
            sys.exit(f"splice: net {name} is missing from one of the DEFs")
        first, last = routed[name]
        _, new_paths = wiring(routed_lines[first:last + 1])
        if not new_paths:
            sys.exit(f"splice: the scratch route left net {name} without wires")
        first, last = nets[name]
        head, old_paths = wiring(lines[first:last + 1])
        if name == options.branch:
            # The branch starts on a pin that the old wires already reach, so
            # the router lays some of their paths again. Those, and the parts
            # of new straight paths that old ones cover, are left out.
            old_segments = [shape for shape in map(segment, old_paths) if shape is not None]
            paths = list(old_paths)
            for path in new_paths:
                if path not in old_paths:
                    paths += trimmed(path, old_segments)
        else:
            if old_paths:
                sys.exit(f"splice: net {name} still has wires in the edited DEF")
            paths = new_paths
        replacements[first] = (last, statement(head, paths))

    out = []
    index = 0
    while index < len(lines):
        if index in replacements:
            last, text = replacements[index]
            out += text
            index = last + 1
        else:
            out.append(lines[index])
            index += 1
    with open(options.out, "w") as handle:
        handle.writelines(out)


if __name__ == "__main__":
    main()
