#!/usr/bin/env python3
# ============================================================================
# kex_model.py : reference model of the kex_engine handshake
# ============================================================================

import hashlib
import hmac
import sys
from collections import deque

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

P25519 = 2 ** 255 - 19
A24 = 121665

TYPE_CLIENT_HELLO = 0x01
TYPE_SERVER_HELLO = 0x02
TYPE_REJECT = 0x03
VERSION = 0x01

REASON_REPLAY = 0x01
REASON_MALFORMED = 0x02
REASON_ZERO_SECRET = 0x03

RING_ENTRIES = 1024
WORDS_PER_SESSION = 8
OKM_BYTES = 56
MASK64 = (1 << 64) - 1


# ----------------------------------------------------------------------------
# X25519 (Elliptic Curves for Security, section 5)
# ----------------------------------------------------------------------------

def decode_little_endian(data):
    return sum(data[i] << (8 * i) for i in range(32))


def decode_u_coordinate(data):
    # Bit 255 is masked, and values of p and above are kept unreduced.
    u = bytearray(data)
    u[31] &= 0x7F
    return decode_little_endian(u)


def encode_u_coordinate(u):
    u %= P25519
    return bytes((u >> (8 * i)) & 0xFF for i in range(32))


def decode_scalar(data):
    k = bytearray(data)
    k[0] &= 248
    k[31] &= 127
    k[31] |= 64
    return decode_little_endian(k)


def cswap(swap, x2, x3):
    mask = -swap
    dummy = mask & (x2 ^ x3)
    return x2 ^ dummy, x3 ^ dummy


def x25519(scalar, u_bytes):
    k = decode_scalar(scalar)
    x1 = decode_u_coordinate(u_bytes)
    x2, z2, x3, z3 = 1, 0, x1, 1
    swap = 0

    for t in reversed(range(255)):
        k_t = (k >> t) & 1
        swap ^= k_t
        x2, x3 = cswap(swap, x2, x3)
        z2, z3 = cswap(swap, z2, z3)
        swap = k_t

        a = (x2 + z2) % P25519
        aa = a * a % P25519
        b = (x2 - z2) % P25519
        bb = b * b % P25519
        e = (aa - bb) % P25519
        c = (x3 + z3) % P25519
        d = (x3 - z3) % P25519
        da = d * a % P25519
        cb = c * b % P25519
        x3 = (da + cb) ** 2 % P25519
        z3 = x1 * (da - cb) ** 2 % P25519
        x2 = aa * bb % P25519
        z2 = e * (aa + A24 * e) % P25519

    x2, x3 = cswap(swap, x2, x3)
    z2, z3 = cswap(swap, z2, z3)
    return encode_u_coordinate(x2 * pow(z2, P25519 - 2, P25519))


BASE_POINT = bytes([9] + [0] * 31)


# ----------------------------------------------------------------------------
# HKDF (HMAC-based Extract-and-Expand Key Derivation Function, section 2)
# ----------------------------------------------------------------------------

def hkdf_extract(salt, ikm, hash_name="sha384"):
    return hmac.new(salt, ikm, hash_name).digest()


def hkdf_expand(prk, info, length, hash_name="sha384"):
    okm = b""
    block = b""
    counter = 1
    while len(okm) < length:
        block = hmac.new(prk, block + info + bytes([counter]), hash_name).digest()
        okm += block
        counter += 1
    return okm[:length]


def hkdf(salt, ikm, info, length, hash_name="sha384"):
    return hkdf_expand(hkdf_extract(salt, ikm, hash_name), info, length, hash_name)


# ----------------------------------------------------------------------------
# Word and byte conversion
# ----------------------------------------------------------------------------

def words_to_bytes(words):
    return b"".join(w.to_bytes(8, "little") for w in words)


def bytes_to_words(data):
    return [int.from_bytes(data[i:i + 8], "little") for i in range(0, len(data), 8)]


def header(msg_type, reason, tag, handle, version=VERSION):
    return ((msg_type & 0xFF) | (reason & 0xFF) << 8 | (tag & 0xFFFF) << 16
            | (handle & 0xFFFFFF) << 32 | (version & 0xFF) << 56)


def header_fields(word):
    return {
        "type": word & 0xFF,
        "reason": (word >> 8) & 0xFF,
        "tag": (word >> 16) & 0xFFFF,
        "handle": (word >> 32) & 0xFFFFFF,
        "version": (word >> 56) & 0xFF,
    }


