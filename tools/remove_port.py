#!/usr/bin/env python3
"""Copy a flat netlist with one port turned into an internal wire."""

import re
import sys


def main():
    source, port, target = sys.argv[1:4]
    text = open(source).read()

    # Drop the port from the module header
    header_end = text.index(");")
    header = text[:header_end]
    header = re.sub(r",\s*\\?%s\b" % re.escape(port), "", header)
    header = re.sub(r"\(\s*\\?%s\s*,\s*" % re.escape(port), "(", header)
    text = header + text[header_end:]

    # Turn its declaration into a wire
    text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?%s\s*;)" % re.escape(port),
                          r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("remove_port: %s is not an output of %s" % (port, source))

    open(target, "w").write(text)
    print("remove_port: %s removed, netlist in %s" % (port, target))


if __name__ == "__main__":
    main()
