import pytest

from mre_model import (GREEN, RED, YELLOW, Bucket, ModelError, Profile, Slice, age_at, burst_bytes, color_of,
                       refill, stamp_at)
from support import flow_word, profile_word, subscriber_word


# BURST DECODING
@pytest.mark.parametrize("exponent, mantissa, burst", [
    (4, 95, 1520),
    (0, 1, 1),
    (0, 127, 127),
    (13, 127, 1040384),
    (14, 64, 1048575),
    (15, 127, 1048575),
    (9, 0, 0),
])
def test_burst_is_mantissa_times_power_of_two_capped(exponent, mantissa, burst):
    assert burst_bytes(exponent, mantissa) == burst


def test_profile_word_fields():
    word = 0x2A5F02C75B320064
    profile = Profile.from_word(word)
    assert profile.peak == Bucket(5, 95 << 4, 711)
    assert profile.committed == Bucket(11, 50 << 6, 100)


def test_profile_word_builder_matches_layout():
    assert profile_word((11, 6, 50, 100), (5, 4, 95, 711)) == 0x2A5F02C75B320064


def test_subscriber_word_fields():
    slice_ = Slice(0, 8)
    slice_.write(1, 3, subscriber_word((7, 5, 75, 200), 1234))
    entry = slice_.subscribers[3]
    assert entry.bucket == Bucket(7, 2400, 200)
    assert entry.tokens == 1234


def test_reserved_unit_code_is_refused():
    with pytest.raises(ModelError):
        Bucket(30, 100, 10).shift


# REFILL AND SATURATION
UNIT_16 = Bucket(0, 1520, 100)


def test_stamp_is_time_bits_of_the_unit():
    assert stamp_at(0x1_2345_6789, 4) == 0x78
    assert stamp_at(0x1FF_0000_0000, 33) == 0xFF


def test_refill_counts_whole_units():
    assert refill(200, 10, 13 * 16 + 5, UNIT_16) == 500
    assert refill(200, 10, 13 * 16 - 1, UNIT_16) == 400


def test_refill_across_stamp_wrap():
    assert refill(200, 250, 258 * 16, UNIT_16) == 1000


def test_refill_saturates_at_burst():
    assert refill(1000, 0, 10 * 16, UNIT_16) == 1520
    assert refill(1600, 0, 0, UNIT_16) == 1520


# COLOR RULES
@pytest.mark.parametrize("committed, peak, subscriber, length, color", [
    (100, 100, 100, 100, GREEN),
    (99, 100, 100, 100, YELLOW),
    (100, 99, 100, 100, RED),
    (100, 100, 99, 100, RED),
    (0, 5000, 5000, 1, YELLOW),
    (0, 0, 0, 0, GREEN),
])
def test_color(committed, peak, subscriber, length, color):
    assert color_of(committed, peak, subscriber, length) == color


def police_slice(committed, peak, subscriber):
    slice_ = Slice(0, 8)
    slice_.write(2, 0, profile_word(committed, peak))
    slice_.write(0, 0, flow_word(0))
    slice_.write(1, 0, subscriber_word(subscriber))
    return slice_


def tokens(slice_):
    return slice_.flows[0].committed_tokens, slice_.flows[0].peak_tokens, slice_.subscribers[0].tokens


def test_debits_by_color():
    slice_ = police_slice((0, 4, 95, 100), (0, 5, 95, 100), (0, 5, 95, 100))
    assert slice_.police(0, 0, 1000, 2, 1600) == GREEN
    assert tokens(slice_) == (520, 2040, 2040)
    assert slice_.police(0, 0, 1000, 2, 1601) == YELLOW
    assert tokens(slice_) == (520, 1040, 1040)
    assert slice_.police(0, 0, 1100, 2, 1602) == RED
    assert tokens(slice_) == (520, 1040, 1040)
    assert slice_.counter(2, GREEN) == (1, 1000)
    assert slice_.counter(2, YELLOW) == (1, 1000)
    assert slice_.counter(2, RED) == (1, 1100)


def test_red_copy_still_writes_refill_and_stamps():
    slice_ = police_slice((0, 4, 95, 100), (0, 5, 95, 100), (0, 5, 95, 100))
    slice_.police(0, 0, 1500, 0, 1600)
    assert slice_.police(0, 0, 1700, 0, 1616) == RED
    flow = slice_.flows[0]
    assert (flow.committed_tokens, flow.peak_tokens, flow.committed_stamp) == (120, 1640, 101)


# AGE
def test_age_steps_at_multiples_of_growing_periods():
    assert [age_at(0, read) for read in (512, 513, 1024, 1025, 2048, 2049)] == [0, 1, 1, 2, 2, 3]


def test_age_saturates():
    assert age_at(0, 1 << 41) == 31


def test_write_wins_over_step_in_same_cycle():
    assert age_at(512, 1024) == 0
    assert age_at(512, 1025) == 1


def first_cycle_at_age(write_cycle, target):
    cycle = write_cycle + 1
    for age in range(target):
        period = 1 << (age + 9)
        cycle = -(-cycle // period) * period + 1
    return cycle


@pytest.mark.parametrize("age", [1, 2, 3, 4, 5])
def test_idle_bounds_of_each_age(age):
    low = (1 << (age + 8)) - (1 << 9) + 1
    high = (1 << (age + 10)) - (1 << 9)
    idles = []
    for write_cycle in range(1 << (age + 9)):
        reached = first_cycle_at_age(write_cycle, age)
        assert age_at(write_cycle, reached) == age
        assert age_at(write_cycle, reached - 1) == age - 1
        idles.append(reached - write_cycle - 1)
    assert min(idles) == low
    assert max(idles) < high


# FULL AFTER IDLE
def drained_slice(code, exponent, mantissa, rate, start):
    bucket = (code, exponent, mantissa, rate)
    slice_ = police_slice(bucket, (0, 15, 127, 65535), (0, 15, 127, 65535))
    burst = burst_bytes(exponent, mantissa)
    assert slice_.police(0, 0, burst - 20, 0, start) == GREEN
    assert slice_.flows[0].committed_tokens == 20
    return slice_


def test_idle_past_stamp_wrap_refills_to_burst():
    # 4,112 idle cycles at a 16-cycle unit wrap the stamp to one unit, and the age restores the burst.
    slice_ = drained_slice(0, 4, 95, 50, 1600)
    assert slice_.police(0, 0, 1520, 0, 1600 + 4112) == GREEN


def test_idle_below_age_limit_uses_exact_elapsed_units():
    slice_ = drained_slice(4, 4, 95, 50, 256 * 100)
    assert slice_.police(0, 0, 971, 0, 256 * 100 + 5000) == YELLOW
    assert slice_.flows[0].committed_tokens == 970


def test_age_threshold_is_code_plus_two():
    # The burst of 1,000 at 1 byte a unit breaks the B <= 31 R rule on purpose, so the two readings differ.
    start = 20470
    slice_ = drained_slice(1, 3, 125, 1, start)
    assert slice_.police(0, 0, 0, 0, 22525) == GREEN
    assert slice_.flows[0].committed_tokens == 20 + (22525 >> 5) - (start >> 5)

    slice_ = drained_slice(1, 3, 125, 1, start)
    assert slice_.police(0, 0, 0, 0, 22526) == GREEN
    assert slice_.flows[0].committed_tokens == 1000
