#!/usr/bin/env python3
# Directed bench vectors

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import fhr_ref  # noqa: E402

INGEST_FILE = os.path.join(HERE, "fhr_ingest.hex")
EGRESS_FILE = os.path.join(HERE, "fhr_egress.hex")
START_TIME = 0x7FFFF000
AHEAD = 0x6000
FRAGMENT_BEATS = 16

# Mantissa width codes of eAxC 0 and 1 and the PRB counts of each port's
# sections, which alternate between the two. Every code from 0 to 15 is used.
PLAN = [
    ((9, 3), [1, 24, 24, 106]),
    ((4, 5), [24, 1, 50, 24]),
    ((6, 1), [3, 273, 24, 2]),
    ((0, 7), [1, 24, 24]),
    ((15, 10), [24, 5, 12, 24]),
    ((8, 11), [50, 1, 24, 24]),
    ((2, 13), [24, 12, 7, 24]),
    ((12, 14), [7, 24, 50, 24]),
]


def entry_id(entry):
    return 0x0100 + 7 * entry


def corner_prbs(width):
    """PRBs that hit zero, full scale, rounding and saturation at this width."""
    w = fhr_ref.width_of(width)
    prbs = [
        [0] * 24,
        [-32768] + [0] * 23,
        [32767] + [-32768] + [1] * 22,
        [(1 << (w - 1)) - 1, -(1 << (w - 1))] + [0] * 22,
        [min(1 << (w - 1), 32767)] + [-1] * 23,
    ]
    # largest value per exponent that rounds up past the top code
    for exponent in (1, 3, 7):
        if exponent + w > 16:
            continue
        top = ((1 << (w - 1)) << exponent) - (1 << (exponent - 1))
        prbs.append([top, -top - 1, top - 1, 1 << (exponent - 1), -(1 << (exponent - 1)) - 1] + [0] * 19)
    return prbs


def random_prb(rng):
    scale = rng.randint(0, 16)
    if scale == 0:
        return [0] * 24
    return [rng.randint(-(1 << (scale - 1)), (1 << (scale - 1)) - 1) for _ in range(24)]


def config_beat(tag, opcode, address, data):
    word = bytearray(64)
    word[0] = opcode
    word[2:4] = tag.to_bytes(2, "little")
    word[4:8] = address.to_bytes(4, "little")
    word[8:12] = data.to_bytes(4, "little")
    return bytes(word)


def ingest_record(word, user, last):
    value = int.from_bytes(word, "little") | (user << 512) | (int(last) << 531)
    return f"{value:0136x}"


def egress_record(port, data, keep, last, abort):
    value = int.from_bytes(data, "little") | (keep << 64) | (int(last) << 72) | (int(abort) << 73) | (port << 76)
    return f"{value:020x}"


def main():
    rng = random.Random(20260)
    ingest = []
    egress = []
    tag = 0x0100

    # Configure every port, then enable two eAxC on each
    print("configuration packets")
    configs = []
    for port, (widths, _) in enumerate(PLAN):
        config = fhr_ref.PortConfig()
        config.eth_dst_hi = 0x0200 | port
        config.eth_dst_lo = rng.getrandbits(32)
        config.eth_src_hi = 0x0280 | port
        config.eth_src_lo = rng.getrandbits(32)
        config.vlan_tci = rng.getrandbits(16)
        config.mantissa_width = list(widths) + [9] * 6
        config.window_open = [0xFFFF] * 8
        config.window_close = [0] * 8
        configs.append(config)
        base = 0x1000 + 0x100 * port
        writes = [(base + 1, config.eth_dst_hi), (base + 2, config.eth_dst_lo), (base + 3, config.eth_src_hi),
                  (base + 4, config.eth_src_lo), (base + 5, config.vlan_tci)]
        for e in range(2):
            writes += [(base + 0x08 + e, widths[e]), (base + 0x10 + e, 0xFFFF), (base + 0x18 + e, 0)]
        for address, data in writes:
            ingest.append(ingest_record(config_beat(tag, 1, address, data), 1, True))
            tag += 1
    for port in range(8):
        for e in range(2):
            entry = 8 * port + e
            ingest.append(ingest_record(config_beat(tag, 1, entry, 0x10000 | entry_id(entry)), 1, True))
            tag += 1

    # Build every port's sections and frames
    print("sections")
    fragments = []
    serial = 0
    for port, (widths, sizes) in enumerate(PLAN):
        queue = []
        sequence = [0, 0]
        frames = []
        for index, prbs in enumerate(sizes):
            e = index % 2
            width = widths[e]
            corners = corner_prbs(width)
            entry = 8 * port + e
            symbol = (START_TIME + AHEAD + 16 * index) & 0xFFFFFFFF
            header = fhr_ref.make_header(symbol, entry_id(entry), 0x10000000 | (serial << 8),
                                         fhr_ref.section_header_field(serial, index, 0 if prbs == 273 else prbs),
                                         ecpri_common=0x10000000 | rng.getrandbits(16), seqid=rng.getrandbits(16))
            serial += 1
            values = []
            for prb in range(prbs):
                values += corners[prb] if prb < len(corners) else random_prb(rng)
            iq = [(values[k], values[k + 1]) for k in range(0, len(values), 2)]
            words = fhr_ref.pack_section(header, iq)
            # unused lanes of the last word carry noise
            spare = (16 - (len(iq) % 16)) % 16
            if spare:
                last = bytearray(words[-1])
                for lane in range(16 - spare, 16):
                    last[4 * lane:4 * lane + 4] = rng.getrandbits(32).to_bytes(4, "little")
                words[-1] = bytes(last)
            for first in range(0, len(words), FRAGMENT_BEATS):
                chunk = words[first:first + FRAGMENT_BEATS]
                end = first + FRAGMENT_BEATS >= len(words)
                user = (entry_id(entry) << 3) | (int(end) << 2) | (int(first == 0) << 1)
                queue.append([ingest_record(word, user, k == len(chunk) - 1) for k, word in enumerate(chunk)])
            frame = fhr_ref.build_frame(configs[port], header, iq, width, sequence[e])
            sequence[e] += 1
            frames.append(frame)
            print(f"  port {port} eAxC {e}: {prbs} PRBs, W={fhr_ref.width_of(width)}, "
                  f"{len(words)} words, {len(frame)} bytes")
        fragments.append(queue)
        for frame in frames:
            beats = fhr_ref.frame_beats(frame)
            for k, (data, keep) in enumerate(beats):
                egress.append(egress_record(port, data, keep, k == len(beats) - 1, False))

    # Interleave fragments across ports, keeping each port's own order
    while any(fragments):
        for queue in fragments:
            if queue:
                ingest += queue.pop(0)

    header_line = "// Generated by tests/cases/gen_vectors.py from the reference model; do not edit.\n"
    with open(INGEST_FILE, "w") as out:
        out.write(header_line)
        out.write(f"{(START_TIME << 32) | len(ingest):0136x}\n")
        out.write("\n".join(ingest) + "\n")
    with open(EGRESS_FILE, "w") as out:
        out.write(header_line)
        out.write(f"{len(egress):020x}\n")
        out.write("\n".join(egress) + "\n")
    print(f"wrote {len(ingest)} ingest beats and {len(egress)} egress beats")


if __name__ == "__main__":
    main()
