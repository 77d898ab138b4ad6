#!/usr/bin/env python3
# Back-end unit cases

import argparse
import pathlib
import random

BEAT = 32
THROUGH_SLOT = 400


def ones_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = 0
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return (~ones_sum(data)) & 0xFFFF


def stub_record(slot, seq, desc):
    # Same function as the stub alert engine in the testbench
    cipher = bytes([desc, slot & 0xFF, seq & 0xFF])
    tag = seq.to_bytes(8, "big") + (seq ^ 0xFFFFFFFFFFFFFFFF).to_bytes(8, "big")
    return bytes([0x17, 0x03, 0x03, 0x00, 0x13]) + cipher + tag


def make_segment(rng, ihl, data_offset, payload_len, fin):
    ip = bytearray(ihl * 4)
    ip[0] = 0x40 | ihl
    ip[1] = rng.randrange(256)
    # The total length and checksum fields are garbage on purpose
    ip[2:4] = rng.randrange(65536).to_bytes(2, "big")
    ip[4:6] = rng.randrange(65536).to_bytes(2, "big")
    ip[6:8] = rng.randrange(65536).to_bytes(2, "big")
    ip[8] = rng.randrange(1, 256)
    ip[9] = 6
    ip[10:12] = rng.randrange(65536).to_bytes(2, "big")
    for i in range(12, ihl * 4):
        ip[i] = rng.randrange(256)
    tcp = bytearray(data_offset * 4)
    for i in range(data_offset * 4):
        tcp[i] = rng.randrange(256)
    tcp[12] = (data_offset << 4) | rng.randrange(16)
    flags = rng.randrange(256)
    if fin:
        flags |= 0x01
    tcp[13] = flags
    payload = bytes(rng.randrange(256) for _ in range(payload_len))
    return bytes(ip), bytes(tcp), payload


def build(ip, tcp, payload, seq=None, flags_keep=0xFF, flags_set=0x00, clear_urgent=False):
    ip = bytearray(ip)
    tcp = bytearray(tcp)
    if seq is not None:
        tcp[4:8] = (seq & 0xFFFFFFFF).to_bytes(4, "big")
    tcp[13] = (tcp[13] & flags_keep) | flags_set
    if clear_urgent:
        tcp[18:20] = b"\x00\x00"
    total = len(ip) + len(tcp) + len(payload)
    ip[2:4] = total.to_bytes(2, "big")
    ip[10:12] = b"\x00\x00"
    ip[10:12] = checksum(bytes(ip)).to_bytes(2, "big")
    tcp[16:18] = b"\x00\x00"
    pseudo = ip[12:20] + bytes([0, 6]) + (len(tcp) + len(payload)).to_bytes(2, "big")
    tcp[16:18] = checksum(pseudo + bytes(tcp) + payload).to_bytes(2, "big")
    return bytes(ip) + bytes(tcp) + payload


def beats(packet):
    out = []
    for start in range(0, len(packet), BEAT):
        chunk = packet[start:start + BEAT]
        keep = (1 << len(chunk)) - 1
        data = int.from_bytes(chunk, "little")
        out.append(f"B {keep:08x} {data:064x}")
    return out


def packet_lines(injected, slot, packet):
    body = beats(packet)
    return [f"P {injected} {slot:03x} {len(body):02x}"] + body


