"""Break one scan chain in a copy of the netlist"""

import argparse
import pathlib
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("order", type=pathlib.Path, help="chain order from the trace")
    parser.add_argument("chain", type=int)
    parser.add_argument("output", type=pathlib.Path)
    return parser.parse_args()


def instance_span(text, name):
    # Database names escape brackets; the netlist writes them as escaped identifiers
    plain = name.replace("\\", "")
    pattern = re.escape(plain) + r"\s*\(" if re.fullmatch(r"\w+", plain) else re.escape("\\" + plain) + r"\s+\("
    matches = [match for match in re.finditer(r"(?m)^\s*\w+\s+" + pattern, text)]
    if len(matches) != 1:
        sys.exit(f"break: found instance {plain} {len(matches)} times in the netlist")
    end = text.find(");", matches[0].end())
    return matches[0].start(), end


def scan_input(text, span):
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, span[0], span[1])
    if match is None:
        sys.exit("break: no SI connection found")
    return match


def main():
    arguments = parse_arguments()
    flops = []
    for line in arguments.order.read_text().splitlines():
        chain, kind, name, _ = line.split()
        if int(chain) == arguments.chain and kind == "flop":
            flops.append(name)
    if len(flops) < 3:
        sys.exit(f"break: chain {arguments.chain} has {len(flops)} flops")
    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]

    # Swap the SI nets of two flops, so that the chain skips the flops between them
    text = arguments.netlist.read_text()
    first_match = scan_input(text, instance_span(text, first))
    second_match = scan_input(text, instance_span(text, second))
    edits = sorted([(first_match, second_match.group(1)), (second_match, first_match.group(1))],
                   key=lambda edit: edit[0].start(1), reverse=True)
    for match, net in edits:
        text = text[:match.start(1)] + net + text[match.end(1):]
    arguments.output.write_text(text)
    print(f"break: chain {arguments.chain}: swapped SI of {first} ({first_match.group(1).strip()})"
          f" and {second} ({second_match.group(1).strip()})")


if __name__ == "__main__":
    main()
