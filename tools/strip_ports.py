#!/usr/bin/env python3
# Copy of a netlist without some output ports, for eqcheck: each becomes a plain wire.
import re
import sys

text = sys.stdin.read()
for port in sys.argv[1:]:
    end = text.index(";")
    header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), "", text[:end], count=1)
    header = re.sub(r",\s*\)\s*$", ")", header)
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text[end:], count=1)
    if not count:
        sys.exit(f"no output port {port}")
    text = header + body
sys.stdout.write(text)
