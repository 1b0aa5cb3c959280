"""Reference model of Doily-FLU.

The lookup, the table organisation of a pipe, message reassembly, the column
rewrite with its broadcast, and the keepalive rule. Integers stand for bit
vectors, bit i of a row being link i.
"""

import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "flu_pkg.sv"


def package_value(name, package=PACKAGE):
    """An integer localparam of the RTL package, given as a plain number."""
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", package.read_text())
    if match is None:
        raise LookupError(f"{name} is not a plain number in {package}")
    return int(match.group(1))


# sizes
LINKS = 128
DESTS = 1024
WEIGHT_GROUPS = package_value("WEIGHT_GROUPS")
LINKS_PER_GROUP = LINKS // WEIGHT_GROUPS
WEIGHT_W = 4
ROW_W = 128
POINTERS = 256
BEATS = 8
BEAT_W = 128
PIPES = 4
AGE_MAX = (1 << 12) - 1
ROW_MASK = (1 << LINKS) - 1

# header fields: (lsb, width)
HDR_DEST = (0, 10)
HDR_HASH = (10, 16)
HDR_MODE = (26, 2)
HDR_SRC = (28, 7)
HDR_TAG = (35, 13)

# result fields
RES_TAG = (0, 13)
RES_SRC = (13, 7)
RES_LINK = (20, 7)
RES_MODE = (27, 2)
RES_STATUS = (29, 2)
RES_PARITY = 31

MODE_HASH = 0
MODE_POINTER = 1
STATUS_OK = 0
STATUS_NO_ROUTE = 1
STATUS_BAD_MODE = 2


def get_field(word, lsb_width):
    lsb, width = lsb_width
    return (word >> lsb) & ((1 << width) - 1)


def put_field(word, lsb_width, value):
    lsb, width = lsb_width
    if value < 0 or value >= (1 << width):
        raise ValueError(f"{value} does not fit {width} bits")
    return word | (value << lsb)


@dataclass(frozen=True)
class Header:
    dest: int
    hash: int = 0
    mode: int = MODE_HASH
    source: int = 0
    tag: int = 0

    def encode(self):
        word = put_field(0, HDR_DEST, self.dest)
        word = put_field(word, HDR_HASH, self.hash)
        word = put_field(word, HDR_MODE, self.mode)
        word = put_field(word, HDR_SRC, self.source)
        return put_field(word, HDR_TAG, self.tag)

    @classmethod
    def decode(cls, word):
        return cls(dest=get_field(word, HDR_DEST),
                   hash=get_field(word, HDR_HASH),
                   mode=get_field(word, HDR_MODE),
                   source=get_field(word, HDR_SRC),
                   tag=get_field(word, HDR_TAG))


def parity_of(word):
    return bin(word).count("1") & 1


def encode_result(tag, source, link, mode, status):
    word = put_field(0, RES_TAG, tag)
    word = put_field(word, RES_SRC, source)
    word = put_field(word, RES_LINK, link)
    word = put_field(word, RES_MODE, mode)
    word = put_field(word, RES_STATUS, status)
    return word | (parity_of(word) << RES_PARITY)


def decode_result(word):
    return {
        "tag": get_field(word, RES_TAG),
        "source": get_field(word, RES_SRC),
        "link": get_field(word, RES_LINK),
        "mode": get_field(word, RES_MODE),
        "status": get_field(word, RES_STATUS),
        "parity_ok": parity_of(word) == 0,
    }


