#!/usr/bin/env python3
# ------------------------------------------------------------
# fpi_ref.py
# Reference model of chunking, fingerprints and index
# ------------------------------------------------------------

import argparse
import itertools
import random
import sys

# ------------------------------------------------------------
# Sizes
# ------------------------------------------------------------

MIN_CHUNK    = 256
MAX_CHUNK    = 8192
DEFAULT_MASK = 0xFFE00000
TAG_BITS     = 34
ID_BITS      = 28
BUCKET_BITS  = 13
SLICE_BITS   = 3
BANK_BITS    = 2
WAYS         = 4
BUCKETS      = 1 << BUCKET_BITS
MAX_KICKS    = 32
CHAINS       = 8
STEPPINGS    = ("a", "b")

CRC_A_POLY = 0x42F0E1EBA9EA3693
CRC_B_POLY = 0xAD93D23594C935A9

GEAR_BASE = 0x5A17C3E9
GEAR_BITS = [0x9E3779B9, 0x7F4A7C15, 0xF39CC060, 0x5CEDC834,
             0x1082276B, 0xF3A27251, 0xE3B0C442, 0x98FC1C14]

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# ------------------------------------------------------------
# Gear hash and chunker
# ------------------------------------------------------------


def gear(byte):
    value = GEAR_BASE
    for i in range(8):
        if byte >> i & 1:
            value ^= GEAR_BITS[i]
    return value


GEAR_TABLE = [gear(b) for b in range(256)]


def chunk_lengths(packet, mask=DEFAULT_MASK):
    """Chunk lengths of one data packet with one mask throughout."""
    lengths = []
    length = 0
    h = 0
    for index, byte in enumerate(packet):
        length += 1
        h = ((h << 1) + GEAR_TABLE[byte]) & MASK32
        last = index == len(packet) - 1
        if (length >= MIN_CHUNK and h & mask == 0) or length == MAX_CHUNK or last:
            lengths.append(length)
            length = 0
            h = 0
    return lengths


def split_chunks(packet, mask=DEFAULT_MASK):
    chunks = []
    start = 0
    for length in chunk_lengths(packet, mask):
        chunks.append(bytes(packet[start:start + length]))
        start += length
    return chunks


# ------------------------------------------------------------
# CRCs
# ------------------------------------------------------------


def crc_table(poly):
    table = []
    for byte in range(256):
        crc = byte << 56
        for _ in range(8):
            if crc >> 63:
                crc = ((crc << 1) ^ poly) & MASK64
            else:
                crc = (crc << 1) & MASK64
        table.append(crc)
    return table


CRC_A_TABLE = crc_table(CRC_A_POLY)
CRC_B_TABLE = crc_table(CRC_B_POLY)


def crc64(data, table):
    crc = 0
    for byte in data:
        crc = ((crc << 8) & MASK64) ^ table[(crc >> 56) ^ byte]
    return crc


def crc_a(data):
    return crc64(data, CRC_A_TABLE)


def crc_b(data):
    return crc64(data, CRC_B_TABLE)


def crc_long_division(data, poly):
    """M(x) * x^64 mod P(x) by polynomial long division, for the self-check."""
    dividend = int.from_bytes(bytes(data), "big") << 64
    divisor = (1 << 64) | poly
    while dividend.bit_length() > 64:
        dividend ^= divisor << (dividend.bit_length() - 65)
    return dividend


# ------------------------------------------------------------
# Fingerprint and buckets
# ------------------------------------------------------------


def fingerprint(chunk):
    """Primary bucket and tag of one chunk."""
    b1 = crc_a(chunk) & (BUCKETS - 1)
    tag = (crc_b(chunk) & ((1 << TAG_BITS) - 1)) ^ len(chunk)
    return b1, tag


def tag_fold(tag):
    fold = 0
    for i in range(TAG_BITS):
        if tag >> i & 1:
            fold ^= 1 << (i % BUCKET_BITS)
    return fold


def tag_hash(tag):
    fold = tag_fold(tag)
    if fold & ((1 << SLICE_BITS) - 1) == 0:
        fold |= 1
    return fold


def alt_bucket(bucket, tag):
    return bucket ^ tag_hash(tag)


def bucket_slice(bucket):
    return bucket & ((1 << SLICE_BITS) - 1)


def bucket_bank(bucket):
    return bucket >> SLICE_BITS & ((1 << BANK_BITS) - 1)


