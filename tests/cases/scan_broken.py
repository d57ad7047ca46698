#!/usr/bin/env python3
# Broken copies of the top netlist for the scan shift check

import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);[ \t]*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
REPEATER = re.compile(r"^(BUF|HB)")


class Netlist:
    """Instances and loads of one flat module, enough to follow a scan chain."""

    def __init__(self, text):
        self.instances = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{") and net.endswith("}"):
                    # a bus pin, MSB first: one entry a bit, as pin[index]
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net
            self.instances[name] = (cell, pins, match.span())
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def next_flop(self, net, depth=4, hops=0):
        """The top scan flop whose SI this net reaches, through repeaters and
        through partitions, whose chain k runs from scan_in[k] to scan_out[k]."""
        for name, pin in self.loads.get(net, []):
            if pin == "SI" and SCAN_FLOP.match(self.instances[name][0]):
                return name
        for name, pin in self.loads.get(net, []):
            cell, pins, _ = self.instances[name]
            bit = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if bit and f"scan_out[{bit.group(1)}]" in pins and hops < 8:
                found = self.next_flop(pins[f"scan_out[{bit.group(1)}]"], 4, hops + 1)
                if found:
                    return found
        if depth == 0:
            return None
        for name, pin in self.loads.get(net, []):
            cell, pins, _ = self.instances[name]
            if pin == "A" and REPEATER.match(cell) and "Y" in pins:
                found = self.next_flop(pins["Y"], depth - 1, hops)
                if found:
                    return found
        return None

    def top_flops(self, chain, count):
        """The first top flops of a chain, from its scan_in pin, past any
        partition that the chain enters first."""
        flops = []
        net = f"scan_in[{chain}]"
        while len(flops) < count:
            flop = self.next_flop(net)
            if flop is None:
                break
            flops.append(flop)
            net = self.instances[flop][1]["QN"]
        if len(flops) < count:
            raise ValueError(f"chain {chain} has only {len(flops)} top flops after scan_in[{chain}]")
        return flops


def set_pin(text, span, pin, value):
    start, end = span
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", statement)
    if count != 1:
        raise ValueError(f"no single .{pin} in {statement[:80]}")
    return text[:start] + changed + text[end:]


def swap_tokens(text, first, second):
    pattern = re.compile(rf"(?<![\w\\])({re.escape(first)}|{re.escape(second)})(?![\w\[])")
    found = pattern.findall(text)
    if first not in found or second not in found:
        raise ValueError(f"{first} or {second} is not used in the netlist")
    return pattern.sub(lambda match: second if match.group(1) == first else first, text)


def break_top(text, expected):
    """The top netlist with four chains broken, and what the check must say of each chain."""
    netlist = Netlist(text)

    # Pick two chains, other than 0 and 4, with four top flops. A chain may
    # begin in a partition, as every chain of run 43 does: the walk then
    # goes on from the partition's scan_out pin of the same chain.
    starts = {}
    for chain in (2, 6, 1, 3, 5, 7):
        try:
            starts[chain] = netlist.top_flops(chain, 4)
        except ValueError:
            continue
    if len(starts) < 2:
        raise ValueError(f"only chains {sorted(starts)} begin with four top flops")
    cut_chain, skip_chain = list(starts)[:2]

    # cut one chain at its third top flop
    cut = starts[cut_chain][2]

    # take the third top flop of the other off the chain
    before, skipped, after = starts[skip_chain][1:4]
    edits = [(netlist.instances[cut][2], "SI", "1'b0"),
             (netlist.instances[after][2], "SI", netlist.instances[skipped][1]["SI"])]
    for span, pin, value in sorted(edits, key=lambda edit: edit[0][0], reverse=True):
        text = set_pin(text, span, pin, value)

    # swap the scan inputs of chains 0 and 4
    text = swap_tokens(text, "scan_in[0]", "scan_in[4]")

    changes = [f"scan_in[0] and scan_in[4] swapped",
               f"SI of {cut} (chain {cut_chain}) tied low",
               f"{skipped} (chain {skip_chain}, after {before}) bypassed"]
    expectations = {0: "carries the pattern of scan_in[4]",
                    4: "carries the pattern of scan_in[0]",
                    cut_chain: "never carries",
                    skip_chain: f"comes out after {expected[skip_chain] - 1} cycles, not {expected[skip_chain]}"}
    return text, changes, expectations


if __name__ == "__main__":
    source, lengths, target = sys.argv[1], sys.argv[2], sys.argv[3]
    expected = {index: int(value) for index, value in enumerate(lengths.split(","))}
    broken, changes, _ = break_top(open(source).read(), expected)
    with open(target, "w") as handle:
        handle.write(f"// Generated by tests/cases/scan_broken.py from {source}\n" + broken)
    print("\n".join(changes))
