from .encoder import Encoder, UPDATES_PER_WORD, signed16

WORDS = 2048
ADDRESS_MASK = WORDS - 1
SAMPLES_PER_BEAT = 8
BEATS_PER_WORD = UPDATES_PER_WORD // SAMPLES_PER_BEAT
PLAYLIST_ENTRIES = 64
COUNTER_MASK = 0xFFFFFFFF

# CHANNEL REGISTER ADDRESSES
CTRL = 0x00
STATUS = 0x01
FLAGS = 0x02
ENGINES = 0x03
SEGMENTS = 0x04
WORDS_WRITTEN = 0x05
FRAMING_ERRORS = 0x06
DROPPED_BEATS = 0x07
TRIGGERS = 0x08
MISSED_TRIGGERS = 0x09
OVERLOADS = 0x0A
PL_INDEX = 0x10
PL_DATA = 0x11

COUNTER_ADDRESSES = {
    SEGMENTS: "SEGMENTS",
    WORDS_WRITTEN: "WORDS_WRITTEN",
    FRAMING_ERRORS: "FRAMING_ERRORS",
    DROPPED_BEATS: "DROPPED_BEATS",
    TRIGGERS: "TRIGGERS",
    MISSED_TRIGGERS: "MISSED_TRIGGERS",
    OVERLOADS: "OVERLOADS",
}

# CTRL BITS
CTRL_ARM = 1 << 0
CTRL_STOP = 1 << 1

# STATUS BITS
STATUS_ARMED = 1 << 0
STATUS_PLAYING = 1 << 1
STATUS_PREFETCHING = 1 << 2
STATUS_ENCODE_BUSY = 1 << 3

# FLAGS BITS
FLAG_OVERLOAD = 1 << 0
FLAG_FRAMING = 1 << 1
FLAG_MISSED_TRIGGER = 1 << 2
FLAG_EMPTY_LIST = 1 << 3
FLAG_DROPPED_BEAT = 1 << 4
FLAGS_MASK = 0x1F

# REPLAY STATES
IDLE = "idle"
PREFETCHING = "prefetching"
ARMED = "armed"
PLAYING = "playing"


# BEAT AND ENTRY FIELDS

def descriptor(start, length):
    return (start & ADDRESS_MASK) | ((length & ADDRESS_MASK) << 11)


def sample_beat(samples):
    if len(samples) != SAMPLES_PER_BEAT:
        raise ValueError("a sample beat holds eight samples")
    data = 0
    for index, sample in enumerate(samples):
        data |= (sample & 0xFFFF) << (16 * index)
    return data


def beat_samples(data):
    return [signed16(data >> (16 * index)) for index in range(SAMPLES_PER_BEAT)]


def playlist_entry(start, length, repeat=0):
    return (start & ADDRESS_MASK) | ((length & ADDRESS_MASK) << 11) | ((repeat & 0x3F) << 22)


def entry_fields(entry):
    return entry & ADDRESS_MASK, (entry >> 11) & ADDRESS_MASK, (entry >> 22) & 0x3F


# REPLAY ORDER

def playlist_addresses(entries):
    """Word addresses in replay order for a playlist of up to 64 entries."""
    addresses = []
    for entry in list(entries)[:PLAYLIST_ENTRIES]:
        start, length, repeat = entry_fields(entry)
        if length == 0:
            break
        for _ in range(repeat + 1):
            addresses.extend((start + offset) & ADDRESS_MASK for offset in range(length))
    return addresses


def word_stream(words):
    """Split 64-bit words into the 16-bit gearbox values, bit 0 first in time."""
    stream = []
    for word in words:
        stream.extend((word >> (16 * quarter)) & 0xFFFF for quarter in range(4))
    return stream


class Slot:
    def __init__(self):
        self.encoder = Encoder()
        self.active = False
        self.address = 0
        self.words_left = 0
        self.beats = 0

    def clear(self):
        self.encoder.reset()
        self.active = False
        self.address = 0
        self.words_left = 0
        self.beats = 0


