#!/usr/bin/env python3
import argparse
import os
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
MODIFIERS = {"TAPER": 1, "TAPERRULE": 2, "STYLE": 2}


def fail(message):
    sys.exit(f"stream_def: {message}")


# LAYERS AND VIAS
def read_lef(path):
    routing = set()
    vias = {}
    layer = via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                routing.add(layer)
            elif words[0] == "END" and words[1:] == [layer]:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                vias[via].append(words[1].rstrip(";"))
            elif via and words[0] == "END" and words[1:] == [via]:
                via = None
    return routing, vias


def read_def_vias(text, vias):
    start = text.find("\nVIAS ")
    if start < 0:
        return
    end = text.index("\nEND VIAS", start)
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        names = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                names += words[index + 1:index + 4]
            elif word in ("RECT", "POLYGON"):
                names.append(words[index + 1])
        vias[words[1]] = names


def other_layer(via, layer, routing, vias):
    if via not in vias:
        fail(f"via {via} is defined neither in the LEF nor in the DEF")
    metals = [name for name in dict.fromkeys(vias[via]) if name in routing]
    if len(metals) != 2 or layer not in metals:
        fail(f"via {via} does not join {layer} to one other routing layer: {metals}")
    return metals[1] if metals[0] == layer else metals[0]


# ROUTED NETS
# KLayout's DEF reader joins a segment shorter than half the wire width onto the one before it and gives
# the joined path the end point's extension. The router ends planar access to M2 pins with a 3 nm
# segment of zero extension, so the 9 nm end extension of the segment before it was lost from the GDS.
# A run of three or more points that begins or ends with an explicit extension is therefore split at
# the neighbouring point into a path of its own, which both readers turn into the database's shapes.
def split_runs(text, routing, vias):
    start = text.find("\nNETS ")
    if start < 0:
        fail("the DEF has no NETS section")
    end = text.index("\nEND NETS", start)
    tokens = [(match.group(), match.end()) for match in re.finditer(r"\S+", text[start:end])]
    inserts = {}
    state = {}

    def flush():
        run = ([state["carry"]] if state["carry"] else []) + state["block"]
        if len(run) >= 3:
            cuts = []
            if run[-1][2] is not None:
                cuts.append(run[-2])
            if run[0][2] is not None:
                cuts.append(run[1])
            for x, y, extension, offset in cuts:
                point = [str(x), str(y)] + ([] if extension is None else [str(extension)])
                words = ["NEW", state["layer"]] + state["modifiers"] + ["("] + point + [")"]
                inserts[start + offset] = " " + " ".join(words)
        if state["block"]:
            x, y, _, offset = state["block"][-1]
            state["carry"] = (x, y, None, offset)
        state["block"] = []

    # Returns the index of the first token after the layer and its modifiers.
    def begin(index):
        state.update(layer=tokens[index][0], modifiers=[], carry=None, block=[])
        index += 1
        while tokens[index][0] in MODIFIERS:
            count = MODIFIERS[tokens[index][0]]
            state["modifiers"] += [word for word, _ in tokens[index:index + count]]
            index += count
        return index

    index = 0
    in_route = False
    x = y = None
    while index < len(tokens):
        word = tokens[index][0]
        if not in_route:
            if word in ROUTE_KEYS and tokens[index - 1][0] == "+":
                in_route = True
                index = begin(index + 1)
            else:
                index += 1
        elif word in ("NEW", "+", ";"):
            flush()
            in_route = word == "NEW"
            index = begin(index + 1) if in_route else index + 1
        elif word == "(":
            close = index + 1
            while tokens[close][0] != ")":
                close += 1
            values = [value for value, _ in tokens[index + 1:close]]
            if len(values) not in (2, 3):
                fail(f"routing point ( {' '.join(values)} ) is not understood")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            state["block"].append((x, y, extension, tokens[close][1]))
            index = close + 1
        elif word == "RECT":
            flush()
            index += 7
        elif word == "VIRTUAL":
            flush()
            state["carry"] = None
            index += 1
        elif word == "MASK":
            fail("MASK in routing is not handled")
        else:
            flush()
            state["layer"] = other_layer(word, state["layer"], routing, vias)
            index += 1
            if index < len(tokens) and tokens[index][0] in ORIENTATIONS:
                index += 1
    if in_route:
        fail("the NETS section ends inside a routing statement")
    return inserts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()

    routing, vias = read_lef(args.tech_lef)
    if not routing:
        fail(f"no routing layers in {args.tech_lef}")
    with open(args.def_file) as def_file:
        text = def_file.read()
    read_def_vias(text, vias)
    inserts = split_runs(text, routing, vias)

    pieces = []
    last = 0
    for offset in sorted(inserts):
        pieces += [text[last:offset], inserts[offset]]
        last = offset
    pieces.append(text[last:])
    temporary = args.def_file + ".split"
    with open(temporary, "w") as def_file:
        def_file.write("".join(pieces))
    os.replace(temporary, args.def_file)
    print(f"stream_def: {len(inserts)} runs split into paths of their own in {args.def_file}")


if __name__ == "__main__":
    main()
