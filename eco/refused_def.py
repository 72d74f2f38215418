# Routed wires of DEF nets, with the patches that the path iterator leaves out

import re

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def net_routes(def_file, names=None):
    """Return {net: [(layer, [items])]} for the NETS section, items being
    ("point", x, y, extension or None), ("via", name) or ("rect", dx1, dy1, dx2, dy2)."""
    routes = {}
    with open(def_file) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if start is None or end is None:
        raise ValueError(f"{def_file} has no NETS section")
    for entry in text[start.end():end.start()].split(";"):
        words = TOKEN.findall(entry)
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        if names is not None and name not in names:
            continue
        paths = []
        index = 2
        x = y = None
        active = False
        while index < len(words):
            word = words[index]
            if word == "+":
                active = index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER")
                index += 1
                continue
            if not active:
                index += 1
                continue
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                index += 1
                if words[index] == "TAPER" or words[index] == "SHAPE":
                    index += 1
                paths.append((words[index], []))
                index += 1
                continue
            items = paths[-1][1]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                items.append(("point", x, y, extension))
                index = close + 1
                continue
            if word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                items.append(("rect", *values))
                index += 7
                continue
            if word in ("MASK", "VIRTUAL", "STYLE"):
                raise ValueError(f"net {name} uses {word}, which this reader does not take")
            items.append(("via", word))
            index += 1
        routes[name] = paths
    return routes
