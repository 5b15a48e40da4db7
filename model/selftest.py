"""Reference model self-test"""

import argparse
import random
import sys

from model import frr


failures = []


def shown(value):
    return value.hex() if isinstance(value, bytes) else repr(value)


def check(name, got, expected):
    if got == expected:
        print(f"selftest: {name} ok")
    else:
        print(f"selftest: {name} FAILED: got {shown(got)}, expected {shown(expected)}")
        failures.append(name)


def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def make_header(seed):
    rng = random.Random(seed)
    return bytes(rng.randrange(256) for _ in range(40))


def test_hash():
    check("crc check value", bitwise_crc32(b"123456789"), 0xCBF43926)
    for seed in range(20):
        header = make_header(seed)
        message = header[8:40] + bytes([header[1] & 0x0F]) + header[2:4] + header[6:7]
        check(f"flow hash {seed}", frr.flow_hash(header), bitwise_crc32(message))

    # Fields outside the hash must not move it
    header = bytearray(make_header(99))
    before = frr.flow_hash(bytes(header))
    header[0] ^= 0xFF
    header[1] ^= 0xF0
    header[4] ^= 0xFF
    header[7] ^= 0xFF
    check("hash ignores other fields", frr.flow_hash(bytes(header)), before)


def test_slot():
    # h16 = 0x1234 ^ 0x5678 = 0x444C; 0x444C * 100 >> 16 = 26; 1000 + 26 wraps to 2
    check("slot wraps", frr.select_slot(0x12345678, (100 << 10) | 1000), 2)
    check("count 0 is 1", frr.select_slot(0xFFFFFFFF, 517), 517)
    check("count 1024", frr.select_slot(0x0000FFFF, 1024 << 10), 1023)


def test_tables_and_result(inject):
    tables = frr.LaneTables()
    tables.write(frr.CONFIG, 0, (0x40 << 128) | 0x20010DB8000000000000000000000001)
    tables.write(frr.GROUP, 7, (4 << 10) | 8)

    # Slots 8 to 11: port 5 valid, port 6 valid, port 7 not valid, port 5 valid
    def slot(port, repair_list, next_hop, valid):
        return (valid << 31) | (port << 24) | (repair_list << 16) | next_hop
    member = (slot(5, 3, 0x5555, 1) << 96) | (slot(7, 3, 0x7777, 0) << 64)
    member |= (slot(6, 4, 0x6666, 1) << 32) | slot(5, 3, 0x1111, 1)
    tables.write(frr.MEMBER, 2, member)

    # List 3: four uSIDs, backup port 9; list 4: nine uSIDs, backup port 10
    locator = 0xFC000000
    list3 = (locator << 224) | (0xA001 << 208) | (0xA002 << 192) | (0xA003 << 176)
    list3 |= (0xA004 << 160) | (0xBEEF << 144) | (4 << 28) | (9 << 16) | 0x0909
    tables.write(frr.REPAIR, 3, list3)
    list4 = locator << 224
    for index in range(12):
        shift = 208 - 16 * index if index < 6 else 112 - 16 * (index - 6)
        list4 |= (0xB000 + index) << shift
    list4 |= (9 << 28) | (10 << 16) | 0x0A0A
    tables.write(frr.REPAIR, 4, list4)

    header = bytearray(40)
    header[0:8] = bytes([0x6A, 0xBC, 0xDE, 0xF1, 0x05, 0xDC, 17, 64])
    header[8:24] = bytes(range(0x10, 0x20))
    header[24:40] = bytes(range(0x30, 0x40))
    if inject:
        header[2] ^= 0x01
    header = bytes(header)

    # Hand-written outer header for list 3 and length 1500
    outer = bytes([0x6A, 0xBC, 0xDE, 0xF1, 0x05, 0xDC, 41, 0x40])
    outer += bytes.fromhex("20010db8000000000000000000000001")
    outer += bytes.fromhex("fc000000a001a002a003a00400000000")
    repair_list = frr.RepairList(list3)
    check("encapsulation, four uSIDs", frr.encapsulation(tables, repair_list, header, 1500), outer)

    # Hand-written outer header and SRH for list 4; 65530 + 24 wraps to 18
    outer = bytes([0x6A, 0xBC, 0xDE, 0xF1, 0x00, 0x12, 43, 0x40])
    outer += bytes.fromhex("20010db8000000000000000000000001")
    outer += bytes.fromhex("fc000000b000b001b002b003b004b005")
    outer += bytes([41, 2, 4, 1, 0, 0, 0, 0])
    outer += bytes.fromhex("fc000000b006b007b008000000000000")
    repair_list = frr.RepairList(list4)
    check("encapsulation, nine uSIDs", frr.encapsulation(tables, repair_list, header, 65530), outer)

    # Count above USIDS is taken as USIDS
    check("count limit", frr.RepairList(list4 | (15 << 28), usids=12).count, 12)

    # Walk each slot of group 7 by choosing headers that land on it
    seen = {}
    rng = random.Random(5)
    while len(seen) < 4:
        candidate = bytearray(header)
        candidate[8:24] = bytes(rng.randrange(256) for _ in range(16))
        decision = frr.Decision(tables, bytes(candidate), 7, 1500)
        seen.setdefault(decision.slot_index, decision)
    all_up = frr.MASK64
    port5_down = all_up & ~(1 << 5)

    result = seen[8].result(all_up)
    check("port up", (result.port, result.next_hop, result.repaired, result.drop, result.nbytes), (5, 0x1111, 0, 0, 40))
    check("port up data", result.data, seen[8].header + bytes(64))

    result = seen[8].result(port5_down)
    check("port down", (result.port, result.next_hop, result.repaired, result.drop, result.nbytes), (9, 0x0909, 1, 0, 80))
    check("port down event", result.event, (5, 1540))
    check("port down data", result.data[40:80], seen[8].header)

    result = seen[9].result(port5_down & ~(1 << 6))
    check("port down with SRH", (result.port, result.nbytes, result.event), (10, 104, (6, 1564)))

    result = seen[10].result(0)
    check("slot not valid", (result.port, result.next_hop, result.repaired, result.drop, result.event), (7, 0x7777, 0, 1, None))


