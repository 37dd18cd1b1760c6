#!/usr/bin/env python3
"""Layers that a revision changes"""

import argparse
import re
import sys

LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def via_layers(text):
    """Cut layer of each via that the DEF defines, and of the kit's own vias by name"""
    layers = {}
    for match in re.finditer(r"^\s+- (\S+) .*?\+ LAYERS \S+ (\S+) \S+", text, re.M):
        layers[match.group(1)] = match.group(2)
    return layers


def shapes(path, section):
    """Wire and via shapes of each net of a DEF section, keyed by layer"""
    text = open(path).read()
    vias = via_layers(text)
    start = text.find(f"\n{section} ")
    if start < 0:
        raise ValueError(f"{path} has no {section} section")
    body = text[start:text.index(f"END {section}", start)]
    result = {}
    for entry in body.split(";"):
        name = re.search(r"^\s*- (\S+)", entry, re.M)
        if not name:
            continue
        for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD)|\bNEW\b", entry)[1:]:
            tokens = statement.split()
            if not tokens or tokens[0] not in LAYER_ORDER:
                continue
            layer = tokens[0]
            shape = " ".join(tokens)
            result.setdefault(layer, set()).add((name.group(1), shape))
            for via in re.findall(r"\) (\S+)(?=\s|$)", statement):
                if via in vias:
                    result.setdefault(vias[via], set()).add((name.group(1), shape))
                elif re.match(r"(?i)via\d", via):
                    result.setdefault("Via" + via[3], set()).add((name.group(1), shape))
                elif via.lower().startswith("topvia"):
                    result.setdefault("TopVia" + via[6], set()).add((name.group(1), shape))
    return result


def main():
    parser = argparse.ArgumentParser(description="List the layers whose wires or vias differ between a base and a revision DEF.")
    parser.add_argument("base")
    parser.add_argument("revision")
    args = parser.parse_args()
    changed = []
    for section in ("NETS", "SPECIALNETS"):
        try:
            base = shapes(args.base, section)
            revision = shapes(args.revision, section)
        except (ValueError, OSError) as error:
            print(f"eco-masks: FAIL {error}")
            return 1
        for layer in LAYER_ORDER:
            added = len(revision.get(layer, set()) - base.get(layer, set()))
            removed = len(base.get(layer, set()) - revision.get(layer, set()))
            if added or removed:
                changed.append(layer)
            print(f"eco-masks: {section:11s} {layer:9s} {added:6d} shapes added, {removed:6d} removed")
    print("eco-masks: changed " + (", ".join(layer for layer in LAYER_ORDER if layer in changed) or "nothing"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
