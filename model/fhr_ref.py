#!/usr/bin/env python3
# Lucerne-FHR reference model

import argparse
import copy
import sys

import numpy as np

WORD_BYTES = 64
RE_PER_WORD = 16
RE_PER_PRB = 12
MAX_PRB = 273
FRAME_HEADER_BYTES = 36
EAXC_PER_PORT = 8

STATUS_OK = 0
STATUS_REFUSED = 2


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def time_before(a, b):
    return signed32(a - b) < 0


def prb_count(num_prbu):
    return MAX_PRB if num_prbu == 0 else num_prbu


def width_of(ud_iq_width):
    return 16 if ud_iq_width == 0 else ud_iq_width


def section_words(prbs):
    return 1 + (RE_PER_PRB * prbs + RE_PER_WORD - 1) // RE_PER_WORD


def frame_length(prbs, width):
    return FRAME_HEADER_BYTES + prbs * (1 + 3 * width)


def payload_size(prbs, width):
    return 14 + prbs * (1 + 3 * width)


# Header word

def make_header(symbol_time, pcid, oran_common, section_header, ecpri_common=0x10000000, seqid=0):
    word = bytearray(WORD_BYTES)
    word[0:4] = (symbol_time & 0xFFFFFFFF).to_bytes(4, "little")
    word[4:8] = ecpri_common.to_bytes(4, "big")
    word[8:10] = pcid.to_bytes(2, "big")
    word[10:12] = seqid.to_bytes(2, "big")
    word[12:16] = oran_common.to_bytes(4, "big")
    word[16:20] = section_header.to_bytes(4, "big")
    return bytes(word)


def section_header_field(section_id, start_prb, num_prbu, rb=0, sym_inc=0):
    return ((section_id & 0xFFF) << 20) | (rb << 19) | (sym_inc << 18) | ((start_prb & 0x3FF) << 8) | (num_prbu & 0xFF)


def parse_header(word):
    return {
        "time": int.from_bytes(word[0:4], "little"),
        "ecpri": bytes(word[4:12]),
        "pcid": bytes(word[8:10]),
        "oran_common": bytes(word[12:16]),
        "section_header": bytes(word[16:20]),
        "prbs": prb_count(word[19]),
    }


# Ring words

def pack_section(header, iq):
    """Return the section's ring words; iq holds 12P (I, Q) pairs."""
    iq = np.asarray(iq, dtype=np.int64).reshape(-1, 2)
    words = [bytes(header)]
    for first in range(0, len(iq), RE_PER_WORD):
        word = bytearray(WORD_BYTES)
        for lane, (i_value, q_value) in enumerate(iq[first:first + RE_PER_WORD]):
            word[4 * lane:4 * lane + 2] = (int(i_value) & 0xFFFF).to_bytes(2, "little")
            word[4 * lane + 2:4 * lane + 4] = (int(q_value) & 0xFFFF).to_bytes(2, "little")
        words.append(bytes(word))
    return words


def unpack_iq(words, prbs):
    """Return (I, Q) pairs for every complete RE carried by the I/Q words."""
    pairs = []
    for word in words:
        for lane in range(RE_PER_WORD):
            i_value = int.from_bytes(word[4 * lane:4 * lane + 2], "little", signed=True)
            q_value = int.from_bytes(word[4 * lane + 2:4 * lane + 4], "little", signed=True)
            pairs.append((i_value, q_value))
    return pairs[:RE_PER_PRB * prbs]


# Block floating point

def compress_prb(values, width):
    """Compress 24 values (I0, Q0 .. Q11); return the exponent and mantissas."""
    values = [int(v) for v in values]
    magnitudes = [v if v >= 0 else -v - 1 for v in values]
    largest = max(magnitudes)
    bits = largest.bit_length()
    exponent = max(0, bits + 1 - width)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    mantissas = []
    for v in values:
        scaled = (v + (1 << (exponent - 1))) >> exponent if exponent > 0 else v
        mantissas.append(min(high, max(low, scaled)))
    return exponent, mantissas


def pack_prb(exponent, mantissas, width):
    bits = 0
    for m in mantissas:
        bits = (bits << width) | (m & ((1 << width) - 1))
    return bytes([exponent & 0x0F]) + bits.to_bytes(3 * width, "big")


def compress_section(iq, width):
    iq = np.asarray(iq, dtype=np.int64).reshape(-1, RE_PER_PRB * 2)
    payload = bytearray()
    for prb in iq:
        exponent, mantissas = compress_prb(prb, width)
        payload += pack_prb(exponent, mantissas, width)
    return bytes(payload)


# Egress frame

