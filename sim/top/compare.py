#!/usr/bin/env python3
# ============================================================================
# compare.py : top-level datagrams against the bit-exact model
# ============================================================================
"""Compares every flow datagram of the top-level testbench with the model.

The expected flags of each frame follow the link rules of the risnjak-of
Specification (sections 11 and 12) applied to the faults that the testbench
injects, and STORE_FAULT follows the frame-store faults of section 15.
Every datagram must carry version 3, and every end-of-frame
datagram's valid-pixel count must equal the checked and filled words of its
frame's row datagrams below rows sent (section 5.5), and the model's count
where the model defines the frame. The release run adds the search row
times that the testbench reports, and the release run and the line_break
scenario add the time from each camera's last line to the frame's last row
and end-of-frame datagrams. An ERROR line of the RTL's own simulation checks
fails every scenario. Exits 1 on any failure and when a check cannot run.
"""
import argparse
import os
import re
import struct
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MODEL = os.path.join(ROOT, "build", "model", "risnjak_model")
sys.path.insert(0, os.path.join(ROOT, "sim", "unit", "store"))
import interface_reference  # noqa: E402

ERROR, CLOCK_LOST, RECOVERING, UNPAIRED, ABORTED, MISSED, STORE_FAULT = 1, 2, 4, 8, 16, 32, 64
WIDTH = 1280
ROW_BYTES = 16 + 1280
VERSION = 3

# Faults of each scenario, as the testbench sets them: a CRC error, a clock
# stop, then soft resets of the search, check and camera domains mid-frame,
# and a sys reset after the last compared period (its frames are compared in
# an epoch of their own).
# A CRC error is known only at the end of its line, whose pixels have reached
# the census by then, so padding starts at the next line (specification,
# section 2.3); the other errors are seen at a line start.
SCENARIOS = {
    "ci": {
        "a": {4: ("crc", 5), 6: ("search_reset", 0), 8: ("check_reset", 0), 10: ("error", 8)},
        "b": {3: ("clock_lost", 6), 6: ("search_reset", 0), 8: ("check_reset", 0), 11: ("error", 8)},
    },
}

# The longer run adds a tag error, a skipped line, a dropped frame and lines
# that stop on camera A, and a missed sync pulse, a reboot and a clock stop in
# blanking on camera B. A frame start with a wrong tag gives a MISSED period.
SCENARIOS["long"] = {
    "a": {**SCENARIOS["ci"]["a"], 16: ("error", 3), 18: ("error", 6), 22: ("error", 10)},
    "b": {**SCENARIOS["ci"]["b"], 17: ("missed", 0), 21: ("missed", 0), 24: ("clock_blank", 0)},
}

# It then resets the search domain in the frame tail, camera B and the check
# domain in the vertical blanking. A reset in the blanking cuts no frame and
# only sets RECOVERING. The search reset clears the offset that camera B
# learned after its missed pulse and reboot, so B's next frame start is only
# recorded, its period is MISSED, and the offset is learned again.
SCENARIOS["long"]["a"].update({25: ("search_reset", 0), 27: ("reset_blank", 0)})
SCENARIOS["long"]["b"].update({25: ("search_reset", 0), 26: ("missed", 0), 27: ("reset_blank", 0)})

# Frame-store cases. A stored line corrupted before a paired frame reads it,
# and a search reset after one, with healthy pins; then DQ 7 stuck at 1 and a
# reg reset alone in the last compared frame. Camera B misses the pulse of
# period 2 in both.
# The search reset clears the offset that camera B learned after its missed
# pulse, so its period 7 is MISSED too.
SCENARIOS["store_check"] = {"a": {6: ("search_reset", 0)},
                            "b": {3: ("missed", 0), 6: ("search_reset", 0), 7: ("missed", 0)}}
SCENARIOS["store_test"] = {"a": {}, "b": {3: ("missed", 0)}}

# Frame-store faults of each scenario: the pin fault of the interface test
# (model fault name, line, other line), and the stored bits flipped before a
# period, by camera and period as (line, word, bit), as the testbench sets
# them. Every other scenario has healthy pins and no flipped bit.
STORE = {
    "store_check": {"pins": None, "flips": {"a": {4: (3, 100, 5)}, "b": {6: (1, 200, 11)}}},
    "store_test": {"pins": ("dq_stuck1", 7, 7), "flips": {}},
}
HEALTHY_STORE = {"pins": None, "flips": {}}

