"""Regular routing of chosen nets, read from a DEF file written by OpenROAD.

Each net's routing comes back as a list of elements, one for ROUTED and
one for each NEW: [layer, items, taper], where taper marks an element that
has the default width on a net with a non-default rule, and where an item is ["point", x, y, ext or
None], ["via", name] or ["rect", dx1, dy1, dx2, dy2]. A '*' coordinate is
resolved against the previous point. Anything else in a routing statement
is an error, since the ECO scripts would otherwise lose a shape.
"""

import re

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def read_routes(path, names):
    """Routing of the named nets, and the NONDEFAULTRULE of each if any."""
    wanted = set(names)
    routes = {}
    rules = {}
    in_nets = False
    current = None
    text = []
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in wanted else None
                text = [stripped] if current else []
            elif current is not None:
                text.append(stripped)
            if current is not None and stripped.endswith(";"):
                routes[current], rules[current] = parse_net(" ".join(text))
                current = None
    missing = wanted - set(routes)
    if missing:
        raise ValueError(f"nets not in {path}: {sorted(missing)[:5]}")
    return routes, rules


def parse_net(text):
    tokens = TOKEN.findall(text.rstrip(";"))
    elements = []
    rule = None
    index = 0
    element = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                element = [tokens[index + 2], [], False]
                elements.append(element)
                index += 3
                if tokens[index] == "TAPER":
                    element[2] = True
                    index += 1
                continue
            if keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                index += 3
                continue
            element = None
            index += 2
            continue
        if token == "NEW" and element is not None:
            element = [tokens[index + 1], [], False]
            elements.append(element)
            index += 2
            if tokens[index] == "TAPER":
                element[2] = True
                index += 1
            continue
        if element is None:
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise ValueError(f"cannot read point {values}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            element[1].append(["point", x, y, ext])
            last = (x, y)
            index = close + 1
            continue
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ValueError("cannot read RECT")
            element[1].append(["rect"] + [int(v) for v in tokens[index + 2:index + 6]])
            index += 7
            continue
        if token in ("VIRTUAL", "MASK", "SHAPE", "STYLE", "TAPER", "TAPERRULE"):
            raise ValueError(f"routing keyword {token} is not handled")
        element[1].append(["via", token])
        index += 1
    return elements, rule


def shapes_of(db_tech, block, net, elements, rule_name):
    """Rectangles (layer, box) and vias (via, x, y) of one net's routing."""
    rule = net.getNonDefaultRule() if rule_name else None
    rects, vias = [], []
    for layer_name, items, taper in elements:
        layer = db_tech.findLayer(layer_name)
        if layer is None:
            raise ValueError(f"no layer {layer_name}")
        previous = None
        for item in items:
            width = layer.getWidth()
            if rule is not None and not taper and rule.getLayerRule(layer) is not None:
                width = rule.getLayerRule(layer).getWidth()
            half = width // 2
            if item[0] == "point":
                _, x, y, ext = item
                ext = half if ext is None else ext
                if previous is not None:
                    px, py, pext = previous
                    if py == y:
                        low, high = (px, pext), (x, ext)
                        if x < px:
                            low, high = high, low
                        rects.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                    elif px == x:
                        low, high = (py, pext), (y, ext)
                        if y < py:
                            low, high = high, low
                        rects.append((layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                    else:
                        raise ValueError(f"{net.getName()}: diagonal segment")
                previous = (x, y, ext)
            elif item[0] == "via":
                via = db_tech.findVia(item[1]) or block.findVia(item[1])
                if via is None or previous is None:
                    raise ValueError(f"{net.getName()}: via {item[1]} cannot be placed")
                vias.append((via, previous[0], previous[1]))
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                layer = top if layer.getName() == bottom.getName() else bottom
                previous = (previous[0], previous[1], half)
            elif item[0] == "rect":
                if previous is None:
                    raise ValueError(f"{net.getName()}: RECT without a point")
                _, dx1, dy1, dx2, dy2 = item
                rects.append((layer, previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
    return rects, vias