class PortConfig:
    def __init__(self):
        self.eth_dst_hi = 0
        self.eth_dst_lo = 0
        self.eth_src_hi = 0
        self.eth_src_lo = 0
        self.vlan_tci = 0
        self.lead_time = 16
        self.mantissa_width = [9] * EAXC_PER_PORT
        self.window_open = [0x0200] * EAXC_PER_PORT
        self.window_close = [0x0040] * EAXC_PER_PORT

    def mac_bytes(self, high, low):
        return (high & 0xFFFF).to_bytes(2, "big") + (low & 0xFFFFFFFF).to_bytes(4, "big")

    def window(self, eaxc, symbol_time):
        opening = (symbol_time - self.window_open[eaxc]) & 0xFFFFFFFF
        closing = (symbol_time - self.window_close[eaxc]) & 0xFFFFFFFF
        return opening, closing


ETHERNET_FIELDS = {1: "eth_dst_hi", 2: "eth_dst_lo", 3: "eth_src_hi", 4: "eth_src_lo", 5: "vlan_tci"}


class Port:
    """Register state of one port as the frame headers see it, in stream order."""

    def __init__(self):
        self.config = PortConfig()
        self.enabled = [False] * EAXC_PER_PORT
        self.ring_words = [0] * EAXC_PER_PORT

    def ethernet_write(self, offset, value):
        """Return the status of a write to ETH_DST_HI .. VLAN_TCI.

        The write is refused while an eAxC of the port is enabled or a ring
        holds words. Frames whose words have left the rings may still be in
        flight, and they keep the header that their sections took.
        """
        if any(self.enabled) or any(self.ring_words):
            return STATUS_REFUSED
        self.config = copy.deepcopy(self.config)
        setattr(self.config, ETHERNET_FIELDS[offset], value & (0xFFFF if offset in (1, 3, 5) else 0xFFFFFFFF))
        return STATUS_OK

    def header_written(self):
        """Return the settings that a section takes when its header word is written."""
        return self.config


def build_frame(config, header_word, iq, ud_iq_width, seqid):
    header = parse_header(header_word)
    prbs = header["prbs"]
    width = width_of(ud_iq_width)
    frame = bytearray()
    frame += config.mac_bytes(config.eth_dst_hi, config.eth_dst_lo)
    frame += config.mac_bytes(config.eth_src_hi, config.eth_src_lo)
    frame += bytes([0x81, 0x00])
    frame += (config.vlan_tci & 0xFFFF).to_bytes(2, "big")
    frame += bytes([0xAE, 0xFE, 0x10, 0x00])
    frame += payload_size(prbs, width).to_bytes(2, "big")
    frame += header["pcid"]
    frame += bytes([seqid & 0xFF, 0x80])
    frame += header["oran_common"]
    frame += header["section_header"]
    frame += bytes([((ud_iq_width & 0xF) << 4) | 0x1, 0x00])
    frame += compress_section(iq, width)
    assert len(frame) == frame_length(prbs, width)
    return bytes(frame)


def frame_beats(frame):
    """Split a frame into (tdata bytes, tkeep) beats of eight bytes."""
    beats = []
    for first in range(0, len(frame), 8):
        chunk = frame[first:first + 8]
        keep = (1 << len(chunk)) - 1
        beats.append((chunk + bytes(8 - len(chunk)), keep))
    return beats


def aborted_prefix(config, header_word, iq_words, ud_iq_width, seqid):
    """Bytes an aborted section may carry: the header and every complete PRB."""
    prbs = parse_header(header_word)["prbs"]
    pairs = unpack_iq(iq_words, prbs)
    complete = len(pairs) // RE_PER_PRB
    full = build_frame(config, header_word, pairs[:complete * RE_PER_PRB] + [(0, 0)] * (RE_PER_PRB * (prbs - complete)),
                       ud_iq_width, seqid)
    return full[:frame_length(complete, width_of(ud_iq_width))]


# Release order

class Section:
    def __init__(self, eaxc, opening, closing, arrival, duration, name=""):
        self.eaxc = eaxc
        self.opening = opening
        self.closing = closing
        self.arrival = arrival
        self.duration = duration
        self.name = name


