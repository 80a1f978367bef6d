#!/usr/bin/env python3
# ============================================================================
# hash_vectors.py : reference vectors for the hash unit testbenches
# ============================================================================
"""Write the hash unit test vectors.

The reference is Python's hashlib and hmac. A word-level SHA-512 compression
model, arranged as the hardware runs it, is checked against them before any
file is written, and hashlib itself is checked against the SHA-384 examples
published by NIST for FIPS 180-4 and against RFC 5869 test case 1.
"""

import argparse
import hashlib
import hmac
import random
import sys
from pathlib import Path

MASK = (1 << 64) - 1

# ----------------------------------------------------------------------------
# Published values
# ----------------------------------------------------------------------------

# NIST example values for SHA-384 (FIPS 180-4), one-block and two-block
NIST_SHA384_ONE_BLOCK = (
    b"abc",
    "cb00753f45a35e8bb5a03d699ac65007272c32ab0eded163"
    "1a8b605a43ff5bed8086072ba1e7cc2358baeca134c825a7",
)
NIST_SHA384_TWO_BLOCK = (
    b"abcdefghbcdefghicdefghijdefghijkefghijklfghijklmghijklmn"
    b"hijklmnoijklmnopjklmnopqklmnopqrlmnopqrsmnopqrstnopqrstu",
    "09330c33f71147e83d192fc782cd1b4753111b173b3b05d2"
    "2fa08086e3b0f712fcc7c71a557e2db966c3e9fa91746039",
)

# RFC 5869, Appendix A, test case 1 (SHA-256)
RFC5869_CASE1 = {
    "ikm": bytes([0x0B] * 22),
    "salt": bytes(range(0x00, 0x0D)),
    "info": bytes(range(0xF0, 0xFA)),
    "length": 42,
    "prk": "077709362c2e32df0ddc3f0dc47bba6390b6c73bb50f9c3122ec844ad7c2b3e5",
    "okm": "3cb25f25faacd57a90434f64d0362f2a2d2d0a90cf1a5a4c5db0"
           "2d56ecc4c5bf34007208d5b887185865",
}

# FIPS 180-4, section 5.3.4
SHA384_IV = [
    0xCBBB9D5DC1059ED8, 0x629A292A367CD507, 0x9159015A3070DD17, 0x152FECD8F70E5939,
    0x67332667FFC00B31, 0x8EB44A8768581511, 0xDB0C2E0D64F98FA7, 0x47B5481DBEFA4FA4,
]

# FIPS 180-4, section 4.2.3
ROUND_CONSTANTS = [
    0x428A2F98D728AE22, 0x7137449123EF65CD, 0xB5C0FBCFEC4D3B2F, 0xE9B5DBA58189DBBC,
    0x3956C25BF348B538, 0x59F111F1B605D019, 0x923F82A4AF194F9B, 0xAB1C5ED5DA6D8118,
    0xD807AA98A3030242, 0x12835B0145706FBE, 0x243185BE4EE4B28C, 0x550C7DC3D5FFB4E2,
    0x72BE5D74F27B896F, 0x80DEB1FE3B1696B1, 0x9BDC06A725C71235, 0xC19BF174CF692694,
    0xE49B69C19EF14AD2, 0xEFBE4786384F25E3, 0x0FC19DC68B8CD5B5, 0x240CA1CC77AC9C65,
    0x2DE92C6F592B0275, 0x4A7484AA6EA6E483, 0x5CB0A9DCBD41FBD4, 0x76F988DA831153B5,
    0x983E5152EE66DFAB, 0xA831C66D2DB43210, 0xB00327C898FB213F, 0xBF597FC7BEEF0EE4,
    0xC6E00BF33DA88FC2, 0xD5A79147930AA725, 0x06CA6351E003826F, 0x142929670A0E6E70,
    0x27B70A8546D22FFC, 0x2E1B21385C26C926, 0x4D2C6DFC5AC42AED, 0x53380D139D95B3DF,
    0x650A73548BAF63DE, 0x766A0ABB3C77B2A8, 0x81C2C92E47EDAEE6, 0x92722C851482353B,
    0xA2BFE8A14CF10364, 0xA81A664BBC423001, 0xC24B8B70D0F89791, 0xC76C51A30654BE30,
    0xD192E819D6EF5218, 0xD69906245565A910, 0xF40E35855771202A, 0x106AA07032BBD1B8,
    0x19A4C116B8D2D0C8, 0x1E376C085141AB53, 0x2748774CDF8EEB99, 0x34B0BCB5E19B48A8,
    0x391C0CB3C5C95A63, 0x4ED8AA4AE3418ACB, 0x5B9CCA4F7763E373, 0x682E6FF3D6B2B8A3,
    0x748F82EE5DEFB2FC, 0x78A5636F43172F60, 0x84C87814A1F0AB72, 0x8CC702081A6439EC,
    0x90BEFFFA23631E28, 0xA4506CEBDE82BDE9, 0xBEF9A3F7B2C67915, 0xC67178F2E372532B,
    0xCA273ECEEA26619C, 0xD186B8C721C0C207, 0xEADA7DD6CDE0EB1E, 0xF57D4F7FEE6ED178,
    0x06F067AA72176FBA, 0x0A637DC5A2C898A6, 0x113F9804BEF90DAE, 0x1B710B35131C471B,
    0x28DB77F523047D84, 0x32CAAB7B40C72493, 0x3C9EBE0A15C9BEBC, 0x431D67C49C100D4C,
    0x4CC5D4BECB3E42B6, 0x597F299CFC657E2A, 0x5FCB6FAB3AD6FAEC, 0x6C44198C4A475817,
]

