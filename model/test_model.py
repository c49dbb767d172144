# Reference model tests

import io
import math
import random
from contextlib import redirect_stdout
from decimal import Decimal, getcontext

import numpy as np
import pytest

import gen_bias_table
import hll_model as hm

MASK64 = (1 << 64) - 1


def csd_digits(constant):
    digits = []
    while constant:
        if constant & 1:
            digit = 2 - (constant & 3)
            constant -= digit
        else:
            digit = 0
        digits.append(digit)
        constant >>= 1
    return digits


def csd_multiply(value, constant):
    total = 0
    for position, digit in enumerate(csd_digits(constant)[:64]):
        total += digit * (value << position)
    return total & MASK64


def finalizer_by_csd(key):
    h = key ^ (key >> 33)
    h = csd_multiply(h, 0xFF51AFD7ED558CCD)
    h ^= h >> 33
    h = csd_multiply(h, 0xC4CEB9FE1A85EC53)
    return h ^ (h >> 33)


def sample_keys(count=2000):
    generator = random.Random(7)
    keys = [0, 1, 2, MASK64, 1 << 63, 0x8000_0000_0000_0001]
    keys += [generator.getrandbits(64) for _ in range(count)]
    return keys


# Hash
def test_fmix64_published_vectors():
    assert hm.fmix64(0) == 0
    assert hm.fmix64(1) == 0xB456BCFC34C2CB2C


def test_fmix64_matches_csd_finalizer():
    for key in sample_keys():
        assert hm.fmix64(key) == finalizer_by_csd(key)


def test_multiplier_digit_count():
    for constant in (hm.MIX_MULTIPLIER_1, hm.MIX_MULTIPLIER_2):
        assert sum(1 for digit in csd_digits(constant)[:64] if digit) == 22


def test_fmix64_array_matches_scalar():
    keys = sample_keys(500)
    hashes = hm.fmix64_array(np.array(keys, dtype=np.uint64))
    assert [int(value) for value in hashes] == [hm.fmix64(key) for key in keys]


# Index and rank
def test_index_fields():
    assert hm.register_index(0xFFF0_0000_0000_0000) == 4095
    assert hm.split_index(4095) == (3, 127, 7)
    assert hm.split_index(0x400) == (1, 0, 0)
    assert hm.split_index(0x008) == (0, 1, 0)
    for index in range(hm.REGISTERS):
        assert hm.join_index(*hm.split_index(index)) == index


def test_rank_edges():
    assert hm.rank(1 << 51) == 1
    assert hm.rank(((1 << 52) - 1)) == 1
    assert hm.rank(1 << 50) == 2
    assert hm.rank(1) == 52
    assert hm.rank(0) == 53
    assert hm.rank(0xFFF0_0000_0000_0000) == 53


def test_rank_array_matches_scalar():
    hashes = [0, 1, 1 << 51, (1 << 52) - 1, MASK64] + [hm.fmix64(key) for key in range(1000)]
    ranks = hm.rank_array(np.array(hashes, dtype=np.uint64))
    assert [int(value) for value in ranks] == [hm.rank(value) for value in hashes]


# Parity
def test_parity_even_and_detects_flips():
    for value in range(64):
        field_value = hm.encode_field(value)
        assert bin(field_value).count("1") % 2 == 0
        assert hm.field_parity_ok(field_value)
        for bit in range(7):
            assert not hm.field_parity_ok(field_value ^ (1 << bit))


def test_fault_hook_counts_parity_errors():
    model = hm.Slice()
    model.corrupt()
    first = model.run_pass()
    assert first.parity_errors == 32
    assert first.v == 4092
    assert [hm.split_index(index) for index, value in enumerate(first.registers) if value] == [
        (bank, 5, 0) for bank in range(4)]

    # Corruption in the other set shows in the next pass, then both sets are clean
    assert model.run_pass().parity_errors == 32
    assert model.run_pass().parity_errors == 0


def test_update_rewrites_parity_of_corrupted_field():
    model = hm.Slice()
    model.corrupt()
    key = next(key for key in range(100000)
               if hm.split_index(hm.register_index(hm.fmix64(key)))[1:] == (5, 0))
    model.update(key, 0)
    assert model.run_pass().parity_errors == 31


# Lanes, swap and merge
def test_lane_mapping():
    assert hm.lane_partition(0, 2) == (0, 0)
    assert hm.lane_partition(5, 2) == (2, 1)
    assert hm.lane_partition(15, 2) == (7, 1)
    assert hm.lane_partition(23, 3) == (7, 2)


def test_merge_is_independent_of_lanes():
    keys = range(3000)
    spread = hm.Slice()
    single = hm.Slice(lanes_per_partition=1)
    for number, key in enumerate(keys):
        spread.update(key, number % spread.lanes)
        single.update(key, 0)
    first = spread.run_pass()
    second = single.run_pass()
    assert first.registers == second.registers
    assert first.estimate == second.estimate


