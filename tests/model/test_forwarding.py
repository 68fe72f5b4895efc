import pytest

from mre_model import GREEN, RED, YELLOW, Slice, make_descriptor
from support import (flow_word, offer_once, open_engine, profile_word, run, subscriber_word, write_flow, write_group,
                     write_list, write_profile, write_subscriber)

FLOW = 7
OTHER_FLOW = 8
SUBSCRIBER = 5
FLOW_WORDS = [0, 1, 3, 6, 10, 15, 21]


def forwarding_engine():
    # Word 0 issues at cycle 16,000, the start of a 16-cycle unit.
    engine = open_engine(time=15998)
    write_profile(engine, 0, 1, (0, 4, 95, 16), (0, 5, 95, 32))
    write_flow(engine, 0, FLOW, 1)
    write_flow(engine, 0, OTHER_FLOW, 1)
    write_subscriber(engine, 0, SUBSCRIBER, (0, 5, 75, 200))
    for index in range(22):
        if index in FLOW_WORDS:
            entry = (FLOW, SUBSCRIBER)
        elif index == 2:
            entry = (OTHER_FLOW, SUBSCRIBER)
        else:
            entry = (20 + index, 20 + index)
        write_list(engine, 100 + index, [entry, (0, 0), (0, 0), (0, 0)])
    write_group(engine, 1, 100, [22, 0, 0, 0])
    return engine


def test_copies_at_distances_1_to_6_see_every_earlier_update():
    engine = forwarding_engine()
    _, enqueues, issued = run(engine, 60, offer_once([(15998, make_descriptor(0, 400, 1, 1))]))

    times = {time: (flow, color) for time, lane, flow, subscriber, color in issued}
    assert [times[16000 + index] for index in FLOW_WORDS] == [
        (FLOW, GREEN), (FLOW, GREEN), (FLOW, GREEN), (FLOW, YELLOW), (FLOW, YELLOW), (FLOW, RED), (FLOW, RED)]
    assert times[16002] == (OTHER_FLOW, GREEN)

    flow = engine.slices[0].flows[FLOW]
    assert (flow.committed_tokens, flow.peak_tokens) == (336, 1072)
    assert engine.slices[0].subscribers[SUBSCRIBER].tokens == 200

    sent = [time for time, port, word in enqueues if (word >> 52) & 0x1FF == FLOW]
    assert sent == [16011 + index for index in (0, 1, 3, 6, 10)]


@pytest.mark.parametrize("distance", range(1, 7))
def test_forwarded_copy_is_never_taken_as_full(distance):
    # The second copy reads an age that still shows the long idle, but its forwarded tokens win.
    slice_ = Slice(0, 8)
    slice_.write(2, 0, profile_word((0, 4, 95, 16), (0, 5, 95, 32)))
    slice_.write(0, 0, flow_word(0))
    slice_.write(1, 0, subscriber_word((0, 15, 127, 65535)))
    slice_.police(0, 0, 0, 0, 1600)
    idle_end = 1600 + 100000
    assert slice_.police(0, 0, 1000, 0, idle_end) == GREEN
    assert slice_.police(0, 0, 1000, 0, idle_end + distance) == YELLOW
    assert slice_.flows[0].committed_tokens == 520
