#!/usr/bin/env python3
# Hooking-HLL slice reference model

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

MASK64 = (1 << 64) - 1
MIX_MULTIPLIER_1 = 0xFF51AFD7ED558CCD
MIX_MULTIPLIER_2 = 0xC4CEB9FE1A85EC53

REGISTERS = 4096
PARTITIONS = 8
BANKS = 4
WORDS = 128
FIELDS = 8
FIELD_BITS = 7
RANK_MAX = 53
LANES_PER_PARTITION = 2

# Estimate constants
K = 12098219
LN2 = 726817
LNT = (
    0, 16257, 32266, 48035, 63570, 78877, 93965, 108839,
    123504, 137968, 152234, 166309, 180198, 193905, 207435, 220793,
    233983, 247009, 259875, 272585, 285143, 297552, 309817, 321939,
    333923, 345771, 357487, 369074, 380534, 391870, 403085, 414181,
    425161, 436027, 446782, 457427, 467966, 478400, 488731, 498961,
    509092, 519126, 529065, 538911, 548665, 558330, 567906, 577395,
    586800, 596120, 605359, 614517, 623596, 632596, 641520, 650369,
    659144, 667846, 676476, 685036, 693527, 701949, 710304, 718593,
    726817,
)
LC_THRESHOLD = 7000
BIAS_LIMIT = 32768
ESTIMATE_MAX = (1 << 48) - 1
RECORD_PARITY_MAX = 255

BIAS_TABLE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bias_table.hex")


# Hash
def fmix64(key):
    h = key & MASK64
    h ^= h >> 33
    h = (h * MIX_MULTIPLIER_1) & MASK64
    h ^= h >> 33
    h = (h * MIX_MULTIPLIER_2) & MASK64
    h ^= h >> 33
    return h


def fmix64_array(keys):
    h = np.asarray(keys, dtype=np.uint64).copy()
    h ^= h >> np.uint64(33)
    h *= np.uint64(MIX_MULTIPLIER_1)
    h ^= h >> np.uint64(33)
    h *= np.uint64(MIX_MULTIPLIER_2)
    h ^= h >> np.uint64(33)
    return h


# Register address and rank
def register_index(hash_value):
    return hash_value >> 52


def split_index(index):
    return index >> 10, (index >> 3) & 0x7F, index & 7


def join_index(bank, word, field_number):
    return (bank << 10) | (word << 3) | field_number


def rank(hash_value):
    return RANK_MAX - (hash_value & ((1 << 52) - 1)).bit_length()


def rank_array(hashes):
    low = (np.asarray(hashes, dtype=np.uint64) & np.uint64((1 << 52) - 1)).astype(np.float64)
    bit_length = np.frexp(low)[1]
    return (RANK_MAX - bit_length).astype(np.uint8)


# Word fields
def parity(value):
    return bin(value).count("1") & 1


def encode_field(value):
    return value | (parity(value) << 6)


def get_field(word, field_number):
    return (word >> (FIELD_BITS * field_number)) & 0x7F


def put_field(word, field_number, field_value):
    shift = FIELD_BITS * field_number
    return (word & ~(0x7F << shift) & MASK64) | (field_value << shift)


def field_parity_ok(field_value):
    return parity(field_value & 0x3F) == (field_value >> 6) & 1


# Lane mapping
def lane_partition(lane, lanes_per_partition=LANES_PER_PARTITION):
    return lane // lanes_per_partition, lane % lanes_per_partition


# Raw estimate
def raw_estimate(zacc):
    n = zacc.bit_length()
    if n >= 24:
        zm = zacc >> (n - 24)
    else:
        zm = zacc << (24 - n)
    q = (K << 24) // zm
    if n <= 63:
        e_raw = q << (63 - n)
    else:
        e_raw = q >> (n - 63)
    return min(e_raw, ESTIMATE_MAX)


# Linear counting
def linear_count(v):
    if v <= 0:
        return None
    e = v.bit_length() - 1
    f = (v << (12 - e)) - 4096
    i = f >> 6
    r = f & 63
    ln1pf = LNT[i] + (((LNT[i + 1] - LNT[i]) * r) >> 6)
    big_l = 12 * LN2 - (e * LN2 + ln1pf)
    return (big_l + 128) >> 8


# Bias table
def from_signed16(word):
    return word - 0x10000 if word & 0x8000 else word


def load_bias_table(path=BIAS_TABLE_PATH):
    with open(path) as handle:
        words = [line.strip() for line in handle if line.strip()]
    if len(words) != 64:
        raise ValueError(f"{path}: expected 64 entries, found {len(words)}")
    return [from_signed16(int(word, 16)) for word in words]


_bias_cache = None


def default_bias_table():
    global _bias_cache
    if _bias_cache is None:
        _bias_cache = load_bias_table()
    return _bias_cache


# Selection
def select(e_raw, lc, v, bias=None):
    if v > 0 and lc <= LC_THRESHOLD:
        return lc
    if e_raw < BIAS_LIMIT:
        table = default_bias_table() if bias is None else bias
        return max(e_raw - table[e_raw >> 9], 0)
    return e_raw


def estimate(zacc, v, bias=None):
    return select(raw_estimate(zacc), linear_count(v), v, bias)


def path_name(zacc, v):
    lc = linear_count(v)
    if v > 0 and lc <= LC_THRESHOLD:
        return "linear"
    if raw_estimate(zacc) < BIAS_LIMIT:
        return "bias"
    return "raw"