def release_order(sections, lead_time=16, start=0):
    """Return (sent, late) names for one port; times are in ticks."""
    queues = [[s for s in sections if s.eaxc == e] for e in range(EAXC_PER_PORT)]
    now = start
    sent = []
    late = []
    while any(queues):
        heads = [q[0] for q in queues if q]
        ready = [s for s in heads
                 if not time_before(now, s.arrival) and not time_before(now, (s.opening - lead_time) & 0xFFFFFFFF)]
        if not ready:
            waits = [max(0, signed32(s.arrival - now), signed32(s.opening - lead_time - now)) for s in heads]
            now = (now + min(waits)) & 0xFFFFFFFF
            continue
        chosen = ready[0]
        for s in ready[1:]:
            if time_before(s.opening, chosen.opening) or (s.opening == chosen.opening and s.eaxc < chosen.eaxc):
                chosen = s
        queues[chosen.eaxc].pop(0)
        if time_before(chosen.closing, now):
            late.append(chosen.name)
            continue
        if time_before(now, chosen.opening):
            now = chosen.opening
        sent.append(chosen.name)
        now = (now + chosen.duration) & 0xFFFFFFFF
    return sent, late


# RATE_SELECT through the resets

CORE_PERIOD_NS = 1.176
OVERLAP_CLEARS_NS = 3.53


def overlap_ns(first, second):
    """Return how long two reset intervals (start, end) in ns are low together."""
    return max(0.0, min(first[1], second[1]) - max(first[0], second[0]))


def landing(time, core_resets):
    """Return when a write offered at a time reaches the register.

    The ingest takes no transfer while the core reset is low, so a write
    offered then waits for the end of that reset.
    """
    for start, end in core_resets:
        if start <= time < end:
            return end
    return time


def rate_select_allowed(old, core_resets, port_resets, writes=()):
    """Return the set of values that RATE_SELECT may hold after the resets.

    Resets are intervals (start, end) in ns. Writes are (time, value) pairs,
    and each one replaces the set of values held when it lands. A core and a port reset low together for at least 3.53 ns clear
    the register, and a shorter overlap may clear it or not.
    """
    events = [(start, "reset", (core, port)) for core in core_resets for port in port_resets
              if overlap_ns(core, port) > 0.0 for start in [max(core[0], port[0])]]
    events += [(landing(time, core_resets), "write", value) for time, value in writes]
    held = {old}
    for _, kind, detail in sorted(events, key=lambda event: event[0]):
        if kind == "write":
            held = {detail}
        elif overlap_ns(*detail) >= OVERLAP_CLEARS_NS:
            held = {0}
        else:
            held = held | {0}
    return held


def rate_select_cycles(old, core_resets, port_resets, writes=(), phase=0.0, period=CORE_PERIOD_NS):
    """Return RATE_SELECT after the resets, clocked as the partition clocks it.

    The core reset reaches the register through a reset synchronizer, which
    asserts at once and releases on the second core_clk edge. The port reset
    passes a two-stage synchronizer. The register is cleared at an edge where
    both are seen, and a write lands at the first edge after its time unless
    the core reset is seen there, in which case it waits, as the ingest does.
    """
    def low(intervals, time):
        return any(start <= time < end for start, end in intervals)

    def low_between(intervals, after, until):
        return any(start < until and end > after for start, end in intervals)

    times = [end for _, end in list(core_resets) + list(port_resets)] + [time for time, _ in writes]
    last = max(times, default=0.0) + 4 * period
    value = old
    core_stages = [1, 1]
    port_stages = [1, 1]
    pending = sorted(writes)
    edge = phase
    while edge <= last:
        if low_between(core_resets, edge - period, edge):
            core_stages = [0, 0]
        core_seen = core_stages[1] == 0
        port_seen = port_stages[1] == 0
        if core_seen and port_seen:
            value = 0
        elif pending and pending[0][0] < edge and not core_seen:
            value = pending.pop(0)[1]
        core_stages = [0, 0] if low(core_resets, edge) else [1, core_stages[0]]
        port_stages = [0 if low(port_resets, edge) else 1, port_stages[0]]
        edge += period
    return value


# Self-test

def check(label, got, expected):
    status = "ok" if got == expected else "FAIL"
    print(f"  {status:4s} {label}")
    if got != expected:
        print(f"       expected {expected!r}")
        print(f"       got      {got!r}")
    return got == expected