class Cases:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.div = []
        self.thr = []
        self.replay = []
        self.through = []
        self.alerts = 0
        self.resets = 0
        self.packets = 0

    def mode(self, random_ready):
        self.div.append(f"M {1 if random_ready else 0}")

    def diverted(self, slot, ihl, data_offset, payload_len, kept, cut, alert, gap=0):
        rng = self.rng
        ip, tcp, payload = make_segment(rng, ihl, data_offset, payload_len, rng.random() < 0.5)
        segment = ip + tcp + payload
        tcp_seq = int.from_bytes(tcp[4:8], "big")
        rec_seq = rng.randrange(1 << 64)
        desc = rng.randrange(256)
        kept_sum = ones_sum(payload[:kept]) if cut else rng.randrange(65536)
        body = beats(segment)
        self.div.append(
            f"S {slot:03x} {rec_seq:016x} {desc:02x} {int(alert)} {tcp_seq:08x} "
            f"{len(ip) + len(tcp):02x} {int(cut)} {kept:03x} {kept_sum:04x} {len(body):02x} {gap:02x}"
        )
        self.div.extend(body)
        if not cut:
            self.replay.extend(packet_lines(0, slot, segment))
            self.packets += 1
            return
        self.replay.extend(packet_lines(0, slot, build(ip, tcp, payload[:kept], flags_keep=0xFE)))
        self.packets += 1
        next_seq = tcp_seq + kept
        if alert:
            record = stub_record(slot, rec_seq, desc)
            alert_packet = build(ip, tcp, record, seq=next_seq, flags_keep=0, flags_set=0x18, clear_urgent=True)
            self.replay.extend(packet_lines(1, slot, alert_packet))
            self.alerts += 1
            self.packets += 1
            next_seq += 24
        reset_packet = build(ip, tcp, b"", seq=next_seq, flags_keep=0, flags_set=0x14, clear_urgent=True)
        self.replay.extend(packet_lines(1, slot, reset_packet))
        self.resets += 1
        self.packets += 1

    def through_packet(self, length, gap):
        rng = self.rng
        slot = THROUGH_SLOT + rng.randrange(100)
        packet = bytes(rng.randrange(256) for _ in range(length))
        body = beats(packet)
        self.thr.append(f"T {slot:03x} {len(body):02x} {gap:02x}")
        self.thr.extend(body)
        self.through.extend(packet_lines(0, slot, packet))
        self.packets += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = Cases(args.seed)
    rng = cases.rng

    # Occupancy of one buffer, full rate and no through traffic
    cases.mode(False)
    cases.diverted(17, 5, 8, 1536 - 52, 1400, cut=True, alert=True)
    cases.diverted(18, 5, 5, 24, 24, cut=True, alert=True, gap=60)
    cases.diverted(19, 5, 5, 20, 7, cut=True, alert=True, gap=200)
    cases.diverted(20, 15, 15, 30, 30, cut=True, alert=True, gap=0)

    # Every option mix, cut and alert, under back-pressure
    cases.mode(True)
    slot = 21
    for ihl in (5, 15):
        for data_offset in (5, 8, 15):
            for payload_len, kept in ((300, 137), (64, 0), (1, 1)):
                cases.diverted(slot, ihl, data_offset, payload_len, kept, cut=True, alert=True,
                               gap=rng.randrange(4))
                slot += 1

    # Unchanged replay, reset only, and segments back to back
    for ihl in (5, 15):
        for data_offset in (5, 8, 15):
            cases.diverted(slot, ihl, data_offset, rng.randrange(1, 600), 0, cut=False,
                           alert=rng.random() < 0.5, gap=0)
            slot += 1
            cases.diverted(slot, ihl, data_offset, rng.randrange(1, 600), 0, cut=True,
                           alert=False, gap=0)
            slot += 1
    for _ in range(24):
        ihl = rng.choice((5, 6, 10, 15))
        data_offset = rng.choice((5, 8, 11, 15))
        room = 1536 - 4 * (ihl + data_offset)
        payload_len = rng.choice((0, 1, 2, 3, rng.randrange(room + 1), room))
        kept = rng.randrange(payload_len + 1)
        cut = rng.random() < 0.8
        cases.diverted(slot, ihl, data_offset, payload_len, kept, cut=cut,
                       alert=rng.random() < 0.7, gap=rng.choice((0, 0, 1, 5)))
        slot = (slot + 1) % THROUGH_SLOT

    for _ in range(60):
        cases.through_packet(rng.choice((40, 64, 65, 200, rng.randrange(33, 1537))), rng.randrange(6))

    (out / "div.txt").write_text("\n".join(cases.div + ["E"]) + "\n")
    (out / "thr.txt").write_text("\n".join(cases.thr + ["E"]) + "\n")
    (out / "expect_replay.txt").write_text("\n".join(cases.replay + ["E"]) + "\n")
    (out / "expect_through.txt").write_text("\n".join(cases.through + ["E"]) + "\n")
    (out / "counts.txt").write_text(f"{cases.alerts:x} {cases.resets:x} {cases.packets:x}\n")
    print(f"backend cases: {cases.div.count('M 0') + cases.div.count('M 1')} groups, "
          f"{len([d for d in cases.div if d.startswith('S')])} diverted segments, "
          f"{len([t for t in cases.thr if t.startswith('T')])} through packets, "
          f"{cases.alerts} alerts, {cases.resets} resets")


if __name__ == "__main__":
    main()
