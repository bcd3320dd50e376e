Timbales-SDE interface specification
====================================

This document gives what is seen at the ports and registers of ``sde_channel`` and ``sde_top``.
A testbench can be written from it alone. Where two requests can meet on one address or resource,
it gives the outcome, or states that the order is free and which outcomes are allowed.

We count time in rising edges of the port's clock. A signal is "in cycle n" between edge n and
edge n + 1, and a port register samples it at edge n + 1. Every port of both levels is registered at
the boundary.

The channel partition
---------------------

Partition ports
~~~~~~~~~~~~~~~

All ports are on ``clk_core``. Inputs and outputs have 50% of the clock period outside the
partition, counted from the mean clock arrival at the port registers.

=============== ===== ====== ==================================================================
Port            Dir   Width  Function
=============== ===== ====== ==================================================================
``clk_core``    in    1      core clock, 909 ps
``rst_core_n``  in    1      synchronous reset, active low, from the top's reset stations
``smp_data``    in    128    eight 16-bit samples, sample 0 (oldest) in bits 15:0, or a descriptor
``smp_valid``   in    1      a beat is offered
``smp_sos``     in    1      the beat is a descriptor
``smp_ready``   out   1      a beat offered in this cycle is taken
``bs_data``     out   16     bitstream, bit 0 first in time, zero while ``bs_valid`` is 0
``bs_valid``    out   1      ``bs_data`` carries 16 bitstream bits
``trig``        in    1      trigger, one per cycle in which it is 1
``cfg_req``     in    1      register request, a one-cycle pulse
``cfg_write``   in    1      the request is a write
``cfg_addr``    in    8      register word address
``cfg_wdata``   in    32     write data
``cfg_ack``     out   1      one-cycle acknowledge
``cfg_rdata``   out   32     read data in the acknowledge cycle of a read, zero otherwise
``scan_en``     in    1      scan shift enable
``test_mode``   in    1      opens every clock gate
``scan_in``     in    8      scan chain inputs
``scan_out``    out   8      scan chain outputs (stitched in layout)
=============== ===== ====== ==================================================================

Sample stream
~~~~~~~~~~~~~

A beat transfers at a rising edge at which ``smp_valid`` and ``smp_ready`` are both 1, and
``smp_sos`` and ``smp_data`` belong to it. ``smp_ready`` does not depend on ``smp_valid`` in the
same cycle, and the source may offer a beat at any time.

A descriptor (``smp_sos`` = 1) holds the start word address in bits 10:0 and the length in words in
bits 21:11. Its other bits are ignored. Beats are dealt to the slots in order of transfer, round
robin over 2 x ENGINES slots from slot 0 after a reset. A descriptor of length 0 leaves its slot
idle. A descriptor of length L opens a segment, and the next 4 L sample beats dealt to that slot
are its samples. Every 32 samples make one word, written to consecutive addresses from the start
address, modulo 2,048. The encoding of the samples is given in the Timbales-SDE specification,
Encoder arithmetic.

* A descriptor dealt to a slot whose open segment has received fewer than 4 L sample beats ends
  that segment. Its partial word is never written, FRAMING_ERRORS counts one and FLAGS.FRAMING is
  set. This holds at a word boundary too. The new descriptor then takes effect.
* A sample beat dealt to a slot with no open segment is dropped, DROPPED_BEATS counts one and
  FLAGS.DROPPED_BEAT is set.

With E = ENGINES below 8 the partition takes at least 2 E beats per 16 cycles on average for as
long as beats are offered, which is 12 beats per 16 cycles at the design's six engines. At 8
engines or more it takes one beat per cycle.

Bitstream and trigger
~~~~~~~~~~~~~~~~~~~~~

If the ``trig`` port register samples a trigger at edge n while the channel is armed, the first 16
bits of the list are on ``bs_data`` with ``bs_valid`` = 1 in cycle n + 2. Each word gives four
values in the order of its bits 15:0, 31:16, 47:32 and 63:48, and the words of the list follow
with no gap, so ``bs_valid`` stays 1 for exactly four cycles per word played. After the last value
``bs_valid`` and ``bs_data`` are 0 and the channel is idle.

Register bus
~~~~~~~~~~~~

