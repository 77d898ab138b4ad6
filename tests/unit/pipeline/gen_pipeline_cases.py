#!/usr/bin/env python3
# Pipeline unit cases and expected outcomes

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import tai_model  # noqa: E402


class Builder:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.model = tai_model.Model()
        self.stimulus = []
        self.thr = []
        self.div = []
        self.streams = {}

    # Session byte streams of TLS records
    def open_stream(self, slot, tcp_seq, rec_seq, lengths):
        data = bytearray()
        for length in lengths:
            data += bytes([0x17, 0x03, 0x03]) + length.to_bytes(2, "big")
            data += bytes(self.random.getrandbits(8) for _ in range(length))
        self.streams[slot] = {"data": bytes(data), "base": tcp_seq}
        self.install(slot, tcp_seq, rec_seq)

    def stream_bytes(self, slot, start, length):
        stream = self.streams[slot]
        offset = start - stream["base"]
        return stream["data"][offset:offset + length]

    def packet(self, slot, seq, payload, ip_options=0, tcp_options=0):
        return tai_model.build_packet(0x0A000001 + slot, 0x0A000002, 443, 40000 + slot, seq, 7, 0x18, payload,
                                      ip_options=bytes(ip_options), tcp_options=bytes(tcp_options))

    # Events
    def install(self, slot, tcp_seq, rec_seq, concurrent=False):
        self.stimulus.append(f"I {slot} {tcp_seq & 0xFFFFFFFF:08x} {rec_seq:016x} {int(concurrent)}")
        if not concurrent:
            self.model.install(slot, b"", False, b"", b"", tcp_seq, rec_seq)
        else:
            self.deferred = (slot, tcp_seq, rec_seq)

    def verdict(self, slot, description):
        # Let earlier segments pass the cut stage, whose outcome would otherwise be free
        self.stimulus.append("W 12")
        self.stimulus.append(f"V {slot} {description:02x}")
        self.model.verdict(slot, description)

    def ordered(self, slot, tcp_seq, rec_seq, description, key_cycles):
        # Install first, then the verdict, then the next segment of the slot
        self.stimulus.append(f"O {slot} {tcp_seq:08x} {rec_seq:016x} {description:02x} {key_cycles}")
        self.model.install(slot, b"", False, b"", b"", tcp_seq, rec_seq)
        self.model.verdict(slot, description)

    def wait(self, cycles):
        self.stimulus.append(f"W {cycles}")

    def setting(self, name, value):
        self.stimulus.append(f"{name} {value}")

    def segment(self, slot, packet):
        beats = beats_of(packet)
        self.stimulus.append(f"S {slot} {len(beats)}")
        self.stimulus.extend(beats)
        outcome = expect(self.model, slot, packet)
        if outcome[0] == "pass":
            self.thr.append(f"T {slot} {len(beats)}")
            self.thr.extend(beats)
        elif outcome[0] == "divert":
            fields = outcome[1]
            self.div.append(f"D {slot} {len(beats)} " + " ".join(fields))
            self.div.extend(beats)
        if getattr(self, "deferred", None):
            self.model.install(self.deferred[0], b"", False, b"", b"", self.deferred[1], self.deferred[2])
            self.deferred = None

    def stream_segment(self, slot, start, length, ip_options=0, tcp_options=0):
        payload = self.stream_bytes(slot, start, length)
        self.segment(slot, self.packet(slot, start, payload, ip_options, tcp_options))

    def write(self, folder):
        with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
            handle.write("\n".join(self.stimulus + ["E"]) + "\n")
        with open(os.path.join(folder, "expected.txt"), "w") as handle:
            counters = self.model.counters
            handle.write(f"C {counters['SEG_IN']} {counters['SEG_DROPPED']} {counters['SEG_CUT']} "
                         f"{counters['OUT_OF_SYNC']}\n")
            handle.write(f"N {sum(1 for line in self.thr if line.startswith('T'))} "
                         f"{sum(1 for line in self.div if line.startswith('D'))}\n")
            for line in self.thr + self.div:
                handle.write(line + "\n")
            for slot in sorted(set(self.streams) | self.touched):
                handle.write(f"Q {slot} {self.model.slot_status(slot):04x}\n")


