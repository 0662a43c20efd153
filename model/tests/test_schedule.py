# ----------------------------------------------------------------------------
# test_schedule.py  cycle budget and frozen latency
# ----------------------------------------------------------------------------

import schedule

FROZEN_LATENCY = 8562
SUBBAND_LIMIT = 10000


def test_four_lanes_meet_the_limit_and_latency_is_frozen():
    engine = schedule.schedule(4)
    info = schedule.summary(engine)
    assert info["latency"] == FROZEN_LATENCY
    period = info["busy"] + 4
    assert period <= SUBBAND_LIMIT
    beats = sorted(engine.beats)
    assert len(beats) == 128
    assert beats == list(range(beats[0], beats[0] + 128))


def test_no_port_is_used_twice_in_a_cycle():
    engine = schedule.schedule(4)
    seen = set()
    for event in engine.events:
        if event[1] in ("read", "write"):
            key = (event[0], event[2])
            assert key not in seen, event
            seen.add(key)


def test_every_read_follows_the_write_of_its_word():
    engine = schedule.schedule(4)
    last_write = {}
    for event in sorted(engine.events, key=lambda item: (item[0], item[1] != "write")):
        if event[1] == "write":
            last_write[(event[2], event[3])] = event[0]
        elif event[1] == "read" and (event[2], event[3]) in last_write:
            assert event[0] > last_write[(event[2], event[3])], event


def test_sequencer_tables_match_the_schedule():
    import os
    path = os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "nsp_sequencer.sv")
    with open(path) as handle:
        text = handle.read()
    expected = schedule.replace_tables(text, schedule.rtl_tables(schedule.schedule(4)))
    assert text == expected