def install_record(okm, tag, handle):
    record = int.from_bytes(okm[:OKM_BYTES], "little")
    record |= (handle & 0xFFFFFF) << 448
    record |= (tag & 0xFFFF) << 472
    return record


# ----------------------------------------------------------------------------
# Engine model
# ----------------------------------------------------------------------------

class Beat:
    def __init__(self, data, keep=0xFF, last=False):
        self.data = data & MASK64
        self.keep = keep & 0xFF
        self.last = bool(last)


class Outcome:
    def __init__(self, tag, handle):
        self.tag = tag
        self.handle = handle
        self.reject_reason = 0
        self.server_hello = None
        self.record = None
        self.entropy_index = None

    @property
    def reject_header(self):
        return header(TYPE_REJECT, self.reject_reason, self.tag, self.handle)


class KexEngineModel:
    def __init__(self, salt=bytes(48)):
        self.salt = bytes(salt)
        self.entropy = []
        self.core_reset()

    def core_reset(self):
        self.ring = deque(maxlen=RING_ENTRIES)
        self.entropy_next = 0
        self.replay_count = 0
        self.malformed_count = 0
        self.install_count = 0
        self.status_malformed = False
        self.status_zero_secret = False

    def set_salt(self, salt):
        assert len(salt) == 48
        self.salt = bytes(salt)

    def draw_entropy(self):
        start = self.entropy_next
        words = self.entropy[start:start + WORDS_PER_SESSION]
        if len(words) < WORDS_PER_SESSION:
            raise ValueError("entropy stream too short")
        self.entropy_next += WORDS_PER_SESSION
        return start, words

    @staticmethod
    def well_formed(beats):
        if len(beats) != 9:
            return False
        if any(b.last for b in beats[:8]) or not beats[8].last:
            return False
        if any(b.keep != 0xFF for b in beats):
            return False
        fields = header_fields(beats[0].data)
        return (fields["type"] == TYPE_CLIENT_HELLO and fields["reason"] == 0
                and fields["version"] == VERSION)

    def hello(self, beats):
        first = header_fields(beats[0].data)
        outcome = Outcome(first["tag"], first["handle"])

        # Malformed
        if not self.well_formed(beats):
            outcome.reject_reason = REASON_MALFORMED
            self.malformed_count += 1
            self.status_malformed = True
            return outcome

        # Replay check
        nonce_words = [b.data for b in beats[1:5]]
        fingerprint = 0
        for word in nonce_words:
            fingerprint ^= word
        if fingerprint in self.ring:
            outcome.reject_reason = REASON_REPLAY
            self.replay_count += 1
            return outcome
        self.ring.append(fingerprint)

        # Key exchange
        outcome.entropy_index, words = self.draw_entropy()
        private_key = words_to_bytes(words[0:4])
        server_nonce = words[4:8]
        public_key = x25519(private_key, BASE_POINT)
        client_u = words_to_bytes([b.data for b in beats[5:9]])
        shared = x25519(private_key, client_u)

        server_hello = [header(TYPE_SERVER_HELLO, 0, outcome.tag, outcome.handle)]
        server_hello += server_nonce
        server_hello += bytes_to_words(public_key)
        outcome.server_hello = server_hello

        if shared == bytes(32):
            outcome.reject_reason = REASON_ZERO_SECRET
            self.status_zero_secret = True
            return outcome

        # Transcript and traffic keys
        transcript = words_to_bytes([b.data for b in beats] + server_hello)
        transcript_hash = hashlib.sha384(transcript).digest()
        okm = hkdf(self.salt, shared, transcript_hash, OKM_BYTES)
        outcome.record = install_record(okm, outcome.tag, outcome.handle)
        self.install_count += 1
        return outcome


def client_hello(tag, handle, nonce_words, u_bytes):
    beats = [Beat(header(TYPE_CLIENT_HELLO, 0, tag, handle))]
    beats += [Beat(w) for w in nonce_words]
    beats += [Beat(w) for w in bytes_to_words(u_bytes)]
    beats[-1].last = True
    return beats


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def check(name, seen, expected):
    if seen != expected:
        raise AssertionError("%s: expected %s, got %s" % (name, expected.hex(), seen.hex()))