# ----------------------------------------------------------------------------
# Compression model
# ----------------------------------------------------------------------------


def rotate(x, n):
    return ((x >> n) | (x << (64 - n))) & MASK


def compress(chain, block):
    """One SHA-512 compression; chain is H0..H7, block is W0..W15."""
    w = list(block)
    for t in range(16, 80):
        s0 = rotate(w[t - 15], 1) ^ rotate(w[t - 15], 8) ^ (w[t - 15] >> 7)
        s1 = rotate(w[t - 2], 19) ^ rotate(w[t - 2], 61) ^ (w[t - 2] >> 6)
        w.append((w[t - 16] + s0 + w[t - 7] + s1) & MASK)
    a, b, c, d, e, f, g, h = chain
    for t in range(80):
        big1 = rotate(e, 14) ^ rotate(e, 18) ^ rotate(e, 41)
        choose = (e & f) ^ (~e & g)
        temp1 = (h + big1 + choose + ROUND_CONSTANTS[t] + w[t]) & MASK
        big0 = rotate(a, 28) ^ rotate(a, 34) ^ rotate(a, 39)
        majority = (a & b) ^ (a & c) ^ (b & c)
        temp2 = (big0 + majority) & MASK
        h, g, f, e, d, c, b, a = g, f, e, (d + temp1) & MASK, c, b, a, (temp1 + temp2) & MASK
    return [(x + y) & MASK for x, y in zip(chain, [a, b, c, d, e, f, g, h])]


def words_of(data):
    """Big-endian SHA words of a byte string whose length is a multiple of 8."""
    return [int.from_bytes(data[i:i + 8], "big") for i in range(0, len(data), 8)]


def bytes_of(words):
    return b"".join(w.to_bytes(8, "big") for w in words)


def pad(message, prefix_bytes=0):
    """SHA-384 padding, for a message that follows prefix_bytes of earlier blocks."""
    bits = (len(message) + prefix_bytes) * 8
    padded = message + b"\x80"
    padded += b"\x00" * ((112 - len(padded)) % 128)
    return padded + bits.to_bytes(16, "big")


def sha384_state(message):
    """Full eight-word state after hashing message with the SHA-384 IV."""
    state = list(SHA384_IV)
    padded = pad(message)
    for i in range(0, len(padded), 128):
        state = compress(state, words_of(padded[i:i + 128]))
    return state


def hkdf_as_hardware(salt, secret, info):
    """The ten compressions of the HKDF sequencer, in its step order."""
    def key_block(key, pad_byte):
        return words_of(bytes(k ^ pad_byte for k in key.ljust(128, b"\x00")))

    outer = compress(SHA384_IV, key_block(salt, 0x5C))
    state = compress(SHA384_IV, key_block(salt, 0x36))
    state = compress(state, words_of(pad(secret, 128)))
    prk = bytes_of(compress(outer, words_of(pad(bytes_of(state[:6]), 128)))[:6])

    outer = compress(SHA384_IV, key_block(prk, 0x5C))
    inner = compress(SHA384_IV, key_block(prk, 0x36))
    state = compress(inner, words_of(pad(info + b"\x01", 128)))
    first = bytes_of(compress(outer, words_of(pad(bytes_of(state[:6]), 128)))[:6])
    state = compress(inner, words_of(pad(first + info + b"\x02", 128)))
    second = bytes_of(compress(outer, words_of(pad(bytes_of(state[:6]), 128)))[:6])
    return (first + second)[:56]


# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------


def hkdf(hash_name, salt, ikm, info, length):
    """HKDF as RFC 5869, section 2, gives it."""
    prk = hmac.new(salt, ikm, hash_name).digest()
    okm = b""
    block = b""
    counter = 1
    while len(okm) < length:
        block = hmac.new(prk, block + info + bytes([counter]), hash_name).digest()
        okm += block
        counter += 1
    return prk, okm[:length]


def self_check(rng):
    failures = []

    for message, expected in (NIST_SHA384_ONE_BLOCK, NIST_SHA384_TWO_BLOCK):
        if hashlib.sha384(message).hexdigest() != expected:
            failures.append("hashlib SHA-384 differs from the NIST example")
        if bytes_of(sha384_state(message)[:6]).hex() != expected:
            failures.append("compression model differs from the NIST example")

    prk, okm = hkdf("sha256", RFC5869_CASE1["salt"], RFC5869_CASE1["ikm"],
                    RFC5869_CASE1["info"], RFC5869_CASE1["length"])
    if prk.hex() != RFC5869_CASE1["prk"] or okm.hex() != RFC5869_CASE1["okm"]:
        failures.append("HKDF differs from RFC 5869 test case 1")

    for _ in range(50):
        message = rng.randbytes(rng.randrange(0, 400))
        if bytes_of(sha384_state(message)[:6]) != hashlib.sha384(message).digest():
            failures.append("compression model differs from hashlib")
            break

    for _ in range(20):
        salt = rng.randbytes(48)
        secret = rng.randbytes(32)
        info = rng.randbytes(48)
        if hkdf_as_hardware(salt, secret, info) != hkdf("sha384", salt, secret, info, 56)[1]:
            failures.append("hardware HKDF order differs from hmac")
            break

    return failures


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------


