"""Imlay-FRR reference model"""

import zlib

USIDS = 12
PORTS = 64
LANES = 4

DOWN_TICKS = 2
UP_TICKS = 10
TICK_CYCLES = 1024

# Core registers see reset from the 3rd clk edge after rst_n falls through the
# 4th after it rises. The interface fixes the 7th edge for lane inputs but not
# the monitor's restart, so this edge is the nominal one.
RESET_ASSERT_EDGE = 3
RESET_RELEASE_EDGE = 5
LANE_FIRST_EDGE = 7
LATENCY = 11
BROADCAST = 3

MASK64 = (1 << 64) - 1


# Table targets
GROUP = 0
MEMBER = 1
REPAIR = 2
CONFIG = 3


def flow_hash(header):
    source = header[8:24]
    destination = header[24:40]
    flow_label = bytes([header[1] & 0x0F, header[2], header[3]])
    return zlib.crc32(source + destination + flow_label + header[6:7])


def select_slot(hash_value, group_word):
    base = group_word & 0x3FF
    count = (group_word >> 10) & 0x7FF
    if count == 0:
        count = 1
    hash16 = (hash_value >> 16) ^ (hash_value & 0xFFFF)
    return (base + ((hash16 * count) >> 16)) % 1024


class Slot:
    def __init__(self, field):
        self.next_hop = field & 0xFFFF
        self.repair_list = (field >> 16) & 0xFF
        self.port = (field >> 24) & 0x3F
        self.valid = (field >> 31) & 1


class RepairList:
    def __init__(self, word, usids=USIDS):
        self.locator = (word >> 224) & 0xFFFFFFFF
        self.usid = []
        for index in range(12):
            if index < 6:
                shift = 208 - 16 * index
            else:
                shift = 112 - 16 * (index - 6)
            self.usid.append((word >> shift) & 0xFFFF)
        self.count = min((word >> 28) & 0xF, usids)
        self.backup_port = (word >> 16) & 0x3F
        self.backup_next_hop = word & 0xFFFF

    def container(self, first):
        # Locator block, then six uSIDs; positions at or past the count are zero
        value = self.locator
        for index in range(first, first + 6):
            usid = self.usid[index] if index < self.count else 0
            value = (value << 16) | usid
        return value.to_bytes(16, "big")


class LaneTables:
    def __init__(self):
        self.group = [0] * 256
        self.member = [0] * 256
        self.repair = [0] * 256
        self.source = 0
        self.hop_limit = 0

    def copy(self):
        other = LaneTables()
        other.group = list(self.group)
        other.member = list(self.member)
        other.repair = list(self.repair)
        other.source = self.source
        other.hop_limit = self.hop_limit
        return other

    def write(self, target, address, data):
        if target == GROUP:
            self.group[address] = data & 0xFFFFFFFF
        elif target == MEMBER:
            self.member[address] = data & ((1 << 128) - 1)
        elif target == REPAIR:
            self.repair[address] = data & ((1 << 256) - 1)
        else:
            self.source = data & ((1 << 128) - 1)
            self.hop_limit = (data >> 128) & 0xFF

    def slot(self, index):
        word = self.member[index >> 2]
        return Slot((word >> (32 * (index & 3))) & 0xFFFFFFFF)


def encapsulation(tables, repair_list, header, length):
    with_srh = repair_list.count > 6
    payload = (length + (24 if with_srh else 0)) & 0xFFFF
    outer = bytearray(40)
    outer[0] = 0x60 | (header[0] & 0x0F)
    outer[1:4] = header[1:4]
    outer[4:6] = payload.to_bytes(2, "big")
    outer[6] = 43 if with_srh else 41
    outer[7] = tables.hop_limit
    outer[8:24] = tables.source.to_bytes(16, "big")
    outer[24:40] = repair_list.container(0)
    if with_srh:
        srh = bytes([41, 2, 4, 1, 0, 0, 0, 0]) + repair_list.container(6)
        outer += srh
    return bytes(outer)


class Result:
    def __init__(self):
        self.port = 0
        self.next_hop = 0
        self.repaired = 0
        self.drop = 0
        self.data = bytes(104)
        self.nbytes = 40
        self.event = None

    def data_value(self):
        return int.from_bytes(self.data, "big")