def beats_of(packet):
    lines = []
    for start in range(0, len(packet), 32):
        chunk = packet[start:start + 32]
        keep = (1 << len(chunk)) - 1
        data = int.from_bytes(chunk, "little")
        last = int(start + 32 >= len(packet))
        lines.append(f"{data:064x} {keep:08x} {last}")
    return lines


def expect(model, slot, packet):
    """Outcome of one segment at the pipeline's two outputs."""
    state = model.slots[slot]
    model.counters["SEG_IN"] += 1
    if state.closed:
        model.counters["SEG_DROPPED"] += 1
        return ("drop",)
    parsed = tai_model.parse_segment(packet)
    if parsed is None:
        return ("pass",)
    header_length, seq = parsed
    payload = packet[header_length:]
    tracked = state.valid and state.in_sync
    start = None
    if tracked:
        start = model.track(state, seq, payload)
        if start == -1:
            tracked = False
            start = None
    if not state.pending:
        if start is not None:
            model.walk(state, payload, start, False)
        return ("pass",)
    if tracked:
        cut = None if start is None else model.walk(state, payload, start, True)
    else:
        cut = 0
    if cut is None:
        return ("divert", ["0"] * 8 + ["0"])
    state.pending = False
    state.closed = True
    model.counters["SEG_CUT"] += 1
    kept_sum = tai_model.ones_complement_sum(payload[:cut])
    fields = [f"{state.record_seq if tracked else 0:016x}", f"{state.description:02x}", str(int(tracked)),
              f"{seq:08x}", str(header_length), "1", str(cut), f"{kept_sum:04x}", "1"]
    return ("divert", fields)