def self_test(iterations=1000):
    unhex = bytes.fromhex

    # Elliptic Curves for Security, section 5.2, single calls
    check("x25519 vector 1",
          x25519(unhex("a546e36bf0527c9d3b16154b82465edd62144c0ac1fc5a18506a2244ba449ac4"),
                 unhex("e6db6867583030db3594c1a424b15f7c726624ec26b3353b10a903a6d0ab1c4c")),
          unhex("c3da55379de9c6908e94ea4df28d084f32eccf03491c71f754b4075577a28552"))
    check("x25519 vector 2",
          x25519(unhex("4b66e9d4d1b4673c5ad22691957d6af5c11b6421e0ea01d42ca4169e7918ba0d"),
                 unhex("e5210f12786811d3f4b7959d0538ae2c31dbe7106fc03c3efc4cd549c715a493")),
          unhex("95cbde9476e8907d7aade45cb4b873f88b595a68799fa152e6f8f7647aac7957"))

    # Elliptic Curves for Security, section 5.2, iterated
    k = u = BASE_POINT
    for count in range(1, iterations + 1):
        k, u = x25519(k, u), k
        if count == 1:
            check("x25519 1 iteration", k,
                  unhex("422c8e7a6227d7bca1350b3e2bb7279f7897b87bb6854b783c60e80311ae3079"))
        if count == 1000:
            check("x25519 1,000 iterations", k,
                  unhex("684cf59ba83309552800ef566f2f4d3c1c3887c49360e3875f2eb94d99532c51"))

    # Elliptic Curves for Security, section 6.1
    alice_private = unhex("77076d0a7318a57d3c16c17251b26645df4c2f87ebc0992ab177fba51db92c2a")
    bob_private = unhex("5dab087e624a8a4b79e17f8b83800ee66f3bb1292618b6fd1c2f8b27ff88e0eb")
    alice_public = unhex("8520f0098930a754748b7ddcb43ef75a0dbf3a0d26381af4eba4a98eaa9b4e6a")
    bob_public = unhex("de9edb7d7b7dc1b4d35b61c2ece435373f8343c85b78674dadfc7e146f882b4f")
    shared = unhex("4a5d9d5ba4ce2de1728e3bf480350f25e07e21c947d19e3376f09b3c1e161742")
    check("alice public", x25519(alice_private, BASE_POINT), alice_public)
    check("bob public", x25519(bob_private, BASE_POINT), bob_public)
    check("alice shared", x25519(alice_private, bob_public), shared)
    check("bob shared", x25519(bob_private, alice_public), shared)

    # Low-order points give an all-zero result
    for u in (0, 1, P25519, P25519 + 1):
        check("low order u=%d" % u, x25519(alice_private, u.to_bytes(32, "little")), bytes(32))

    # SHA-384 of "abc", the example of the Secure Hash Standard
    check("sha384 abc", hashlib.sha384(b"abc").digest(),
          unhex("cb00753f45a35e8bb5a03d699ac65007272c32ab0eded163"
                "1a8b605a43ff5bed8086072ba1e7cc2358baeca134c825a7"))

    # HMAC-based Extract-and-Expand Key Derivation Function, appendix A.1
    # and A.3, through the same HKDF code
    ikm = bytes([0x0B] * 22)
    check("hkdf A.1 prk", hkdf_extract(bytes(range(13)), ikm, "sha256"),
          unhex("077709362c2e32df0ddc3f0dc47bba6390b6c73bb50f9c3122ec844ad7c2b3e5"))
    check("hkdf A.1 okm", hkdf(bytes(range(13)), ikm, bytes(range(0xF0, 0xFA)), 42, "sha256"),
          unhex("3cb25f25faacd57a90434f64d0362f2a2d2d0a90cf1a5a4c"
                "5db02d56ecc4c5bf34007208d5b887185865"))
    check("hkdf A.3 okm", hkdf(b"", ikm, b"", 42, "sha256"),
          unhex("8da4e775a563c18f715f802a063c5a31b8a11f5c5ee1879e"
                "c3454e5f3c738d2d9d201395faa4b61a96c8"))

    # HKDF-SHA-384 with a 48-byte salt, two expand blocks written outcome
    salt = bytes(range(48))
    info = hashlib.sha384(b"transcript").digest()
    prk = hmac.new(salt, shared, "sha384").digest()
    block1 = hmac.new(prk, info + b"\x01", "sha384").digest()
    block2 = hmac.new(prk, block1 + info + b"\x02", "sha384").digest()
    check("hkdf sha384 56 bytes", hkdf(salt, shared, info, OKM_BYTES), (block1 + block2)[:56])


def main():
    iterations = 1000
    if "--quick" in sys.argv[1:]:
        iterations = 1
    self_test(iterations)
    print("kex_model self-test passed, iterated vector run to %d" % iterations)
    return 0


if __name__ == "__main__":
    sys.exit(main())