def bucket_row(bucket):
    return bucket >> (SLICE_BITS + BANK_BITS)


# ------------------------------------------------------------
# Index semantics
# ------------------------------------------------------------


class Scoreboard:
    """Entries held by the index, fingerprint to chunk ID.

    The outcome of a lookup depends only on what is held. Placement and
    eviction order belong to the design, so an eviction is applied when
    its record is seen.
    """

    def __init__(self):
        self.held = {}

    def lookup(self, b1, tag, own_id):
        key = (b1, tag)
        if key in self.held:
            return "duplicate", self.held[key]
        self.held[key] = own_id
        return "new", own_id

    def evict(self, b1, tag, chunk_id):
        key = (b1, tag)
        if self.held.get(key) != chunk_id:
            raise ValueError("eviction of an entry that is not held")
        del self.held[key]


class VictimSelect:
    """Way that one bank evicts from a full bucket.

    Both steppings rotate a pointer. The B stepping also keeps a record of
    one chain and one way, and moves past that way when that chain finds
    the pointer on it.
    """

    def __init__(self, stepping="a"):
        if stepping not in STEPPINGS:
            raise ValueError(f"unknown stepping {stepping!r}")
        self.stepping = stepping
        self.pointer = 0
        self.record_chain = 0
        self.record_way = 0

    def evict(self, chain):
        way = self.pointer
        if self.stepping == "b":
            if chain == self.record_chain and way == self.record_way:
                way = (way + 1) % WAYS
            if chain == self.record_chain or way == self.record_way:
                self.record_chain = chain
                self.record_way = way
        self.pointer = (way + 1) % WAYS
        return way


class Chain:
    """Chain in flight: its slot, the bucket it is in and the entry it carries."""

    def __init__(self, chain, bucket, victim):
        self.chain = chain
        self.bucket = bucket
        self.victim = victim
        self.kicks = 0


class CuckooTable:
    """Placement model: four ways a bucket, one victim select per bank.

    lookup() runs each chain to completion before the next lookup, so it
    gives occupancy and chain lengths, not the order of results in flight.
    Its chain is slot 0, which the resolver takes when no other chain is in
    flight. insert() and kick() let a caller interleave chains.
    """

    def __init__(self, stepping="a"):
        self.ways = [[None] * WAYS for _ in range(BUCKETS)]
        self.banks = [VictimSelect(stepping) for _ in range(1 << (SLICE_BITS + BANK_BITS))]
        self.kicks = 0
        self.evicted = []

    def find(self, b1, tag):
        b2 = alt_bucket(b1, tag)
        for bucket, role in ((b1, 0), (b2, 1)):
            for entry in self.ways[bucket]:
                if entry and entry[0] == tag and entry[2] == role:
                    return entry[1]
        return None

    def free(self, bucket):
        return sum(1 for entry in self.ways[bucket] if entry is None)

    def install(self, bucket, entry, chain=0):
        row = self.ways[bucket]
        for way in range(WAYS):
            if row[way] is None:
                row[way] = entry
                return None
        bank = bucket & ((1 << (SLICE_BITS + BANK_BITS)) - 1)
        way = self.banks[bank].evict(chain)
        victim = row[way]
        row[way] = entry
        return victim

    def insert(self, b1, tag, own_id, chain=0):
        """Insert of a fingerprint that was not found, and the chain it starts."""
        b2 = alt_bucket(b1, tag)
        if self.free(b2) > self.free(b1):
            bucket, role = b2, 1
        else:
            bucket, role = b1, 0
        victim = self.install(bucket, (tag, own_id, role), chain)
        if victim is None:
            return None
        return Chain(chain, bucket, victim)

    def kick(self, chain):
        """One kick of a chain. False once the chain has ended."""
        chain.kicks += 1
        self.kicks += 1
        tag, chunk_id, role = chain.victim
        chain.bucket ^= tag_hash(tag)
        victim = self.install(chain.bucket, (tag, chunk_id, 1 - role), chain.chain)
        if victim is not None and chain.kicks == MAX_KICKS:
            tag, chunk_id, role = victim
            primary = chain.bucket if role == 0 else chain.bucket ^ tag_hash(tag)
            self.evicted.append((primary, tag, chunk_id))
            victim = None
        chain.victim = victim
        return victim is not None

    def lookup(self, b1, tag, own_id, chain=0):
        found = self.find(b1, tag)
        if found is not None:
            return "duplicate", found
        started = self.insert(b1, tag, own_id, chain)
        if started is not None:
            while self.kick(started):
                pass
        return "new", own_id

    def occupancy(self):
        return sum(WAYS - self.free(bucket) for bucket in range(BUCKETS))


