#!/usr/bin/env python3
# Cell models with a clock-to-output delay

import argparse
import re
import sys


def fail(message):
    print(f"cell models: {message}")
    print("cell models: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", help="the kit's standard-cell Verilog")
    parser.add_argument("output")
    parser.add_argument("--delay", default="0.1", help="ns on every flip-flop and latch output")
    arguments = parser.parse_args()

    try:
        with open(arguments.models) as models:
            text = models.read()
    except OSError as error:
        fail(f"cannot read {arguments.models}: {error.strerror}")

    # Delay the outputs of every sequential cell
    # The kit's models have no delay of their own, so whether a flip-flop behind a clock buffer or gate samples
    # its neighbour's old or new output depends on the simulator's event order. A small delay on Q fixes it.
    delayed = []
    def delay_outputs(match):
        module = match.group(0)
        if not re.search(r"\bihp_(dff|latch)\w*\s*\(", module) or re.search(r"output\s+GCLK", module):
            return module
        module, count = re.subn(r"^(\s*)(buf|not)\s*\(\s*(Q|Q_N)\s*,", rf"\1\2 #({arguments.delay}) (\3,", module, flags=re.M)
        if count == 0:
            fail(f"{match.group(1)} has no output primitive on Q")
        delayed.append(match.group(1))
        return module
    text = re.sub(r"^module\s+(\w+).*?^endmodule", delay_outputs, text, flags=re.S | re.M)

    if not any(name.startswith("sg13g2_sdfrbpq") for name in delayed):
        fail("no scan flip-flop model found")
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"cell models: {len(delayed)} sequential cells get {arguments.delay} ns on Q ({' '.join(delayed)})")
    print("cell models: PASS")


if __name__ == "__main__":
    main()
