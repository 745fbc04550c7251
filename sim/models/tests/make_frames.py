#!/usr/bin/env python3
# ============================================================================
# make_frames.py : flow datagram frames with known FCS for tb_phy
# ============================================================================
import struct
import sys
import zlib


def ipv4_checksum(header):
    total = sum(struct.unpack(">10H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def frame(payload, identification):
    udp = struct.pack(">4H", 50000, 50001, 8 + len(payload), 0) + payload
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), identification, 0x4000, 64, 17, 0,
                         bytes([192, 168, 1, 10]), bytes([255, 255, 255, 255]))
    header = header[:10] + struct.pack(">H", ipv4_checksum(header)) + header[12:]
    body = b"\xff" * 6 + bytes([0x02, 0x52, 0x46, 0, 0, 0]) + b"\x08\x00" + header + udp
    return b"\x55" * 7 + b"\xd5" + body + struct.pack("<I", zlib.crc32(body))


payload = bytes([0x52, 0x46, 1, 2, 0, 7, 0, 16, 0, 0, 0, 0, 4, 0, 0, 0, 0, 0, 0, 0])
good = frame(payload, 0)
bad = bytearray(frame(payload, 1))
bad[-1] ^= 0x01
with open(sys.argv[1], "w") as handle:
    for data in (good, bytes(bad)):
        handle.write("%03x\n" % len(data))
        handle.write("".join("%03x\n" % value for value in data))
with open(sys.argv[2], "w") as handle:
    handle.write(payload.hex() + "\n")
