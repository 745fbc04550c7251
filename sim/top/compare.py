#!/usr/bin/env python3
# ============================================================================
# compare.py : top-level datagrams against the bit-exact model
# ============================================================================
"""Compares every flow datagram of the top-level testbench with the model.

The expected flags of each frame follow the link rules of the risnjak-of
Specification (sections 11 and 12) applied to the faults that the testbench
injects. The release run adds the search row times that the testbench
reports and the time from each camera's last line to the frame's last row
datagram. Exits 1 on any failure and when a check cannot run.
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

ERROR, CLOCK_LOST, RECOVERING, UNPAIRED, ABORTED, MISSED = 1, 2, 4, 8, 16, 32
WIDTH = 1280
ROW_BYTES = 16 + 1280

# Faults of each scenario, as the testbench sets them: a CRC error, a clock
# stop, then soft resets of the search, check and camera domains mid-frame.
# A CRC error is known only at the end of its line, whose pixels have reached
# the census by then, so padding starts at the next line (specification,
# section 2.3); the other errors are seen at a line start.
SCENARIOS = {
    "ci": {
        "a": {4: ("crc", 5), 9: ("search_reset", 0), 11: ("check_reset", 0), 13: ("error", 8)},
        "b": {3: ("clock_lost", 6), 9: ("search_reset", 0), 11: ("check_reset", 0), 14: ("error", 8)},
    },
}

# The longer run adds a tag error, a skipped line, a dropped frame and lines
# that stop on camera A, and a missed sync pulse, a reboot and a clock stop in
# blanking on camera B. A frame start with a wrong tag gives a MISSED period.
SCENARIOS["long"] = {
    "a": {**SCENARIOS["ci"]["a"], 16: ("error", 3), 18: ("error", 6), 22: ("error", 10)},
    "b": {**SCENARIOS["ci"]["b"], 17: ("missed", 0), 21: ("missed", 0), 24: ("clock_blank", 0)},
}

# The release run has no faults: only the first frame is UNPAIRED.
SCENARIOS["full"] = {"a": {}, "b": {}}

# Vector deadline after a camera's last line
LATENCY_LIMIT_MS = 2.0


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
    datagrams = []
    offset = 0
    while offset < len(data):
        kind = data[offset + 3]
        size = ROW_BYTES if kind == 1 else 20
        datagrams.append(data[offset:offset + size])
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


def read_received(path):
    return [payload for _, payload in read_timed(path)]


def sent_frames(log, name):
    """Luma index of the frame that camera NAME sent in each sync period."""
    sent = {}
    for match in re.finditer(r"^@@CAM %s .* FRAME period=(\d+) luma=(\d+)" % name.upper(), log, re.M):
        sent[int(match.group(1))] = int(match.group(2))
    return sent


def missed_datagram(number, status):
    return b"RF" + bytes([1, 2]) + struct.pack(">HHHHBBHI", number, 0, 0, 0, status, 0, 0, 0)


def expected_frames(faults, periods, height, frames, sent):
    """Frame outcomes by the rules of the risnjak-of Specification, sections 11 and 12.

    Each outcome is (start flags, final status, pad row, previous luma, current
    luma, kind). The previous luma is None when the store holds a frame that
    a reset cut, and mask clears the bits that the specification leaves
    open for that frame.
    """
    outcomes = {}
    recovering = True
    clean_count = 0
    previous_number = None
    previous_clean = False
    unpaired_open = False
    store = {0: [0] * (WIDTH * height), 1: [0] * (WIDTH * height)}
    for number in range(1, periods + 1):
        kind, pad = faults.get(number, ("good", height))
        if kind == "crc":
            kind, pad = "error", pad + 1
        if number not in sent:
            kind = "missed"
        if kind == "missed":
            outcomes[number] = (0, MISSED | RECOVERING, 0, None, None, kind, 0xFF)
            clean_count = 0
            recovering = True
            continue
        luma = frames[sent[number] % len(frames)]
        flags = RECOVERING if recovering else 0
        if previous_number != number - 1 or not previous_clean:
            flags |= UNPAIRED
        if kind == "clock_blank":
            pad = height
        status = flags
        mask = 0xFF
        if unpaired_open:
            mask &= ~UNPAIRED
            unpaired_open = False
        if kind == "error":
            status |= ERROR | RECOVERING
        elif kind == "clock_lost":
            status |= CLOCK_LOST | RECOVERING
        elif kind.endswith("_reset"):
            status |= ABORTED | RECOVERING
            pad = height
        current = list(luma)
        for index in range(pad * WIDTH, height * WIDTH):
            current[index] = 0
        outcomes[number] = (flags, status, pad, store[(number - 1) & 1], current, kind, mask)
        # a search reset cuts the frame's store writes, so its bank is unknown
        store[number & 1] = None if kind == "search_reset" else current
        previous_number = number
        if kind == "clock_blank":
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


def compare_camera(result, name, case, faults, periods, workdir, log):
    height, frames = read_sequence(os.path.join(case, "camera_%s.seq" % name))
    received = read_received(os.path.join(case, "received_%s.txt" % name))
    if not result.check(len(received) > 0, "camera %s datagrams received" % name):
        return

    by_frame = {}
    order = []
    for payload in received:
        number = struct.unpack_from(">H", payload, 4)[0]
        by_frame.setdefault(number, []).append(payload)
        if not order or order[-1] != number:
            order.append(number)
    result.check(order == sorted(set(order)), "camera %s frames in order" % name, str(order))

    outcomes = expected_frames(faults, periods, height, frames, sent_frames(log, name))
    unchecked = 0
    for number in range(1, periods + 1):
        flags, status, pad, previous, current, kind, mask = outcomes[number]
        label = "camera %s frame %d" % (name, number)
        got = by_frame.get(number, [])
        if kind == "missed":
            wanted = missed_datagram(number, status)
            result.check(len(got) == 1 and got[0][:13] + got[0][14:] == wanted[:13] + wanted[14:],
                         label + " MISSED datagram",
                         " ".join(payload[:20].hex() for payload in got) + ", expected " + wanted.hex())
            continue
        # An UNPAIRED frame's vectors depend on what the store held, which
        # the specification leaves open, so only its headers are compared.
        vectors_known = previous is not None and not flags & UNPAIRED
        if not vectors_known:
            unchecked += 1
        if previous is None:
            previous = [0] * len(current)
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
        # six rows sent may differ from the whole frame's result
        # (specification, section 12.2); only their headers are compared.
        exact_rows = rows_sent - 6 if kind == "search_reset" else height

        for index, (seen, wanted) in enumerate(zip(got, expected)):
            seen = seen[:12] + bytes([seen[12] & mask]) + b"\0" + seen[14:]
            wanted = wanted[:12] + bytes([wanted[12] & mask]) + b"\0" + wanted[14:]
            if not vectors_known or index // 2 >= exact_rows:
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
    print("camera %s: %d frames compared in header only (UNPAIRED, or store cut by a reset)" % (name, unchecked))


def check_latency(result, name, case, periods, log):
    """Last row datagram of each frame against the camera's last line."""
    ends = {}
    pattern = r"^@@CAM %s ([0-9.]+) ns FRAME_END period=(\d+)" % name.upper()
    for match in re.finditer(pattern, log, re.M):
        ends[int(match.group(2))] = float(match.group(1))
    last_row = {}
    last_end = {}
    for time, payload in read_timed(os.path.join(case, "received_%s.txt" % name)):
        number = struct.unpack_from(">H", payload, 4)[0]
        table = last_row if payload[3] == 1 else last_end
        table[number] = max(table.get(number, 0), time)
    for number in range(1, periods + 1):
        label = "latency camera %s frame %d" % (name, number)
        if not result.check(number in ends and number in last_row and number in last_end, label,
                            "no FRAME_END, row or end datagram"):
            continue
        row_us = (last_row[number] - ends[number]) / 1.0e3
        end_us = (last_end[number] - ends[number]) / 1.0e3
        print("%s: last row %.1f us, end of frame %.1f us after the last line (limit %.0f us)"
              % (label, row_us, end_us, LATENCY_LIMIT_MS * 1.0e3))
        result.check(0.0 < row_us <= LATENCY_LIMIT_MS * 1.0e3, label, "last row %.1f us" % row_us)


