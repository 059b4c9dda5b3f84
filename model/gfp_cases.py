#!/usr/bin/env python3
"""Known-answer cases for the GFP-F reference model.

The fields follow Generic framing procedure (ITU-T G.7041), core header,
payload header, linear extension header and payload scrambler, worked bit by
bit and sharing no code with the SystemVerilog model.
"""

import binascii
import os
import sys

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CORE_MASK = [0xB6, 0xAB, 0x31, 0xE0]
NUM_VCG = 12


def bits_of(data):
    out = []
    for value in data:
        for position in range(7, -1, -1):
            out.append((value >> position) & 1)
    return out


def bytes_of(bits):
    out = []
    for start in range(0, len(bits), 8):
        value = 0
        for bit in bits[start:start + 8]:
            value = (value << 1) | bit
        out.append(value)
    return out


def crc16(data):
    # divide by x^16 + x^12 + x^5 + 1, register starts at 0, no inversion
    register = [0] * 16
    for bit in bits_of(data):
        feedback = register[0] ^ bit
        register = register[1:] + [0]
        if feedback:
            for tap in (16 - 12, 16 - 5, 16 - 0):
                register[tap - 1] ^= 1
    value = 0
    for bit in register:
        value = (value << 1) | bit
    return value


def core_header(pli):
    hec = crc16([pli >> 8, pli & 0xFF])
    raw = [pli >> 8, pli & 0xFF, hec >> 8, hec & 0xFF]
    return [a ^ b for a, b in zip(raw, CORE_MASK)]


def payload_area(cid, payload):
    type_bytes = [0x01, 0x01]
    thec = crc16(type_bytes)
    extension = [cid, 0x00]
    ehec = crc16(extension)
    return (type_bytes + [thec >> 8, thec & 0xFF] + extension + [ehec >> 8, ehec & 0xFF]
            + list(payload))


class Scrambler:
    def __init__(self):
        self.sent = []

    def run(self, data):
        out = []
        for bit in bits_of(data):
            earlier = self.sent[-43] if len(self.sent) >= 43 else 0
            value = bit ^ earlier
            self.sent.append(value)
            out.append(value)
        return bytes_of(out)


def gfp_frame(cid, payload, scrambler):
    return core_header(len(payload) + 8) + scrambler.run(payload_area(cid, payload))


def hexs(data):
    return "".join("%02x" % value for value in data)


def pattern(length, seed):
    state = seed & 0xFFFFFFFF or 1
    out = []
    for _ in range(length):
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        out.append((state >> 16) & 0xFF)
    return out


def write(name, title, lines):
    path = os.path.join(CASES, name)
    with open(path, "w") as handle:
        handle.write("# " + title + "\n")
        for line in lines:
            handle.write(line + "\n")
    print("wrote", os.path.relpath(path))


def hec_cases():
    lines = []
    # check value of CRC-16/XMODEM, the same polynomial, start and order
    if crc16(b"123456789") != 0x31C3:
        sys.exit("CRC-16 misses its check value")
    lines.append("crc %s 31c3" % hexs(b"123456789"))
    for data in ([0x00, 0x00], [0x01, 0x01], [0x05, 0x00], [0x1F, 0x00], [0x00, 0x48],
                 [0x08, 0x08], [0xFF, 0xFF], [0x12, 0x34]):
        # cross-check against the library's CRC-CCITT with a zero start
        if crc16(data) != binascii.crc_hqx(bytes(data), 0):
            sys.exit("CRC-16 disagrees with binascii for %s" % hexs(data))
        lines.append("crc %s %04x" % (hexs(data), crc16(data)))
    write("hec.txt", "CRC-16 HEC of given bytes", lines)


def header_cases():
    lines = ["idle %s" % hexs(core_header(0))]
    for length in (1, 64, 65, 1500, 1536, 2048):
        lines.append("core %d %s" % (length + 8, hexs(core_header(length + 8))))
    write("core_header.txt", "Core headers, idle frame and PLI of client frames", lines)