def test_swap_splits_epochs_and_clears_old_set():
    model = hm.Slice()
    for key in range(100):
        model.update(key, key % 16)
    model.swap()
    for key in range(100, 150):
        model.update(key, key % 16)
    first = model.merge()
    assert first.estimate == reference_estimate(range(100))
    model.swap()
    second = model.merge()
    assert second.estimate == reference_estimate(range(100, 150))
    assert all(word == 0 for partition in range(8) for bank in model.memory[partition][1] for word in bank)


def reference_estimate(keys):
    registers = [0] * hm.REGISTERS
    for key in keys:
        hash_value = hm.fmix64(key)
        index = hm.register_index(hash_value)
        registers[index] = max(registers[index], hm.rank(hash_value))
    v, zacc = hm.accumulate(registers)
    return hm.estimate(zacc, v)


def test_merge_stream_layout():
    model = hm.Slice()
    model.update(0, 0)
    result = model.run_pass()
    assert result.streams[0][0] == hm.encode_field(53)
    assert all(word == 0 for stream in result.streams[1:] for word in stream)


# Estimate constants
def test_constants():
    getcontext().prec = 40
    m = 4096
    alpha = Decimal("0.7213") / (1 + Decimal("1.079") / m)
    assert hm.K == int((alpha * m * m).to_integral_value())
    assert hm.LN2 == int((Decimal(2).ln() * 2 ** 20).to_integral_value())
    assert list(hm.LNT) == [round(math.log1p(k / 64) * 2 ** 20) for k in range(65)]
    assert hm.LNT[64] == hm.LN2


# Estimate corners
def test_no_keys():
    v, zacc = hm.accumulate([0] * 4096)
    assert (v, zacc) == (4096, 1 << 75)
    assert hm.linear_count(v) == 0
    assert hm.estimate(zacc, v) == 0


def test_one_key():
    registers = [0] * 4096
    registers[17] = 1
    v, zacc = hm.accumulate(registers)
    assert v == 4095
    assert hm.linear_count(v) == 1
    assert hm.estimate(zacc, v) == 1


def test_no_zero_register_takes_bias_path():
    bias = hm.load_bias_table()
    v, zacc = hm.accumulate([1] * 4096)
    assert (v, zacc) == (0, 1 << 74)
    e_raw = hm.raw_estimate(zacc)
    assert e_raw == (2 * hm.K) >> 12
    assert hm.linear_count(v) is None
    assert hm.estimate(zacc, v) == e_raw - bias[e_raw >> 9]


def test_raw_path_above_bias_range():
    v, zacc = hm.accumulate([4] * 4096)
    e_raw = hm.raw_estimate(zacc)
    assert e_raw >= hm.BIAS_LIMIT
    assert hm.estimate(zacc, v) == e_raw


def test_saturation():
    for value in (53, 63):
        v, zacc = hm.accumulate([value] * 4096)
        assert hm.raw_estimate(zacc) == (1 << 48) - 1
        assert hm.estimate(zacc, v) == (1 << 48) - 1


def test_bias_never_makes_estimate_negative():
    table = [0] * 64
    table[5] = 5000
    assert hm.select(3000, None, 0, table) == 0


def test_linear_count_threshold_selection():
    zacc = 1 << 75
    limit = hm.LC_THRESHOLD
    assert hm.select(50000, limit, 10, None) == limit
    assert hm.select(50000, limit + 1, 10, None) == 50000
    assert hm.estimate(zacc, 4096) == 0


def test_raw_estimate_against_float():
    generator = random.Random(3)
    for _ in range(2000):
        zacc = generator.randrange(1 << 12, 1 << 76)
        exact = hm.K * 2.0 ** 63 / zacc
        if exact < 2 ** 47:
            assert abs(hm.raw_estimate(zacc) - exact) <= exact * 2.0 ** -22 + 1


def test_linear_count_against_log():
    worst = 0.0
    for v in range(1, 4097):
        exact = 4096 * math.log(4096 / v)
        worst = max(worst, abs(hm.linear_count(v) - exact))
    assert worst < 1.0


# Bias table
def test_bias_table_files_match_generator():
    table, counts = gen_bias_table.generate(verbose=False)
    assert all(counts[bin_number] > 100000 for bin_number in range(5, 64))
    with open(gen_bias_table.HEX_PATH) as handle:
        assert handle.read() == gen_bias_table.render_hex(table)
    with open(gen_bias_table.ROM_PATH) as handle:
        assert handle.read() == gen_bias_table.render_rom(table)
    assert hm.load_bias_table() == table


# Command line
def test_command_line(tmp_path):
    keys = tmp_path / "keys.txt"
    lines = [f"{key:x}" for key in range(200)] + ["swap"] + [f"{key:x}" for key in range(1000, 1010)]
    keys.write_text("\n".join(lines) + "\n")
    output = io.StringIO()
    with redirect_stdout(output):
        assert hm.main([str(keys)]) == 0
    assert output.getvalue().split() == [str(reference_estimate(range(200))), str(reference_estimate(range(1000, 1010)))]


if __name__ == "__main__":
    raise SystemExit(pytest.main([__file__, "-v"]))