# Broken lines, frames back to back and clock loss between frames. Camera A
# gets an IDLE word at pixel 22 of line 15 and an invalid code at pixel 100
# of line 13, each closing its frame with ERROR (risnjak-of Interface, section 2.2), and
# no frame in periods 8 and 10 with its clock lost inside period 8 and from
# before the start of period 10, which gives MISSED datagrams with
# CLOCK_LOST. Frame 9 closes before its clock is lost. Camera B sends frames
# 3 and 6 late and 4 and 7 early, with line 0 of the next frame 40 and 80 us
# after the last header, and a TRAILER in place of pixel 0 of line 4 in
# frame 9.
SCENARIOS["line_break"] = {
    "a": {3: ("break", (15, 22)), 5: ("break", (13, 100)), 8: ("missed_clock", 0), 9: ("clock_blank", 0),
          10: ("missed_clock", 0)},
    "b": {9: ("break", (4, 0))},
}

# The release run has no faults: only the first frame is UNPAIRED.
SCENARIOS["full"] = {"a": {}, "b": {}}

# Full-size frames closed early (sim/top/latency_cases.vh): a CRC error on
# the last line and a line timeout over it, a clock loss 20 us after a clean
# last line and a dropped frame, and a clock loss inside the last line.
SCENARIOS["full_close"] = {"a": {2: ("crc", 799)}, "b": {2: ("error", 799)}}
SCENARIOS["full_loss"] = {"a": {2: ("clock_blank", 0)}, "b": {}}
SCENARIOS["full_cut"] = {"a": {2: ("clock_lost", 799)}, "b": {}}

# Vector deadline after a camera's last line, and the specification's own
# bounds (section 8): 444.3 us for a frame closed at its last line, 0.56 ms
# for a frame closed early, counted from when its last line was due
LATENCY_LIMIT_MS = 2.0
LATENCY_BOUND_US = {"good": 444.3, "crc": 444.3, "clock_blank": 444.3, "error": 560.0, "clock_lost": 560.0,
                    "break": 560.0}
WORD_NS = 25.0
LINE_WORDS = 1600


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, name, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))
        return condition


def read_sequence(path):
    with open(path, "rb") as handle:
        data = handle.read()
    magic, width, height, count = struct.unpack_from("<4I", data, 0)
    if magic != struct.unpack("<I", b"RSEQ")[0] or width != WIDTH:
        raise ValueError("%s: not a %d-wide sequence" % (path, WIDTH))
    size = width * height
    frames = []
    for index in range(count):
        frames.append(list(struct.unpack_from("<%dH" % size, data, 16 + 2 * size * index)))
    return height, frames


def write_sequence(path, height, frames):
    with open(path, "wb") as handle:
        handle.write(b"RSEQ" + struct.pack("<3I", WIDTH, height, len(frames)))
        for frame in frames:
            handle.write(struct.pack("<%dH" % len(frame), *frame))


def model_datagrams(workdir, height, previous, current, number, flags, status, pad):
    sequence = os.path.join(workdir, "pair.seq")
    output = os.path.join(workdir, "pair.bin")
    write_sequence(sequence, height, [previous, current])
    command = [MODEL, sequence, "--datagrams", output, "--first-frame", str(number - 1),
               "--flags", str(flags), "--status", str(status)]
    if pad < height:
        command += ["--pad-frame", "1:%d" % pad]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    with open(output, "rb") as handle:
        data = handle.read()
    # The model writes the datagram layout of release 2, the same in 2.1
    # but for the version byte
    datagrams = []
    offset = 0
    while offset < len(data):
        kind = data[offset + 3]
        size = ROW_BYTES if kind == 1 else 20
        datagrams.append(data[offset:offset + 2] + bytes([VERSION]) + data[offset + 3:offset + size])
        offset += size
    return datagrams


def read_timed(path):
    """Flow datagrams with the time in ns at which each left the pins."""
    flow = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                raise ValueError("%s: unparsed line %r" % (path, line[:60]))
            payload = bytes.fromhex(fields[2])
            if payload[:2] == b"RF":
                flow.append((int(fields[0]), payload))
    return flow


def read_store(path, height):
    """Previous frame that the store returned for each frame, where whole.

    Returns the frames whose every line came back exactly once, the lines
    from line 0 up to the first gap of each frame, and the count of lines
    that came back for each frame.
    """
    lines = {}
    repeated = set()
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if len(fields) != 3 or len(fields[2]) != 3 * WIDTH:
                raise ValueError("%s: unparsed line %r" % (path, text[:60]))
            number, line = int(fields[0]), int(fields[1])
            pixels = [int(fields[2][3 * i:3 * i + 3], 16) for i in range(WIDTH)]
            if line in lines.setdefault(number, {}):
                repeated.add(number)
            lines[number][line] = pixels
    whole = {}
    partial = {}
    for number, table in lines.items():
        if number in repeated:
            continue
        if sorted(table) == list(range(height)):
            whole[number] = [pixel for line in range(height) for pixel in table[line]]
        count = 0
        while count in table:
            count += 1
        partial[number] = [pixel for line in range(count) for pixel in table[line]]
    return whole, partial, {number: len(table) for number, table in lines.items()}