The requester keeps one access outstanding and raises no ``cfg_req`` before the previous
``cfg_ack``. ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are valid in the ``cfg_req`` cycle
only. ``cfg_ack`` comes at least 2 and at most 12 cycles after ``cfg_req``, and every request is
acknowledged, whatever its address.

Channel registers
~~~~~~~~~~~~~~~~~

All registers are 32 bits. Bits not listed read 0 and ignore writes. Every value is 0 after a
reset unless stated.

======= ================== ====== ==============================================================
Address Name               Access Content
======= ================== ====== ==============================================================
0x00    CTRL               W      bit 0 ARM, bit 1 STOP (write 1 to act), reads 0
0x01    STATUS             R      bit 0 ARMED, bit 1 PLAYING, bit 2 PREFETCHING, bit 3
                                  ENCODE_BUSY
0x02    FLAGS              R/W1C  bit 0 OVERLOAD, bit 1 FRAMING, bit 2 MISSED_TRIGGER, bit 3
                                  EMPTY_LIST, bit 4 DROPPED_BEAT, sticky
0x03    ENGINES            R      NUM_ENGINES
0x04    SEGMENTS           R/W    segments whose last word was written to its bank
0x05    WORDS_WRITTEN      R/W    words written into the banks
0x06    FRAMING_ERRORS     R/W    descriptors that ended an unfinished segment
0x07    DROPPED_BEATS      R/W    sample beats dropped at idle slots
0x08    TRIGGERS           R/W    triggers that started a replay
0x09    MISSED_TRIGGERS    R/W    triggers that found the channel not armed
0x0A    OVERLOADS          R/W    updates in which saturation acted
0x10    PL_INDEX           R/W    bits 5:0, playlist index for PL_DATA
0x11    PL_DATA            R/W    playlist entry at PL_INDEX, bits 27:0
other                      R/W    reads 0, writes ignored
======= ================== ====== ==============================================================

* STATUS bits 2:0 give the reader's state in the cycle after the read's ``cfg_req``. They are all
  0 while the reader is idle, and at most one of them is 1. ENCODE_BUSY is 1 while a segment is
  open or a word is on its way to a bank. Once STATUS reads ENCODE_BUSY = 0, a later read of
  SEGMENTS and WORDS_WRITTEN includes every word of the closed segments.
* The counters wrap at 2^32. A write of any value clears a counter. An event in the cycle in
  which the clearing write takes effect is counted after the clear.
* A FLAGS bit is set by its event and cleared by writing 1 to it. A bit whose event falls in the
  cycle of its clearing write stays set.
* Events reach the counters and FLAGS within 4 cycles. OVERLOADS counts every such update, even
  if its word is later dropped.
* A PL_DATA write sets the entry {repeat[27:22], length[21:11], start[10:0]} at PL_INDEX to
  ``cfg_wdata[27:0]`` and then increments PL_INDEX modulo 64. A PL_DATA read returns the entry
  with bits 31:28 zero and leaves PL_INDEX unchanged.

Replay control
~~~~~~~~~~~~~~

An entry plays words start to start + length - 1 (modulo 2,048), repeat + 1 times. The list ends at
the first entry of length 0 or after entry 63, whichever comes first.

A CTRL write acts on the reader's state in the cycle before its ``cfg_ack``. The reader is PLAYING
from the cycle before its first value is on ``bs_data``, and idle from the cycle before its last
value is. An ARM whose ``cfg_ack`` comes in the cycle of the last value or later therefore finds
the reader idle.

* ARM while idle loads entry 0, and STATUS shows PREFETCHING from the ARM write's ``cfg_ack``
  cycle. If the length of entry 0 is 0, PREFETCHING lasts until that entry has been read, the
  reader is idle from the fourth cycle after the ``cfg_ack``, and FLAGS.EMPTY_LIST is set.
  Otherwise the channel becomes ARMED within 24 cycles after the ``cfg_ack``, once four words or
  the whole list are ready.
* A trigger while ARMED starts the replay (STATUS shows PLAYING) and counts in TRIGGERS.
* STOP abandons a prefetch or a replay and returns the reader to idle. ``bs_valid`` is 0 from the
  cycle after the STOP write's ``cfg_ack``, so a replay can end at any 16-bit value.

Collisions at the channel
~~~~~~~~~~~~~~~~~~~~~~~~~