class Channel:
    """Transaction-level model of one sde_channel partition."""

    def __init__(self, engines=8):
        if not 4 <= engines <= 10:
            raise ValueError("NUM_ENGINES lies in 4 to 10")
        self.engines = engines
        self.memory = [None] * WORDS
        self.playlist = [0] * PLAYLIST_ENTRIES
        self.reset()

    def reset(self):
        """Core reset: logic and registers clear, bank and playlist contents stay."""
        self.slots = [Slot() for _ in range(2 * self.engines)]
        self.next_slot = 0
        self.counters = {name: 0 for name in COUNTER_ADDRESSES.values()}
        self.flags = 0
        self.pl_index = 0
        self.state = IDLE
        self.stream = []
        self.write_log = []

    @property
    def slot_count(self):
        return 2 * self.engines

    def count(self, name, flag=0):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK
        self.flags |= flag

    # SAMPLE STREAM

    def beat(self, sos, data):
        """One accepted beat; returns the slot that it was dealt to."""
        index = self.next_slot
        self.next_slot = (index + 1) % self.slot_count
        slot = self.slots[index]
        if sos:
            self.descriptor(slot, data)
        elif not slot.active:
            self.count("DROPPED_BEATS", FLAG_DROPPED_BEAT)
        else:
            self.samples(slot, data)
        return index

    def descriptor(self, slot, data):
        if slot.active:
            self.count("FRAMING_ERRORS", FLAG_FRAMING)
        slot.clear()
        start = data & ADDRESS_MASK
        length = (data >> 11) & ADDRESS_MASK
        if length:
            slot.active = True
            slot.address = start
            slot.words_left = length

    def samples(self, slot, data):
        word = None
        for sample in beat_samples(data):
            before = slot.encoder.overloads
            finished = slot.encoder.push(sample)
            if finished is not None:
                word = finished
            if slot.encoder.overloads != before:
                self.count("OVERLOADS", FLAG_OVERLOAD)
        slot.beats += 1
        if word is None:
            return
        self.write_word(slot.address, word)
        slot.address = (slot.address + 1) & ADDRESS_MASK
        slot.words_left -= 1
        if slot.words_left == 0:
            self.count("SEGMENTS")
            slot.active = False

    def write_word(self, address, word):
        self.memory[address] = word
        self.write_log.append((address, word))
        self.count("WORDS_WRITTEN")

    def encode_busy(self):
        return any(slot.active for slot in self.slots)

    # REPLAY

    def arm(self, prefetch_done=True):
        """ARM write; the model finishes the prefetch at once unless told otherwise."""
        if self.state != IDLE:
            return
        _, length, _ = entry_fields(self.playlist[0])
        if length == 0:
            self.flags |= FLAG_EMPTY_LIST
            return
        self.state = ARMED if prefetch_done else PREFETCHING

    def prefetch_done(self):
        if self.state == PREFETCHING:
            self.state = ARMED

    def replay_stream(self):
        words = []
        for address in playlist_addresses(self.playlist):
            word = self.memory[address]
            if word is None:
                raise ValueError(f"replay reads word {address}, which was never written")
            words.append(word)
        return word_stream(words)

    def trigger(self):
        """Trigger pulse at the trig port; returns the bitstream that starts, or None."""
        if self.state != ARMED:
            self.count("MISSED_TRIGGERS", FLAG_MISSED_TRIGGER)
            return None
        self.count("TRIGGERS")
        self.state = PLAYING
        self.stream = self.replay_stream()
        return self.stream

    def replay_done(self):
        if self.state == PLAYING:
            self.state = IDLE

    def stop(self):
        self.state = IDLE

    # REGISTER BUS

    def status(self):
        value = 0
        if self.state == ARMED:
            value |= STATUS_ARMED
        if self.state == PLAYING:
            value |= STATUS_PLAYING
        if self.state == PREFETCHING:
            value |= STATUS_PREFETCHING
        if self.encode_busy():
            value |= STATUS_ENCODE_BUSY
        return value

    def cfg_read(self, address):
        address &= 0xFF
        if address == STATUS:
            return self.status()
        if address == FLAGS:
            return self.flags
        if address == ENGINES:
            return self.engines
        if address in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES[address]]
        if address == PL_INDEX:
            return self.pl_index
        if address == PL_DATA:
            return self.playlist[self.pl_index]
        return 0

    def cfg_write(self, address, data):
        address &= 0xFF
        data &= 0xFFFFFFFF
        if address == CTRL:
            if data & CTRL_STOP:
                self.stop()
            elif data & CTRL_ARM:
                self.arm()
        elif address == FLAGS:
            self.flags &= ~data & FLAGS_MASK
        elif address in COUNTER_ADDRESSES:
            self.counters[COUNTER_ADDRESSES[address]] = 0
        elif address == PL_INDEX:
            self.pl_index = data & 0x3F
        elif address == PL_DATA:
            self.playlist[self.pl_index] = data & 0xFFFFFFF
            self.pl_index = (self.pl_index + 1) % PLAYLIST_ENTRIES

    def load_playlist(self, entries):
        self.cfg_write(PL_INDEX, 0)
        for entry in entries:
            self.cfg_write(PL_DATA, entry)