def frame_cases():
    scrambler = Scrambler()
    lines = []
    payload = list(range(16))
    lines.append("frame 0 5 %s %s" % (hexs(payload), hexs(gfp_frame(5, payload, scrambler))))
    write("frame_short.txt", "One 16-byte frame of client 5, scrambled from state 0", lines)

    scrambler = Scrambler()
    lines = []
    for cid, length, seed in ((3, 20, 7), (3, 50, 8), (17, 1, 9), (31, 64, 10)):
        payload = pattern(length, seed)
        lines.append("frame 2 %d %s %s" % (cid, hexs(payload), hexs(gfp_frame(cid, payload, scrambler))))
        lines.append("idle %s" % hexs(core_header(0)))
    write("frame_sequence.txt", "Frames on one VCG with the scrambler state carried across idle frames", lines)


def calendar_case():
    # word 0 and word 1 carry three VCGs, and VCG 12 and 31 are past the design's count
    entries = {
        0: [0x80 | 0, 0x80 | 0, 0x80 | 1, 0x00, 0x80 | 1, 0x80 | 0, 0x80 | 2, 0x80 | 12],
        1: [0x80 | 2, 0x80 | 1, 0x80 | 0, 0x80 | 0, 0x80 | 0, 0x80 | 31, 0x80 | 1, 0x05],
    }
    frames = {0: [(4, pattern(20, 21)), (6, pattern(3, 22))],
              1: [(9, pattern(5, 23))],
              2: [],
              12: [(7, pattern(9, 24))]}
    streams = {}
    for vcg, queue in frames.items():
        scrambler = Scrambler()
        data = []
        for cid, payload in queue:
            data += gfp_frame(cid, payload, scrambler)
        streams[vcg] = data
    positions = {vcg: 0 for vcg in frames}
    lines = []
    for word, row in sorted(entries.items()):
        lines.append("calendar %d %s" % (word, hexs(row)))
    for vcg, queue in sorted(frames.items()):
        for cid, payload in queue:
            lines.append("stream %d %d %s" % (vcg, cid, hexs(payload)))
    for beat in range(196):
        row = entries.get(beat % 192, [0] * 8)
        out = []
        for entry in row:
            vcg = entry & 0x1F
            if entry & 0x80 and vcg < NUM_VCG:
                data = streams[vcg]
                position = positions[vcg]
                # past the queued frames the VCG sends idle frames
                while position >= len(data):
                    data += core_header(0)
                out.append(data[position])
                positions[vcg] = position + 1
            else:
                out.append(0x00)
        # words 2 to 191 are unassigned, and beat 192 wraps to word 0
        if beat < 4 or beat >= 192:
            lines.append("beat %d %s" % (beat, hexs(out)))
    write("calendar_beats.txt", "Beat bytes of a tiny calendar, lanes in order", lines)


def wrr_case():
    # five clients on VCG 1 and one on VCG 2, all backlogged; weight 0 counts as 1
    clients = [(0, 1, 2), (1, 1, 1), (3, 1, 3), (5, 1, 0), (8, 2, 4), (30, 1, 1)]
    weight = {cid: (w if w else 1) for cid, _, w in clients}
    members = sorted(cid for cid, vcg, _ in clients if vcg == 1)
    last, count, picks = 31, 0, []
    for _ in range(24):
        if last in members and count < weight[last]:
            count += 1
        else:
            for step in range(1, 33):
                candidate = (last + step) % 32
                if candidate in members:
                    last, count = candidate, 1
                    break
        picks.append(last)
    lines = ["client %d %d %d" % entry for entry in clients]
    lines.append("picks 1 %s" % hexs(picks))
    write("wrr.txt", "Weighted round robin picks of backlogged clients on VCG 1", lines)


def main():
    if not os.path.isdir(CASES):
        sys.exit("tests/cases is missing")
    hec_cases()
    header_cases()
    frame_cases()
    calendar_case()
    wrr_case()


if __name__ == "__main__":
    main()