def sent_frames(log, name, first=0):
    """Luma index and tag of the frame that camera NAME sent in each sync
    period, numbered from the pin period FIRST + 1."""
    sent = {}
    tags = {}
    pattern = r"^@@CAM %s .* FRAME period=(\d+) luma=(\d+) tag=(\d+)" % name.upper()
    for match in re.finditer(pattern, log, re.M):
        number = int(match.group(1)) - first
        if number >= 1:
            sent[number] = int(match.group(2))
            tags[number] = int(match.group(3))
    return sent, tags


def restart_faults(tags, periods):
    """Frames after a sys reset: the heads kept their tags while the count
    restarted, so the offset is learned from two successive frame starts
    with the same difference (specification, sections 11.4 and 12.4). The
    checker drops MISSED records up to its first frame start after the
    reset (section 12.3), so the periods before it send no datagram."""
    faults = {}
    offset = 0
    recorded = None
    started = False
    for number in range(1, periods + 1):
        difference = (tags[number] - number) % 16 if number in tags else None
        if difference is not None and difference == offset:
            recorded = None
        elif difference is not None and recorded == (number - 1, difference):
            offset = difference
            recorded = None
        else:
            recorded = (number, difference) if difference is not None else None
            faults[number] = ("missed", 0) if started else ("none", 0)
            continue
        started = True
    return faults


def stored_bits(word, bit):
    """Pixel and pixel bit that a bit of a stored word holds (specification,
    section 6.1): pixel i is bits 12i+11:12i of the line, word j bits
    32j+31:32j."""
    position = 32 * word + bit
    return position // 12, position % 12