======================================================= ============================================
Requests that meet                                      Outcome
======================================================= ============================================
ARM and STOP in one CTRL write                          STOP, the ARM is ignored
ARM while prefetching, armed or playing                 ignored, no flag
STOP while idle                                         no effect
Trigger while idle                                      missed: MISSED_TRIGGERS and MISSED_TRIGGER
Trigger while prefetching                               missed
Trigger while armed                                     replay starts
Trigger while playing, up to the last value             missed, the replay goes on unchanged
Trigger in the cycle in which STOP takes effect         missed
Replay read and encode write to one bank in one cycle   the read takes the bank, the write is
                                                        performed later, both complete
Replay read and encode write to one word                a word counted in WORDS_WRITTEN before the
                                                        ARM write is replayed with its new data,
                                                        otherwise the replay returns the old or the
                                                        new word (order free), never a mix
Writes of two engines to one bank                       both performed, in a free order
Two open segments that cover one word                   the word holds one of the two values (order
                                                        free), software must avoid this
PL_DATA access and the reader's entry fetch             the fetch goes first, the access waits and
                                                        always completes
PL_DATA write while the reader is not idle              the reader uses the old or the new entry
                                                        (order free), entries acknowledged before the
                                                        ARM write are always used
Counter clear or FLAGS clear and an event               given under Channel registers
======================================================= ============================================

