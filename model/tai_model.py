#!/usr/bin/env python3
# Grossular-TAI reference model

import argparse
import sys

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

SLOTS = 512
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

ALERT_HEADER = bytes([0x17, 0x03, 0x03, 0x00, 0x13])
ALERT_LEVEL_FATAL = 0x02
CONTENT_TYPE_ALERT = 0x15

FLAGS_ALERT = 0x18
FLAGS_RESET = 0x14
FLAG_FIN = 0x01

COUNTER_ADDRESSES = {
    "SEG_IN": 0x10,
    "SEG_OUT": 0x11,
    "SEG_DROPPED": 0x12,
    "SEG_CUT": 0x13,
    "ALERTS": 0x14,
    "RESETS": 0x15,
    "VERDICTS": 0x16,
    "INSTALLS": 0x17,
    "OUT_OF_SYNC": 0x18,
}

REGISTER_ID = 0x7A110001
IDCODE = 0x17A11001


# AES block and GCM with a given hash subkey

def aes_block(key, block):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


def gf128_multiply(x, y):
    reduction = 0xE1 << 120
    product = 0
    value = y
    for bit in range(127, -1, -1):
        if (x >> bit) & 1:
            product ^= value
        if value & 1:
            value = (value >> 1) ^ reduction
        else:
            value >>= 1
    return product


def ghash(hkey, aad, ciphertext):
    h = int.from_bytes(hkey, "big")
    accumulator = 0

    # Hash AAD, ciphertext and the length block
    def absorb(data):
        nonlocal accumulator
        for start in range(0, len(data), 16):
            block = data[start:start + 16].ljust(16, b"\x00")
            accumulator = gf128_multiply(accumulator ^ int.from_bytes(block, "big"), h)

    absorb(aad)
    absorb(ciphertext)
    lengths = (len(aad) * 8).to_bytes(8, "big") + (len(ciphertext) * 8).to_bytes(8, "big")
    absorb(lengths)
    return accumulator.to_bytes(16, "big")


def gcm_encrypt(key, iv, plaintext, aad, hkey=None):
    if hkey is None:
        hkey = aes_block(key, bytes(16))

    # Build J0 for a 96-bit IV
    if len(iv) == 12:
        j0 = iv + b"\x00\x00\x00\x01"
    else:
        j0 = ghash(hkey, b"", iv)
    counter = int.from_bytes(j0, "big")

    # Encrypt with the counter blocks after J0
    ciphertext = bytearray()
    for start in range(0, len(plaintext), 16):
        counter = (counter & ~MASK32) | ((counter + 1) & MASK32)
        stream = aes_block(key, counter.to_bytes(16, "big"))
        chunk = plaintext[start:start + 16]
        ciphertext += bytes(a ^ b for a, b in zip(chunk, stream))

    # Mask the hash with E(J0)
    tag_mask = aes_block(key, j0)
    digest = ghash(hkey, aad, bytes(ciphertext))
    tag = bytes(a ^ b for a, b in zip(digest, tag_mask))
    return bytes(ciphertext), tag


def alert_record(key, iv, hkey, record_seq, description):
    nonce = bytes(a ^ b for a, b in zip(iv, bytes(4) + (record_seq & MASK64).to_bytes(8, "big")))
    plaintext = bytes([ALERT_LEVEL_FATAL, description & 0xFF, CONTENT_TYPE_ALERT])
    ciphertext, tag = gcm_encrypt(key, nonce, plaintext, ALERT_HEADER, hkey)
    return ALERT_HEADER + ciphertext + tag


# Published test cases, from "The Galois/Counter Mode of Operation (GCM)",
# Appendix B (AES test vectors). Test cases 1 to 4 use AES-128, 13 to 16 AES-256.

