from .channel import Channel

CHANNELS = 8
ID_VALUE = 0x5DE00001
OKAY = "OKAY"
ERROR = "ERROR"
WORD_SIZE = 2

# TOP REGISTER ADDRESSES
ID = 0x0000
CORE_STATUS = 0x0004
IRQ_STATUS = 0x0008
IRQ_ENABLE = 0x000C
TIME_LO = 0x0010
TIME_HI = 0x0014
TRIG_MASK = 0x0018
SEQ_TIME_LO = 0x0020
SEQ_TIME_HI = 0x0024
SEQ_PUSH = 0x0028
SEQ_STATUS = 0x002C
SEQ_FLUSH = 0x0030
CHANNEL_BASE = 0x1000
CHANNEL_STRIDE = 0x400

# IRQ BITS
IRQ_SEQ_LATE = 1 << 0
IRQ_SEQ_OVERFLOW = 1 << 1
IRQ_STICKY_MASK = IRQ_SEQ_LATE | IRQ_SEQ_OVERFLOW
IRQ_ENABLE_MASK = 0xFF03

# TRIGGER TIMING
QUEUE_DEPTH = 8
SEQ_ISSUE_DELAY = 2             # issue register high at timebase T + 2
SEQ_FIRST_BIT_DELAY = 10        # first bits at the top's bs_data at timebase T + 10
TRIGGER_LATENCY = 9             # edges from sampling trig_in high to the first bits
ENTRY_SPACING = 4               # entries this far apart in time all fire on time


def decode(address):
    """Map a byte address to ("top", address), ("channel", c, register) or None for ERROR."""
    if address in (ID, CORE_STATUS, IRQ_STATUS, IRQ_ENABLE, TIME_LO, TIME_HI, TRIG_MASK,
                   SEQ_TIME_LO, SEQ_TIME_HI, SEQ_PUSH, SEQ_STATUS, SEQ_FLUSH):
        return ("top", address)
    if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE:
        offset = address - CHANNEL_BASE
        return ("channel", offset // CHANNEL_STRIDE, (offset % CHANNEL_STRIDE) >> 2)
    return None


class Top:
    """Register and trigger model of sde_top with eight channel models."""

    def __init__(self, engines=8):
        self.channels = [Channel(engines) for _ in range(CHANNELS)]
        self.core_in_reset = False
        self.core_reset()

    # RESET

    def core_reset(self):
        for channel in self.channels:
            channel.reset()
        self.timebase = 0
        self.snapshot = 0
        self.irq_sticky = 0
        self.irq_enable = 0
        self.trig_mask = 0xFF
        self.seq_time = 0
        self.queue = []
        self.issues = []
        self.late = []
        self.fired = []

    def fabric_reset(self):
        """The AHB bus reset, released on a clk_fabric edge together with the master's. Registers
        live in the core domain and keep their values, and the transfer sampled at the first edge
        after the release is taken like any other, so the model has no state to change."""

    # TIMEBASE AND SEQUENCER

    def tick(self, cycles=1):
        """Advance the timebase, examining the queue head at every value."""
        for _ in range(cycles):
            self.examine()
            self.timebase = (self.timebase + 1) & ((1 << 64) - 1)

    def examine(self):
        if not self.queue:
            return
        time, mask = self.queue[0]
        if time == self.timebase:
            self.queue.pop(0)
            self.fired.append((time, mask))
            self.issue(time + SEQ_ISSUE_DELAY, mask)
        elif time < self.timebase:
            self.queue.pop(0)
            self.late.append((time, mask))
            self.irq_sticky |= IRQ_SEQ_LATE

    def issue(self, timebase, mask):
        """The issue register carries mask in the cycle with this timebase value."""
        self.issues.append((timebase, mask))
        for index in range(CHANNELS):
            if mask >> index & 1:
                self.channels[index].trigger()

    def trig_in(self):
        """trig_in sampled high at the port; the issue register carries TRIG_MASK next cycle."""
        self.issue(self.timebase + 1, self.trig_mask)

    def push(self, time, mask):
        if len(self.queue) >= QUEUE_DEPTH:
            self.irq_sticky |= IRQ_SEQ_OVERFLOW
            return False
        self.queue.append((time & ((1 << 64) - 1), mask & 0xFF))
        return True

    # INTERRUPT

    def irq_status(self):
        value = self.irq_sticky
        for index, channel in enumerate(self.channels):
            if channel.flags:
                value |= 1 << (8 + index)
        return value

    def irq(self):
        return bool(self.irq_status() & self.irq_enable)

    # AHB ACCESS

    def read(self, address, size=WORD_SIZE):
        """Word read; returns (response, data)."""
        target = self.target(address, size)
        if target is None:
            return ERROR, 0
        if target[0] == "channel":
            return OKAY, self.channels[target[1]].cfg_read(target[2])
        if address == ID:
            return OKAY, ID_VALUE
        if address == CORE_STATUS:
            return OKAY, 0 if self.core_in_reset else 1
        if address == IRQ_STATUS:
            return OKAY, self.irq_status()
        if address == IRQ_ENABLE:
            return OKAY, self.irq_enable
        if address == TIME_LO:
            self.snapshot = self.timebase
            return OKAY, self.snapshot & 0xFFFFFFFF
        if address == TIME_HI:
            return OKAY, self.snapshot >> 32
        if address == TRIG_MASK:
            return OKAY, self.trig_mask
        if address == SEQ_TIME_LO:
            return OKAY, self.seq_time & 0xFFFFFFFF
        if address == SEQ_TIME_HI:
            return OKAY, self.seq_time >> 32
        if address == SEQ_STATUS:
            return OKAY, len(self.queue)
        return OKAY, 0

    def write(self, address, data, size=WORD_SIZE):
        """Word write; returns the response."""
        target = self.target(address, size)
        if target is None:
            return ERROR
        data &= 0xFFFFFFFF
        if target[0] == "channel":
            self.channels[target[1]].cfg_write(target[2], data)
        elif address == IRQ_STATUS:
            self.irq_sticky &= ~data & IRQ_STICKY_MASK
        elif address == IRQ_ENABLE:
            self.irq_enable = data & IRQ_ENABLE_MASK
        elif address == TRIG_MASK:
            self.trig_mask = data & 0xFF
        elif address == SEQ_TIME_LO:
            self.seq_time = (self.seq_time & ~0xFFFFFFFF) | data
        elif address == SEQ_TIME_HI:
            self.seq_time = (self.seq_time & 0xFFFFFFFF) | (data << 32)
        elif address == SEQ_PUSH:
            self.push(self.seq_time, data)
        elif address == SEQ_FLUSH:
            self.queue = []
        return OKAY

    def target(self, address, size):
        if size != WORD_SIZE or address & 3 or not 0 <= address <= 0xFFFF:
            return None
        target = decode(address)
        if target is None:
            return None
        if self.core_in_reset and address not in (ID, CORE_STATUS):
            return None
        return target
