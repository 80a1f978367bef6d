#!/usr/bin/env python3
# ============================================================================
# lane_vectors.py : reference vectors for the field lane testbenches
# ============================================================================
"""Write the field lane test vectors.

X25519 is computed here as RFC 7748 gives it in section 5, and the model is
checked against the published vectors of sections 5.2 and 6.1 before any file
is written. The files hold one 256-bit word a line, as hexadecimal with the
most significant digit first, for $readmemh.
"""

import argparse
import random
import sys
from pathlib import Path

P = (1 << 255) - 19
A24 = 121665
MASK_255 = (1 << 255) - 1
BASE_POINT = (9).to_bytes(32, "little")

# ----------------------------------------------------------------------------
# Published values
# ----------------------------------------------------------------------------

# RFC 7748, section 5.2: scalar, u-coordinate and output, as byte strings
RFC7748_SINGLE = [
    ("a546e36bf0527c9d3b16154b82465edd62144c0ac1fc5a18506a2244ba449ac4",
     "e6db6867583030db3594c1a424b15f7c726624ec26b3353b10a903a6d0ab1c4c",
     "c3da55379de9c6908e94ea4df28d084f32eccf03491c71f754b4075577a28552"),
    ("4b66e9d4d1b4673c5ad22691957d6af5c11b6421e0ea01d42ca4169e7918ba0d",
     "e5210f12786811d3f4b7959d0538ae2c31dbe7106fc03c3efc4cd549c715a493",
     "95cbde9476e8907d7aade45cb4b873f88b595a68799fa152e6f8f7647aac7957"),
]

# RFC 7748, section 5.2: the iterated test after 1 and 1,000 iterations
RFC7748_ITERATED = {
    1: "422c8e7a6227d7bca1350b3e2bb7279f7897b87bb6854b783c60e80311ae3079",
    1000: "684cf59ba83309552800ef566f2f4d3c1c3887c49360e3875f2eb94d99532c51",
}

# RFC 7748, section 6.1: private keys and public keys
RFC7748_KEYS = [
    ("77076d0a7318a57d3c16c17251b26645df4c2f87ebc0992ab177fba51db92c2a",
     "8520f0098930a754748b7ddcb43ef75a0dbf3a0d26381af4eba4a98eaa9b4e6a"),
    ("5dab087e624a8a4b79e17f8b83800ee66f3bb1292618b6fd1c2f8b27ff88e0eb",
     "de9edb7d7b7dc1b4d35b61c2ece435373f8343c85b78674dadfc7e146f882b4f"),
]

# ----------------------------------------------------------------------------
# X25519 (RFC 7748, section 5)
# ----------------------------------------------------------------------------


def decode_scalar(data):
    k = bytearray(data)
    k[0] &= 248
    k[31] &= 127
    k[31] |= 64
    return int.from_bytes(k, "little")


def decode_u(data):
    return int.from_bytes(data, "little") & MASK_255


def ladder(k, u):
    """Montgomery ladder on integers: k clamped, u below 2^255."""
    x1 = u
    x2, z2 = 1, 0
    x3, z3 = u, 1
    swap = 0
    for t in range(254, -1, -1):
        bit = (k >> t) & 1
        swap ^= bit
        if swap:
            x2, x3 = x3, x2
            z2, z3 = z3, z2
        swap = bit
        a = (x2 + z2) % P
        aa = a * a % P
        b = (x2 - z2) % P
        bb = b * b % P
        e = (aa - bb) % P
        c = (x3 + z3) % P
        d = (x3 - z3) % P
        da = d * a % P
        cb = c * b % P
        x3 = (da + cb) ** 2 % P
        z3 = x1 * (da - cb) ** 2 % P
        x2 = aa * bb % P
        z2 = e * (aa + A24 * e) % P
    if swap:
        x2, x3 = x3, x2
        z2, z3 = z3, z2
    return x2 * pow(z2, P - 2, P) % P


def x25519(scalar_bytes, u_bytes):
    result = ladder(decode_scalar(scalar_bytes), decode_u(u_bytes))
    return result.to_bytes(32, "little")


# ----------------------------------------------------------------------------
# Lane order of operations
# ----------------------------------------------------------------------------


def lane_ladder(k, u):
    """The ladder in the order the lane's microcode runs it.

    The swap bit of step t is k[t+1] ^ k[t], and the swap moves onto the
    squared operands only: DA and CB trade places, which leaves x3 and z3
    unchanged.
    """
    kk = k & MASK_255
    x1 = u
    x2, z2, x3, z3 = 1, 0, u, 1
    for j in range(255, 0, -1):
        bit = ((kk >> j) ^ (kk >> (j - 1))) & 1
        a0 = (x2 + z2) % P
        b0 = (x2 - z2) % P
        c0 = (x3 + z3) % P
        d0 = (x3 - z3) % P
        a_sel = c0 if bit else a0
        b_sel = d0 if bit else b0
        da = d0 * a0 % P
        cb = c0 * b0 % P
        aa = a_sel * a_sel % P
        bb = b_sel * b_sel % P
        t = (da + cb) % P
        s = (da - cb) % P
        x3 = t * t % P
        s2 = s * s % P
        e = (aa - bb) % P
        a24e = A24 * e % P
        x2 = aa * bb % P
        u_sum = (aa + a24e) % P
        z2 = e * u_sum % P
        z3 = x1 * s2 % P
    bit = kk & 1
    x_final = x3 if bit else x2
    z_final = z3 if bit else z2
    return x_final * invert(z_final) % P


