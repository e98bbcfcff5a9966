#!/usr/bin/env python3
"""Copy of a final DEF with the scan inputs of two flops exchanged, the smallest change of chain order.

Used to ask the frozen check whether a revision may stitch its chains in an order of its own.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end].split(";")

    # The first two nets that drive one scan input each, where neither flop sits on the other's net,
    # so that the exchange joins no flop to its own output
    chosen = []
    for index, net in enumerate(nets):
        connections = net.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+SI\s*\)", connections)
        if len(pins) != 1:
            continue
        if chosen and (f"( {pins[0]} " in nets[chosen[0][0]].split("+")[0] or f"( {chosen[0][1]} " in connections):
            continue
        chosen.append((index, pins[0]))
        if len(chosen) == 2:
            break
    if len(chosen) != 2:
        sys.exit(f"{arguments.source}: fewer than two nets with one scan input")

    (first, first_flop), (second, second_flop) = chosen
    nets[first] = nets[first].replace(f"( {first_flop} SI )", f"( {second_flop} SI )", 1)
    nets[second] = nets[second].replace(f"( {second_flop} SI )", f"( {first_flop} SI )", 1)
    with open(arguments.target, "w") as handle:
        handle.write(text[:start] + ";".join(nets) + text[end:])
    print(f"scan inputs of {first_flop} and {second_flop} exchanged")


if __name__ == "__main__":
    main()
