# Port buffers behind the top's feedthrough ports

import argparse
import os
import re
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from block_database import Unusable, read_block, say  # noqa: E402

BUFFER_MASTER = re.compile(r"^(BUFx|HB\dx)")
PARTITIONS = ("rbr_port", "rbr_switch")


def feedthroughs(top):
    """{port: (instance, partition master, partition pin, direction)} for top ports wired to a partition pin alone."""
    found = {}
    for bterm in top.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or bterm.getName() == "clk":
            continue
        iterms = list(net.getITerms())
        if len(iterms) != 1 or len(list(net.getBTerms())) != 1:
            continue
        iterm = iterms[0]
        master = iterm.getInst().getMaster()
        if master.getName() not in PARTITIONS:
            continue
        found[bterm.getName()] = (iterm.getInst().getName(), master.getName(), iterm.getMTerm().getName(),
                                  bterm.getIoType())
    return found


def partition_buffer(block, pin, direction):
    """The reason the partition's pin lacks its own port buffer, or None where it has one."""
    bterm = block.findBTerm(pin)
    if bterm is None:
        return "no such pin"
    net = bterm.getNet()
    iterms = list(net.getITerms()) if net is not None else []
    if direction == "INPUT":
        loads = [iterm for iterm in iterms if iterm.isInputSignal()]
        if len(loads) != 1 or len(iterms) != 1:
            return f"{len(iterms)} cell pins on the pin's net"
        cell = loads[0].getInst()
    else:
        drivers = [iterm for iterm in iterms if iterm.isOutputSignal()]
        if len(drivers) != 1 or len(iterms) != 1:
            return f"{len(iterms)} cell pins on the pin's net"
        cell = drivers[0].getInst()
    if not BUFFER_MASTER.search(cell.getMaster().getName()):
        return f"{cell.getName()} is a {cell.getMaster().getName()}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="the top's database")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=DATABASE",
                        help="a partition's database, for each partition master")
    args = parser.parse_args()
    try:
        top = read_block(args.top)
        blocks = {}
        for entry in args.partition:
            name, _, path = entry.partition("=")
            blocks[name] = read_block(path)
        if set(blocks) != set(PARTITIONS):
            raise Unusable(f"give --partition for each of {', '.join(PARTITIONS)}")
        ports = feedthroughs(top)
        if not ports:
            raise Unusable(f"{args.top} has no port wired to a partition pin alone")
        misses = []
        for port, (instance, master, pin, direction) in sorted(ports.items()):
            if direction not in ("INPUT", "OUTPUT"):
                misses.append(f"{port}: {direction.lower()} port")
                continue
            reason = partition_buffer(blocks[master], pin, direction)
            if reason is not None:
                misses.append(f"{port}: {instance}/{pin} {reason}")
        say(f"feedthrough ports: {len(ports)} wired to a partition pin alone, "
            f"{len(ports) - len(misses)} of them on a port buffer of the partition")
        for miss in misses[:20]:
            say(f"  no buffer: {miss}")
        if misses:
            say(f"FAIL: {len(misses)} feedthrough ports without a port buffer behind them")
            say("FEEDTHROUGH BUFFERS FAIL")
            return 1
        say("FEEDTHROUGH BUFFERS PASS")
        return 0
    except Unusable as error:
        say(f"FAIL: {error}")
        say("FEEDTHROUGH BUFFERS FAIL")
        return 1
    except Exception:
        traceback.print_exc(file=sys.stdout)
        say("FAIL: the check crashed")
        say("FEEDTHROUGH BUFFERS FAIL")
        return 2


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