def self_test():
    results = []

    print("block floating point")
    zeros = [0] * 24
    results.append(check("all-zero PRB, W=9", pack_prb(*compress_prb(zeros, 9), 9), bytes(28)))

    most_negative = [-32768] + [0] * 23
    results.append(check("-32768 at I0, W=9: exponent 7, mantissa -256",
                         compress_prb(most_negative, 9), (7, [-256] + [0] * 23)))
    results.append(check("-32768 at I0, W=9: bytes",
                         pack_prb(*compress_prb(most_negative, 9), 9), bytes([0x07, 0x80]) + bytes(26)))

    saturating = [32767] + [0] * 23
    results.append(check("32767 rounds to 256 and saturates to 255, W=9",
                         compress_prb(saturating, 9), (7, [255] + [0] * 23)))

    narrow = [7, -8, 8] + [0] * 21
    results.append(check("W=4: m=8, exponent 1, 7 and 8 round to 4, -8 to -4",
                         compress_prb(narrow, 4), (1, [4, -4, 4] + [0] * 21)))
    results.append(check("W=4: bytes", pack_prb(*compress_prb(narrow, 4), 4), bytes([0x01, 0x4C, 0x40]) + bytes(10)))

    results.append(check("W=1: 1 saturates to 0, -1 rounds to 0",
                         compress_prb([1, -1] + [0] * 22, 1), (1, [0] * 24)))
    results.append(check("W=1: -2 gives -1", pack_prb(*compress_prb([-2] + [0] * 23, 1), 1), bytes([0x01, 0x80, 0x00, 0x00])))
    results.append(check("W=1: full scale, exponent 15",
                         compress_prb([32767, -32768] + [0] * 22, 1), (15, [0, -1] + [0] * 22)))

    ramp = [(-1) ** k * (1000 * k) for k in range(24)]
    results.append(check("W=16: values pass unchanged", compress_prb(ramp, 16), (0, ramp)))
    results.append(check("W=16: 49 bytes, big-endian", pack_prb(*compress_prb([0x1234, -2] + [0] * 22, 16), 16)[:5],
                         bytes([0x00, 0x12, 0x34, 0xFF, 0xFE])))

    small = [3, -4] + [0] * 22
    results.append(check("W=9: small values keep exponent 0", compress_prb(small, 9), (0, small)))
    results.append(check("W=9: 255 is the largest value at exponent 0",
                         compress_prb([255] + [0] * 23, 9)[0], 0))
    results.append(check("W=9: 256 needs exponent 1", compress_prb([256] + [0] * 23, 9), (1, [128] + [0] * 23)))
    results.append(check("W=9: -3 at exponent 1 rounds to -1",
                         compress_prb([256, -3] + [0] * 22, 9), (1, [128, -1] + [0] * 22)))

    print("frame")
    config = PortConfig()
    config.eth_dst_hi = 0x0211
    config.eth_dst_lo = 0x22334455
    config.eth_src_hi = 0x0266
    config.eth_src_lo = 0x778899AA
    config.vlan_tci = 0xE00A
    header = make_header(0x01020304, 0xBEEF, 0x10203040, section_header_field(0x123, 0, 1))
    iq = [(0, 0)] * 12
    frame = build_frame(config, header, iq, 9, 5)
    expected = bytes([0x02, 0x11, 0x22, 0x33, 0x44, 0x55, 0x02, 0x66, 0x77, 0x88, 0x99, 0xAA,
                      0x81, 0x00, 0xE0, 0x0A, 0xAE, 0xFE, 0x10, 0x00, 0x00, 0x2A, 0xBE, 0xEF,
                      0x05, 0x80, 0x10, 0x20, 0x30, 0x40, 0x12, 0x30, 0x00, 0x01, 0x91, 0x00]) + bytes(28)
    results.append(check("one zero PRB, W=9: 64 bytes, payload size 42", frame, expected))
    results.append(check("273 PRBs (numPrbu 0), W=9: 7680 bytes", frame_length(prb_count(0), 9), 7680))
    results.append(check("24 PRBs: 19 ring words", section_words(24), 19))
    results.append(check("273 PRBs: 206 ring words", section_words(273), 206))
    results.append(check("W=16 writes udIqWidth 0", build_frame(config, header, iq, 0, 0)[34], 0x01))
    last_beat = frame_beats(build_frame(config, header, iq, 4, 0))[-1]
    results.append(check("W=4, one PRB: 49 bytes, last beat keeps one byte", last_beat[1], 0x01))

    print("ring words")
    pairs = [(k, -k) for k in range(24)]
    words = pack_section(header, pairs)
    results.append(check("two PRBs of one RE lane each way", unpack_iq(words[1:], 2), pairs))
    results.append(check("RE 17 lies in word 2, lane 1", words[2][4:8], bytes([17, 0, 0xEF, 0xFF])))

    print("aborted frame")
    prefix = aborted_prefix(config, make_header(0, 1, 0, section_header_field(1, 0, 4)),
                            words[1:2], 9, 0)
    results.append(check("one I/Q word holds one complete PRB", len(prefix), 36 + 28))

    print("Ethernet write")
    port = Port()
    port.config = config
    port.enabled[2] = True
    port.ring_words[2] = 19
    before = port.header_written()
    results.append(check("refused while an eAxC is enabled", port.ethernet_write(3, 0x0299), STATUS_REFUSED))
    port.enabled[2] = False
    results.append(check("refused while a ring holds words", port.ethernet_write(3, 0x0299), STATUS_REFUSED))
    port.ring_words[2] = 0
    results.append(check("accepted with the rings empty", port.ethernet_write(3, 0x0299), STATUS_OK))
    after = port.header_written()
    old_frame = build_frame(before, header, iq, 9, 0)
    new_frame = build_frame(after, header, iq, 9, 1)
    results.append(check("a frame in flight keeps the old source MAC", old_frame[6:8], bytes([0x02, 0x66])))
    results.append(check("the next section takes the new source MAC", new_frame[6:8], bytes([0x02, 0x99])))
    results.append(check("the rest of the header is unchanged", new_frame[8:24], old_frame[8:24]))

    print("release order")
    order = release_order([
        Section(0, 100, 400, 0, 300, "A"),
        Section(2, 500, 900, 50, 50, "X"),
        Section(3, 300, 900, 60, 50, "Y"),
        Section(1, 80, 90, 200, 50, "late"),
    ], lead_time=16)
    results.append(check("lower window first, late section dropped", order, (["A", "Y", "X"], ["late"])))
    order = release_order([Section(5, 10, 90, 0, 5, "B"), Section(4, 10, 90, 0, 5, "C")])
    results.append(check("tie goes to the lower eAxC", order[0], ["C", "B"]))
    order = release_order([Section(1, 0x10, 0x20, 0xFFFFFF00, 5, "after"), Section(0, 0xFFFFFFF0, 0x20, 0xFFFFFF00, 5, "wrap")],
                          start=0xFFFFFF00)
    results.append(check("windows compare modulo 2^32", order[0], ["wrap", "after"]))

    print("RATE_SELECT and the resets")
    phases = [CORE_PERIOD_NS * k / 16 for k in range(16)]

    def outcomes(old, core, port, writes=()):
        return {rate_select_cycles(old, core, port, writes, phase) for phase in phases}

    cases = [
        ("port reset alone keeps 10G", 1, [], [(100.0, 150.0)], (), {1}),
        ("core reset alone keeps 10G", 1, [(100.0, 150.0)], [], (), {1}),
        ("both together for 50 ns clear it", 1, [(100.0, 160.0)], [(105.0, 155.0)], (), {0}),
        ("staggered, core first, 0.6 ns apart", 1, [(100.0, 150.0)], [(150.6, 200.6)], (), {1}),
        ("staggered, ports first, 4 ns apart", 1, [(154.0, 204.0)], [(100.0, 150.0)], (), {1}),
        ("overlap of exactly 3.53 ns clears it", 1, [(146.47, 196.47)], [(100.0, 150.0)], (), {0}),
        ("write of 1 during a port reset alone is kept", 0, [], [(100.0, 600.0)], ((300.0, 1),), {1}),
        ("write of 0 during a port reset alone is kept", 1, [], [(100.0, 600.0)], ((300.0, 0),), {0}),
        ("write after both resets, core released first", 0, [(100.0, 150.0)], [(100.0, 153.0)], ((153.1, 1),),
         {1}),
        ("write after both resets, port released first", 0, [(100.0, 153.0)], [(100.0, 150.0)], ((153.1, 1),),
         {1}),
    ]
    for label, old_value, core, port, writes, expected in cases:
        results.append(check(label + ", every phase", outcomes(old_value, core, port, writes), expected))
        results.append(check(label + ", within the rule", outcomes(old_value, core, port, writes) <=
                             rate_select_allowed(old_value, core, port, writes), True))
    results.append(check("a write offered during a core reset lands after it",
                         outcomes(0, [(100.0, 150.0)], [], ((120.0, 1),)), {1}))

    short = [outcomes(1, core, port) for overlap in (0.4, 1.3, 2.5, 3.4)
             for core, port in (([(150.0 - overlap, 200.0 - overlap)], [(100.0, 150.0)]),
                                ([(100.0, 150.0)], [(150.0 - overlap, 200.0 - overlap)]))]
    results.append(check("overlaps under 3.53 ns keep 1 or clear it", all(held <= {0, 1} for held in short), True))
    results.append(check("a 0.4 ns overlap, core first, clears it at some phases and not at others", short[1],
                         {0, 1}))
    results.append(check("the rule allows both after a 2.5 ns overlap",
                         rate_select_allowed(1, [(147.5, 197.5)], [(100.0, 150.0)]), {0, 1}))
    results.append(check("the rule keeps a staggered pair",
                         rate_select_allowed(1, [(150.6, 200.6)], [(100.0, 150.0)]), {1}))

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Lucerne-FHR reference model")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
