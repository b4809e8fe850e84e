import re
import sys

# the stream converter joins a short first or last segment that folds back or ends flush into its neighbour,
# and drops the neighbour's extension there, so such a segment is written as a wire of its own, as the database holds it

SHORT = 20
TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|(\S+)")


def next_layer(layer, via):
    found = re.fullmatch(r"VIA(\d)(\d)", via)
    if not found:
        raise ValueError(f"unknown via {via}")
    low, high = f"M{found.group(1)}", f"M{found.group(2)}"
    return high if layer == low else low


def runs(layer, body):
    result = [[layer, [], None]]
    x = y = None
    for match in TOKEN.finditer(body):
        word = match.group(4)
        if word is not None:
            run = result[-1]
            run[2] = word
            result.append([next_layer(run[0], word), [run[1][-1][:2] + (None,)], None])
            continue
        x = x if match.group(1) == "*" else int(match.group(1))
        y = y if match.group(2) == "*" else int(match.group(2))
        point = (x, y, match.group(3))
        points = result[-1][1]
        if points and points[-1][:2] == point[:2] and len(points) == 1:
            points[-1] = point
        else:
            points.append(point)
    if not result[-1][1] or (len(result[-1][1]) == 1 and result[-1][2] is None and len(result) > 1):
        result.pop()
    return result


def length(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def folded(corner, end, other):
    short = 0 < length(corner, end) < SHORT
    back = (end[0] - corner[0]) * (other[0] - corner[0]) + (end[1] - corner[1]) * (other[1] - corner[1]) > 0
    return short and (back or end[2] is not None)


def pieces(run):
    layer, points, via = run
    cuts = set()
    if len(points) > 2:
        if folded(points[1], points[0], points[2]):
            cuts.add(1)
        if folded(points[-2], points[-1], points[-3]):
            cuts.add(len(points) - 2)
    if not cuts:
        return None
    bounds = [0] + sorted(cuts) + [len(points) - 1]
    result = []
    for first, last in zip(bounds, bounds[1:]):
        result.append([layer, points[first:last + 1], None])
    result[-1][2] = via
    return result


def point_text(point):
    x, y, ext = point
    return f"( {x} {y} {ext} )" if ext is not None else f"( {x} {y} )"


def path_text(modifiers, chain):
    words = [chain[0][0]] + modifiers
    for index, (layer, points, via) in enumerate(chain):
        start = 1 if index > 0 else 0
        words += [point_text(point) for point in points[start:]]
        if via is not None:
            words.append(via)
    return " ".join(words)


def rewrite(layer, body):
    # a patch stands as a path of its own, with one point and its rectangle
    if "RECT" in body:
        return None
    modifiers = []
    while body.startswith("TAPER"):
        modifiers.append("TAPER")
        body = body[5:].lstrip()
    chains = [[]]
    changed = False
    for run in runs(layer, body):
        split = pieces(run)
        if split is None:
            chains[-1].append(run)
            continue
        changed = True
        if chains[-1]:
            chains[-1].append([split[0][0], split[0][1][:1], None])
        for piece in split:
            chains.append([piece])
    if not changed:
        return None
    return "\n      NEW ".join(path_text(modifiers, chain) for chain in chains if chain)


def rewrite_statement(statement):
    parts = re.split(r"(\+ ROUTED|\bNEW)(\s+)", statement)
    output = [parts[0]]
    changed = 0
    for keyword, space, body in zip(parts[1::3], parts[2::3], parts[3::3]):
        end = re.search(r"\s*(;|\+ [A-Z]).*$", body, re.S) or re.search(r"\s*$", body)
        tail = body[end.start():]
        words = body[:end.start()].split(None, 1)
        text = rewrite(words[0], words[1] if len(words) > 1 else "")
        if text is None:
            output.append(keyword + space + body)
            continue
        changed += 1
        output.append(keyword + space + text + tail)
    return "".join(output), changed


source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
statements = re.split(r"(?m)^(?=    - )", text[start:end])
total = 0
for index, statement in enumerate(statements):
    if "+ ROUTED" in statement:
        statements[index], changed = rewrite_statement(statement)
        total += changed
open(target, "w").write(text[:start] + "".join(statements) + text[end:])
print(f"split {total} wires at folded end segments shorter than {SHORT} units")