def select_link(eligible, weights, selector_input, mode):
    """Return (status, link) for an eligible mask and the weights of every group.

    The number of groups is taken from the weights. selector_input is the
    flow hash in mode 0 and the pointer in mode 1.
    """
    links_per_group = LINKS // len(weights)
    link_weights = [weights[i // links_per_group] if (eligible >> i) & 1 else 0
                    for i in range(LINKS)]
    total = sum(link_weights)
    if total == 0:
        return STATUS_NO_ROUTE, 0
    if mode == MODE_HASH:
        selector = (selector_input * total) >> 16
    else:
        selector = (selector_input * total) >> 8
    prefix = 0
    for link, weight in enumerate(link_weights):
        if prefix <= selector < prefix + weight:
            return STATUS_OK, link
        prefix += weight
    raise AssertionError("selector beyond the total weight")


# table organisation of a pipe

def reach_location(dest):
    """(bank, row) of a destination's reach row."""
    return dest & 3, dest >> 2


def dests_per_weight_row(groups=WEIGHT_GROUPS):
    return ROW_W // (WEIGHT_W * groups)


def weight_macros(groups=WEIGHT_GROUPS):
    return 4 // dests_per_weight_row(groups)


def weight_location(dest, groups=WEIGHT_GROUPS):
    """(macro, row, slot) of a destination's weights, slot k at bits 4Gk and up."""
    per_row = dests_per_weight_row(groups)
    return (dest & 3) // per_row, dest >> 2, (dest & 3) % per_row


def pointer_location(dest):
    """(row, byte) of a destination's pointer."""
    return dest >> 3, dest & 7


def pack_weights(weights):
    word = 0
    for group, weight in enumerate(weights):
        if not 0 <= weight < 16:
            raise ValueError(f"weight {weight} is not 4 bits")
        word |= weight << (WEIGHT_W * group)
    return word


def unpack_weights(word, groups=WEIGHT_GROUPS):
    return [(word >> (WEIGHT_W * group)) & 0xF for group in range(groups)]


@dataclass
class Pipe:
    """One lookup pipe: its tables and its sequential lookup."""

    groups: int = WEIGHT_GROUPS
    reach: list = field(default_factory=lambda: [0] * DESTS)
    weights: list = None
    pointers: list = field(default_factory=lambda: [0] * DESTS)

    def __post_init__(self):
        if LINKS % self.groups or self.groups not in (8, 16, 32):
            raise ValueError(f"{self.groups} weight groups")
        if self.weights is None:
            self.weights = [[1] * self.groups for _ in range(DESTS)]

    def initialize(self):
        self.reach = [0] * DESTS
        self.weights = [[1] * self.groups for _ in range(DESTS)]
        self.pointers = [0] * DESTS

    def lookup(self, header_word, link_up):
        header = Header.decode(header_word)
        if header.mode not in (MODE_HASH, MODE_POINTER):
            return encode_result(header.tag, header.source, 0, header.mode, STATUS_BAD_MODE)
        eligible = self.reach[header.dest] & link_up
        weights = self.weights[header.dest]
        if header.mode == MODE_HASH:
            status, link = select_link(eligible, weights, header.hash, MODE_HASH)
        else:
            pointer = self.pointers[header.dest]
            status, link = select_link(eligible, weights, pointer, MODE_POINTER)
            self.pointers[header.dest] = (pointer + 1) % POINTERS
        return encode_result(header.tag, header.source, link, header.mode, status)

    # broadcast row write from the engine
    def write_reach(self, dest, row):
        self.reach[dest] = row & ROW_MASK

    # physical macro rows
    def reach_macro_row(self, bank, row):
        return self.reach[(row << 2) | bank]

    def weight_macro_row(self, macro, row):
        per_row = dests_per_weight_row(self.groups)
        first = (row << 2) | (macro * per_row)
        word = 0
        for slot in range(per_row):
            word |= pack_weights(self.weights[first + slot]) << (WEIGHT_W * self.groups * slot)
        return word

    def pointer_file_row(self, row):
        word = 0
        for byte in range(8):
            word |= self.pointers[(row << 3) | byte] << (8 * byte)
        return word

    # rows as seen through table access, addressed by destination
    def table_row(self, table, dest):
        if table == 0:
            return self.reach[dest]
        if table == 1:
            macro, row, _ = weight_location(dest, self.groups)
            return self.weight_macro_row(macro, row)
        if table == 2:
            return self.pointer_file_row(dest >> 3)
        raise ValueError(f"no table {table}")

    def write_table_row(self, table, dest, value):
        if table == 1:
            per_row = dests_per_weight_row(self.groups)
            first = dest - weight_location(dest, self.groups)[2]
            width = WEIGHT_W * self.groups
            for slot in range(per_row):
                self.weights[first + slot] = unpack_weights(value >> (width * slot), self.groups)
        elif table == 2:
            base = dest & ~7
            for byte in range(8):
                self.pointers[base + byte] = (value >> (8 * byte)) & 0xFF
        else:
            raise ValueError(f"table {table} is read only or unknown")


class Reassembler:
    """Reassembly of the rm_ stream into complete messages."""

    def __init__(self):
        self.count = 0
        self.link = None
        self.data = 0
        self.discarding = False
        self.discard_link = None
        self.errors = 0

    def beat(self, link, last, data):
        """Take one beat. Return (link, 1024-bit column) when a message completes."""
        if self.discarding:
            if link != self.discard_link:
                self.discarding = False
            else:
                if last:
                    self.discarding = False
                return None

        # a new link number cuts the message in progress and starts a new one
        if self.count > 0 and link != self.link:
            self.errors += 1
            self.count = 0
            self.data = 0

        self.link = link
        self.data |= (data & ROW_MASK) << (BEAT_W * self.count)
        if last:
            if self.count == BEATS - 1:
                message = (link, self.data)
                self.count = 0
                self.data = 0
                return message
            self.errors += 1
            self.count = 0
            self.data = 0
            return None
        if self.count == BEATS - 1:
            # eighth beat without rm_last: drop until rm_last or another link
            self.errors += 1
            self.discarding = True
            self.discard_link = link
            self.count = 0
            self.data = 0
            return None
        self.count += 1
        return None


def message_beats(link, column):
    """The eight (link, last, data) beats of one message."""
    return [(link, k == BEATS - 1, (column >> (BEAT_W * k)) & ROW_MASK) for k in range(BEATS)]


class Engine:
    """Master table, column rewrite and the broadcast it produces."""

    def __init__(self):
        self.master = [0] * DESTS
        self.reassembler = Reassembler()
        self.messages = 0

    def initialize(self):
        self.master = [0] * DESTS

    def apply_message(self, link, column):
        """Rewrite link's column. Return the broadcast rows in order."""
        broadcast = []
        for dest in range(DESTS):
            old = self.master[dest]
            new = (old & ~(1 << link)) | (((column >> dest) & 1) << link)
            if new != old:
                self.master[dest] = new
                broadcast.append((dest, new))
        self.messages += 1
        return broadcast

    def software_write(self, dest, row):
        """A master write through the row sequencer, broadcast even when unchanged."""
        self.master[dest] = row & ROW_MASK
        return [(dest, self.master[dest])]

    def beat(self, link, last, data):
        message = self.reassembler.beat(link, last, data)
        if message is None:
            return None
        return message[0], self.apply_message(*message)


class Keepalive:
    """Per-link age in prescaler ticks; the link is alive while age < timeout."""

    def __init__(self, prescale=0, timeout=0):
        self.prescale = prescale
        self.timeout = timeout
        self.initialize()

    def initialize(self):
        self.count = 0
        self.age = [AGE_MAX] * LINKS
        self.seen = [False] * LINKS

    def clock(self):
        if self.count == self.prescale:
            self.count = 0
            self.age = [min(age + 1, AGE_MAX) for age in self.age]
        else:
            self.count += 1

    def restart(self, link):
        """Called once the message's last broadcast row is written in every pipe."""
        self.age[link] = 0
        self.seen[link] = True

    def alive_mask(self):
        mask = 0
        for link in range(LINKS):
            if self.seen[link] and self.age[link] < self.timeout:
                mask |= 1 << link
        return mask

    def link_up(self, status):
        return self.alive_mask() & status


def lowest_timeout(interval_cycles, application_cycles, prescale):
    """Lowest safe KA_TIMEOUT in ticks.

    The longest gap between completed messages of one link is its own sending
    interval plus the worst-case application time of one message from each of
    the 128 links. The age must stay below the timeout over that gap.
    """
    gap = interval_cycles + LINKS * application_cycles
    tick = prescale + 1
    return -(-gap // tick) + 1


class Block:
    """The engine and four pipes kept equal, as once every broadcast is written."""

    def __init__(self):
        self.engine = Engine()
        self.pipes = [Pipe() for _ in range(PIPES)]

    def broadcast(self, rows):
        for dest, row in rows:
            for pipe in self.pipes:
                pipe.write_reach(dest, row)

    def software_master_write(self, dest, row):
        self.broadcast(self.engine.software_write(dest, row))

    def message(self, link, column):
        self.broadcast(self.engine.apply_message(link, column))

    def initialize(self):
        self.engine.initialize()
        for pipe in self.pipes:
            pipe.initialize()