def header(name, layout):
    lines = [
        f"// {name} : generated by model/hash_vectors.py, do not edit",
        "// One 64-bit word a line. The first word is the number of records.",
    ]
    lines += [f"// {line}" for line in layout]
    return lines


def block_records(rng):
    """Single compressions for the round engine bench."""
    records = []
    one_block = words_of(pad(NIST_SHA384_ONE_BLOCK[0]))
    records.append((1, list(SHA384_IV), one_block))

    two_block = words_of(pad(NIST_SHA384_TWO_BLOCK[0]))
    records.append((1, list(SHA384_IV), two_block[:16]))
    middle = compress(SHA384_IV, two_block[:16])
    records.append((0, middle, two_block[16:]))

    records.append((0, [0] * 8, [0] * 16))
    records.append((0, [MASK] * 8, [MASK] * 16))
    for _ in range(11):
        use_iv = rng.randrange(2)
        chain = list(SHA384_IV) if use_iv else [rng.getrandbits(64) for _ in range(8)]
        records.append((use_iv, chain, [rng.getrandbits(64) for _ in range(16)]))
    return records


def write_blocks(path, rng):
    records = block_records(rng)
    lines = header(path.name, [
        "Record: use_iv, chain H0 to H7, block W0 to W15, result H0 to H7 (33 words).",
        "Chain words are given even where use_iv selects the SHA-384 IV.",
    ])
    lines.append(f"{len(records):016x}")
    for use_iv, chain, block in records:
        result = compress(SHA384_IV if use_iv else chain, block)
        lines += [f"{x:016x}" for x in [use_iv] + chain + block + result]
    path.write_text("\n".join(lines) + "\n")
    return len(records)


def session_records(rng, count):
    records = []
    # Slot 32 is left to the testbench's own port traffic.
    slots = rng.sample([s for s in range(1, 63) if s != 32], count - 2)
    for index, session in enumerate([0, 63] + slots):
        beats = [rng.getrandbits(64) for _ in range(14)]
        key = [rng.getrandbits(64) for _ in range(4)]
        if index == 0:
            secret = [0] * 4
            salt = [0] * 6
        elif index == 1:
            secret = [MASK] * 4
            salt = [MASK] * 6
        else:
            secret = [rng.getrandbits(64) for _ in range(4)]
            salt = [rng.getrandbits(64) for _ in range(6)]

        # Beats and ports carry bytes little endian.
        transcript = b"".join(w.to_bytes(8, "little") for w in beats + key)
        state = sha384_state(transcript)
        th = bytes_of(state[:6])
        if th != hashlib.sha384(transcript).digest():
            raise SystemExit("transcript hash mismatch against hashlib")

        secret_bytes = b"".join(w.to_bytes(8, "little") for w in secret)
        salt_bytes = b"".join(w.to_bytes(8, "little") for w in salt)
        okm = hkdf("sha384", salt_bytes, secret_bytes, th, 56)[1]
        okm_words = [int.from_bytes(okm[i:i + 8], "little") for i in range(0, 56, 8)]
        records.append([session] + beats + key + secret + salt + state + okm_words)
    return records


def write_sessions(path, rng, count):
    records = session_records(rng, count)
    lines = header(path.name, [
        "Record (44 words): session, transcript words 0 to 13 as beats,",
        "K words 0 to 3 (K[63:0] first), kd_secret words 0 to 3, kd_salt words 0 to 5,",
        "state row after the transcript hash H0 to H7 (TH is H0 to H5),",
        "kd_okm words 0 to 6 (OKM byte 0 in bits 7:0 of word 0).",
    ])
    lines.append(f"{len(records):016x}")
    for record in records:
        lines += [f"{x:016x}" for x in record]
    path.write_text("\n".join(lines) + "\n")
    return len(records)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases" / "hash_unit"),
                        help="output folder")
    parser.add_argument("--seed", type=int, default=5869)
    parser.add_argument("--sessions", type=int, default=12)
    parser.add_argument("--check", action="store_true", help="run the self-check only")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    failures = self_check(rng)
    for failure in failures:
        print(f"FAIL: {failure}", file=sys.stderr)
    if failures:
        return 1
    print("self-check passed: NIST SHA-384 examples, RFC 5869 case 1, model against hashlib and hmac")
    if args.check:
        return 0

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    blocks = write_blocks(out / "sha512_blocks.hex", rng)
    sessions = write_sessions(out / "sessions.hex", rng, args.sessions)
    print(f"wrote {blocks} blocks and {sessions} sessions to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