# Sketch accumulation
def accumulate(registers):
    histogram = np.bincount(np.asarray(registers, dtype=np.int64), minlength=64)
    v = int(histogram[0])
    zacc = 0
    for value in range(64):
        zacc += int(histogram[value]) << (63 - value)
    return v, zacc


@dataclass
class MergeResult:
    registers: list
    v: int
    zacc: int
    parity_errors: int
    e_raw: int
    lc: object
    estimate: int
    streams: list = field(default_factory=list)

    @property
    def record_parity_count(self):
        return min(self.parity_errors, RECORD_PARITY_MAX)


class Slice:
    def __init__(self, lanes_per_partition=LANES_PER_PARTITION, bias=None):
        if not 1 <= lanes_per_partition <= 3:
            raise ValueError("lanes per partition must be 1 to 3")
        self.lanes_per_partition = lanes_per_partition
        self.lanes = PARTITIONS * lanes_per_partition
        self.bias = bias
        self.memory = [[[[0] * WORDS for _ in range(BANKS)] for _ in range(2)] for _ in range(PARTITIONS)]
        self.filling = [0] * PARTITIONS

    def update(self, key, lane):
        if not 0 <= lane < self.lanes:
            raise ValueError(f"lane {lane} out of range")
        partition, _ = lane_partition(lane, self.lanes_per_partition)
        hash_value = fmix64(key)
        bank, word, field_number = split_index(register_index(hash_value))
        macro = self.memory[partition][self.filling[partition]][bank]

        # Read, take the maximum, and always write
        stored = get_field(macro[word], field_number) & 0x3F
        value = max(stored, rank(hash_value))
        macro[word] = put_field(macro[word], field_number, encode_field(value))
        return hash_value

    def swap(self):
        for partition in range(PARTITIONS):
            self.filling[partition] ^= 1

    def old_set(self, partition):
        return self.filling[partition] ^ 1

    def merge(self):
        streams = []
        for partition in range(PARTITIONS):
            old = self.memory[partition][self.old_set(partition)]
            stream = []
            for bank in range(BANKS):
                for word in range(WORDS):
                    stream.append(old[bank][word] & ((1 << 56) - 1))
                    old[bank][word] = 0
            streams.append(stream)

        registers = [0] * REGISTERS
        parity_errors = 0
        for position in range(BANKS * WORDS):
            for field_number in range(FIELDS):
                merged = 0
                for partition in range(PARTITIONS):
                    field_value = get_field(streams[partition][position], field_number)
                    if not field_parity_ok(field_value):
                        parity_errors += 1
                    merged = max(merged, field_value & 0x3F)
                registers[position * FIELDS + field_number] = merged

        v, zacc = accumulate(registers)
        e_raw = raw_estimate(zacc)
        lc = linear_count(v)
        result = select(e_raw, lc, v, self.bias)
        return MergeResult(registers, v, zacc, parity_errors, e_raw, lc, result, streams)

    def run_pass(self):
        self.swap()
        return self.merge()

    def corrupt(self):
        for partition in range(PARTITIONS):
            for memory_set in range(2):
                for bank in range(BANKS):
                    self.memory[partition][memory_set][bank][5] ^= 1

    def registers(self, partition, memory_set):
        values = [0] * REGISTERS
        for bank in range(BANKS):
            for word in range(WORDS):
                for field_number in range(FIELDS):
                    field_value = get_field(self.memory[partition][memory_set][bank][word], field_number)
                    values[join_index(bank, word, field_number)] = field_value & 0x3F
        return values


# Command line
def read_lines(handle):
    for line in handle:
        text = line.split("#", 1)[0].strip()
        if text:
            yield text


def print_result(number, result, verbose):
    if verbose:
        print(f"pass {number}: v={result.v} zacc=0x{result.zacc:019x} e_raw={result.e_raw} "
              f"lc={result.lc} parity_errors={result.parity_errors} estimate={result.estimate}")
    else:
        print(result.estimate)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Estimate the distinct count of 64-bit keys as the slice does.")
    parser.add_argument("keys", nargs="?", default="-",
                        help="file of hex keys, one per line, 'swap' ends a pass (default: standard input)")
    parser.add_argument("--lanes-per-partition", type=int, default=LANES_PER_PARTITION)
    parser.add_argument("--hashes", action="store_true", help="print each key's lane and hash")
    parser.add_argument("--verbose", action="store_true", help="print V, Zacc, E_raw and LC with each estimate")
    args = parser.parse_args(argv)

    model = Slice(args.lanes_per_partition)
    handle = sys.stdin if args.keys == "-" else open(args.keys)
    count = 0
    passes = 0
    pending = False
    with handle:
        for text in read_lines(handle):
            if text.lower() == "swap":
                passes += 1
                print_result(passes, model.run_pass(), args.verbose)
                pending = False
                continue

            # Deal keys to the lanes in turn
            lane = count % model.lanes
            hash_value = model.update(int(text, 16), lane)
            if args.hashes:
                print(f"{lane} {int(text, 16):016x} {hash_value:016x}")
            count += 1
            pending = True

    if pending or passes == 0:
        passes += 1
        print_result(passes, model.run_pass(), args.verbose)
    return 0


if __name__ == "__main__":
    sys.exit(main())
