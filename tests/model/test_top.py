from sde_model.top import (
    Top, decode, ERROR, OKAY, ID, CORE_STATUS, IRQ_STATUS, IRQ_ENABLE, TIME_LO, TIME_HI,
    TRIG_MASK, SEQ_TIME_LO, SEQ_TIME_HI, SEQ_PUSH, SEQ_STATUS, SEQ_FLUSH,
)
from sde_model.channel import playlist_entry


# ADDRESS DECODE

def test_decode():
    assert decode(0x1000) == ("channel", 0, 0)
    assert decode(0x1000 + 0x400 * 7 + 4 * 0x11) == ("channel", 7, 0x11)
    assert decode(0x2FFC) == ("channel", 7, 0xFF)
    assert decode(0x3000) is None
    assert decode(0x001C) is None
    assert decode(0x0034) is None


def test_error_responses():
    top = Top()
    assert top.read(ID) == (OKAY, 0x5DE00001)
    assert top.read(ID, size=1) == (ERROR, 0)
    assert top.read(0x0002) == (ERROR, 0)
    assert top.write(0x0FFC, 1) == ERROR
    assert top.write(0x3000, 1) == ERROR
    top.core_in_reset = True
    assert top.read(ID) == (OKAY, 0x5DE00001)
    assert top.read(CORE_STATUS) == (OKAY, 0)
    assert top.read(TRIG_MASK) == (ERROR, 0)
    assert top.read(0x1000 + 4 * 3) == (ERROR, 0)


def test_reset_values_and_channel_access():
    top = Top()
    assert top.read(TRIG_MASK) == (OKAY, 0xFF)
    assert top.read(CORE_STATUS) == (OKAY, 1)
    assert top.read(0x1000 + 0x400 * 2 + 4 * 3) == (OKAY, 8)
    assert top.read(0x1000 + 4 * 0x40) == (OKAY, 0)


# TIMEBASE

def test_time_snapshot():
    top = Top()
    top.timebase = (3 << 32) + 7
    assert top.read(TIME_LO) == (OKAY, 7)
    top.tick(100)
    assert top.read(TIME_HI) == (OKAY, 3)


# TRIGGERS

def test_trig_in_follows_trig_mask():
    top = Top()
    for channel in top.channels:
        channel.memory[0] = 0
        channel.load_playlist([playlist_entry(0, 1)])
        channel.arm()
    top.write(TRIG_MASK, 0x05)
    top.trig_in()
    assert [channel.counters["TRIGGERS"] for channel in top.channels] == [1, 0, 1, 0, 0, 0, 0, 0]
    assert [channel.counters["MISSED_TRIGGERS"] for channel in top.channels] == [0] * 8


def test_sequencer_fires_on_time_and_removes_late_entries():
    top = Top()
    top.tick(100)
    for time, mask in ((120, 0x01), (124, 0x02), (50, 0x04), (200, 0x08)):
        top.write(SEQ_TIME_LO, time)
        top.write(SEQ_TIME_HI, 0)
        top.write(SEQ_PUSH, mask)
    assert top.read(SEQ_STATUS) == (OKAY, 4)
    top.tick(80)
    assert top.issues == [(122, 0x01), (126, 0x02)]
    assert top.late == [(50, 0x04)]
    assert top.read(IRQ_STATUS)[1] & 1
    assert top.read(SEQ_STATUS) == (OKAY, 1)
    top.write(IRQ_STATUS, 1)
    assert top.read(IRQ_STATUS)[1] & 1 == 0
    top.write(SEQ_FLUSH, 0)
    assert top.read(SEQ_STATUS) == (OKAY, 0)


def test_sequencer_overflow():
    top = Top()
    top.write(SEQ_TIME_LO, 1000)
    for mask in range(9):
        top.write(SEQ_PUSH, mask)
    assert top.read(SEQ_STATUS) == (OKAY, 8)
    assert top.read(IRQ_STATUS)[1] & 2
    assert [mask for _, mask in top.queue] == list(range(8))


def test_irq_from_channel_flags():
    top = Top()
    top.write(IRQ_ENABLE, 0xFFFFFFFF)
    assert top.read(IRQ_ENABLE) == (OKAY, 0xFF03)
    assert not top.irq()
    top.channels[3].trigger()
    assert top.read(IRQ_STATUS) == (OKAY, 1 << 11)
    assert top.irq()
    top.write(0x1000 + 0x400 * 3 + 4 * 2, 0x1F)
    assert not top.irq()


def test_fabric_reset_keeps_registers_and_takes_the_next_access():
    top = Top(engines=6)
    assert top.write(TRIG_MASK, 0x0F) == OKAY
    top.fabric_reset()
    assert top.read(TRIG_MASK) == (OKAY, 0x0F)
    assert top.write(TRIG_MASK, 0x3C) == OKAY
    assert top.read(TRIG_MASK) == (OKAY, 0x3C)