# ------------------------------------------------------------
# Bucket pair of the chain checks
# ------------------------------------------------------------

PAIR_BUCKET = 0x123
PAIR_HASH   = tag_hash(0x5A5)


def pair_tag(number):
    tag = (number + 1) << 13 | number << 26
    return tag ^ tag_fold(tag) ^ PAIR_HASH


def pair_bucket(number):
    return PAIR_BUCKET if number % 2 == 0 else PAIR_BUCKET ^ PAIR_HASH


def nine_in_one_pair(stepping, chain):
    """Eight fingerprints fill the pair, and the ninth starts a chain of 32 kicks."""
    table = CuckooTable(stepping)
    for number in range(9):
        table.lookup(pair_bucket(number), pair_tag(number), number, chain)
    return table


def revisit(stepping, away):
    """Chain 1 makes `away` kicks (an odd number) from the first bucket of the
    pair, three other chains evict in that bank, and chain 1 comes back.
    Gives the IDs of the entry that chain 1 placed there on its last visit,
    of the entry in the way after it, and of the entry that the return
    displaces."""
    table = CuckooTable(stepping)
    for number in range(8):
        table.lookup(pair_bucket(number), pair_tag(number), number, 1)
    started = table.insert(PAIR_BUCKET, pair_tag(8), 8, 1)
    placed = 8
    for kick in range(1, away + 1):
        carried = started.victim[1]
        table.kick(started)
        if kick % 2 == 0:
            placed = carried

    # Chains 2 to 4 evict in other rows of the same bank
    for other in range(1, WAYS):
        bucket = PAIR_BUCKET + (other << (SLICE_BITS + BANK_BITS))
        for way in range(WAYS):
            table.install(bucket, (other, 100 + WAYS * other + way, 0))
        table.install(bucket, (other, 200 + other, 0), 1 + other)

    ids = [entry[1] for entry in table.ways[PAIR_BUCKET]]
    after = ids[(ids.index(placed) + 1) % WAYS]
    if table.kick(started):
        displaced = started.victim[1]
    else:
        displaced = table.evicted[-1][2]
    return placed, after, displaced


# ------------------------------------------------------------
# Self-checks
# ------------------------------------------------------------


def victim_ways(stepping, chains):
    """Ways that one bank evicts after rst_n, one for each chain given."""
    select = VictimSelect(stepping)
    return [select.evict(chain) for chain in chains]


def report(name, bad):
    if bad:
        print(f"FAIL {name}: {len(bad)} cases, first {bad[0]}")
    return 1 if bad else 0