def stored_frame(frame, height, pins, flip):
    """The frame as read back through the pin fault, with the flipped bit."""
    frame = list(frame)
    if pins is not None and pins[0] in ("dq_stuck0", "dq_stuck1"):
        level = 1 if pins[0] == "dq_stuck1" else 0
        for word in range(WIDTH * 12 // 32):
            pixel, bit = stored_bits(word, pins[1])
            for line in range(height):
                index = line * WIDTH + pixel
                frame[index] = (frame[index] & ~(1 << bit)) | (level << bit)
    elif pins is not None:
        raise ValueError("no read-back model for the pin fault %s" % pins[0])
    if flip is not None:
        line, word, bit = flip
        pixel, pixel_bit = stored_bits(word, bit)
        frame[line * WIDTH + pixel] ^= 1 << pixel_bit
    return frame


def interface_result(pins):
    """Interface-test result (done, pass, DQ, DQM, address, bank) that the
    rules of section 15.1 give for a pin fault, or for healthy pins."""
    return interface_reference.expected_result(*(pins or ("none", 0, 0)))


def missed_datagram(number, status):
    return b"RF" + bytes([VERSION, 2]) + struct.pack(">HHHHBBHI", number, 0, 0, 0, status, 0, 0, 0)


def valid_words(payload):
    """Words of a row datagram with state checked (1) or filled (2); the
    state is bits 10:9, bits 2:1 of each word's first byte."""
    return sum(1 for high in payload[16::2] if (high >> 1) & 3 in (1, 2))


def valid_count(payload):
    return struct.unpack_from(">I", payload, 16)[0]


def check_counts(result, name, epoch, received):
    """Each end-of-frame datagram's valid-pixel count against the row
    datagrams of its frame that came before it, over the rows below its rows
    sent (specification, section 5.5). A row datagram at or beyond rows sent
    adds nothing, even when it was sent whole."""
    rows = {}
    ends = 0
    for payload in received:
        number = struct.unpack_from(">H", payload, 4)[0]
        if payload[3] == 1:
            rows.setdefault(number, []).append(payload)
            continue
        label = "camera %s %send datagram of frame %d" % (name, epoch, number)
        if not result.check(payload[3] == 2 and len(payload) >= 20, label + " type and length",
                            "type %d, %d bytes" % (payload[3], len(payload))):
            continue
        ends += 1
        rows_sent = struct.unpack_from(">H", payload, 6)[0]
        counted = [row for row in rows.pop(number, []) if struct.unpack_from(">H", row, 6)[0] < rows_sent]
        words = sum(valid_words(row) for row in counted)
        result.check(valid_count(payload) == words, label + " valid-pixel count equals its row datagrams",
                     "count %d, %d checked or filled words in %d row datagrams below row %d"
                     % (valid_count(payload), words, len(counted), rows_sent))
    print("camera %s %s: %d end datagrams, valid-pixel counts checked against their rows" % (name, epoch, ends))


def expected_frames(faults, periods, height, frames, sent, store_faults):
    """Frame outcomes by the rules of the risnjak-of Specification, sections 11, 12 and 15.

    Each outcome is (start flags, final status, pad row, previous luma, current
    luma, kind). The previous luma is None when the store holds a frame that
    a reset cut, and mask clears the bits that the specification leaves
    open for that frame. A failed interface test sets STORE_FAULT in every
    end-of-frame status, and a flipped stored bit in that of the paired
    frame that reads it.
    """
    pins, flips = store_faults["pins"], store_faults["flips"]
    test_failed = not interface_result(pins)[1]
    outcomes = {}
    recovering = True
    clean_count = 0
    previous_number = None
    previous_clean = False
    unpaired_open = False
    store = {0: [0] * (WIDTH * height), 1: [0] * (WIDTH * height)}
    for number in range(1, periods + 1):
        kind, pad = faults.get(number, ("good", height))
        broken = None
        if kind == "crc":
            pad += 1
        if kind == "break":
            broken = pad[0] * WIDTH + pad[1]
            pad = pad[0] + 1
        if number not in sent and kind not in ("none", "missed_clock"):
            kind = "missed"
        if kind == "none":
            outcomes[number] = (0, 0, 0, None, None, kind, 0xFF)
            continue
        if kind in ("missed", "missed_clock"):
            status = MISSED | RECOVERING | (CLOCK_LOST if kind == "missed_clock" else 0)
            outcomes[number] = (0, status | (STORE_FAULT if test_failed else 0), 0, None, None, kind, 0xFF)
            clean_count = 0
            recovering = True
            continue
        luma = frames[sent[number] % len(frames)]
        flags = RECOVERING if recovering else 0
        if previous_number != number - 1 or not previous_clean:
            flags |= UNPAIRED
        if kind in ("clock_blank", "reset_blank"):
            pad = height
        status = flags
        mask = 0xFF
        if unpaired_open:
            mask &= ~UNPAIRED
            unpaired_open = False
        if kind in ("error", "crc", "break"):
            status |= ERROR | RECOVERING
        elif kind == "clock_lost":
            status |= CLOCK_LOST | RECOVERING
        elif kind.endswith("_reset"):
            status |= ABORTED | RECOVERING
            pad = height
        # The pixels of a broken line from the break on are sent as 0
        current = list(luma)
        for index in range(pad * WIDTH if broken is None else broken, height * WIDTH):
            current[index] = 0
        if test_failed or (number in flips and not flags & UNPAIRED):
            status |= STORE_FAULT
        previous = store[(number - 1) & 1]
        if previous is not None and (pins is not None or number in flips):
            previous = stored_frame(previous, height, pins, flips.get(number))
        outcomes[number] = (flags, status, pad, previous, current, kind, mask)
        # a search reset cuts the frame's store writes, so its bank is unknown
        store[number & 1] = None if kind in ("search_reset", "reg_reset") else current
        previous_number = number
        if kind in ("clock_blank", "reset_blank"):
            previous_clean = True
            clean_count = 0
            recovering = True
        elif kind == "good":
            clean_count += 1
            previous_clean = True
            if clean_count >= 3:
                recovering = False
        else:
            clean_count = 0
            recovering = True
            previous_clean = kind == "check_reset"
            # the store holds the predecessor after a check reset, and the
            # specification leaves UNPAIRED of the next frame open
            unpaired_open = kind == "check_reset"
    return outcomes


def compare_camera(result, name, case, faults, periods, workdir, log, store_faults, epochs):
    """Every frame of camera NAME, in the epochs that sys or reg resets
    divide. The outcomes and the store read-back of each epoch are added to
    EPOCHS as (first pin period, outcomes, lines returned per frame)."""
    height, frames = read_sequence(os.path.join(case, "camera_%s.seq" % name))
    timed = read_timed(os.path.join(case, "received_%s.txt" % name))
    store = read_store(os.path.join(case, "previous_%s.txt" % name), height)
    resets = [(float(time), int(number), kind) for kind, time, number in
              re.findall(r"^@@(SYS|REG)RESET ([0-9.]+) ns period=(\d+)", log, re.M)]
    if not resets:
        sent, _ = sent_frames(log, name)
        outcomes = compare_epoch(result, name, "", [payload for _, payload in timed], faults, periods,
                                 height, frames, sent, store, workdir, store_faults)
        epochs.append((0, outcomes, store[2]))
        return outcomes

    # Before a sys reset: the scenario's frames, and the frame it cut sends
    # no end datagram. A reg reset alone closes the frame that it cuts as
    # ABORTED, and the checker with it.
    reset_ns, reset_period, reset_kind = resets[0]
    received = [payload for time, payload in timed if time < reset_ns]
    later = [payload for time, payload in timed if time >= reset_ns]
    sent, _ = sent_frames(log, name)
    if reset_kind == "REG":
        faults = dict(faults)
        faults[reset_period] = ("reg_reset", 0)
        periods = reset_period
        # the framer closes the cut frame once its input FIFO shows the reset
        while later and struct.unpack_from(">H", later[0], 4)[0] == reset_period:
            received.append(later.pop(0))
    outcomes = compare_epoch(result, name, "", received, faults, periods, height, frames, sent,
                             store, workdir, store_faults)
    epochs.append((0, outcomes, store[2]))
    if reset_kind == "SYS":
        cut = [payload for payload in received
               if struct.unpack_from(">H", payload, 4)[0] == reset_period and payload[3] == 2]
        result.check(not cut, "camera %s frame %d cut by the sys reset sends no end datagram"
                     % (name, reset_period))

    # After it: frame numbers restart with the count
    label = "after the %s reset " % reset_kind.lower()
    match = re.search(r"^@@EPOCH periods=(\d+)", log, re.M)
    if not result.check(match is not None, "camera %s periods %s" % (name, label), "no @@EPOCH line"):
        return outcomes
    after = int(match.group(1))
    received = later
    sent, tags = sent_frames(log, name, reset_period)
    restart = restart_faults(tags, after)
    later = [{number - 65536: value for number, value in table.items() if number >= 65536} for table in store]
    if reset_kind == "SYS":
        store_faults = HEALTHY_STORE
    else:
        store_faults = {"pins": store_faults["pins"], "flips": {}}
    epochs.append((reset_period, compare_epoch(result, name, label, received, restart, after, height, frames,
                                               sent, later, workdir, store_faults), later[2]))
    return outcomes


def compare_epoch(result, name, epoch, received, faults, periods, height, frames, sent, store, workdir,
                  store_faults):
    store_returned, store_partial, store_lines = store
    outcomes = expected_frames(faults, periods, height, frames, sent, store_faults)
    if not result.check(len(received) > 0, "camera %s %sdatagrams received" % (name, epoch)):
        return outcomes

    by_frame = {}
    order = []
    for payload in received:
        number = struct.unpack_from(">H", payload, 4)[0]
        by_frame.setdefault(number, []).append(payload)
        if not order or order[-1] != number:
            order.append(number)
    result.check(order == sorted(set(order)), "camera %s %sframes in order" % (name, epoch), str(order))
    versions = [payload[2] for payload in received]
    result.check(versions.count(VERSION) == len(versions), "camera %s %sdatagrams carry version %d"
                 % (name, epoch, VERSION), "%d of %d with another version, first %d"
                 % (len(versions) - versions.count(VERSION), len(versions),
                    next((version for version in versions if version != VERSION), 0)))
    check_counts(result, name, epoch, received)

    # STORE_FAULT only where the rules of section 15.3 put it, and never in a
    # row datagram
    flagged = [struct.unpack_from(">H", payload, 4)[0] for payload in received
               if payload[3] == 2 and payload[12] & STORE_FAULT]
    wanted = [number for number in range(1, periods + 1)
              if outcomes[number][5] != "none" and outcomes[number][1] & STORE_FAULT]
    result.check(flagged == wanted, "camera %s %sSTORE_FAULT in exactly the expected end datagrams" % (name, epoch),
                 "frames %s, expected %s" % (flagged, wanted))
    result.check(not any(payload[3] == 1 and payload[12] & STORE_FAULT for payload in received),
                 "camera %s %sno STORE_FAULT in a row datagram" % (name, epoch))
    print("camera %s %s: STORE_FAULT in %d end datagrams, expected in frames %s"
          % (name, epoch, len(flagged), wanted))

    unchecked = 0
    model_counts = 0
    for number in range(1, periods + 1):
        flags, status, pad, previous, current, kind, mask = outcomes[number]
        label = "camera %s %sframe %d" % (name, epoch, number)
        got = by_frame.get(number, [])
        sent_datagrams = list(got)
        if kind == "none":
            result.check(not got, label + " sends no datagram", "%d datagrams" % len(got))
            continue
        if kind in ("missed", "missed_clock"):
            wanted = missed_datagram(number, status)
            result.check(len(got) == 1 and got[0][:13] + got[0][14:] == wanted[:13] + wanted[14:],
                         label + " MISSED datagram",
                         " ".join(payload[:20].hex() for payload in got) + ", expected " + wanted.hex())
            model_counts += check_model_count(result, label, sent_datagrams, 0)
            continue
        # The model takes the frame that the store returned. Where the store
        # held the predecessor, that frame must be the one expected.
        returned = store_returned.get(number)
        partial = store_partial.get(number, [])
        if previous is not None and not flags & UNPAIRED:
            lines = [y for y in range(height) if (returned is not None or y < len(partial) // WIDTH)
                     and (returned or partial)[y * WIDTH:(y + 1) * WIDTH] != previous[y * WIDTH:(y + 1) * WIDTH]]
            result.check(not lines, label + " store returned its predecessor",
                         "%d lines differ, first %s" % (len(lines), lines[:1]))

        # A frame cut by a search reset reads back only the lines before the
        # cut. Row y depends on previous lines up to y + 12 (the search
        # window, the backward search at its endpoints and the fill), so the
        # rows below the lines returned less 12 are still compared.
        vectors_known = returned is not None
        known_rows = height
        if not vectors_known and kind in ("search_reset", "reg_reset") and partial:
            known_rows = len(partial) // WIDTH - 12
            vectors_known = known_rows > 0
            returned = partial + [0] * (len(current) - len(partial))
            print("%s: the store returned %d of %d lines before the cut, rows below %d compared"
                  % (label, len(partial) // WIDTH, height, max(known_rows, 0)))
        if not vectors_known:
            unchecked += 1
            print("%s: the store returned %d of %d lines, vectors not compared"
                  % (label, store_lines.get(number, 0), height))
        previous = returned if vectors_known else [0] * len(current)
        expected = model_datagrams(workdir, height, previous, current, number, flags, status, pad)

        # A frame cut by a reset: rows below rows sent, then its end datagram
        rows_sent = height
        if kind.endswith("_reset"):
            if not result.check(len(got) >= 1 and got[-1][3] == 2, label + " end datagram"):
                continue
            end = got[-1]
            rows_sent = struct.unpack_from(">H", end, 6)[0]
            result.check(end[12] & ~RECOVERING == status & ~RECOVERING, label + " ABORTED status",
                         "status %02x, expected %02x" % (end[12], status))
            rows = [payload for payload in got[:-1]
                    if struct.unpack_from(">H", payload, 6)[0] < rows_sent]
            result.check(rows_sent < height and len(rows) == 2 * rows_sent,
                         label + " rows below rows sent", "%d rows sent, %d datagrams" % (rows_sent, len(rows)))
            got = rows
            expected = expected[:2 * rows_sent]
            for index in range(len(got)):
                got[index] = got[index][:12] + bytes([got[index][12] & ~RECOVERING & 0xFF]) + got[index][13:]
            expected = [payload[:12] + bytes([payload[12] & ~RECOVERING & 0xFF]) + payload[13:]
                        for payload in expected]
        elif not result.check(len(got) == len(expected), label + " datagram count",
                              "%d received, %d expected" % (len(got), len(expected))):
            continue

        # After a search-domain reset the checker finishes the rows it holds
        # with the rows not delivered taken as outside the image, so the last
        # six rows sent may hold invalid vectors where the whole frame has
        # checked ones (specification, section 12.2). There a checked vector
        # must equal the whole frame's, and the rest is left open.
        exact_rows = rows_sent - 6 if kind == "search_reset" else height
        open_words = 0

        for index, (seen, wanted) in enumerate(zip(got, expected)):
            seen = seen[:12] + bytes([seen[12] & mask]) + b"\0" + seen[14:]
            wanted = wanted[:12] + bytes([wanted[12] & mask]) + b"\0" + wanted[14:]
            if vectors_known and index // 2 >= exact_rows:
                cut, whole = bytearray(seen), bytearray(wanted)
                for offset in range(16, len(seen), 2):
                    word = struct.unpack_from(">H", seen, offset)[0]
                    if (word >> 9) & 3 != 1 and seen[offset:offset + 2] != wanted[offset:offset + 2]:
                        cut[offset:offset + 2] = whole[offset:offset + 2] = b"\0\0"
                        open_words += 1
                seen, wanted = bytes(cut), bytes(whole)
            if not vectors_known or index // 2 >= known_rows:
                seen, wanted = seen[:16], wanted[:16]
            if seen != wanted:
                detail = "datagram %d: header %s, expected %s" % (
                    index, seen[:16].hex(), wanted[:16].hex())
                if seen[:13] == wanted[:13]:
                    words = [i for i in range(16, len(seen), 2) if seen[i:i + 2] != wanted[i:i + 2]]
                    detail += ", %d vector words differ, first at column %d (%s, expected %s)" % (
                        len(words), struct.unpack_from(">H", seen, 8)[0] + (words[0] - 16) // 2,
                        seen[words[0]:words[0] + 2].hex(), wanted[words[0]:words[0] + 2].hex())
                result.check(False, label, detail)
            else:
                result.check(True, label)
        if kind == "search_reset" and vectors_known:
            print("%s: %d filled or invalid vectors of the last six rows differ from the whole frame"
                  % (label, open_words))

        # The model defines the count of a frame whose previous frame the
        # store returned whole, and of a check-reset frame over the rows below
        # rows sent. After a search reset the last six rows sent are open.
        if vectors_known and (kind == "check_reset" or (kind == "reg_reset" and rows_sent <= known_rows)):
            model_counts += check_model_count(result, label, sent_datagrams,
                                              sum(valid_words(row) for row in expected))
        elif vectors_known and kind not in ("search_reset", "reg_reset"):
            model_counts += check_model_count(result, label, sent_datagrams, valid_count(expected[-1]))
    print("camera %s %s: %d frames compared in header only (store read-back incomplete), %d valid-pixel counts "
          "equal to the model's" % (name, epoch, unchecked, model_counts))
    return outcomes


def check_store_registers(result, log, scenario, epochs):
    """STORE_TEST, STORE_TEST_DQ and STORE_ERRORS at each read of the bench.

    The interface-test word is the result that the rules give for the
    scenario's pins. A line-check error is counted for each line that a
    paired frame reads and that was stored wrong: every line through a
    stuck DQ line, the line of a flipped bit. The count at a read holds the
    frames of its epoch up to the pin period of the read, which the bench
    makes in a blanking interval, and a reg reset clears it.
    """
    store_faults = STORE.get(scenario, HEALTHY_STORE)
    reads = re.findall(r"^@@STORE tag=(.*) period=(\d+) epoch=(\d+) test=([0-9a-f]+) dq=([0-9a-f]+) "
                       r"errors_a=(\d+) errors_b=(\d+)", log, re.M)
    if not result.check(reads, "STORE_TEST and STORE_ERRORS read", "no @@STORE line"):
        return
    sys_resets = len(re.findall(r"^@@SYSRESET ", log, re.M))
    for tag, period, epoch, test, dq, errors_a, errors_b in reads:
        period, epoch = int(period), int(epoch)
        pins = store_faults["pins"] if not (sys_resets and epoch) else None
        done, passed, dq_fail, dqm_fail, address_fail, bank_fail = interface_result(pins)
        word = done | passed << 1 | bank_fail << 4 | dqm_fail << 8 | address_fail << 16
        result.check(int(test, 16) == word and int(dq, 16) == dq_fail, "STORE_TEST and STORE_TEST_DQ, %s" % tag,
                     "read %s %s, expected %08x %08x" % (test, dq, word, dq_fail))
        for name, seen in (("a", int(errors_a)), ("b", int(errors_b))):
            if epoch >= len(epochs[name]):
                result.check(False, "STORE_ERRORS %s, %s" % (name.upper(), tag), "no epoch %d compared" % epoch)
                continue
            first, outcomes, lines = epochs[name][epoch]
            flips = store_faults["flips"].get(name, {}) if epoch == 0 else {}
            wanted = 0
            for number, outcome in outcomes.items():
                if number > period - first or outcome[5] in ("none", "missed", "missed_clock") or outcome[0] & UNPAIRED:
                    continue
                if pins is not None and pins[0].startswith("dq_stuck"):
                    wanted += lines.get(epoch * 65536 + number, lines.get(number, 0))
                elif number in flips:
                    wanted += 1
            result.check(seen == wanted, "STORE_ERRORS %s, %s" % (name.upper(), tag),
                         "read %d, expected %d" % (seen, wanted))
        print("@@STORE %s: STORE_TEST %s, STORE_TEST_DQ %s, STORE_ERRORS A %s, B %s" % (tag, test, dq, errors_a,
                                                                                       errors_b))


def check_model_count(result, label, datagrams, count):
    ends = [payload for payload in datagrams if payload[3] == 2 and len(payload) >= 20]
    return result.check(len(ends) == 1 and valid_count(ends[0]) == count,
                        label + " valid-pixel count equals the model's",
                        "counts %s, model %d" % ([valid_count(payload) for payload in ends], count))


def check_latency(result, name, case, periods, log, outcomes):
    """Last row and end datagram of each frame against the camera's last line.

    The last line ends where the head logs FRAME_END, or, for a frame whose
    clock stopped before it, where the stopped line would have ended.
    """
    ends = {}
    pattern = r"^@@CAM %s ([0-9.]+) ns FRAME_END period=(\d+)" % name.upper()
    for match in re.finditer(pattern, log, re.M):
        ends[int(match.group(2))] = float(match.group(1))
    height = read_sequence(os.path.join(case, "camera_%s.seq" % name))[0]
    pattern = r"^@@CAM %s ([0-9.]+) ns CLOCK_STOP period=(\d+) word=(\d+)" % name.upper()
    for match in re.finditer(pattern, log, re.M):
        number, word = int(match.group(2)), int(match.group(3))
        if word < height * LINE_WORDS:
            ends[number] = float(match.group(1)) + (height * LINE_WORDS - word) * WORD_NS
    syncs = {}
    for match in re.finditer(r"^@@SYNC ([0-9.]+) ns period=(\d+)", log, re.M):
        syncs[int(match.group(2))] = float(match.group(1))
    last_row = {}
    last_end = {}
    for time, payload in read_timed(os.path.join(case, "received_%s.txt" % name)):
        number = struct.unpack_from(">H", payload, 4)[0]
        table = last_row if payload[3] == 1 else last_end
        table[number] = max(table.get(number, 0), time)
    for number in range(1, periods + 1):
        label = "latency camera %s frame %d" % (name, number)
        kind = outcomes[number][5]
        if kind in ("missed", "missed_clock"):
            if result.check(number in last_end and number + 1 in syncs, label + " MISSED datagram"):
                print("%s: MISSED datagram %.1f us after the step that ended its period"
                      % (label, (last_end[number] - syncs[number + 1]) / 1.0e3))
            continue
        if not result.check(number in ends and number in last_row and number in last_end, label,
                            "no FRAME_END, row or end datagram"):
            continue
        row_us = (last_row[number] - ends[number]) / 1.0e3
        end_us = (last_end[number] - ends[number]) / 1.0e3
        bound = LATENCY_BOUND_US[kind]
        print("%s (%s): last row %.1f us, end of frame %.1f us after the last line (bound %.1f us, limit %.0f us)"
              % (label, kind, row_us, end_us, bound, LATENCY_LIMIT_MS * 1.0e3))
        result.check(0.0 < row_us <= LATENCY_LIMIT_MS * 1.0e3, label, "last row %.1f us" % row_us)
        result.check(0.0 < end_us <= LATENCY_LIMIT_MS * 1.0e3, label + " end of frame within the 2 ms limit",
                     "end of frame %.1f us" % end_us)
        result.check(0.0 < end_us <= bound, label + " within the specification's bound",
                     "end of frame %.1f us, bound %.1f us" % (end_us, bound))


def check_release(result, case, periods, log, outcomes):
    """Release run: row times and the vector deadline."""
    row_times = [line for line in log.splitlines() if line.startswith("@@ROWTIME")]
    for line in row_times:
        print(line)
    result.check(len(row_times) == 2, "row times of both cameras", "%d lines" % len(row_times))
    for name in ("a", "b"):
        check_latency(result, name, case, periods, log, outcomes[name])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case")
    parser.add_argument("--frames", type=int)
    parser.add_argument("--log", required=True)
    parser.add_argument("--scenario", default="ci", choices=sorted(SCENARIOS))
    parser.add_argument("--log-only", action="store_true", help="bench checks only, no datagrams")
    options = parser.parse_args()
    result = Result()

    try:
        # Bench log: its own checks, model errors, a clean finish
        with open(options.log) as handle:
            log = handle.read()
        for line in log.splitlines():
            if line.startswith("@@CHECK PASS"):
                result.check(True, line)
            elif line.startswith("@@CHECK FAIL"):
                result.check(False, "bench", line[len("@@CHECK FAIL "):])
        model_errors = [line for line in log.splitlines() if line.startswith("MODEL ERROR")]
        result.check(not model_errors, "model errors in the log",
                     "%d, first: %s" % (len(model_errors), model_errors[0] if model_errors else ""))
        assertions = [line for line in log.splitlines() if line.startswith("ERROR")]
        result.check(not assertions, "RTL simulation checks in the log",
                     "%d, first: %s" % (len(assertions), assertions[0] if assertions else ""))
        result.check(re.search(r"^@@BENCH \d+ passed, \d+ failed", log, re.M) is not None,
                     "bench finished", "no closing line in %s" % options.log)

        if not options.log_only:
            if options.case is None or options.frames is None:
                raise ValueError("--case and --frames are needed")
            outcomes = {}
            epochs = {"a": [], "b": []}
            store_faults = STORE.get(options.scenario, HEALTHY_STORE)
            with tempfile.TemporaryDirectory() as workdir:
                faults = SCENARIOS[options.scenario]
                for name in ("a", "b"):
                    camera_store = {"pins": store_faults["pins"], "flips": store_faults["flips"].get(name, {})}
                    outcomes[name] = compare_camera(result, name, options.case, faults[name],
                                                    options.frames, workdir, log, camera_store, epochs[name])
            check_store_registers(result, log, options.scenario, epochs)
            if options.scenario.startswith("full"):
                check_release(result, options.case, options.frames, log, outcomes)
            if options.scenario == "line_break":
                for name in ("a", "b"):
                    check_latency(result, name, options.case, options.frames, log, outcomes[name])
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError, struct.error) as error:
        result.check(False, "comparison could not run", str(error))

    print("%d passed, %d failed" % (result.passed, result.failed))
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