class Decision:
    """Everything about a header that does not depend on liveness

    With `last`, the decision of the last header before it, this is an empty
    cycle: it reads no table and takes the words that each table gave `last`.
    """

    def __init__(self, tables, header, group, length, last=None):
        self.header = bytes(header)
        self.group = group
        self.length = length
        self.empty = last is not None
        self.hash = flow_hash(self.header)
        self.group_word = last.group_word if self.empty else tables.group[group]
        self.slot_index = select_slot(self.hash, self.group_word)
        self.member_word = last.member_word if self.empty else tables.member[self.slot_index >> 2]
        self.slot = Slot((self.member_word >> (32 * (self.slot_index & 3))) & 0xFFFFFFFF)
        self.list_word = last.list_word if self.empty else tables.repair[self.slot.repair_list]
        self.repair = RepairList(self.list_word)
        self.prefix = encapsulation(tables, self.repair, self.header, length)

    def result(self, live_vector):
        result = Result()
        slot = self.slot
        if slot.valid and not (live_vector >> slot.port) & 1:
            result.port = self.repair.backup_port
            result.next_hop = self.repair.backup_next_hop
            result.repaired = 1
            result.nbytes = len(self.prefix) + 40
            data = self.prefix + self.header
            if not self.empty:
                result.event = (slot.port, self.length + len(self.prefix))
        else:
            result.port = slot.port
            result.next_hop = slot.next_hop
            result.drop = 0 if slot.valid else 1
            data = self.header
        result.data = data + bytes(104 - len(data))
        return result


def process(tables, header, group, length, live_vector):
    return Decision(tables, header, group, length).result(live_vector)


def empty_cycle(tables, last, header, length):
    """Outputs of a cycle without a header, which follows the header of `last`"""
    return Decision(tables, header, None, length, last)


# Commands
TABLE_WRITE = 1
COUNTER_READ = 2
COUNTER_CLEAR = 3
DRAIN = 4


def opcode_refused(data):
    """A COMMAND write of opcode 5, 6 or 7 gets an error and starts nothing"""
    return (data & 7) > DRAIN


def lane_vector(live_vector, drain_mask):
    """The vector every lane decides with: a drained port is down"""
    return live_vector & ~drain_mask & MASK64


def table_write_command(lanes, lane_mask, target, address, data):
    """Write the tables of every lane in the mask; returns the lanes the engine waits for"""
    waited = []
    for lane, tables in enumerate(lanes):
        if (lane_mask >> lane) & 1:
            tables.write(target, address, data)
            waited.append(lane)
    return waited


def waits_for_lanes(opcode, lane_mask):
    """A counter clear, and a table write with a mask of 0, wait for no lane.

    The engine acknowledges both on the second clk edge after it captures them.
    """
    if opcode == TABLE_WRITE:
        return lane_mask & 0xF != 0
    return opcode == COUNTER_READ


class DrainMask:
    """The core's drain mask and its valid flag.

    A drain command loads the mask from the staging words DATA0 (bits 31:0)
    and DATA1 (bits 63:32). A core reset clears both; an APB reset leaves them.
    """

    def __init__(self):
        self.mask = 0
        self.valid = 0

    def command(self, data0, data1):
        self.mask = ((data1 & 0xFFFFFFFF) << 32) | (data0 & 0xFFFFFFFF)
        self.valid = 1

    def core_reset(self):
        self.mask = 0
        self.valid = 0

    def read(self):
        """DRAIN_LO and DRAIN_HI, which read 0 until a drain has set the flag"""
        mask = self.mask if self.valid else 0
        return mask & 0xFFFFFFFF, mask >> 32


class RepairCounters:
    def __init__(self):
        self.packets = [[0] * PORTS for _ in range(LANES)]
        self.bytes = [[0] * PORTS for _ in range(LANES)]

    def event(self, lane, port, nbytes):
        self.packets[lane][port] = (self.packets[lane][port] + 1) & MASK64
        self.bytes[lane][port] = (self.bytes[lane][port] + nbytes) & MASK64

    def clear(self, lane_mask):
        for lane in range(LANES):
            if (lane_mask >> lane) & 1:
                self.packets[lane] = [0] * PORTS
                self.bytes[lane] = [0] * PORTS

    def read(self, lane, port):
        return self.packets[lane][port], self.bytes[lane][port]


class LivenessMonitor:
    """Cycle model: call edge() once per rising clk edge.

    reset tells whether the core registers see reset at this edge. The first
    edge without it loads the live bits and restarts the time base, so a tick
    falls on every 1,024th edge after that one.
    """

    def __init__(self):
        self.stage1 = 0
        self.stage2 = 0
        self.live = 0
        self.count = [0] * PORTS
        self.timebase = 0
        self.loaded = False

    def edge(self, port_status, reset):
        line = self.stage2
        self.stage2 = self.stage1
        self.stage1 = port_status & MASK64
        if reset:
            self.loaded = False
            return
        if not self.loaded:
            self.live = line
            self.count = [0] * PORTS
            self.timebase = 0
            self.loaded = True
            return
        tick = self.timebase == TICK_CYCLES - 1
        self.timebase = (self.timebase + 1) % TICK_CYCLES
        live = self.live
        for port in range(PORTS):
            wanted = (line >> port) & 1
            current = (live >> port) & 1
            if wanted == current:
                self.count[port] = 0
            elif tick:
                self.count[port] += 1
                limit = DOWN_TICKS if current else UP_TICKS
                if self.count[port] == limit:
                    self.live ^= 1 << port
                    self.count[port] = 0
