import pytest

from mre_model import (ACCEPT_TO_ENQUEUE, CTRL, DROP_CLASS, GREEN, Descriptor, Engine, ModelError, decode_enqueue,
                       enqueue_word, make_descriptor)
from support import (offer_once, one_word_groups, open_engine, run, write_group, write_list, write_subscriber)


def every_cycle(class_code=0, groups=8, length=64):
    def offer(time, ready):
        return make_descriptor(class_code, length, time, time % groups)
    return offer


# LATENCY AND THROUGHPUT
def test_first_enqueue_13_trace_cycles_after_accept():
    engine = open_engine(time=100)
    one_word_groups(engine)
    descriptor = make_descriptor(3, 1500, 0xCAFE0001, 5)
    accepts, enqueues, issued = run(engine, 30, offer_once([(100, descriptor)]))
    assert accepts == [(100, descriptor)]
    assert ACCEPT_TO_ENQUEUE == 13
    assert [time for time, _, _, _, _ in issued] == [102] * 4
    expected = enqueue_word(5, GREEN, 3, 1500, 0xCAFE0001)
    assert enqueues == [(113, port, expected) for port in range(4)]


def test_one_descriptor_and_four_copies_per_cycle():
    engine = open_engine()
    one_word_groups(engine)
    accepts, enqueues, _ = run(engine, 300, every_cycle())
    assert [time for time, _ in accepts] == list(range(300))
    steady = [event for event in enqueues if 100 <= event[0] < 300]
    assert len(steady) == 4 * 200
    for port in range(4):
        pointers = [decode_enqueue(word)["pointer"] for time, lane, word in enqueues if lane == port]
        assert pointers == list(range(len(pointers)))


def test_multi_word_walk_masks_lanes_and_wraps():
    engine = open_engine()
    write_group(engine, 9, 2046, [3, 1, 0, 2])
    for index, address in enumerate((2046, 2047, 0)):
        write_list(engine, address, [(10 * lane + index, lane) for lane in range(4)])
    descriptor = make_descriptor(0, 64, 77, 9)
    _, enqueues, _ = run(engine, 30, offer_once([(4, descriptor)]))
    flows = [(time, port, decode_enqueue(word)["flow"]) for time, port, word in enqueues]
    assert flows == [(17, 0, 0), (17, 1, 10), (17, 3, 30), (18, 0, 1), (18, 3, 31), (19, 0, 2)]


# DROPS
def drop_case(dropped_entry):
    engine = open_engine()
    write_group(engine, 1, 0, [3, 3, 3, 3])
    for address in range(3):
        write_list(engine, address, [(address, address)] * 4)
    engine.apb_write(0x0800 + 4 * 2, dropped_entry)
    write_group(engine, 3, 10, [1, 1, 1, 1])
    write_list(engine, 10, [(10, 10)] * 4)
    offers = [(0, make_descriptor(0, 64, 1, 1)), (1, make_descriptor(0, 64, 2, 2)), (2, make_descriptor(0, 64, 3, 3))]
    accepts, enqueues, _ = run(engine, 30, offer_once(offers))
    assert [time for time, _ in accepts] == [0, 1, 2]
    return engine, enqueues


def test_disabled_group_costs_one_walker_cycle():
    engine, enqueues = drop_case((1 << 16) | 0)
    last = [time for time, port, word in enqueues if decode_enqueue(word)["pointer"] == 3]
    assert last == [17] * 4
    assert engine.drop_group == 1
    assert all(decode_enqueue(word)["pointer"] != 2 for _, _, word in enqueues)


def test_group_without_copies_is_dropped():
    engine, enqueues = drop_case(1 << 31)
    assert [time for time, _, word in enqueues if decode_enqueue(word)["pointer"] == 3] == [17] * 4
    assert engine.drop_group == 1


def test_class_code_above_num_classes_is_counted_and_dropped():
    engine = open_engine()
    one_word_groups(engine)
    assert engine.desc_ready() == 0xFFFF
    accepts, enqueues, issued = run(engine, 20, offer_once([(0, make_descriptor(9, 64, 1, 1))]))
    assert len(accepts) == 1
    assert enqueues == [] and issued == []
    assert engine.drop_class == 1
    engine.apb_write(DROP_CLASS, 0)
    assert engine.drop_class == 0


def test_ready_is_low_until_enabled():
    engine = open_engine()
    engine.apb_write(CTRL, 0)
    assert engine.desc_ready() == 0
    accepts, _, _ = run(engine, 5, every_cycle())
    assert accepts == []


# BACK-PRESSURE
def test_unserved_class_does_not_hold_back_others():
    engine = open_engine()
    one_word_groups(engine)
    accepts, _, issued = run(engine, 40, every_cycle(), ready=lambda time: 0)
    assert len(issued) == 16 * 4
    assert len(accepts) == 16 + 1 + 2
    assert engine.desc_ready() & 0xFF == 0xFE
    accepts, _, _ = run(engine, 3, offer_once([(0, make_descriptor(1, 64, 1, 1))]), ready=lambda time: 0)
    assert len(accepts) == 1


def test_port_held_not_ready_stalls_walker_at_16_copies():
    engine = open_engine()
    one_word_groups(engine)
    accepts, enqueues, issued = run(engine, 200, every_cycle(), ready=lambda time: 0xE if time < 60 else 0xF)
    issue_times = sorted({time for time, *_ in issued})
    assert issue_times[:16] == list(range(2, 18))
    assert issue_times[16] > 60
    for port in range(4):
        words = [word for time, lane, word in enqueues if lane == port]
        pointers = [decode_enqueue(word)["pointer"] for word in words]
        assert pointers == [Descriptor(descriptor).pointer for _, descriptor in accepts][:len(pointers)]
    assert [time for time, port, _ in enqueues if port == 0][0] == 60


def test_red_copies_release_their_credit():
    engine = open_engine()
    one_word_groups(engine)
    for subscriber in range(8):
        write_subscriber(engine, 0, subscriber, (0, 0, 0, 0))
    accepts, enqueues, issued = run(engine, 100, every_cycle(), ready=lambda time: 0xE)
    assert len(accepts) == 100
    assert sum(1 for event in issued if event[1] == 0) == 98
    assert all(port != 0 for _, port, _ in enqueues)
    assert engine.slices[0].counter(0, 2)[0] == 98


def test_counters_by_class_and_color():
    engine = open_engine()
    one_word_groups(engine)
    run(engine, 40, offer_once([(0, make_descriptor(2, 100, 1, 1)), (1, make_descriptor(2, 50, 2, 2))]))
    for lane in range(4):
        assert engine.slices[lane].counter(2, GREEN) == (2, 150)
    engine.write64(0x8000 + 0x1800 + 8 * ((2 << 3) | (GREEN << 1) | 1), 7)
    assert engine.slices[0].counter(2, GREEN) == (2, 7)


def test_unknown_group_cannot_be_predicted():
    engine = Engine(8)
    engine.apb_write(CTRL, 1)
    with pytest.raises(ModelError):
        run(engine, 5, offer_once([(0, make_descriptor(0, 64, 1, 1))]))
