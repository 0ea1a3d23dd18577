# Bad input for the own checks: connect the D pin of one flip-flop of a netlist to the net on
# the D pin of another, so that the first takes the second's next state.
#
# Usage: rewire_d_pin.py NETLIST_IN NETLIST_OUT FLOP FROM_FLOP (instance names, unescaped)

import re
import sys


def d_pin(text, flop):
    match = re.search(r"\\" + re.escape(flop) + r"\s*\([^;]*?\.D\(\s*([^)]*?)\s*\)", text, re.S)
    if not match:
        sys.exit(f"rewire_d_pin: no D pin of {flop}")
    return match


def main():
    source, target, flop, from_flop = sys.argv[1:5]
    with open(source) as stream:
        text = stream.read()
    net = d_pin(text, from_flop).group(1)
    match = d_pin(text, flop)
    if match.group(1) == net:
        sys.exit(f"rewire_d_pin: {flop} already reads {net}")
    text = text[:match.start(1)] + net + text[match.end(1):]
    with open(target, "w") as stream:
        stream.write(text)
    print(f"rewire_d_pin: {flop}/D now reads {net}, the D net of {from_flop}")


if __name__ == "__main__":
    main()