def build(seed):
    builder = Builder(seed)
    builder.touched = set()
    rand = builder.random

    # In-order records across segments, split headers, two headers in a beat
    lengths = [100, 3, 0, 1, 2, 300, 40, 0, 0, 5, 1200, 17, 64]
    builder.open_stream(5, 1000, 0, lengths)
    total = len(builder.streams[5]["data"])
    position = 1000
    cuts = [37, 1, 2, 3, 4, 60, 200, 64, 11, 500, 700, 90]
    for size in cuts:
        size = min(size, 1000 + total - position)
        if size <= 0:
            break
        builder.stream_segment(5, position, size)
        position += size

    # Options in both headers
    builder.open_stream(6, 0xFFFFFF00, 1 << 40, [20, 500, 3, 3, 3])
    total = len(builder.streams[6]["data"])
    start = 0xFFFFFF00
    for size, ip_options, tcp_options in [(30, 4, 12), (200, 40, 0), (100, 0, 40), (0, 8, 8), (total - 330, 40, 40)]:
        builder.stream_segment(6, start & 0xFFFFFFFF, size, ip_options, tcp_options) if size else \
            builder.segment(6, builder.packet(6, start & 0xFFFFFFFF, b"", 8, 8))
        start += size

    # Retransmission and overlap
    builder.open_stream(7, 5000, 77, [900, 40, 40])
    builder.stream_segment(7, 5000, 500)
    builder.stream_segment(7, 5000, 300)
    builder.stream_segment(7, 5400, 300)
    builder.stream_segment(7, 5700, 300)

    # Gap inside a record, then the missing bytes
    builder.open_stream(8, 100, 9, [3000, 10, 10])
    builder.stream_segment(8, 100, 1000)
    builder.stream_segment(8, 2100, 800)
    builder.stream_segment(8, 1100, 1000)
    builder.stream_segment(8, 2900, 118)

    # Gap that loses sync
    builder.open_stream(9, 0, 0, [200, 200, 200])
    builder.stream_segment(9, 0, 100)
    builder.stream_segment(9, 180, 100)
    builder.stream_segment(9, 280, 100)

    # Zero-payload and malformed segments
    builder.segment(5, builder.packet(5, 1, b""))
    builder.segment(5, bytes(20))
    builder.segment(5, builder.packet(5, 1, b"abc")[:50])

    # Back-to-back two-beat segments of one slot, records ending in each
    builder.open_stream(10, 0, 0, [19] * 40)
    for index in range(16):
        builder.stream_segment(10, 24 * index, 24)

    # Write-back collisions on one macro half: slots 3, 300, 7 and 5, 9, 5
    builder.open_stream(3, 0, 0, [60] * 20)
    builder.open_stream(300, 0, 0, [60] * 20)
    builder.open_stream(11, 0, 0, [60] * 20)
    builder.open_stream(12, 0, 0, [60] * 20)
    for index in range(6):
        builder.stream_segment(3, 24 * index, 24)
        builder.stream_segment(300, 40 * index, 40)
        builder.stream_segment(11, 24 * index, 24)
    for index in range(6):
        builder.stream_segment(12, 24 * index, 24)
        builder.stream_segment(3, 144 + 24 * index, 24)
        builder.stream_segment(12, 144 + 24 * index, 20)
        builder.stream_segment(12, 164 + 24 * index, 4)

    # Installs mixed with traffic
    for slot in (20, 21, 22):
        builder.open_stream(slot, 10, 100 + slot, [30, 30, 30, 30])
        builder.stream_segment(slot, 10, 24)
    builder.stream_segment(20, 34, 24)
    builder.install(21, 1000, 5)
    builder.streams[21] = {"data": builder.streams[20]["data"], "base": 1000}
    builder.stream_segment(21, 1000, 40)

    # Verdict, then the cut in the last beat and a same-slot segment right behind
    builder.open_stream(30, 0, 3, [50, 100, 100])
    builder.stream_segment(30, 0, 20)
    builder.verdict(30, 0x28)
    builder.stream_segment(30, 20, 40)
    builder.stream_segment(30, 60, 40)
    builder.stream_segment(30, 100, 40)

    # Verdict on a slot whose record does not end in the next segment
    builder.open_stream(31, 0, (1 << 64) - 2, [500, 10])
    builder.stream_segment(31, 0, 200)
    builder.verdict(31, 0x2A)
    builder.stream_segment(31, 200, 201)
    builder.stream_segment(31, 401, 110)
    builder.stream_segment(31, 511, 5)

    # Verdict on a slot without a context, and on an out-of-sync slot
    builder.verdict(40, 0x30)
    builder.touched.add(40)
    builder.segment(40, builder.packet(40, 99, b"hello"))
    builder.verdict(9, 0x31)
    builder.stream_segment(9, 380, 20)
    builder.stream_segment(9, 400, 20)

    # Verdict then a gap segment that loses sync
    builder.open_stream(32, 0, 0, [100, 100])
    builder.stream_segment(32, 0, 50)
    builder.verdict(32, 0x33)
    builder.stream_segment(32, 90, 50)

    # Install during a long segment of the same slot, then a verdict
    builder.open_stream(33, 0, 1000, [4000])
    builder.stream_segment(33, 0, 1400)
    builder.install(33, 70000, 0, concurrent=True)
    builder.stream_segment(33, 1400, 1456)
    builder.open_stream(33, 70000, 0, [30, 40])
    builder.model.counters["INSTALLS"] -= 1
    builder.stimulus.pop()
    builder.model.install(33, b"", False, b"", b"", 70000, 0)
    builder.stream_segment(33, 70000, 20)
    builder.verdict(33, 0x14)
    builder.stream_segment(33, 70020, 40)

    # Install waiting on key reads, a verdict behind it and a segment right behind both
    for index, key_cycles in enumerate((0, 1, 3)):
        slot = 70 + index
        builder.open_stream(slot, 500, 20, [30, 30, 30])
        builder.stream_segment(slot, 500, 40)
        builder.wait(12)
        old = builder.streams[slot]["data"]
        builder.streams[slot] = {"data": bytes([0x17, 0x03, 0x03, 0, 20]) + old[5:25] + old[:40], "base": 9000}
        builder.ordered(slot, 9000, 7 + index, 0x50 + index, key_cycles)
        builder.stream_segment(slot, 9000, 40)
        builder.wait(12)

    # The same with the egress held, so the install waits at the cut stage behind a
    # three-beat segment and the segment behind it closes up in the skid entry
    builder.open_stream(73, 500, 20, [30, 30, 30])
    builder.open_stream(74, 0, 0, [80, 80])
    builder.wait(12)
    builder.streams[73] = {"data": builder.streams[70]["data"], "base": 9000}
    builder.setting("H", 20)
    builder.stream_segment(74, 0, 50)
    builder.ordered(73, 9000, 11, 0x5A, 0)
    builder.stream_segment(73, 9000, 40)
    builder.wait(20)

    # Again on a slot never installed, with a segment of another slot in between, so
    # the slot's state read comes after its install is written back but before the
    # install leaves the cut stage
    builder.streams[75] = {"data": builder.streams[70]["data"], "base": 9000}
    builder.touched.add(75)
    builder.setting("H", 24)
    builder.stream_segment(74, 50, 50)
    builder.ordered(75, 9000, 13, 0x5B, 0)
    builder.stream_segment(74, 100, 30)
    builder.stream_segment(75, 9000, 40)
    builder.wait(24)

    # Sequence number in the second beat, which arrives late
    builder.setting("P", 6)
    builder.open_stream(34, 0, 0, [7, 60, 3, 200])
    builder.stream_segment(34, 0, 40, 8, 0)
    builder.stream_segment(34, 40, 20, 8, 4)
    builder.verdict(34, 0x22)
    builder.stream_segment(34, 60, 40, 12, 0)
    builder.setting("P", 0)

    # Mixed traffic with back-pressure and gaps in the input
    builder.setting("R", 30)
    builder.setting("G", 20)
    slots = [50 + index for index in range(8)] + [306, 307]
    for slot in slots:
        builder.open_stream(slot, rand.getrandbits(32), rand.getrandbits(64),
                            [rand.choice([0, 1, 2, 5, 40, 200, 1000]) for _ in range(30)])
        builder.streams[slot]["next"] = builder.streams[slot]["base"]
    for step in range(160):
        slot = rand.choice(slots)
        stream = builder.streams[slot]
        left = stream["base"] + len(stream["data"]) - stream["next"]
        if left <= 0:
            continue
        size = min(left, rand.choice([1, 4, 24, 60, 200, 1000, 1400]))
        if step in (60, 90, 120, 140):
            builder.verdict(slots[step % 7], step)
        builder.stream_segment(slot, stream["next"] & 0xFFFFFFFF, size,
                               4 * rand.choice([0, 0, 1, 10]), 4 * rand.choice([0, 0, 3, 10]))
        stream["next"] += size
    builder.setting("R", 0)
    builder.setting("G", 0)

    # Full rate, one beat per cycle
    for slot in range(60, 66):
        builder.open_stream(slot, 0, 0, [40] * 40)
    builder.setting("F", 1)
    for index in range(24):
        slot = 60 + (index % 6)
        builder.stream_segment(slot, 24 * (index // 6), 24)
    builder.setting("F", 0)

    builder.touched.update(slots)
    return builder


def main():
    parser = argparse.ArgumentParser(description="pipeline unit cases")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    builder = build(arguments.seed)
    builder.write(arguments.folder)
    print(f"cases: {sum(1 for line in builder.stimulus if line.startswith('S'))} segments, "
          f"{len([l for l in builder.thr if l.startswith('T')])} through, "
          f"{len([l for l in builder.div if l.startswith('D')])} diverted")


if __name__ == "__main__":
    main()
