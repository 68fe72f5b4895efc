from mre_model import (CTRL, GROUP_BASE, LIST_BASE, PROFILE_OFFSET, SHAPER_BASE, SLICE_BASE, SLICE_STRIDE,
                       SUB_OFFSET, Engine, make_group, make_list_word)

# A bucket that never limits: burst 1,048,575 bytes refilled at 65,535 bytes every 16 cycles.
OPEN_BUCKET = (0, 15, 127, 65535)


def profile_word(committed, peak):
    code, exponent, mantissa, rate = committed
    word = (code << 27) | (exponent << 23) | (mantissa << 16) | rate
    code, exponent, mantissa, rate = peak
    return word | (code << 59) | (exponent << 55) | (mantissa << 48) | (rate << 32)


def flow_word(profile, committed_tokens=0, peak_tokens=0):
    return (profile << 56) | (peak_tokens << 20) | committed_tokens


def subscriber_word(bucket, tokens=0):
    code, exponent, mantissa, rate = bucket
    return (code << 55) | (exponent << 51) | (mantissa << 44) | (rate << 28) | tokens


def slice_base(lane):
    return SLICE_BASE + SLICE_STRIDE * lane


def write_profile(engine, lane, index, committed, peak):
    engine.write64(slice_base(lane) + PROFILE_OFFSET + 8 * index, profile_word(committed, peak))


def write_flow(engine, lane, flow, profile):
    engine.write64(slice_base(lane) + 8 * flow, flow_word(profile))


def write_subscriber(engine, lane, subscriber, bucket):
    engine.write64(slice_base(lane) + SUB_OFFSET + 8 * subscriber, subscriber_word(bucket))


def write_group(engine, group, base, counts, enable=True):
    engine.apb_write(GROUP_BASE + 4 * group, make_group(base, counts, enable))


def write_list(engine, address, entries):
    engine.write64(LIST_BASE + 8 * address, make_list_word(entries))


def write_shaper(engine, class_code, share, limit):
    engine.apb_write(SHAPER_BASE + 4 * class_code, share | (limit << 16))


def open_engine(time=0, num_classes=8, flows=64, subscribers=64, kind=Engine):
    """Engine with every flow and subscriber below the given counts on an open bucket."""
    engine = kind(num_classes, time=time)
    for lane in range(4):
        write_profile(engine, lane, 0, OPEN_BUCKET, OPEN_BUCKET)
        for flow in range(flows):
            write_flow(engine, lane, flow, 0)
        for subscriber in range(subscribers):
            write_subscriber(engine, lane, subscriber, OPEN_BUCKET)
    engine.apb_write(CTRL, 1)
    return engine


def one_word_groups(engine, groups=8):
    """Group g walks list word g, with flow g and subscriber g in every lane."""
    for group in range(groups):
        write_group(engine, group, group, [1, 1, 1, 1])
        write_list(engine, group, [(group, group)] * 4)


def run(engine, cycles, offer=None, ready=lambda time: 0xF):
    """Step the engine; offer(time, desc_ready) gives the descriptor or None."""
    accepts = []
    enqueues = []
    issued = []
    for _ in range(cycles):
        time = engine.time
        descriptor = offer(time, engine.desc_ready()) if offer else None
        result = engine.step(descriptor is not None, descriptor or 0, ready(time))
        if result.accepted is not None:
            accepts.append((time, result.accepted))
        for port, word in result.transfers:
            enqueues.append((time, port, word))
        for lane, flow, subscriber, color in result.issued:
            issued.append((time, lane, flow, subscriber, color))
    return accepts, enqueues, issued


def offer_once(descriptors):
    """Offer each (time, descriptor) from its time until it is accepted."""
    pending = list(descriptors)

    def offer(time, ready):
        if pending and pending[0][0] <= time:
            descriptor = pending[0][1]
            if ready >> ((descriptor >> 55) & 0xF) & 1:
                pending.pop(0)
            return descriptor
        return None

    return offer