GCM_PLAINTEXT_3 = (
    "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
    "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
GCM_PLAINTEXT_4 = GCM_PLAINTEXT_3[:120]
GCM_AAD_4 = "feedfacedeadbeeffeedfacedeadbeefabaddad2"
GCM_KEY_3 = "feffe9928665731c6d6a8f9467308308"
GCM_IV_3 = "cafebabefacedbaddecaf888"

GCM_TEST_CASES = [
    ("test case 1", "00" * 16, "00" * 12, "", "", "", "58e2fccefa7e3061367f1d57a4e7455a"),
    ("test case 2", "00" * 16, "00" * 12, "00" * 16, "",
     "0388dace60b6a392f328c2b971b2fe78", "ab6e47d42cec13bdf53a67b21257bddf"),
    ("test case 3", GCM_KEY_3, GCM_IV_3, GCM_PLAINTEXT_3, "",
     "42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e"
     "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985",
     "4d5c2af327cd64a62cf35abd2ba6fab4"),
    ("test case 4", GCM_KEY_3, GCM_IV_3, GCM_PLAINTEXT_4, GCM_AAD_4,
     "42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e"
     "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091",
     "5bc94fbc3221a5db94fae95ae7121a47"),
    ("test case 13", "00" * 32, "00" * 12, "", "", "", "530f8afbc74536b9a963b4f1c4cb738b"),
    ("test case 14", "00" * 32, "00" * 12, "00" * 16, "",
     "cea7403d4d606b6e074ec5d3baf39d18", "d0d1c8a799996bf0265b98b5d48ab919"),
    ("test case 15", GCM_KEY_3 * 2, GCM_IV_3, GCM_PLAINTEXT_3, "",
     "522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
     "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad",
     "b094dac5d93471bdec1a502270e3cc6c"),
    ("test case 16", GCM_KEY_3 * 2, GCM_IV_3, GCM_PLAINTEXT_4, GCM_AAD_4,
     "522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
     "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662",
     "76fc6ece0f4e1768cddf8853bb2d551b"),
]


def self_test():
    failures = 0

    # Check the published test cases
    for name, key, iv, plaintext, aad, expect_ciphertext, expect_tag in GCM_TEST_CASES:
        key_bytes = bytes.fromhex(key)
        iv_bytes = bytes.fromhex(iv)
        plaintext_bytes = bytes.fromhex(plaintext)
        aad_bytes = bytes.fromhex(aad)
        ciphertext, tag = gcm_encrypt(key_bytes, iv_bytes, plaintext_bytes, aad_bytes)
        reference = AESGCM(key_bytes).encrypt(iv_bytes, plaintext_bytes, aad_bytes)
        own_ok = ciphertext.hex() == expect_ciphertext and tag.hex() == expect_tag
        library_ok = reference == bytes.fromhex(expect_ciphertext + expect_tag)
        print(f"gcm {name}: model {'ok' if own_ok else 'MISMATCH'}, "
              f"cryptography {'ok' if library_ok else 'MISMATCH'}")
        if not (own_ok and library_ok):
            failures += 1

    # Compare alert records with the library
    import random
    generator = random.Random(2)
    for index in range(64):
        key = bytes(generator.getrandbits(8) for _ in range(32 if index % 2 else 16))
        iv = bytes(generator.getrandbits(8) for _ in range(12))
        record_seq = generator.getrandbits(64) if index % 3 else index
        description = generator.getrandbits(8)
        hkey = aes_block(key, bytes(16))
        record = alert_record(key, iv, hkey, record_seq, description)
        nonce = bytes(a ^ b for a, b in zip(iv, bytes(4) + record_seq.to_bytes(8, "big")))
        plaintext = bytes([ALERT_LEVEL_FATAL, description, CONTENT_TYPE_ALERT])
        reference = ALERT_HEADER + AESGCM(key).encrypt(nonce, plaintext, ALERT_HEADER)
        if record != reference:
            print(f"alert record {index}: MISMATCH {record.hex()} != {reference.hex()}")
            failures += 1
    print("alert records: 64 compared with cryptography")

    # Check the packet checksums on a built segment
    packet = build_packet(0x0A000001, 0x0A000002, 443, 51000, 1000, 2000, 0x18,
                          bytes(range(37)), ip_options=bytes(4), tcp_options=bytes(12))
    if ipv4_checksum(packet[:24]) != 0 or tcp_checksum_check(packet) != 0:
        print("packet checksums: MISMATCH")
        failures += 1
    else:
        print("packet checksums: ok")

    failures += self_test_session()

    if failures:
        print(f"SELF-TEST FAIL ({failures})")
        return 1
    print("SELF-TEST PASS")
    return 0


def self_test_session():
    """Cut a session after a split header; check the packets it sends."""
    failures = 0
    key = bytes(range(32))
    iv = bytes(range(100, 112))
    hkey = aes_block(key, bytes(16))
    stream = bytes([0x17, 3, 3, 0, 10]) + bytes(10) + bytes([0x17, 3, 3, 0, 40]) + bytes(40)
    model = Model()
    model.install(7, key, True, iv, hkey, 5000, 41)

    # Split the second header across two segments, then cut at the third
    first = build_packet(1, 2, 443, 999, 5000, 1, 0x18, stream[:17], tcp_options=bytes(12))
    second = build_packet(1, 2, 443, 999, 5017, 1, 0x19, stream[17:70] + bytes([0x17, 3]),
                          tcp_options=bytes(12))
    model.segment(7, first)
    model.verdict(7, 0x2F)
    model.segment(7, second)
    packets = model.egress[7]
    if len(packets) != 4 or [injected for _, injected in packets] != [False, False, True, True]:
        print("session: MISMATCH in the packets sent")
        return 1
    cut, alert, reset = (packet for packet, _ in packets[1:])

    # Check lengths, sequence numbers, flags and checksums
    expected = [(52 + 43, 5017, 0x18), (52 + 24, 5060, 0x18), (52, 5084, 0x14)]
    for packet, (length, seq, flags) in zip((cut, alert, reset), expected):
        if len(packet) != length or int.from_bytes(packet[24:28], "big") != seq or packet[33] != flags:
            print(f"session: MISMATCH length {len(packet)} seq {int.from_bytes(packet[24:28], 'big')}")
            failures += 1
        if ipv4_checksum(packet[:20]) != 0 or tcp_checksum_check(packet) != 0:
            print("session: MISMATCH in a checksum")
            failures += 1

    # Open the alert with the library
    nonce = bytes(a ^ b for a, b in zip(iv, bytes(4) + (43).to_bytes(8, "big")))
    opened = AESGCM(key).decrypt(nonce, alert[52 + 5:], alert[52:57])
    if opened != bytes([2, 0x2F, 0x15]):
        print("session: MISMATCH in the alert plaintext")
        failures += 1
    if model.counter_values()[0x13] != 1 or model.slot_status(7) & 0x7 != 0x5:
        print("session: MISMATCH in counters or flags")
        failures += 1
    print(f"session: cut, alert and reset {'ok' if not failures else 'MISMATCH'}")
    return failures


# IPv4 and TCP

def ones_complement_sum(data, start=0):
    total = start
    if len(data) % 2:
        data = data + b"\x00"
    for index in range(0, len(data), 2):
        total += (data[index] << 8) | data[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_checksum(header):
    return ~ones_complement_sum(header) & 0xFFFF


def tcp_pseudo_sum(ip_header, tcp_length):
    pseudo = ip_header[12:20] + bytes([0, 6]) + tcp_length.to_bytes(2, "big")
    return ones_complement_sum(pseudo)


def tcp_checksum_check(packet):
    ihl = (packet[0] & 0x0F) * 4
    tcp = packet[ihl:]
    return ~ones_complement_sum(tcp, tcp_pseudo_sum(packet[:ihl], len(tcp))) & 0xFFFF


def finish_checksums(packet):
    packet = bytearray(packet)
    ihl = (packet[0] & 0x0F) * 4
    packet[2:4] = len(packet).to_bytes(2, "big")
    packet[10:12] = b"\x00\x00"
    packet[10:12] = ipv4_checksum(bytes(packet[:ihl])).to_bytes(2, "big")
    tcp_length = len(packet) - ihl
    packet[ihl + 16:ihl + 18] = b"\x00\x00"
    total = ones_complement_sum(bytes(packet[ihl:]), tcp_pseudo_sum(bytes(packet[:ihl]), tcp_length))
    packet[ihl + 16:ihl + 18] = (~total & 0xFFFF).to_bytes(2, "big")
    return bytes(packet)


def build_packet(source, destination, source_port, destination_port, seq, ack, flags, payload,
                 ip_options=b"", tcp_options=b"", identification=0x1234, ttl=64, window=0xFFFF):
    assert len(ip_options) % 4 == 0 and len(ip_options) <= 40
    assert len(tcp_options) % 4 == 0 and len(tcp_options) <= 40
    ihl = 5 + len(ip_options) // 4
    data_offset = 5 + len(tcp_options) // 4
    ip_header = bytearray(20)
    ip_header[0] = 0x40 | ihl
    ip_header[4:6] = identification.to_bytes(2, "big")
    ip_header[6] = 0x40
    ip_header[8] = ttl
    ip_header[9] = 6
    ip_header[12:16] = source.to_bytes(4, "big")
    ip_header[16:20] = destination.to_bytes(4, "big")
    tcp_header = bytearray(20)
    tcp_header[0:2] = source_port.to_bytes(2, "big")
    tcp_header[2:4] = destination_port.to_bytes(2, "big")
    tcp_header[4:8] = (seq & MASK32).to_bytes(4, "big")
    tcp_header[8:12] = (ack & MASK32).to_bytes(4, "big")
    tcp_header[12] = data_offset << 4
    tcp_header[13] = flags
    tcp_header[14:16] = window.to_bytes(2, "big")
    packet = bytes(ip_header) + ip_options + bytes(tcp_header) + tcp_options + payload
    return finish_checksums(packet)


def parse_segment(packet):
    """Return (header length, seq) of a well-formed segment, else None."""
    if len(packet) < 20:
        return None
    version = packet[0] >> 4
    ihl = packet[0] & 0x0F
    if version != 4 or ihl < 5 or packet[9] != 6:
        return None
    if ihl * 4 + 20 > len(packet):
        return None
    data_offset = packet[ihl * 4 + 12] >> 4
    if data_offset < 5:
        return None
    header_length = ihl * 4 + data_offset * 4
    if header_length > len(packet):
        return None
    seq = int.from_bytes(packet[ihl * 4 + 4:ihl * 4 + 8], "big")
    return header_length, seq


def patch_segment(packet, header_length, seq, flags, payload):
    """Copy the headers with a new payload; flags None keeps them without FIN."""
    ihl = (packet[0] & 0x0F) * 4
    result = bytearray(packet[:header_length]) + payload
    result[ihl + 4:ihl + 8] = (seq & MASK32).to_bytes(4, "big")
    if flags is None:
        result[ihl + 13] &= 0xFF & ~FLAG_FIN
    else:
        result[ihl + 13] = flags
        result[ihl + 18:ihl + 20] = b"\x00\x00"
    return finish_checksums(bytes(result))


# Session state and the block

class Slot:
    def __init__(self):
        self.valid = False
        self.pending = False
        self.closed = False
        self.description = 0
        self.in_sync = False
        self.expected_seq = 0
        self.bytes_left = 0
        self.held = b""
        self.record_seq = 0
        self.key = b""
        self.iv = b""
        self.hkey = b""


class Model:
    def __init__(self):
        self.reset()

    def reset(self):
        self.slots = [Slot() for _ in range(SLOTS)]
        self.counters = dict.fromkeys(COUNTER_ADDRESSES, 0)
        self.egress = {}
        self.packets_out = 0

    def emit(self, slot, packet, injected):
        self.egress.setdefault(slot, []).append((packet, injected))
        self.counters["SEG_OUT"] += 1
        self.packets_out += 1

    def install(self, slot, key, key256, iv, hkey, tcp_seq, rec_seq):
        state = self.slots[slot]
        state.valid = True
        state.pending = False
        state.closed = False
        state.in_sync = True
        state.expected_seq = tcp_seq & MASK32
        state.bytes_left = 0
        state.held = b""
        state.record_seq = rec_seq & MASK64
        state.key = key[:32] if key256 else key[:16]
        state.iv = iv
        state.hkey = hkey
        self.counters["INSTALLS"] += 1

    def verdict(self, slot, description):
        state = self.slots[slot]
        self.counters["VERDICTS"] += 1
        if state.pending or state.closed:
            return
        state.pending = True
        state.description = description & 0xFF

    def walk(self, state, payload, start, find_cut):
        """Walk payload[start:]; return the first header position when find_cut."""
        for position in range(start, len(payload)):
            if state.bytes_left == 0 and not state.held and find_cut:
                return position
            if state.bytes_left:
                state.bytes_left -= 1
            else:
                state.held += payload[position:position + 1]
                if len(state.held) == 5:
                    state.bytes_left = int.from_bytes(state.held[3:5], "big")
                    state.record_seq = (state.record_seq + 1) & MASK64
                    state.held = b""
        return None

    def track(self, state, seq, payload):
        """Move the TCP state; return the payload offset tracked from, or None."""
        length = len(payload)
        if length == 0:
            return None
        behind = (state.expected_seq - seq) & MASK32
        if behind < 0x80000000:
            if length <= behind:
                return None
            state.expected_seq = (seq + length) & MASK32
            return behind
        gap = (seq - state.expected_seq) & MASK32
        if not state.held and gap + length <= state.bytes_left:
            state.bytes_left -= gap
            state.expected_seq = (seq + length) & MASK32
            return 0
        state.in_sync = False
        self.counters["OUT_OF_SYNC"] += 1
        return -1

    def segment(self, slot, packet):
        state = self.slots[slot]
        self.counters["SEG_IN"] += 1

        # Drop traffic of a closed slot
        if state.closed:
            self.counters["SEG_DROPPED"] += 1
            return

        # Pass malformed segments untouched
        parsed = parse_segment(packet)
        if parsed is None:
            self.emit(slot, packet, False)
            return
        header_length, seq = parsed
        payload = packet[header_length:]

        # Track the session
        tracked = state.valid and state.in_sync
        start = None
        if tracked:
            start = self.track(state, seq, payload)
            if start == -1:
                tracked = False
                start = None

        if not state.pending:
            if start is not None:
                self.walk(state, payload, start, False)
            self.emit(slot, packet, False)
            return

        # Find the cut point of a pending slot
        if tracked:
            if start is None:
                cut = None
            else:
                cut = self.walk(state, payload, start, True)
        else:
            cut = 0
        if cut is None:
            self.emit(slot, packet, False)
            return

        # Cut, then the alert and the reset
        state.pending = False
        state.closed = True
        self.counters["SEG_CUT"] += 1
        self.emit(slot, patch_segment(packet, header_length, seq, None, payload[:cut]), False)
        next_seq = seq + cut
        if tracked:
            record = alert_record(state.key, state.iv, state.hkey, state.record_seq, state.description)
            self.emit(slot, patch_segment(packet, header_length, next_seq, FLAGS_ALERT, record), True)
            self.counters["ALERTS"] += 1
            next_seq += len(record)
        self.emit(slot, patch_segment(packet, header_length, next_seq, FLAGS_RESET, b""), True)
        self.counters["RESETS"] += 1

    def slot_status(self, slot):
        state = self.slots[slot]
        value = int(state.valid) | int(state.pending) << 1 | int(state.closed) << 2
        value |= int(state.in_sync) << 3
        value |= state.description << 8
        return value

    def counter_values(self):
        return {COUNTER_ADDRESSES[name]: value & MASK32 for name, value in self.counters.items()}


def apply_events(events):
    """Run a list of events; return the model after them."""
    model = Model()
    for event in events:
        kind = event[0]
        if kind == "install":
            model.install(*event[1:])
        elif kind == "segment":
            model.segment(*event[1:])
        elif kind == "verdict":
            model.verdict(*event[1:])
        elif kind == "reset":
            model.reset()
        else:
            raise ValueError(f"unknown event {kind}")
    return model


def main():
    parser = argparse.ArgumentParser(description="Grossular-TAI reference model")
    parser.add_argument("--self-test", action="store_true",
                        help="check GCM against published vectors and the cryptography package")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
