#!/usr/bin/env python3
"""Routing and cut layers whose shapes differ between two DEFs of one design, and the nets whose
wiring differs, for the record of a metal-only change."""

import argparse
import collections
import re
import sys

SECTION = re.compile(r"^(NETS|SPECIALNETS) (\d+) ;(.*?)^END \1", re.S | re.M)
VIA_LAYERS = re.compile(r"^VIA (\S+).*?^END \1", re.S | re.M)


def read_vias(texts):
    """{via name: set of layers} from LEF VIA definitions and a DEF's VIAS section."""
    vias = {}
    for text in texts:
        for found in VIA_LAYERS.finditer(text):
            vias[found.group(1)] = set(re.findall(r"^\s*LAYER (\S+)", found.group(0), re.M))
        section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
        if section:
            for entry in section.group(1).split(";"):
                name = re.match(r"\s*- (\S+)", entry)
                if name:
                    layers = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", entry))
                    layers.update(*[words.split()[:3] for words in re.findall(r"\+ LAYERS (\S+ \S+ \S+)", entry)])
                    vias[name.group(1)] = layers
    return vias


def read_wiring(path):
    """{(section, net): set of wiring statements} and the DEF's text."""
    with open(path) as source:
        text = source.read()
    wiring = {}
    for found in SECTION.finditer(text):
        for entry in re.split(r"\n\s*- ", found.group(3))[1:]:
            words = entry.split()
            statements = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", entry)[1:]
            wiring[(found.group(1), words[0])] = {" ".join(part.replace(";", " ").split()) for part in statements}
    if not wiring:
        raise ValueError("%s: no routed nets" % path)
    return wiring, text


def layers_of(statement, vias):
    layers = {statement.split()[0]}
    for word in statement.split()[1:]:
        if word in vias:
            layers |= vias[word]
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--nets", action="store_true", help="also list each net that differs, with its layers")
    args = parser.parse_args()

    try:
        before, before_text = read_wiring(args.before)
        after, after_text = read_wiring(args.after)
        lefs = []
        for path in args.lef:
            with open(path) as lef:
                lefs.append(lef.read())
    except (OSError, ValueError) as error:
        print("mask-layers: FAIL, %s" % error)
        return 1
    vias = read_vias(lefs + [before_text, after_text])

    shapes = collections.Counter()
    changed = collections.Counter()
    for key in sorted(set(before) | set(after)):
        old, new = before.get(key, set()), after.get(key, set())
        if old == new:
            continue
        changed[key[0]] += 1
        net_layers = set()
        for statement in old ^ new:
            for layer in layers_of(statement, vias):
                shapes[layer] += 1
                net_layers.add(layer)
        if args.nets:
            print("mask-layers: net %s: %s" % (key[1], " ".join(sorted(net_layers))))
    print("mask-layers: %d nets and %d special nets differ in their wiring" % (changed["NETS"], changed["SPECIALNETS"]))
    for layer, count in sorted(shapes.items()):
        print("mask-layers: %-8s %6d wire or via statements added or removed" % (layer, count))
    if not shapes:
        print("mask-layers: no layer changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
