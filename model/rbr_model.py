# Whitney-RBR reference model

import pathlib
import re

FLIT_W = 284
DATA_W = 256
CODED_W = 274
CHECK_LSB = 274
SYND_W = 9
QUEUE_DEPTH = 64
ESCAPE_PER_CLASS = 2
GLOBAL_STOPS = 16
LOCAL_STOPS = 10

FIELDS = {
    "data": (0, 256),
    "dst_ring": (256, 3),
    "dst_node": (259, 3),
    "src_ring": (262, 3),
    "src_node": (265, 3),
    "class": (268, 2),
    "tag": (270, 4),
    "check": (274, 10),
}

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

PORT_NAMES = ("gcw", "gccw", "lcw", "lccw")
CW = 0
CCW = 1


def read_n_classes(package_path):
    text = pathlib.Path(package_path).read_text()
    match = re.search(r"localparam\s+int\s+N_CLASSES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"N_CLASSES not found in {package_path}")
    return int(match.group(1))


# flit packing

def pack(data=0, dst_ring=0, dst_node=0, src_ring=0, src_node=0, cls=0, tag=0):
    coded = data & ((1 << DATA_W) - 1)
    values = {"dst_ring": dst_ring, "dst_node": dst_node, "src_ring": src_ring,
              "src_node": src_node, "class": cls, "tag": tag}
    for name, value in values.items():
        lsb, width = FIELDS[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        coded |= value << lsb
    return encode(coded)


def field(flit, name):
    lsb, width = FIELDS[name]
    return (flit >> lsb) & ((1 << width) - 1)


# SEC-DED code

def column(index):
    value = 3
    found = -1
    while True:
        if value & (value - 1):
            found += 1
            if found == index:
                return value
        value += 1


COLUMNS = [column(i) for i in range(CODED_W)]


def check_bits(coded):
    check = 0
    for i in range(CODED_W):
        if (coded >> i) & 1:
            check ^= COLUMNS[i]
    return check


def parity(value):
    return bin(value).count("1") & 1


def encode(coded):
    coded &= (1 << CODED_W) - 1
    flit = coded | (check_bits(coded) << CHECK_LSB)
    return flit | (parity(flit) << (FLIT_W - 1))


def decode(flit):
    coded = flit & ((1 << CODED_W) - 1)
    received = (flit >> CHECK_LSB) & ((1 << SYND_W) - 1)
    syndrome = received ^ check_bits(coded)
    overall = parity(flit)
    if overall == 0 and syndrome == 0:
        return CLEAN, flit
    if overall == 0:
        return UNCORRECTABLE, flit
    if syndrome == 0:
        return CORRECTED, flit ^ (1 << (FLIT_W - 1))
    if syndrome & (syndrome - 1) == 0:
        return CORRECTED, flit ^ (1 << (CHECK_LSB + syndrome.bit_length() - 1))
    if syndrome in COLUMN_INDEX:
        return CORRECTED, flit ^ (1 << COLUMN_INDEX[syndrome])
    return UNCORRECTABLE, flit


COLUMN_INDEX = {value: i for i, value in enumerate(COLUMNS)}


# classes and admission

def map_class(code, n_classes):
    return min(code, n_classes - 1)


def free_shared(counts, total):
    return QUEUE_DEPTH - total - sum(max(0, ESCAPE_PER_CLASS - count) for count in counts)


def admissible(counts, total, escape_class):
    if total >= QUEUE_DEPTH:
        return False
    return counts[escape_class] < ESCAPE_PER_CLASS or free_shared(counts, total) > 0


def admit_sequence(codes, n_classes):
    counts = [0] * n_classes
    total = 0
    admitted = []
    for code in codes:
        escape_class = map_class(code, n_classes)
        ok = admissible(counts, total, escape_class)
        if ok:
            counts[escape_class] += 1
            total += 1
        admitted.append(ok)
    return admitted


# positions and preferred direction

def global_position(ring_id, side):
    return 2 * ring_id + side


def local_position(side):
    return 5 * side


def node_position(node):
    return node + 1 if node < 4 else node + 2


def global_distances(ring_id, side, dst_ring):
    g = global_position(ring_id, side)
    clockwise = min((2 * dst_ring - g) % GLOBAL_STOPS, (2 * dst_ring + 1 - g) % GLOBAL_STOPS)
    counter = min((g - 2 * dst_ring) % GLOBAL_STOPS, (g - 2 * dst_ring - 1) % GLOBAL_STOPS)
    return clockwise, counter


def local_distances(side, dst_node):
    t = node_position(dst_node)
    b = local_position(side)
    return (t - b) % LOCAL_STOPS, (b - t) % LOCAL_STOPS


def preferred(distances):
    clockwise, counter = distances
    return CW if clockwise <= counter else CCW


def wants_eject(port, ring_id, flit):
    if port < 2:
        return field(flit, "dst_ring") == ring_id
    return field(flit, "dst_ring") != ring_id


def preferred_port(port, ring_id, side, flit):
    if port >= 2:
        return preferred(global_distances(ring_id, side, field(flit, "dst_ring")))
    return 2 + preferred(local_distances(side, field(flit, "dst_node")))


# head buffer, swap readiness and inhibited cycles

HEAD_DEPTH = 3


def head_ready(heads, dec_valid, dec_requested):
    return heads >= 2 or (heads == 1 and dec_valid and not dec_requested)


def swaps_granted(slots, heads=HEAD_DEPTH):
    """Swap requests of a port with a full queue behind its head buffer.

    slots[t] is "swap" for a flit in P_IN that asks for a swap in cycle t, "pass"
    for a through flit and None for an empty slot. Every other condition of the
    swap is taken as met. Returns the cycles whose swap is granted.
    """
    granted = []
    injections = set()
    dec = None
    for cycle, slot in enumerate(slots):
        if cycle - 3 in injections:
            heads += 1
        if slot == "swap" and head_ready(heads, dec is not None, dec == "swap"):
            granted.append(cycle)
        if dec == "swap" and cycle - 1 in granted:
            heads -= 1
            injections.add(cycle)
        dec = slot
    return granted


def inhibited_cycle(heads, inhibit, dec_valid, ejected, swapped):
    return heads > 0 and inhibit and (not dec_valid or ejected) and not swapped


def dec_valid_bits(ring_valid, clear):
    """P_DEC valid bit of each cycle, from the input valid and pass_clear of each cycle."""
    in_valid = dec_valid = False
    bits = []
    for valid, cleared in zip(ring_valid, clear):
        bits.append(dec_valid)
        in_valid, dec_valid = valid and not cleared, in_valid and not cleared
    return bits


# register interface

REG_ID = 0x000
REG_STRAPS = 0x004
REG_CTRL = 0x008
REG_IG_THRESHOLD = 0x00C
REG_OBS_THRESHOLD = 0x010
REG_RTT_GLOBAL = 0x014
REG_RTT_LOCAL = 0x018
REG_ERR_STATUS = 0x01C
N_EVENTS = 10
ID_BASE = 0x5242_0100

REGISTER_WIDTH = {REG_CTRL: 0x5, REG_IG_THRESHOLD: 0xFFFF, REG_OBS_THRESHOLD: 0xFF,
                  REG_RTT_GLOBAL: 0xFF, REG_RTT_LOCAL: 0xFF}
REGISTER_RESET = {REG_CTRL: 0x1, REG_IG_THRESHOLD: 100, REG_OBS_THRESHOLD: 3,
                  REG_RTT_GLOBAL: 48, REG_RTT_LOCAL: 22}

IDLE = None
READ = "read"
WRITE = "write"
WAIT = "wait"


def counter_address(port, event):
    return 0x100 + 0x40 * port + 4 * event


def counter_of(address):
    address &= 0xFFC
    if address >> 8 != 1 or (address >> 2) & 0xF >= N_EVENTS:
        return None
    return ((address >> 6) & 0x3, (address >> 2) & 0xF)


def with_waits(transfers):
    """The transfers with the wait state of each read, one entry per edge."""
    edges = []
    for transfer in transfers:
        edges.append(transfer)
        if transfer is not None and transfer[0] == READ:
            edges.append((WAIT,))
    return edges


class RegisterBlock:
    """Registers and counters as a read sees them, edge by edge.

    A write whose address phase is sampled at edge A ends its data phase at
    edge A + 1 and lands at edge A + 2. A read sampled at edge A has one wait
    state, so no transfer is sampled at edge A + 1, and it returns the values
    after edge A, with the write whose data phase ends at edge A taken in.
    Counters count in the frame of the reads: an event counted at edge n shows
    in a read sampled at edge n or later. A counter write or a clear takes the
    place of the events counted at the edge that ends its data phase, and the
    counter counts on from the next edge. Values that the sequence has not set
    are unknown, and reading one is an error.
    """

    def __init__(self, n_classes, registers, err_status):
        self.n_classes = n_classes
        self.registers = dict(registers)
        self.err_status = err_status
        self.counters = {}
        self.enable_after = {}

    # one write at its landing edge
    def land(self, address, data):
        address &= 0xFFC
        counter = counter_of(address)
        if counter is not None:
            self.counters[counter] = data & 0xFFFF_FFFF
            return
        if address in REGISTER_WIDTH:
            self.registers[address] = data & REGISTER_WIDTH[address]
        if address == REG_CTRL and data & 0x2:
            self.counters = {(port, event): 0 for port in range(4) for event in range(N_EVENTS)}
        if address == REG_ERR_STATUS:
            self.err_status &= ~data & 0xFF

    # the value of a register or counter, with a pending write taken in
    def value(self, address, pending):
        address &= 0xFFC
        counter = counter_of(address)
        if pending is not None:
            pending_address, data = pending[0] & 0xFFC, pending[1]
            if counter is not None and pending_address == address:
                return data & 0xFFFF_FFFF
            if counter is not None and pending_address == REG_CTRL and data & 0x2:
                return 0
            if pending_address == address and address in REGISTER_WIDTH:
                return data & REGISTER_WIDTH[address]
            if pending_address == address == REG_ERR_STATUS:
                return self.err_status & ~data & 0xFF
        if counter is not None:
            return self.known(self.counters.get(counter), address)
        if address == REG_ID:
            return ID_BASE + self.n_classes
        if address in REGISTER_WIDTH:
            return self.known(self.registers.get(address), address)
        if address == REG_ERR_STATUS:
            return self.err_status
        if address == REG_STRAPS:
            return self.known(None, address)
        return 0

    @staticmethod
    def known(value, address):
        if value is None:
            raise ValueError(f"0x{address:03x} is read before the sequence sets it")
        return value

    # Count the events of one edge after its landing write, which has replaced
    # the count of the edge before.
    def count(self, edge, events):
        for counter, edges in events.items():
            if edge not in edges:
                continue
            enable = self.enable_after.get(edge - 1, self.registers.get(REG_CTRL))
            if enable is None:
                raise ValueError(f"an event at edge {edge} meets an unknown counter enable")
            if enable & 0x1 and counter in self.counters:
                self.counters[counter] = (self.counters[counter] + 1) & 0xFFFF_FFFF

    @staticmethod
    def check_waits(transfers):
        for edge, transfer in enumerate(transfers):
            after_read = edge > 0 and transfers[edge - 1] is not None and transfers[edge - 1][0] == READ
            waits = transfer is not None and transfer[0] == WAIT
            if after_read != waits:
                raise ValueError(f"edge {edge} must {'' if after_read else 'not '}be the wait state of a read")
        if transfers and transfers[-1] is not None and transfers[-1][0] == READ:
            raise ValueError("the last read has no wait state")

    def replay(self, transfers, events):
        """Read values of a sequence of transfers, one address phase per edge.

        transfers[n] is IDLE, (READ, address), (WRITE, address, data) or (WAIT,)
        for the address phase sampled at edge n, and every read is followed by
        its wait state (with_waits). events maps a counter (port, event) to the
        edges at which it counts. Returns the read value of each transfer, or
        None for other transfers.
        """
        self.check_waits(transfers)
        results = []
        for edge in range(len(transfers) + 2):
            landing = transfers[edge - 2] if edge >= 2 else IDLE
            if landing is not None and landing[0] == WRITE:
                self.land(landing[1], landing[2])
            self.count(edge, events)
            self.enable_after[edge] = self.registers.get(REG_CTRL)
            if edge >= len(transfers):
                continue
            pending = transfers[edge - 1] if edge >= 1 else IDLE
            pending = pending[1:] if pending is not None and pending[0] == WRITE else None
            transfer = transfers[edge]
            results.append(self.value(transfer[1], pending) if transfer is not None and transfer[0] == READ else None)
        return results