def test_empty_cycle():
    tables = frr.LaneTables()
    tables.write(frr.CONFIG, 0, (0x40 << 128) | 0x20010DB8000000000000000000000001)
    tables.write(frr.GROUP, 1, (8 << 10) | 0)
    tables.write(frr.GROUP, 2, (1 << 10) | 3)

    # Slots 0 to 7 over member words 0 and 1, each on its own port and list
    def slot(port, repair_list, next_hop):
        return (1 << 31) | (port << 24) | (repair_list << 16) | next_hop
    for word in range(2):
        fields = [slot(10 + 4 * word + index, 4 * word + index, 0x100 * word + index) for index in range(4)]
        tables.write(frr.MEMBER, word, sum(field << (32 * index) for index, field in enumerate(fields)))
    for address in range(8):
        tables.write(frr.REPAIR, address, ((0xFC000000 + address) << 224) | (2 << 28) | ((40 + address) << 16))

    # Find headers on slot 0 and on slot 5 of group 1
    rng = random.Random(7)
    found = {}
    while len(found) < 2:
        header = bytes(rng.randrange(256) for _ in range(40))
        index = frr.Decision(tables, header, 1, 500).slot_index
        if index in (0, 5):
            found.setdefault(index, header)
    last = frr.Decision(tables, found[0], 1, 500)

    # Slot 5 under the held group word is slot 1 of the held member word, with list 0
    empty = frr.empty_cycle(tables, last, found[5], 700)
    check("empty cycle slot", (empty.slot_index, empty.slot.port, empty.slot.repair_list), (5, 11, 1))
    check("empty cycle list", (empty.repair.locator, empty.repair.backup_port), (0xFC000000, 40))
    result = empty.result(frr.MASK64 & ~(1 << 11))
    check("empty cycle repaired", (result.port, result.repaired, result.nbytes, result.event), (40, 1, 80, None))
    check("empty cycle data", result.data[40:80], found[5])

    # The empty cycle ignores its group, and so does one behind another
    other = frr.Decision(tables, found[5], 2, 700, last)
    check("empty cycle ignores its group", other.slot_index, 5)
    check("empty cycle after an empty cycle", frr.Decision(tables, found[0], 2, 1, empty).slot.port, 10)


def test_counters():
    counters = frr.RepairCounters()
    counters.event(2, 63, 100)
    counters.event(2, 63, 65599)
    check("counter sum", counters.read(2, 63), (2, 65699))
    counters.bytes[1][0] = frr.MASK64
    counters.event(1, 0, 2)
    check("counter wrap", counters.read(1, 0), (1, 1))
    counters.clear(0b0100)
    check("counter clear", counters.read(2, 63), (0, 0))
    check("other lane kept", counters.read(1, 0), (1, 1))


def test_commands():
    lanes = [frr.LaneTables() for _ in range(frr.LANES)]
    waited = frr.table_write_command(lanes, 0b0101, frr.GROUP, 0x11, (3 << 10) | 100)
    check("table write to lanes 0 and 2", waited, [0, 2])
    check("lanes written", [tables.group[0x11] for tables in lanes], [(3 << 10) | 100, 0, (3 << 10) | 100, 0])

    # A mask of 0 writes nothing and is acknowledged as a counter clear is
    before = [tables.copy() for tables in lanes]
    waited = frr.table_write_command(lanes, 0, frr.MEMBER, 0x11, 1)
    check("table write to no lane", waited, [])
    check("no lane changed", [tables.member[0x11] for tables in lanes], [tables.member[0x11] for tables in before])
    check("mask 0 waits for no lane", frr.waits_for_lanes(frr.TABLE_WRITE, 0), False)
    check("counter clear waits for no lane", frr.waits_for_lanes(frr.COUNTER_CLEAR, 0xF), False)
    check("table write waits for its lanes", frr.waits_for_lanes(frr.TABLE_WRITE, 0b1000), True)