def invert(z):
    """z^(p-2) by the chain of 254 squarings and 11 multiplies."""
    def square_times(value, count):
        for _ in range(count):
            value = value * value % P
        return value

    z2 = z * z % P
    t = square_times(z2, 2)
    z9 = t * z % P
    z11 = z9 * z2 % P
    z_5_0 = square_times(z11, 1) * z9 % P
    z_10_0 = square_times(z_5_0, 5) * z_5_0 % P
    z_20_0 = square_times(z_10_0, 10) * z_10_0 % P
    z_40_0 = square_times(z_20_0, 20) * z_20_0 % P
    z_50_0 = square_times(z_40_0, 10) * z_10_0 % P
    z_100_0 = square_times(z_50_0, 50) * z_50_0 % P
    z_200_0 = square_times(z_100_0, 100) * z_100_0 % P
    z_250_0 = square_times(z_200_0, 50) * z_50_0 % P
    return square_times(z_250_0, 5) * z11 % P


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------


def self_test():
    unhex = bytes.fromhex
    for scalar, u, expected in RFC7748_SINGLE:
        if x25519(unhex(scalar), unhex(u)) != unhex(expected):
            raise AssertionError("RFC 7748 section 5.2 vector %s" % scalar[:8])

    k = u = BASE_POINT
    for count in range(1, max(RFC7748_ITERATED) + 1):
        k, u = x25519(k, u), k
        if count in RFC7748_ITERATED and k != unhex(RFC7748_ITERATED[count]):
            raise AssertionError("RFC 7748 section 5.2 after %d iterations" % count)

    for private, public in RFC7748_KEYS:
        if x25519(unhex(private), BASE_POINT) != unhex(public):
            raise AssertionError("RFC 7748 section 6.1 key %s" % private[:8])

    for z in (1, 2, 9, P - 1, 123456789):
        if invert(z) != pow(z, P - 2, P):
            raise AssertionError("inversion chain")

    rng = random.Random(7748)
    for _ in range(8):
        k = decode_scalar(rng.randbytes(32))
        u = rng.getrandbits(255)
        if lane_ladder(k, u) != ladder(k, u):
            raise AssertionError("lane order of operations")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def ladder_cases(rng):
    """(name, k, u as given to the lane, expected) with k clamped."""
    cases = []
    for index, (scalar, u, expected) in enumerate(RFC7748_SINGLE):
        cases.append(("rfc7748_5_2_vector_%d" % (index + 1),
                      decode_scalar(bytes.fromhex(scalar)),
                      int.from_bytes(bytes.fromhex(u), "little"),
                      int.from_bytes(bytes.fromhex(expected), "little")))
    for index, (private, public) in enumerate(RFC7748_KEYS):
        cases.append(("rfc7748_6_1_public_%d" % (index + 1),
                      decode_scalar(bytes.fromhex(private)),
                      9,
                      int.from_bytes(bytes.fromhex(public), "little")))

    def add(name, k, u):
        cases.append((name, k, u, ladder(k, u & MASK_255)))

    add("u_zero", decode_scalar(rng.randbytes(32)), 0)
    add("u_one", decode_scalar(rng.randbytes(32)), 1)
    add("u_p", decode_scalar(rng.randbytes(32)), P)
    add("u_p_plus_9", decode_scalar(rng.randbytes(32)), P + 9)
    add("u_all_ones", decode_scalar(rng.randbytes(32)), (1 << 256) - 1)
    add("u_nine_top_bit", decode_scalar(rng.randbytes(32)), 9 | (1 << 255))
    add("k_smallest", decode_scalar(bytes(32)), 9)
    add("k_largest", decode_scalar(bytes([0xFF] * 32)), 9)
    while len(cases) < 16:
        add("random_%d" % len(cases), decode_scalar(rng.randbytes(32)), rng.getrandbits(256))
    return cases


def multiply_cases(rng, count):
    """(a, b, short, expected): short multiplies use only B = 121665."""
    edges = [0, 1, 2, 19, P - 1, P, P + 1, MASK_255, 1 << 254, (1 << 254) - 1]
    cases = []
    for a in edges:
        for b in (0, 1, P - 1, MASK_255, (1 << 256) - 1):
            cases.append((a, b, 0, a * b % P))
    for a in edges:
        cases.append((a, A24, 1, a * A24 % P))
    while len(cases) < count:
        a = rng.getrandbits(255)
        if rng.random() < 0.15:
            cases.append((a, A24, 1, a * A24 % P))
        else:
            b = a if rng.random() < 0.3 else rng.getrandbits(256)
            cases.append((a, b, 0, a * b % P))
    return cases


def word(value):
    return "%064x" % value


def write(path, header, records):
    lines = ["// %s : generated by model/lane_vectors.py, do not edit" % path.name]
    lines += ["// " + text for text in header]
    for record in records:
        lines += [word(value) for value in record]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent
                                             / "tests" / "cases" / "field_lane"))
    parser.add_argument("--seed", type=int, default=25519)
    parser.add_argument("--multiplies", type=int, default=400)
    args = parser.parse_args()

    self_test()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cases = ladder_cases(rng)
    write(out / "x25519.hex",
          ["One 256-bit word a line, most significant digit first.",
           "The first word is the number of records.",
           "Record: k (clamped), u (bit 255 not masked), X25519(k, u).",
           "Cases: " + ", ".join(name for name, _, _, _ in cases) + "."],
          [(len(cases),)] + [(k, u, expected) for _, k, u, expected in cases])

    products = multiply_cases(rng, args.multiplies)
    write(out / "multiply.hex",
          ["One 256-bit word a line, most significant digit first.",
           "The first word is the number of records.",
           "Record: a, b, short (1: three digits of B = 121665), a * b mod p."],
          [(len(products),)] + products)
    return 0


if __name__ == "__main__":
    sys.exit(main())
