#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from scan_netlist import Level, read_netlist  # noqa: E402

# FAULTS
CROSSED = (2, 3)  # tile scan inputs exchanged
CUT = 5  # one link tied high
SHORTENED = 11  # one flop bypassed


def kind(cell):
    if re.match(r"(BUF|HB\d)", cell):
        return ("buffer", "A", "Y", 0)
    if re.match(r"(INV|CKINV)", cell):
        return ("inverter", "A", "Y", 1)
    if cell.startswith("SDFH"):
        return ("scan_flop", "SI", "QN", 1)
    if cell.startswith("DLL"):
        return ("latch", "D", "Q", 0)
    return None


def reconnect(text, instance, pin, net):
    """Changes the net on one pin of one instance in the netlist text."""
    name = "\\" + instance + " " if re.search(r"[^A-Za-z0-9_]", instance) else instance + " "
    found = re.search(r"^ \S+ " + re.escape(name) + r"\s*\(", text, re.M)
    if not found:
        sys.exit(f"instance {instance} not found")
    start = found.start()
    end = text.index(";", start)
    body = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()]+)\)", lambda _: f".{pin}({net})", body, count=1)
    if count != 1:
        sys.exit(f"pin {pin} of {instance} not found")
    return text[:start] + changed + text[end:]


def net_text(net):
    if net.startswith("1'b") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chain_faults.py TOP_NETLIST FAULTY_NETLIST")
    source, target = sys.argv[1:]
    top = read_netlist(source)["psf_top"]
    kinds = {instance.cell: kind(instance.cell) for instance in top.instances if kind(instance.cell)}
    level = Level(top, kinds, {"psf_tile": (0, 0)}, [f"scan_out[{chain}]" for chain in range(16)])
    text = open(source).read()

    def top_flops(chain):
        order = level.trace(f"scan_in[{chain}]")[0]
        return [item for item in order if item.cell.startswith("SDFH")]

    # CROSSED CHAINS
    tiles = {instance.name: instance for instance in top.instances if instance.cell == "psf_tile"}
    first, second = (tiles[f"u_tile_{chain}"] for chain in CROSSED)
    first_net, second_net = first.pins["scan_in"][0], second.pins["scan_in"][0]
    text = reconnect(text, first.name, "scan_in", net_text(second_net))
    text = reconnect(text, second.name, "scan_in", net_text(first_net))
    print(f"chains {CROSSED[0]} and {CROSSED[1]}: tile scan inputs exchanged")

    # CUT LINK
    flops = top_flops(CUT)
    cut = flops[len(flops) // 2]
    text = reconnect(text, cut.name, "SI", "1'b1")
    print(f"chain {CUT}: scan input of {cut.name} tied high")

    # SHORTENED CHAIN
    flops = top_flops(SHORTENED)
    middle = len(flops) // 2
    skipped, following = flops[middle], flops[middle + 1]
    text = reconnect(text, following.name, "SI", net_text(skipped.pins["SI"][0]))
    print(f"chain {SHORTENED}: {skipped.name} bypassed")

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