def test_drain():
    tables = frr.LaneTables()
    tables.write(frr.CONFIG, 0, (0x40 << 128) | 0x20010DB8000000000000000000000001)
    tables.write(frr.GROUP, 3, (1 << 10) | 8)
    tables.write(frr.MEMBER, 2, (1 << 31) | (5 << 24) | (3 << 16) | 0x1111)
    tables.write(frr.REPAIR, 3, (0xFC000000 << 224) | (0xA001 << 208) | (1 << 28) | (9 << 16) | 0x0909)
    decision = frr.Decision(tables, make_header(11), 3, 700)
    all_up = frr.MASK64
    port5 = 1 << 5

    # A drained port is down in every lane's vector, whatever its link
    check("drained port cleared", frr.lane_vector(all_up, port5), all_up & ~port5)
    check("high ports drained", frr.lane_vector(all_up, 0xFFFF << 48), all_up >> 16)
    result = decision.result(frr.lane_vector(all_up, port5))
    check("drained port repaired", (result.port, result.next_hop, result.repaired, result.event), (9, 0x0909, 1, (5, 740)))
    result = decision.result(frr.lane_vector(all_up & ~port5, port5))
    check("drained and down", (result.port, result.repaired, result.event), (9, 1, (5, 740)))
    result = decision.result(frr.lane_vector(all_up & ~port5, 0))
    check("down after undrain", (result.port, result.repaired), (9, 1))
    result = decision.result(frr.lane_vector(all_up, port5 << 1))
    check("own member after undrain", (result.port, result.next_hop, result.repaired, result.event), (5, 0x1111, 0, None))

    # The mask reads back only while its flag is set
    drain = frr.DrainMask()
    check("no drain reads 0", drain.read(), (0, 0))
    drain.command(0x8000_0021, 0xC000_0001)
    check("mask from DATA0 and DATA1", (drain.mask, drain.valid), (0xC000_0001_8000_0021, 1))
    check("mask read back", drain.read(), (0x8000_0021, 0xC000_0001))
    drain.core_reset()
    check("core reset clears the mask", (drain.read(), drain.valid), ((0, 0), 0))
    drain.command(0, 0)
    check("empty drain sets the flag", (drain.read(), drain.valid), ((0, 0), 1))

    # Opcodes 5 to 7 are refused, from the low three bits only
    check("reserved opcodes", [frr.opcode_refused(opcode) for opcode in range(8)], [False] * 5 + [True] * 3)
    check("opcode from bits 2:0", (frr.opcode_refused(0xFFFF_FFF4), frr.opcode_refused(0x8000_000D)), (False, True))
    check("drain waits for no lane", frr.waits_for_lanes(frr.DRAIN, 0xF), False)


def run_monitor(changes, edges, reset_until=3):
    """Returns the edges at which the live vector changed, with its new value."""
    monitor = frr.LivenessMonitor()
    status = frr.MASK64
    flips = []
    previous = None
    for edge in range(edges):
        status = changes.get(edge, status)
        monitor.edge(status, edge < reset_until)
        if monitor.loaded and previous is not None and monitor.live != previous:
            flips.append((edge, monitor.live))
        previous = monitor.live if monitor.loaded else None
    return flips


def test_monitor():
    # Load at edge 3 (first edge out of reset), ticks at 3 + 1024k
    all_up = frr.MASK64
    down5 = all_up & ~(1 << 5)

    # Port 5 falls at edge 100: seen by the monitor at edge 102, down on the second tick
    flips = run_monitor({100: down5}, 4000)
    check("down after two ticks", flips, [(3 + 2048, down5)])

    # Port 5 falls between ticks and recovers before the second one
    flips = run_monitor({100: down5, 1500: all_up}, 6000)
    check("short fall ignored", flips, [])

    # Port 5 falls and comes back; up needs ten ticks after the line settles
    flips = run_monitor({100: down5, 2500: all_up}, 16000)
    check("up after ten ticks", flips, [(3 + 2048, down5), (3 + 3072 + 9 * 1024, all_up)])

    # Two synchronizer edges: a line sampled at the tick edge minus 2 makes that tick
    flips = run_monitor({1025: down5}, 4000)
    check("tick just caught", flips, [(3 + 2048, down5)])
    flips = run_monitor({1026: down5}, 5000)
    check("tick just missed", flips, [(3 + 3072, down5)])

    # Reset load takes the lines as they are
    monitor = frr.LivenessMonitor()
    for edge in range(6):
        monitor.edge(down5, edge < 4)
    check("load after reset", monitor.live, down5)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", action="store_true",
                        help="corrupt one header byte of the encapsulation case")
    arguments = parser.parse_args()

    test_hash()
    test_slot()
    test_tables_and_result(arguments.inject)
    test_empty_cycle()
    test_counters()
    test_commands()
    test_drain()
    test_monitor()

    if failures:
        print(f"selftest: FAIL ({len(failures)} failed: {', '.join(failures)})")
        return 1
    print("selftest: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
