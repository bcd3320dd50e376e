from sde_model.channel import (
    Channel, descriptor, sample_beat, playlist_entry, playlist_addresses, word_stream,
    FLAG_DROPPED_BEAT, FLAG_EMPTY_LIST, FLAG_FRAMING, FLAG_MISSED_TRIGGER,
    CTRL, FLAGS, PL_DATA, PL_INDEX, SEGMENTS, STATUS, STATUS_ARMED, STATUS_ENCODE_BUSY,
)
from sde_model.encoder import encode_segment


def ramp_beats(count, offset=0):
    return [sample_beat([(offset + 8 * beat + index) * 97 - 20000 for index in range(8)])
            for beat in range(count)]


def beat_values(beats):
    samples = []
    for beat in beats:
        samples.extend(((beat >> (16 * index)) & 0xFFFF) for index in range(8))
    return [value - 0x10000 if value & 0x8000 else value for value in samples]


def feed_slot(channel, slot, beats):
    """Send beats to one slot, with length-0 descriptors to the others."""
    for beat in beats:
        while channel.next_slot != slot:
            channel.beat(1, descriptor(0, 0))
        sos, data = beat
        channel.beat(sos, data)


# DEALING AND ENCODING

def test_beats_are_dealt_round_robin():
    channel = Channel(engines=4)
    assert [channel.beat(1, descriptor(0, 0)) for _ in range(10)] == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1]


def test_segment_matches_encoder():
    channel = Channel()
    beats = ramp_beats(8)
    feed_slot(channel, 3, [(1, descriptor(2046, 2))] + [(0, beat) for beat in beats])
    words, _ = encode_segment(beat_values(beats))
    assert channel.memory[2046] == words[0]
    assert channel.memory[2047] == words[1]
    assert channel.counters["SEGMENTS"] == 1
    assert channel.counters["WORDS_WRITTEN"] == 2
    assert channel.cfg_read(SEGMENTS) == 1


def test_descriptor_clears_held_sample():
    channel = Channel()
    full = [sample_beat([32767] * 8)] * 4
    beats = ramp_beats(4)
    feed_slot(channel, 0, [(1, descriptor(0, 1))] + [(0, beat) for beat in full])
    feed_slot(channel, 0, [(1, descriptor(1, 1))] + [(0, beat) for beat in beats])
    words, _ = encode_segment(beat_values(beats))
    assert channel.memory[1] == words[0]


# FRAMING ERRORS AND DROPPED BEATS

def test_descriptor_mid_segment_drops_partial_word():
    channel = Channel()
    beats = ramp_beats(6)
    feed_slot(channel, 5, [(1, descriptor(100, 2))] + [(0, beat) for beat in beats])
    feed_slot(channel, 5, [(1, descriptor(200, 1))] + [(0, beat) for beat in beats[:4]])
    assert channel.counters["FRAMING_ERRORS"] == 1
    assert channel.flags & FLAG_FRAMING
    assert channel.memory[100] == encode_segment(beat_values(beats[:4]))[0][0]
    assert channel.memory[101] is None
    assert channel.memory[200] == channel.memory[100]
    assert channel.counters["SEGMENTS"] == 1
    assert channel.counters["WORDS_WRITTEN"] == 2


def test_sample_beat_at_idle_slot_is_dropped():
    channel = Channel()
    channel.beat(0, 0)
    feed_slot(channel, 1, [(1, descriptor(0, 0)), (0, 0)])
    assert channel.counters["DROPPED_BEATS"] == 2
    assert channel.flags & FLAG_DROPPED_BEAT
    assert channel.counters["WORDS_WRITTEN"] == 0


def test_encode_busy_while_segment_open():
    channel = Channel()
    feed_slot(channel, 0, [(1, descriptor(0, 1)), (0, 0)])
    assert channel.cfg_read(STATUS) & STATUS_ENCODE_BUSY
    feed_slot(channel, 0, [(0, 0)] * 3)
    assert not channel.cfg_read(STATUS) & STATUS_ENCODE_BUSY


# PLAYLIST

def test_playlist_end_rules():
    assert playlist_addresses([playlist_entry(5, 2, 1), 0, playlist_entry(9, 1)]) == [5, 6, 5, 6]
    assert playlist_addresses([playlist_entry(2047, 3)]) == [2047, 0, 1]
    assert len(playlist_addresses([playlist_entry(0, 1)] * 64)) == 64
    assert playlist_addresses([0, playlist_entry(1, 1)]) == []


def test_word_stream_order():
    assert word_stream([0x4444333322221111]) == [0x1111, 0x2222, 0x3333, 0x4444]


def test_replay_through_registers():
    channel = Channel()
    channel.memory[10] = 0x0123456789ABCDEF
    channel.cfg_write(PL_INDEX, 0)
    channel.cfg_write(PL_DATA, playlist_entry(10, 1, 2))
    channel.cfg_write(PL_DATA, 0)
    assert channel.cfg_read(PL_INDEX) == 2
    assert channel.trigger() is None
    assert channel.flags & FLAG_MISSED_TRIGGER
    channel.cfg_write(CTRL, 1)
    assert channel.cfg_read(STATUS) & STATUS_ARMED
    assert channel.trigger() == [0xCDEF, 0x89AB, 0x4567, 0x0123] * 3
    assert channel.counters["TRIGGERS"] == 1
    assert channel.counters["MISSED_TRIGGERS"] == 1
    channel.cfg_write(FLAGS, FLAG_MISSED_TRIGGER)
    assert channel.cfg_read(FLAGS) == 0


def test_empty_list_is_not_armed():
    channel = Channel()
    channel.cfg_write(CTRL, 1)
    assert channel.flags & FLAG_EMPTY_LIST
    assert not channel.cfg_read(STATUS) & STATUS_ARMED
