#!/usr/bin/env python3
# Router's end-of-line rule on M1 to M3 (experiment, make ROUTER_EOL=1)
#
# The kit's technology LEF keeps a wire's end 18 nm from another wire's
# side, and only for ends under 25 nm that have a parallel edge near them,
# where ASAP7's design rule manual (section 3.12, M1-M3 design rules, S.2 to
# S.5) asks 25 nm from any edge of 36 nm or less, and 27 to 31 nm between
# two such edges. This script replaces the library set's link to the
# technology LEF (flow/setup_libs.py) with a copy in which every M1, M2 and
# M3 edge under 37 nm is an end of line, kept 25 nm from what lies square in
# front of it and 31 nm from another end. Only the router reads the rule;
# the shapes of the kit's views are unchanged.

import argparse
import re
import sys
from pathlib import Path

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
END_OF_LINE = ' PROPERTY LEF58_SPACING\n " SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0 ENDTOEND 0.031 ; " ;\n'
STOCK_END_OF_LINE = re.compile(r' PROPERTY LEF58_SPACING\n "[^"]*" ;\n')


def edit_tech_lef(text):
    # M2 and M3: in place of their stock rule; M1, which has none: ahead of
    # its OFFSET line
    for layer in ("M1", "M2", "M3"):
        start = text.find(f"\nLAYER {layer}\n")
        end = text.find(f"\nEND {layer}\n", start)
        if start < 0 or end < 0:
            raise SystemExit(f"router_eol: the kit's technology LEF has no layer {layer}")
        body = text[start:end]
        stock = STOCK_END_OF_LINE.findall(body)
        if layer == "M1" and not stock and body.count(" OFFSET 0.0 ;") == 1:
            body = body.replace(" OFFSET 0.0 ;", END_OF_LINE + " OFFSET 0.0 ;")
        elif layer != "M1" and len(stock) == 1:
            body = STOCK_END_OF_LINE.sub(lambda match: END_OF_LINE, body)
        else:
            raise SystemExit(f"router_eol: the kit's technology LEF no longer has the expected rules on {layer}")
        text = text[:start] + body + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Give the library set's technology LEF the M1 to M3 end-of-line rule.")
    parser.add_argument("--kit", required=True, help="installed ASAP7 platform")
    parser.add_argument("--libs", required=True, help="library set made by flow/setup_libs.py")
    arguments = parser.parse_args()
    source = Path(arguments.kit) / TECH_LEF
    target = Path(arguments.libs) / TECH_LEF
    if not target.is_symlink():
        raise SystemExit(f"router_eol: {target} is not the library set's link to the kit")
    text = edit_tech_lef(source.read_text())
    target.unlink()
    target.write_text(f"# Made by flow/router_eol.py from {source.resolve()}: M1 to M3 end-of-line rule\n" + text)
    print(f"router_eol: wrote {target} with the M1 to M3 end-of-line rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
