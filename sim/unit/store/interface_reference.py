#!/usr/bin/env python3
# ============================================================================
# interface_reference.py : expected SDRAM interface-test result per pin fault
# ============================================================================
"""Expected result of the SDRAM interface test for each pin fault.

The test's bursts are played against a device with the fault, as the SDRAM
model acts it, and the result is formed by the rules of the risnjak-of
Specification, section 15.1. A fault starts at power-up, or with the DQM
step (start 1), as a line that fails while the test runs. Writes a case
file with one line per fault: name, line, other line, start, then done,
pass, DQ, DQM, address and bank masks in hexadecimal, as the frame-store
fault bench reads them.
"""
import argparse
import sys

NAMES = ["none", "dq_stuck0", "dq_stuck1", "dq_and", "dq_or", "dq_open", "dqm_stuck0", "dqm_stuck1",
         "address_stuck0", "address_stuck1", "address_and", "address_or",
         "bank_stuck0", "bank_stuck1", "bank_and", "bank_or"]

# Device input of an open DQ line, the model's OPEN_LEVEL
OPEN_LEVEL = 1


class Device:
    """Storage behind faulty pins. Address lines are 0 to 12 for A0 to A12
    and 13, 14 for BA0, BA1. Address faults act on the bank of every command,
    the row of ACTIVE and the column of READ and WRITE, and the controller
    drives 0 on A9 to A12 in READ, WRITE and PRECHARGE. A READ or WRITE to a
    bank without an open row is not answered, and the bus then holds the
    controller's last level, which is 0 before every read."""

    def __init__(self, name, line, other):
        self.active = name != "none"
        self.kind = name
        self.line = line
        self.other = other
        if name.startswith("bank_"):
            self.kind = "address_" + name[len("bank_"):]
            self.line += 13
            self.other += 13
        self.memory = {}
        self.last_driven = 0
        self.open_rows = {}

    def pair(self, value, line, other, wired_and):
        level = ((value >> line) & (value >> other) if wired_and else (value >> line) | (value >> other)) & 1
        value &= ~((1 << line) | (1 << other))
        return value | (level << line) | (level << other)

    def force(self, value, level):
        return (value & ~(1 << self.line)) | (level << self.line)

    def pins(self, value):
        if not self.active:
            return value
        if self.kind == "address_stuck0":
            return self.force(value, 0)
        if self.kind == "address_stuck1":
            return self.force(value, 1)
        if self.kind in ("address_and", "address_or"):
            return self.pair(value, self.line, self.other, self.kind == "address_and")
        return value

    def mask(self, dqm):
        if not self.active:
            return dqm
        if self.kind == "dqm_stuck0":
            return dqm & ~(1 << self.line)
        if self.kind == "dqm_stuck1":
            return dqm | (1 << self.line)
        return dqm

    def data_in(self, value):
        if not self.active:
            return value
        if self.kind == "dq_stuck0":
            return self.force(value, 0)
        if self.kind == "dq_stuck1":
            return self.force(value, 1)
        if self.kind in ("dq_and", "dq_or"):
            return self.pair(value, self.line, self.other, self.kind == "dq_and")
        if self.kind == "dq_open":
            return self.force(value, OPEN_LEVEL)
        return value

    def data_out(self, value, lanes):
        lane_bits = sum(0xFF << (8 * lane) for lane in range(4) if lanes >> lane & 1)
        value = (value & lane_bits) | (self.last_driven & ~lane_bits & 0xFFFFFFFF)
        if not self.active:
            return value
        if self.kind == "dq_stuck0":
            return self.force(value, 0)
        if self.kind == "dq_stuck1":
            return self.force(value, 1)
        if self.kind in ("dq_and", "dq_or"):
            return self.pair(value, self.line, self.other, self.kind == "dq_and")
        if self.kind == "dq_open":
            return self.force(value, (self.last_driven >> self.line) & 1)
        return value

    def access(self, bank, row, column):
        """ACTIVE, then the READ or WRITE: the device's bank, row and first
        column, or None when the command meets a bank without an open row."""
        active = self.pins(bank << 13 | row)
        self.open_rows[active >> 13] = active & 0x1FFF
        command = self.pins(bank << 13 | column)
        if command >> 13 not in self.open_rows:
            return None
        return command >> 13, self.open_rows[command >> 13], command & 0x1FF

    def precharge(self, bank):
        self.open_rows.pop(self.pins(bank << 13) >> 13, None)

    def write(self, bank, row, column, words, dqm):
        location = self.access(bank, row, column)
        for beat, word in enumerate(words):
            if location is not None:
                device_bank, device_row, start = location
                address = (device_bank, device_row, (start & ~7) | ((start + beat) & 7))
                keep = sum(0xFF << (8 * lane) for lane in range(4) if self.mask(dqm) >> lane & 1)
                self.memory[address] = ((self.memory.get(address, 0) & keep)
                                        | (self.data_in(word) & ~keep & 0xFFFFFFFF))
            self.last_driven = word
        self.precharge(bank)

    def read(self, bank, row, column):
        # the controller drives 0 on DQ before every read burst
        self.last_driven = 0
        location = self.access(bank, row, column)
        self.precharge(bank)
        if location is None:
            return [self.last_driven] * 8
        device_bank, device_row, start = location
        lanes = ~self.mask(0) & 0xF
        return [self.data_out(self.memory.get((device_bank, device_row, (start & ~7) | ((start + beat) & 7)), 0),
                              lanes) for beat in range(8)]


