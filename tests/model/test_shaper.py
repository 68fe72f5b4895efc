import pytest

from mre_model import Shaper, decode_enqueue, make_descriptor
from support import offer_once, one_word_groups, open_engine, run, write_group, write_list, write_shaper


# CREDIT ARITHMETIC
def shaper(shares, limit=4096):
    unit = Shaper(8)
    for class_code, share in enumerate(shares):
        unit.shares[class_code] = share
    unit.limits = [limit] * 8
    return unit


def actives(*classes):
    return [c in classes for c in range(8)]


def test_walked_class_pays_one_word_and_residual_goes_to_first_active():
    unit = shaper([128, 64])
    unit.charge(actives(0, 1), 0)
    assert unit.credits[:2] == [-64, 64]
    unit.charge(actives(0, 1), 1)
    assert unit.credits[:2] == [128, -128]


def test_residual_skips_inactive_classes():
    unit = shaper([100, 50, 50])
    unit.charge(actives(1, 2), 2)
    assert unit.credits[:3] == [0, 206, -206]


def test_no_residual_when_shares_exceed_one_word():
    unit = shaper([200, 100])
    unit.charge(actives(0, 1), 0)
    assert unit.credits[:2] == [-56, 100]


def test_credit_saturates_at_both_limits():
    unit = shaper([0, 256], limit=300)
    for _ in range(3):
        unit.charge(actives(0, 1), 0)
    assert unit.credits[:2] == [-300, 300]


def test_compare_ties_go_to_lowest_class():
    unit = shaper([])
    unit.credits[2] = unit.credits[5] = 40
    assert unit.compare(actives(1, 2, 5)) == 2
    assert unit.compare(actives()) is None


# GRANT ORDER
def classes_in_walk_order(enqueues):
    return [decode_enqueue(word)["class"] for time, port, word in enqueues if port == 0]


def busy_walker_engine():
    """Class 2 walks a three-word group while descriptors of classes 0 and 1 queue up behind it."""
    engine = open_engine()
    one_word_groups(engine)
    write_group(engine, 9, 100, [3, 3, 3, 3])
    for address in range(100, 103):
        write_list(engine, address, [(9, 9)] * 4)
    return engine


def test_tie_goes_to_lowest_class():
    engine = busy_walker_engine()
    offers = [(0, make_descriptor(2, 64, 0, 9)), (1, make_descriptor(1, 64, 1, 1)), (2, make_descriptor(0, 64, 2, 0))]
    _, enqueues, _ = run(engine, 30, offer_once(offers))
    assert classes_in_walk_order(enqueues) == [2, 2, 2, 0, 1]


def test_grant_uses_previous_cycle_credits():
    # Cycle 3 sees class 0 ahead, and its issue moves class 1 ahead before the grant in cycle 4.
    engine = busy_walker_engine()
    write_shaper(engine, 1, 200, 4096)
    write_shaper(engine, 0, 0, 4096)
    offers = [(0, make_descriptor(2, 64, 0, 9)), (1, make_descriptor(1, 64, 1, 1)), (2, make_descriptor(0, 64, 2, 0))]
    run(engine, 3, offer_once(offers))
    engine.shaper.credits[0] = 100
    engine.shaper.credits[1] = 0
    run(engine, 1)
    assert engine.shaper.credits[:2] == [156, 200]
    _, enqueues, _ = run(engine, 30)
    assert classes_in_walk_order(enqueues) == [2, 2, 2, 0, 1]


def test_fallback_to_lowest_nonempty_class():
    engine = busy_walker_engine()
    for class_code in (0, 2, 3):
        write_shaper(engine, class_code, 0, 4096)
    offers = [(0, make_descriptor(0, 64, 0, 9)), (1, make_descriptor(0, 64, 1, 1)),
              (2, make_descriptor(3, 64, 2, 3)), (3, make_descriptor(2, 64, 3, 2))]
    run(engine, 4, offer_once(offers))
    engine.shaper.credits[0] = 1000
    engine.shaper.credits[3] = 500
    _, enqueues, _ = run(engine, 30)
    assert classes_in_walk_order(enqueues)[-3:] == [0, 2, 3]


# SHARES
def two_class_offer(groups):
    def offer(time, ready):
        class_code = time & 1
        if not ready >> class_code & 1:
            class_code ^= 1
        return make_descriptor(class_code, 64, time, groups[class_code])
    return offer


def measured_shares(engine, cycles, groups, ready=lambda time: 0xF):
    _, enqueues, _ = run(engine, cycles, two_class_offer(groups), ready)
    counts = [0, 0]
    for time, port, word in enqueues:
        if port == 0 and time >= 200:
            counts[decode_enqueue(word)["class"]] += 1
    return counts[0] / sum(counts)


def test_measured_shares_under_overload():
    engine = open_engine()
    write_shaper(engine, 0, 192, 2048)
    write_shaper(engine, 1, 64, 2048)
    for group, base in ((0, 10), (1, 20)):
        write_group(engine, group, base, [2, 2, 2, 2])
        write_list(engine, base, [(1, 1)] * 4)
        write_list(engine, base + 1, [(2, 2)] * 4)
    assert measured_shares(engine, 4000, [0, 1]) == pytest.approx(0.75, abs=0.01)


def test_shares_hold_under_back_pressure():
    engine = open_engine()
    one_word_groups(engine)
    write_shaper(engine, 0, 204, 2048)
    write_shaper(engine, 1, 52, 2048)
    share = measured_shares(engine, 4000, [0, 1], ready=lambda time: 0xF if time % 2 == 0 else 0)
    assert share == pytest.approx(0.8, abs=0.01)


def test_credit_changes_only_when_a_word_issues():
    engine = open_engine()
    one_word_groups(engine)
    write_shaper(engine, 0, 128, 4096)
    write_shaper(engine, 1, 64, 4096)
    run(engine, 40, two_class_offer([0, 1]), ready=lambda time: 0)
    frozen = list(engine.shaper.credits)
    assert frozen[:2] != [0, 0]
    for _ in range(20):
        _, _, issued = run(engine, 1, two_class_offer([0, 1]), ready=lambda time: 0)
        assert issued == []
        assert engine.shaper.credits == frozen


def test_zero_share_class_alone_is_served():
    engine = open_engine()
    one_word_groups(engine)
    write_shaper(engine, 0, 256, 4096)
    accepts, enqueues, _ = run(engine, 100, lambda time, ready: make_descriptor(5, 64, time, 1))
    assert len(accepts) == 100
    assert len(enqueues) == 4 * (100 - 13)
