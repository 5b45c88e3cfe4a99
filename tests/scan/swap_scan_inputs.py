# Broken chain for the flush bench

import argparse
import re
import sys


def netlist_name(name):
    """The instance name as write_verilog prints it, without odb's escapes."""
    return name.replace("\\[", "[").replace("\\]", "]")


def scan_input_span(text, instance):
    """Start and end of the net inside .SI( ) of one instance."""
    header = re.compile(r"\s\\?" + re.escape(instance) + r"\s+\(")
    found = header.search(text)
    if found is None:
        sys.exit(f"instance {instance} not found")
    body_end = text.index(");", found.end())
    pin = text.find(".SI(", found.end(), body_end + 2)
    if pin < 0:
        sys.exit(f"instance {instance} has no SI connection")
    net_start = pin + len(".SI(")
    depth = 1
    position = net_start
    while depth > 0:
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        position += 1
    return net_start, position - 1


def main():
    # Flop names may carry odb's backslashes before brackets, as in scan_chains.json.
    parser = argparse.ArgumentParser(description="copy a netlist with the SI nets of two scan flops swapped")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("first_flop")
    parser.add_argument("second_flop")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    first_start, first_end = scan_input_span(text, netlist_name(arguments.first_flop))
    second_start, second_end = scan_input_span(text, netlist_name(arguments.second_flop))
    first_net = text[first_start:first_end]
    second_net = text[second_start:second_end]

    # replace the later span first, so the earlier offsets stay valid
    spans = sorted([(first_start, first_end, second_net), (second_start, second_end, first_net)], reverse=True)
    for start, end, net in spans:
        text = text[:start] + net + text[end:]

    open(arguments.output, "w").write(text)
    print(f"SI of {arguments.first_flop}: {first_net.strip()} -> {second_net.strip()}")
    print(f"SI of {arguments.second_flop}: {second_net.strip()} -> {first_net.strip()}")


if __name__ == "__main__":
    main()