def stepping_check():
    failures = 0

    # Chain c evicts way p, three other chains evict the next three ways,
    # and c comes back with the pointer on p again
    bad = []
    for c in range(1, CHAINS):
        others = [chain for chain in range(CHAINS) if chain != c]
        for p in range(WAYS):
            for between in itertools.product(others, repeat=WAYS - 1):
                chains = [c] * (p + 1) + list(between) + [c]
                ways_a = victim_ways("a", chains)
                ways_b = victim_ways("b", chains)
                if ways_a[:-1] != ways_b[:-1] or ways_a[-1] != p or ways_b[-1] != (p + 1) % WAYS:
                    bad.append((chains, ways_a, ways_b))
    failures += report("return to the recorded way", bad)

    # A chain's return displaces the entry it placed in A and the next
    # way's in B, both for its next kick and for the eviction of a 32nd
    for away in (1, MAX_KICKS - 1):
        placed, after, displaced_a = revisit("a", away)
        placed_b, after_b, displaced_b = revisit("b", away)
        if (placed, after) != (placed_b, after_b) or displaced_a != placed or displaced_b != after:
            print(f"FAIL return after {away} kicks: placed {placed}, after it {after}, "
                  f"A displaces {displaced_a}, B displaces {displaced_b}")
            failures += 1

    # First visits agree, unless chain 0 evicts first after rst_n
    bad = []
    for chains in itertools.permutations(range(CHAINS)):
        same = victim_ways("a", chains) == victim_ways("b", chains)
        if same != (chains[0] != 0):
            bad.append(chains)
    failures += report("first visits", bad)
    if victim_ways("a", [0]) != [0] or victim_ways("b", [0]) != [1]:
        print("FAIL chain 0 after rst_n")
        failures += 1

    # Two chains alternating agree, and only the first holds the record
    bad = []
    for c in range(1, CHAINS):
        for d in range(CHAINS):
            if d == c:
                continue
            select = VictimSelect("b")
            ways_b = [select.evict(chain) for chain in [c, d] * 8]
            if ways_b != victim_ways("a", [c, d] * 8) or select.record_chain != c:
                bad.append((c, d))
    failures += report("two chains alternating", bad)

    # Chain 2 takes chain 0's record by evicting its way, in any row, so
    # chain 0 evicts that way on its return
    chains = [0] + [2] * WAYS + [3] * (WAYS - 1) + [0]
    if victim_ways("b", chains) != [1, 2, 3, 0, 1, 2, 3, 0, 1]:
        print("FAIL record taken by another chain")
        failures += 1

    # A chain that alternates between two banks agrees, except chain 0
    # from rst_n
    chain_1 = nine_in_one_pair("a", 1), nine_in_one_pair("b", 1)
    chain_0 = nine_in_one_pair("a", 0), nine_in_one_pair("b", 0)
    if chain_1[0].ways != chain_1[1].ways or chain_1[0].evicted != chain_1[1].evicted:
        print("FAIL one chain between two banks differs")
        failures += 1
    if chain_0[0].evicted == chain_0[1].evicted:
        print("FAIL chain 0 from rst_n gives A's eviction")
        failures += 1

    return failures


def self_check(stepping="a"):
    rng = random.Random(1)
    failures = 0

    for length in list(range(0, 20)) + [rng.randrange(20, 600) for _ in range(40)]:
        data = bytes(rng.randrange(256) for _ in range(length))
        for poly, fast in ((CRC_A_POLY, crc_a), (CRC_B_POLY, crc_b)):
            if fast(data) != crc_long_division(data, poly):
                print(f"FAIL crc poly {poly:016x} length {length}")
                failures += 1

    for _ in range(20000):
        tag = rng.getrandbits(TAG_BITS)
        b1 = rng.randrange(BUCKETS)
        b2 = alt_bucket(b1, tag)
        if alt_bucket(b2, tag) != b1:
            print(f"FAIL tag_hash symmetry tag {tag:09x}")
            failures += 1
        if bucket_slice(b1) == bucket_slice(b2):
            print(f"FAIL same slice tag {tag:09x} bucket {b1:04x}")
            failures += 1

    # Every fold value reaches H, so all 2^13 folds cover every pair
    for fold in range(BUCKETS):
        hash_value = tag_hash(fold)
        if hash_value & 7 == 0 or (fold & 7 and hash_value != fold):
            print(f"FAIL fold {fold:04x} gives {hash_value:04x}")
            failures += 1

    zeros_short = fingerprint(bytes(300))
    zeros_long = fingerprint(bytes(301))
    if zeros_short == zeros_long:
        print("FAIL leading zeros give one fingerprint")
        failures += 1

    lengths = chunk_lengths(bytes(rng.randrange(256) for _ in range(50000)), 0)
    if set(lengths[:-1]) != {MIN_CHUNK}:
        print("FAIL mask 0 does not give 256-byte chunks")
        failures += 1

    # Nine fingerprints of one bucket pair: one chain of 32 kicks, one eviction
    table = nine_in_one_pair(stepping, 0)
    if table.kicks != MAX_KICKS or len(table.evicted) != 1 or table.occupancy() != 8:
        print(f"FAIL nine in one pair: {table.kicks} kicks, {len(table.evicted)} evicted")
        failures += 1

    index = Scoreboard()
    if index.lookup(5, 9, 1) != ("new", 1) or index.lookup(5, 9, 2) != ("duplicate", 1):
        print("FAIL scoreboard lookup")
        failures += 1

    return failures + stepping_check()


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--stepping", choices=STEPPINGS, default="a")
    stepping = parser.parse_args().stepping
    count = self_check(stepping)
    print(f"fpi_ref self-check, stepping {stepping.upper()}:", "PASS" if count == 0 else f"FAIL ({count})")
    sys.exit(1 if count else 0)