def check_release(result, case, periods, log):
    """Release run: RTL assertions, row times and the vector deadline."""
    assertions = [line for line in log.splitlines() if line.startswith("ERROR")]
    result.check(not assertions, "RTL assertions in the log",
                 "%d, first: %s" % (len(assertions), assertions[0] if assertions else ""))
    row_times = [line for line in log.splitlines() if line.startswith("@@ROWTIME")]
    for line in row_times:
        print(line)
    result.check(len(row_times) == 2, "row times of both cameras", "%d lines" % len(row_times))
    for name in ("a", "b"):
        check_latency(result, name, case, periods, log)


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
        result.check(re.search(r"^@@BENCH \d+ passed, \d+ failed", log, re.M) is not None,
                     "bench finished", "no closing line in %s" % options.log)

        if not options.log_only:
            if options.case is None or options.frames is None:
                raise ValueError("--case and --frames are needed")
            with tempfile.TemporaryDirectory() as workdir:
                faults = SCENARIOS[options.scenario]
                for name in ("a", "b"):
                    compare_camera(result, name, options.case, faults[name], options.frames, workdir, log)
            if options.scenario == "full":
                check_release(result, options.case, options.frames, log)
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError, struct.error) as error:
        result.check(False, "comparison could not run", str(error))

    print("%d passed, %d failed" % (result.passed, result.failed))
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
