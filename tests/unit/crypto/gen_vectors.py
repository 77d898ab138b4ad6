#!/usr/bin/env python3
"""Random vectors for the crypto unit testbench, from the cryptography package."""

import argparse
import os
import random

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

RECORD_HEADER = bytes.fromhex("1703030013")


def aes_block(key, block):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


def sbox_table():
    def multiply(a, b):
        product = 0
        for i in range(8):
            if b >> i & 1:
                product ^= a << i
        for i in range(14, 7, -1):
            if product >> i & 1:
                product ^= 0x11B << (i - 8)
        return product

    def inverse(a):
        return next((b for b in range(1, 256) if multiply(a, b) == 1), 0)

    table = []
    for x in range(256):
        b = inverse(x)
        y = 0x63
        for shift in range(5):
            y ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        table.append(y)
    return table


def pad_blocks(data):
    padded = data + bytes(-len(data) % 16)
    return [padded[i:i + 16] for i in range(0, len(padded), 16)]


def write_sbox(path):
    with open(path, "w") as out:
        for value in sbox_table():
            out.write(f"{value:02x}\n")


def write_aes(path, rng, count):
    with open(path, "w") as out:
        for _ in range(count):
            wide = rng.random() < 0.5
            key = rng.randbytes(32 if wide else 16)
            blocks = [rng.randbytes(16), rng.randbytes(16)]
            results = [aes_block(key, block) for block in blocks]
            fields = key.ljust(32, b"\0") + bytes([wide]) + b"".join(blocks) + b"".join(results)
            out.write(fields.hex() + "\n")


def write_ghash(path, rng, count):
    # Take GHASH from the tag: T = E(J0) XOR GHASH(A, C) for a 96-bit IV.
    with open(path, "w") as out:
        for _ in range(count):
            key = rng.randbytes(rng.choice([16, 32]))
            iv = rng.randbytes(12)
            aad = rng.randbytes(rng.randint(0, 32))
            plaintext = rng.randbytes(rng.randint(0, 48))
            sealed = AESGCM(key).encrypt(iv, plaintext, aad)
            ciphertext, tag = sealed[:-16], sealed[-16:]
            hash_key = aes_block(key, bytes(16))
            mask = aes_block(key, iv + (1).to_bytes(4, "big"))
            expected = bytes(a ^ b for a, b in zip(tag, mask))
            lengths = (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")
            blocks = pad_blocks(aad) + pad_blocks(ciphertext) + [lengths]
            fields = hash_key + expected + bytes([len(blocks)]) + b"".join(blocks).ljust(8 * 16, b"\0")
            out.write(fields.hex() + "\n")


def write_alert(path, rng, count):
    with open(path, "w") as out:
        for _ in range(count):
            wide = rng.random() < 0.5
            key = rng.randbytes(32 if wide else 16)
            iv = rng.randbytes(12)
            seq = rng.getrandbits(64)
            desc = rng.getrandbits(8)
            slot = rng.getrandbits(9)
            nonce = bytes(a ^ b for a, b in zip(iv, seq.to_bytes(12, "big")))
            sealed = AESGCM(key).encrypt(nonce, bytes([0x02, desc, 0x15]), RECORD_HEADER)
            record = RECORD_HEADER + sealed
            fields = (key.ljust(32, b"\0") + bytes([wide]) + iv + aes_block(key, bytes(16))
                      + seq.to_bytes(8, "big") + bytes([desc]) + slot.to_bytes(2, "big") + record)
            out.write(fields.hex() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/crypto")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=64)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    write_sbox(os.path.join(args.out, "sbox.hex"))
    write_aes(os.path.join(args.out, "aes.hex"), rng, args.count)
    write_ghash(os.path.join(args.out, "ghash.hex"), rng, args.count)
    write_alert(os.path.join(args.out, "alert.hex"), rng, args.count)
    print(f"gen_vectors: {args.count} AES, GHASH and alert vectors, seed {args.seed}, in {args.out}")


if __name__ == "__main__":
    main()
