#!/usr/bin/env python3
"""Counts the signal and clock nets of a DEF that have routed wires or vias above a layer."""
import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_LAYERS = {"Via1": 1, "Via2": 2, "Via3": 3, "Via4": 4, "TopVia1": 5, "TopVia2": 6}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top-layer", default="Metal5")
    args = parser.parse_args()
    top = LAYERS.index(args.top_layer)

    inside = False
    net = None
    routed = 0
    over = {}
    with open(args.def_file) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
                continue
            segment = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\S+)(.*)", line)
            if not segment or net is None:
                continue
            routed += 1
            layer = segment.group(1)
            if layer not in LAYERS:
                print(f"check-signal-layers: FAIL: unknown layer {layer} on {net}")
                return 1
            level = LAYERS.index(layer)
            for via in re.findall(r"\b(Via\d|TopVia\d)\w*", segment.group(2)):
                level = max(level, VIA_LAYERS[via])
            if level > top:
                over.setdefault(net, layer)

    if routed == 0:
        print("check-signal-layers: FAIL: no routed segment found in the NETS section")
        return 1
    for net, layer in sorted(over.items())[:10]:
        print(f"over {args.top_layer}: {net} on {layer}")
    if over:
        print(f"check-signal-layers: FAIL: {len(over)} nets routed above {args.top_layer}")
        return 1
    print(f"check-signal-layers: PASS: {routed} routed segments, none above {args.top_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