Reset of the partition
~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` must be low for at least 32 cycles of ``clk_core``.

* From the second edge that samples ``rst_core_n`` low, ``smp_ready``, ``bs_valid``, ``bs_data``,
  ``cfg_ack`` and ``cfg_rdata`` are 0 until the reset ends.
* A reset clears every register to its reset value and ends any segment, prefetch or replay. Beats
  not yet dealt to a slot are lost, so the source restarts with a descriptor for slot 0. The bank
  and playlist contents are kept, except that a word or entry whose write was in progress holds its
  old or its new value.
* The reset ends in the first cycle in which ``rst_core_n`` is high. A ``cfg_req`` while
  ``rst_core_n`` is low is ignored and never acknowledged. A ``cfg_req`` in the first cycle after
  the reset or later is acknowledged normally.
* A trigger while ``rst_core_n`` is low is ignored. A trigger in the first two cycles after the
  reset is ignored or counted as missed (order free). No trigger then can start a replay.
* ``smp_ready`` rises within 8 cycles after the reset ends.

The top
-------

Top ports
~~~~~~~~~

Budgets are the share of the port clock's period outside the chip's boundary, counted from the
mean clock arrival at the registers on that interface.

======================= ===== ====== ======== ================ ================================================
Port                    Dir   Width  Edge     Clock, budget    Function
======================= ===== ====== ======== ================ ================================================
``clk_core``            in    1      south                     core clock from the PLL, 909 ps
``rst_core_n``          in    1      south    asynchronous     core reset, active low
``clk_fabric``          in    1      north                     fabric clock, 2.5 ns, asynchronous to clk_core
``rst_fabric_n``        in    1      north    fabric, 45%      AHB bus reset (HRESETn), active low
``smp_data``            in    1024   west     core, 40%        channel c in bits 128 c + 127 : 128 c
``smp_valid``           in    8      west     core, 40%        bit c for channel c
``smp_sos``             in    8      west     core, 40%        bit c for channel c
``smp_ready``           out   8      west     core, 40%        bit c for channel c
``bs_data``             out   128    east     core, 50%        channel c in bits 16 c + 15 : 16 c
``bs_valid``            out   8      east     core, 50%        bit c for channel c
``ahb_hsel``            in    1      north    fabric, 45%      AHB-Lite slave select
``ahb_haddr``           in    16     north    fabric, 45%      byte address
``ahb_htrans``          in    2      north    fabric, 45%      transfer type
``ahb_hwrite``          in    1      north    fabric, 45%      write
``ahb_hsize``           in    3      north    fabric, 45%      transfer size
``ahb_hwdata``          in    32     north    fabric, 45%      write data
``ahb_hready``          in    1      north    fabric, 45%      previous transfer complete
``ahb_hreadyout``       out   1      north    fabric, 45%      transfer done
``ahb_hresp``           out   1      north    fabric, 45%      0 OKAY, 1 ERROR
``ahb_hrdata``          out   32     north    fabric, 45%      read data
``ahb_irq``             out   1      north    fabric, 45%      interrupt, active high level
``trig_in``             in    1      north    core, 35%        trigger, synchronous to clk_core
``scan_en``             in    1      south    shift mode       scan shift enable
``test_mode``           in    1      south    shift mode       opens clock gates, bypasses the core reset synchronizer
``scan_in``             in    72     south    shift mode       chain 8 c + k to chain k of channel c, 64 to 71 top
``scan_out``            out   72     south    shift mode       as ``scan_in``
======================= ===== ====== ======== ================ ================================================

Each channel's sample and bitstream lanes behave as the partition's ports, with added latency.
Each sample lane has one valid/ready station of two beats at the west pins, and the lanes of
channels 2, 3, 6 and 7 have one more. Each station adds one cycle. ``smp_ready[c]`` does not
depend on ``smp_valid[c]`` in the same cycle.

Register port
~~~~~~~~~~~~~

The slave takes NONSEQ and SEQ transfers alike. IDLE and BUSY transfers and cycles with
``ahb_hsel`` low are ignored.

* Only 32-bit word accesses exist. A transfer with ``ahb_hsize`` other than 2, with
  ``ahb_haddr[1:0]`` nonzero, or to an address outside the map gets the two-cycle ERROR response
  without wait states and has no effect.
* ID and CORE_STATUS are answered in the fabric domain without wait states, during a core reset
  too. Every other access crosses into the core domain with wait states, one at a time and in
  order.
* Writes to read-only registers are ignored with OKAY. Reads of SEQ_PUSH and SEQ_FLUSH return 0
  with OKAY. ``ahb_hrdata`` is 0 for writes.
* A transfer whose address phase falls into the second cycle of an ERROR response is taken as a
  new transfer, as AHB-Lite requires.

Register map
~~~~~~~~~~~~

=================== ================ ====== ===========================================================
Byte address        Name             Access Content
=================== ================ ====== ===========================================================
0x0000              ID               R      0x5DE0_0001
0x0004              CORE_STATUS      R      bit 0: the fabric side sees the core domain out of reset
0x0008              IRQ_STATUS       R/W1C  bit 0 SEQ_LATE, bit 1 SEQ_OVERFLOW (sticky), bits 15:8
                                            channel c has a nonzero FLAGS (read only)
0x000C              IRQ_ENABLE       R/W    bits 15:8 and 1:0 as IRQ_STATUS, other bits read 0
0x0010              TIME_LO          R      takes a snapshot of the timebase, returns bits 31:0
0x0014              TIME_HI          R      bits 63:32 of the last snapshot
0x0018              TRIG_MASK        R/W    bits 7:0, channels that ``trig_in`` triggers, reset 0xFF
0x0020              SEQ_TIME_LO      R/W    bits 31:0 of the staged entry time
0x0024              SEQ_TIME_HI      R/W    bits 63:32 of the staged entry time
0x0028              SEQ_PUSH         W      pushes {SEQ_TIME, wdata[7:0]} into the queue
0x002C              SEQ_STATUS       R      bits 3:0, entries queued (0 to 8)
0x0030              SEQ_FLUSH        W      empties the queue
0x0034              TRIG_DELAY       R/W    release 1.2: bits 4c + 2 : 4c, channel c's trigger delay d_c
                                            in cycles (0 to 6, a written 7 is stored as 6), bits 4c + 3
                                            read 0 and ignore writes
0x1000 + 0x400 c    channel c        R/W    channel register a (0 to 255) at 0x1000 + 0x400 c + 4 a
other                                       ERROR
=================== ================ ====== ===========================================================

Every value is 0 after a core reset except ID, CORE_STATUS and TRIG_MASK.

Timebase and trigger sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timebase is 0 in the first cycle after the core logic leaves reset and counts every cycle of
``clk_core``. A TIME_LO read and the following TIME_HI read return one consistent 64-bit value.

The queue holds up to eight entries {time T, mask} and serves them in the order of their pushes.
In every cycle the sequencer judges entries against the timebase of the cycle before. An entry is
judged from the second cycle after its push, and only when every entry ahead of it has left the
queue or leaves in that cycle without firing. A judged entry fires if the timebase was at T, and
is removed without firing if the timebase was past T.

* An entry fires when the timebase reaches T. It then triggers the channels in its mask, whose
  first valid bits are on the top's ``bs_data`` in the cycle in which the timebase is T + 10.
* An entry fires on time if T is later than the timebase at the end of the SEQ_PUSH write that
  pushed it and at least 4 later than the time of every entry ahead of it. An entry whose T is not
  later than the timebase when that write starts is removed without firing when it is first
  judged. In every other case the entry either fires on time or is removed without firing, and it
  never fires at another time.
* A judged entry that is removed without firing sets SEQ_LATE, which IRQ_STATUS bit 0 shows from
  the second cycle after the removal.
* A push that finds eight entries is dropped and sets SEQ_OVERFLOW.
* SEQ_FLUSH empties the queue and sets no SEQ_LATE for the entries that it removes. An entry whose
  T falls within the flush write may still fire, and one judged past its T within the write may
  still set SEQ_LATE.

If ``trig_in`` is sampled high at edge n, the channels in TRIG_MASK start and their first valid
bits leave the ``bs_data`` pins at edge n + 9. Each cycle in which ``trig_in`` is high is one
trigger. A ``trig_in`` and an entry that reach the channels in the same cycle give each channel one
trigger. The channels apply the rules of Collisions at the channel, and each counts its own
TRIGGERS and MISSED_TRIGGERS.

Trigger delay
~~~~~~~~~~~~~

Release 1.2 adds TRIG_DELAY, which delays each channel's triggers by d_c whole cycles of
``clk_core`` to make up for cable lengths after the ``bs_data`` pins. With every d_c at its reset
value of 0 the top behaves exactly as release 1.1.

* A trigger for channel c from ``trig_in`` sampled high at edge n gives channel c's first valid
  bits at edge n + 9 + d_c, at most n + 15. A trigger from an entry of time T gives them in the
  cycle in which the timebase is T + 10 + d_c, at most T + 16.
* The latency less d_c is the same on every channel, so with equal delays the channels stay
  aligned.
* A trigger is issued in the cycle that starts at edge n + 1 for ``trig_in`` sampled at edge n,
  and in the cycle in which the timebase is T + 2 for an entry of time T. It takes the d_c held in
  that cycle and keeps it, whatever is written later. A trigger in flight is never lost or
  repeated by a write.
* A TRIG_DELAY write takes effect at one rising edge E of ``clk_core``, after the write's data
  phase starts and before ``ahb_hreadyout`` rises to end it. Triggers issued in the cycle that
  starts at edge E and later take the new value, and those issued earlier the old one. For
  ``trig_in`` the new value so applies from the trigger sampled at edge E - 1.
* Two triggers for one channel that reach it in the same cycle give one trigger. This happens
  when a ``trig_in`` and an entry coincide, as in release 1.1, and after a write that lowers d_c
  by k, when a trigger issued k cycles after one in flight reaches the channel in the same cycle.
  A write that raises d_c never merges triggers.

Interrupt
~~~~~~~~~

``ahb_irq`` is 1 while IRQ_STATUS and IRQ_ENABLE share a set bit. SEQ_LATE and SEQ_OVERFLOW are
sticky, and a bit whose event falls in the cycle of its clearing write stays set.

The channel bits lag the channels. The core side reads every channel's FLAGS in turn whenever the
channel bus is free, and IRQ_STATUS bit 8 + c says whether the last read of channel c found a
nonzero FLAGS.

* While the register port carries no channel access, bit 8 + c shows channel c's FLAGS within 200
  cycles of ``clk_core``, and ``ahb_irq`` follows within one more cycle of ``clk_core`` and three
  of ``clk_fabric``. Clearing FLAGS at the channel clears the bit within the same time.
* A register access goes ahead of the poll, and each poll read waits for at most one register
  access, so under register traffic the lag grows by up to eight accesses.
* A read of IRQ_STATUS can therefore show a channel bit that is already clear at the channel, or
  miss a flag set since the channel's last poll. Software reads the channel's FLAGS for the current
  value.

Collisions at the top
~~~~~~~~~~~~~~~~~~~~~

======================================================= ============================================
Requests that meet                                      Outcome
======================================================= ============================================
Entry firing and ``trig_in`` for one channel            one trigger
Two entries less than 4 apart                           given under Timebase and trigger sequencer
Push to a full queue as the head leaves                 the push is dropped, SEQ_OVERFLOW
TRIG_MASK write and ``trig_in``                         the old or the new mask (order free)
SEQ_LATE or SEQ_OVERFLOW event and its clear            stays set
Register access and the background FLAGS poll           the access goes first, the poll waits
Two masters' accesses                                   not possible, the port has one master
TRIG_DELAY write and triggers in flight                 each keeps the d_c of its issue cycle
TRIG_DELAY write and a trigger issued at edge E         the new d_c (given under Trigger delay)
Two triggers for one channel that reach it in one cycle one trigger, also after a lowered d_c
Core reset with triggers in flight                      every trigger in flight is cleared
Fabric reset with triggers in flight                    they go on and reach the channels
Fabric reset and a TRIG_DELAY write in flight           performed at most once, as any access
======================================================= ============================================

Resets at the top
~~~~~~~~~~~~~~~~~

``rst_core_n`` must be low for at least 32 cycles of ``clk_core``, and ``rst_fabric_n`` for at
least 16 cycles of ``clk_fabric``, with both clocks running. The core length covers the fabric
side's view of the reset, which withdraws any request in flight before the core side comes back,
and the reset stations that carry it to the partitions.

``rst_core_n`` is asynchronous. The core logic leaves reset at the third rising edge of
``clk_core`` after the pin rises, or at the fourth when the rise falls within the first
synchronizer stage's setup and hold window. The partitions leave reset two edges later.

``rst_fabric_n`` is the AHB bus reset (HRESETn). It may fall at any time and must rise on a
rising edge of ``clk_fabric``, within the register port's input budget, as the bus master's own
reset does. The fabric logic takes it without a synchronizer, so the port leaves reset on the same
edge as the master.

A core reset alone:

* From the fourth edge of ``clk_core`` after ``rst_core_n`` falls, ``smp_ready``, ``bs_valid`` and
  ``bs_data`` are 0. Beats accepted and not yet dealt to a slot are lost. ``smp_ready`` rises at
  the third edge of ``clk_core`` after the core logic leaves reset.
* The timebase, the queue, the top and channel registers clear, and every replay and segment ends.
  Bank and playlist contents are kept as for the partition.
* ID and CORE_STATUS are answered normally. CORE_STATUS reads 0, and every other mapped address
  gets ERROR, for every address phase sampled from the third edge of ``clk_fabric`` after the
  second edge of ``clk_core`` that follows the fall of ``rst_core_n``. It is the fourth edge of
  ``clk_fabric`` when the core side's change at that edge of ``clk_core`` falls within the setup
  and hold window of the fabric side's first synchronizer stage, or when ``rst_core_n`` falls
  within the setup and hold window of an edge of ``clk_core``. This lasts until CORE_STATUS reads
  1 again, at the latest four edges of ``clk_fabric`` after the core logic leaves reset.
* An access in flight completes with OKAY if its acknowledge reached the fabric side before the
  reset, and with ERROR otherwise. A write that ends with ERROR may have taken effect.
* ``ahb_irq`` falls.
* TRIG_DELAY clears, and every trigger issued before the reset and not yet at its channel is
  cleared with it.
* A ``trig_in`` sampled at or before the edge at which the core logic leaves reset is ignored, and
  one sampled later is a trigger.

A fabric reset alone:

* From the first edge of ``clk_fabric`` that samples ``rst_fabric_n`` low, the port is idle with
  ``ahb_hreadyout`` 1, ``ahb_hresp`` OKAY and ``ahb_hrdata`` 0, and ``ahb_irq`` is 0.
* While ``rst_fabric_n`` is low the master is in reset too and drives IDLE transfers, as the AHB
  protocol requires, and the port takes no transfer.
* The transfer whose address phase is sampled at the first edge that samples ``rst_fabric_n`` high
  is taken, like any later one.
* Replay, encoding, the timebase and the sequencer go on.
* An access in flight is performed at most once, and its response is lost. The first access that
  crosses into the core domain after the reset waits until the core side has finished it.

Both resets together give both outcomes. In test mode the core reset follows its pin without the
synchronizer.