def lane_mask(lanes):
    return sum(0xFF << (8 * lane) for lane in range(4) if lanes >> lane & 1)


def expected_result(name, line, other, start=0):
    """(done, pass, dq, dqm, address, bank) by the rules of section 15.1."""
    device = Device(name, line, other)
    device.active = name != "none" and start == 0

    # DQ: walking one, then walking zero, each burst written and read back
    # at column 0
    words = [1 << i for i in range(32)] + [~(1 << i) & 0xFFFFFFFF for i in range(32)]
    dq_fail = 0
    for burst in range(8):
        device.write(0, 0, 0, words[8 * burst:8 * burst + 8], 0)
        for beat, word in enumerate(device.read(0, 0, 0)):
            dq_fail |= word ^ words[8 * burst + beat]

    # DQM: all ones, then zero with line m high, read back as lane m only. A
    # lane whose eight DQ lines all failed fails its DQM line as well.
    device.active = name != "none"
    dqm_fail = sum(1 << lane for lane in range(4) if (dq_fail >> (8 * lane)) & 0xFF == 0xFF)
    for lane in range(4):
        device.write(0, 0, 0, [0xFFFFFFFF] * 8, 0)
        device.write(0, 0, 0, [0] * 8, 1 << lane)
        for word in device.read(0, 0, 0):
            difference = (word ^ (0xFF << (8 * lane))) & ~dq_fail
            dqm_fail |= sum(1 << j for j in range(4) if difference >> (8 * j) & 0xFF)

    # Address: the base, row lines, column lines A3 to A8, bank lines
    addresses = [(0, 0, 128, None)]
    addresses += [(0, 1 << k, 128, k) for k in range(13)]
    addresses += [(0, 0, 128 ^ (1 << k), k) for k in range(3, 9)]
    addresses += [(1 << k, 0, 128, 13 + k) for k in range(2)]

    def own(bank, row, column, beat):
        return 0xA5 << 24 | bank << 22 | row << 9 | (column + beat)

    for bank, row, column, _ in addresses:
        device.write(bank, row, column, [own(bank, row, column, beat) for beat in range(8)], 0)
    ignore = dq_fail | lane_mask(dqm_fail)
    lines = 0
    for bank, row, column, made_for in addresses:
        for beat, word in enumerate(device.read(bank, row, column)):
            wanted = own(bank, row, column, beat)
            if not (word ^ wanted) & ~ignore:
                continue
            if (word ^ wanted) & ~ignore & 0xFF000000 == 0:
                field = (word ^ wanted) & ~ignore & 0xFFFFFF
                lines |= (field >> 9 & 0x1FFF) | (field & 0x1FF) | (field >> 22 & 3) << 13
            elif made_for is not None:
                lines |= 1 << made_for
    address_fail = lines & 0x1FFF
    bank_fail = lines >> 13
    passed = int(dq_fail == 0 and dqm_fail == 0 and address_fail == 0 and bank_fail == 0)
    return 1, passed, dq_fail, dqm_fail, address_fail, bank_fail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", help="file of faults, one 'name line other [start]' a line")
    parser.add_argument("output", help="case file for the bench")
    options = parser.parse_args()
    rows = []
    with open(options.cases) as handle:
        for text in handle:
            fields = text.split("#", 1)[0].split()
            if not fields:
                continue
            name, line, other = fields[0], int(fields[1]), int(fields[2])
            start = int(fields[3]) if len(fields) > 3 else 0
            if name not in NAMES:
                sys.exit("interface_reference: unknown fault %s" % name)
            result = expected_result(name, line, other, start)
            rows.append("%s %d %d %d %d %d %08x %x %04x %x" % ((name, line, other, start) + result))
    with open(options.output, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    for row in rows:
        print(row)


if __name__ == "__main__":
    main()
