Dinghy-SAF interface
====================

Dinghy-SAF sums the 1,024 elements of a matrix-array probe into 64
subapertures. Every ``clk`` cycle it takes one 10-bit two's-complement
sample from each of 64 lanes, routes the samples through a time-space-time
Clos network, and gives four 14-bit sums. The routing of one transmit event
is held in an event memory that you write over APB4. A transmit trigger
swaps the next event's routing in at a frame boundary.

This page is the specification that the testbench and the reference model
are written from. Cycle numbers count ``clk`` edges.

Ports
-----

.. list-table:: ``saf_top`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Link and core clock, 25 MHz to 1.0 GHz in mission mode; every cycle
       count on this page holds at any frequency in that range
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``lane_data``
     - in
     - 640
     - ``clk``
     - Lane ``l`` at ``[10l+9:10l]``, two's complement
   * - ``lane_frame``
     - in
     - 1
     - ``clk``
     - The lanes carry slot 0 of a frame
   * - ``lane_valid``
     - in
     - 1
     - ``clk``
     - The lanes carry a sample; low cycles stall the block
   * - ``trig``
     - in
     - 1
     - ``clk``
     - Transmit trigger; every cycle in which it is high is one trigger
   * - ``sum_data``
     - out
     - 56
     - ``clk``
     - Sum lane ``k`` at ``[14k+13:14k]``, two's complement
   * - ``sum_frame``
     - out
     - 1
     - ``clk``
     - ``sum_data`` carries the first sums of a frame
   * - ``sum_valid``
     - out
     - 1
     - ``clk``
     - ``sum_data`` carries valid sums
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``. It may stop while
       neither reset is asserted; a transfer in progress ends after it
       restarts
   * - ``presetn``
     - in
     - 1
     - async
     - Reset of the ``pclk`` domain, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB4 control
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - Byte address
   * - ``pwdata``, ``prdata``
     - in, out
     - 32
     - ``pclk``
     - Write and read data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - Byte strobes of a write
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     - Accepted and ignored
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer end and error
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in mission mode
   * - ``test_mode``
     - in
     - 1
     - 
     - Scan test mode, 0 in mission mode; bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 68
     - 
     - Scan chains; chains ``4t`` to ``4t+3`` are those of tile ``t``,
       64 to 66 the top's ``clk`` chains and 67 its ``pclk`` chain

The link receiver and the serializer share ``clk`` with this block and
have no synchronizers. There is no backpressure on either side.

Data path
---------

Frames and lock
~~~~~~~~~~~~~~~

A frame is 16 valid cycles, slots 0 to 15. Only cycles with ``lane_valid``
high count. In slot ``x`` of a frame, lane ``l`` carries element ``16l+x``
of the probe.

After ``rst_n`` the block is unlocked. ``lane_frame`` in the cycles that
end at the first five ``clk`` edges after ``rst_n`` rises may be ignored.
The first valid cycle with
``lane_frame`` high locks it and is slot 0. From then on the slot count
runs free over valid cycles. A valid cycle whose ``lane_frame`` does not
match the count (high at a slot other than 0, or low at slot 0) sets the
sticky ``STATUS.FRAME_ERROR`` bit and changes nothing else. Only a reset
of the ``clk`` domain unlocks the block.

Routing
~~~~~~~

Each tile ``t`` (0 to 15) serves lanes ``4t`` to ``4t+3`` and produces
subapertures ``4t`` to ``4t+3``. A frame's routing comes from one event,
which gives each tile a 60-bit settings word for each slot ``y``:

.. list-table:: Settings word of tile ``t`` for slot ``y``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[4i+3:4i]``, ``i`` = 0 to 3
     - ``in_addr[i]``
     - Ingress read address of lane ``4t+i``
   * - ``[16+6s+5:16+6s]``, ``s`` = 0 to 3
     - ``code[s]``
     - Lane (0 to 63) that select ``s`` takes
   * - ``[40+4s+3:40+4s]``
     - ``out_addr[s]``
     - Egress read address of select ``s``
   * - ``[56+s]``
     - ``member[s]``
     - 1 adds the member, 0 adds zero

With ``x[l][n]`` the sample of lane ``l`` in slot ``n`` of the frame, the
network computes, for every slot ``y`` and select ``s`` of tile ``t``:

- ingress output ``a[l][y] = x[l][in_addr_y[l mod 4]]``, where the
  settings of slot ``y`` of tile ``l div 4`` are used;
- middle output ``m[s][y] = a[code_y[s]][y]``;
- egress output ``e[s][y] = m[s][out_addr_y[s]]``, zero unless
  ``member_y[s]`` is set.

Subaperture ``j`` of tile ``t`` (``j`` = 0 to 3) is the exact sum of
``e[s][y]`` over the four selects and the slots ``y = 4j`` to ``4j+3``.
Sixteen members of -512 to 511 fit 14 bits without overflow. Each select
adds one pick in each of the sum's four slots, so a subaperture has up to
four members per select; a sample that the settings pick twice adds twice.

Sum lanes
~~~~~~~~~

The 64 sums of a frame leave in 16 valid output cycles ``c`` = 0 to 15,
four at a time. Sum lane ``k`` carries subaperture ``4(4k + c mod 4) + c div
4``, that is tile ``4k + c mod 4`` and its sum ``j = c div 4``.
``sum_frame`` is high in cycle ``c`` = 0. ``sum_valid`` is high in all 16
cycles of a frame that was routed by a loaded event, and low otherwise.
``sum_frame`` is never high without ``sum_valid``. ``sum_data`` is
undefined while ``sum_valid`` is low.

Stalls and latency
~~~~~~~~~~~~~~~~~~

A cycle with ``lane_valid`` low is a stall. Two edges later it holds
every counter, interchanger, accumulator and output register for one
cycle. ``sum_valid`` and ``sum_frame`` are low in the output cycle that a
stall makes, so the serializer takes each sum exactly once.

Latency is fixed in valid cycles. Number the valid input cycles from the
slot-0 cycle of a frame as 1, 2, and so on. The frame's first sums
(``c`` = 0) appear on the sum lanes in the cycle two cycles after valid
input cycle 42, and sum ``c`` two cycles after valid input cycle ``42 +
c``. Without stalls, ``sum_frame`` follows the slot-0 input cycle by
exactly 43 cycles. Every valid input cycle ``v`` therefore gives one
output cycle ``v + 2`` in which ``sum_valid`` may be high, and every
stalled input cycle gives one in which it is low.

Throughput is 64 samples in every valid cycle and four sums in every
valid output cycle.

Events and triggers
-------------------

Event memory
~~~~~~~~~~~~

The event memory holds 16 events. Row ``r = 16e + y`` holds the 960-bit
settings of event ``e`` for slot ``y``, tile ``t`` at bits ``[60t+59:60t]``.
You read and write it over APB as 32-bit words.

Loads and swaps
~~~~~~~~~~~~~~~

Each tile holds two banks of settings, the active bank and the shadow
bank. A load copies one event from the event memory into every tile's
shadow bank. It takes 16 rows of 16 tile writes and runs whether or not
the link is stalled. While it runs, ``STATUS.READY`` is clear, and it sets
``STATUS.READY`` when it ends.

After reset no bank is loaded and ``READY`` is clear. You write the event
memory, set ``EVENT_COUNT``, and write the first event to ``START``. That
write starts a load of that event. Before the first trigger, wait until
``STATUS.LOCKED`` is set as well.

A trigger is accepted when ``READY`` and ``LOCKED`` are both set.
Acceptance clears ``READY`` and arms a swap. Any other trigger is refused.
A refused trigger sets the sticky ``STATUS.OVERRUN`` bit and leaves
``READY``, the banks and the sequence unchanged. Triggers are never lost
to a stall.

The ``LOCKED`` condition was added in release 2.1. Before frame alignment
is taken there is no frame start, so a swap armed then would route its
first frame from whenever the link first sends ``lane_frame``, not from
the transmit sequence. A trigger that finds ``LOCKED`` clear is therefore
refused whether ``READY`` is set or not, and it also sets the sticky
``STATUS.UNALIGNED`` bit. Release 2.0 and earlier accepted it when
``READY`` was set.

A trigger that is high in input cycle ``t`` is accepted or refused at the
edge that ends cycle ``t+1``. ``READY`` and ``LOCKED`` count as their
registers hold them in cycle ``t+1``. ``LOCKED`` is set at the edge that
ends the first valid cycle with ``lane_frame`` high. A trigger in the
cycle before that one is decided at the edge that takes alignment and is
refused, and a trigger in that cycle or later can be accepted. An
accepted trigger swaps the first frame
whose slot 0 is in input cycle ``t+2`` or later. Every slot of that frame,
and of every later frame until the next swap, is routed by the new event.
The last frame of the old event has left the egress stage two cycles
after valid input cycle 40 of the swapped frame (numbered as in Stalls and
latency): ``SWAPPING`` clears then, and the next load becomes due. The
sequencer loads the next event into the bank that has just become the
shadow, and sets ``READY`` when that load ends. Trigger ``k`` after a
write of ``START = S`` therefore uses event ``(S + k - 1) mod
EVENT_COUNT``.

A write to ``START`` while a load runs, or while a swap is armed or in
progress, is held as pending. ``READY`` stays clear. When the current
load ends, or once the swap has passed the egress stage, the pending event
is loaded in place of the next one, and the sequence continues from it.
Only the last pending write counts. A ``START`` write in the same cycle as
an accepted trigger becomes pending, and one in the cycle a load ends is
loaded next. The event after ``ACTIVE`` is ``ACTIVE + 1``, or 0 where that
is not below ``EVENT_COUNT``, so lowering ``EVENT_COUNT`` below the active
event restarts the sequence at event 0.

Minimum trigger interval
~~~~~~~~~~~~~~~~~~~~~~~~

From a trigger to ``READY`` takes at most 2 cycles to accept it, 16 valid
cycles to the next frame start, 40 valid cycles until the swap has passed
the egress stage (two cycles after valid input cycle 40 of the swapped
frame, as Loads and swaps states), and 272 cycles for the load, 330 cycles
in all without stalls. Each stalled cycle from the trigger to valid input
cycle 40 of the swapped frame adds one. A
trigger that comes before ``READY`` is set again is refused. Poll
``STATUS.READY``, or keep triggers at least 330 cycles plus the stalls
apart.

Registers
---------

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - ``0x0000`` to ``0x7FFF``
     - Event memory: row ``r`` word ``w`` at ``128r + 4w``, ``w`` = 0 to 29,
       bits ``[32w+31:32w]`` of the row
   * - ``0x8000``
     - ``EVENT_COUNT``
   * - ``0x8004``
     - ``START``
   * - ``0x8008``
     - ``STATUS``
   * - ``0x800C``
     - ``EVENT``
   * - ``0x8010``
     - ``REFUSED``, added in release 1.1

Address bits 1 and 0 are ignored. Words 30 and 31 of a row, and every
other address at or above ``0x8000``, answer with ``pslverr`` and have no
effect. In release 1.0 this includes ``0x8010``.

.. list-table:: Registers
   :header-rows: 1

   * - Register
     - Bits
     - Access
     - Reset
     - Description
   * - ``EVENT_COUNT``
     - ``[4:0]``
     - RW
     - 16
     - Number of events in the sequence, 1 to 16. A write of another
       value answers with ``pslverr`` and changes nothing.
   * - ``START``
     - ``[3:0]``
     - RW
     - 0
     - A write requests a load of this event and restarts the sequence
       from it. A value not below ``EVENT_COUNT`` answers with
       ``pslverr`` and changes nothing. A read gives the last accepted
       value.
   * - ``STATUS``
     - ``[0]`` ``READY``
     - RO
     - 0
     - The shadow bank holds a loaded event, and a trigger will be
       accepted if ``LOCKED`` is set too
   * - 
     - ``[1]`` ``OVERRUN``
     - W1C
     - 0
     - A trigger was refused
   * - 
     - ``[2]`` ``FRAME_ERROR``
     - W1C
     - 0
     - ``lane_frame`` disagreed with the slot count
   * - 
     - ``[3]`` ``LOCKED``
     - RO
     - 0
     - Frame alignment is taken
   * - 
     - ``[4]`` ``SWAPPING``
     - RO
     - 0
     - A swap is armed, or has not yet passed the egress stage; clears two
       cycles after valid input cycle 40 of the swapped frame
   * - 
     - ``[5]`` ``LOADING``
     - RO
     - 0
     - A load runs
   * - 
     - ``[6]`` ``PENDING``
     - RO
     - 0
     - A ``START`` write waits
   * - 
     - ``[7]`` ``UNALIGNED`` (release 2.1)
     - W1C
     - 0
     - A trigger was refused because ``LOCKED`` was clear
   * - ``EVENT``
     - ``[3:0]`` ``ACTIVE``
     - RO
     - 0
     - Event of the active bank
   * - 
     - ``[7:4]`` ``SHADOW``
     - RO
     - 0
     - Event loaded or being loaded into the shadow bank
   * - 
     - ``[8]`` ``ACTIVE_LOADED``
     - RO
     - 0
     - The active bank holds a loaded event
   * - ``REFUSED`` (release 1.1)
     - ``[7:0]``
     - RO, write clears
     - 0
     - Number of triggers refused since ``rst_n`` or since the last
       clearing write, saturating at 255

``ACTIVE`` and ``SHADOW`` are exchanged when the swapped frame enters the
tiles, so ``SHADOW`` shows the old active event until the next load
starts. ``ACTIVE_LOADED`` is set by the first swap after reset. Unlisted
register bits read as zero and ignore writes, and a write to ``EVENT`` or
to a read-only bit of ``STATUS`` is ignored without error. Every register
field lies in byte 0, so a register write with ``pstrb[0]`` low changes
nothing, starts nothing, and answers without error.

``REFUSED`` tells software how many transmits were lost, where ``OVERRUN``
only says that at least one was. Every trigger that sets ``OVERRUN`` adds
one, including a trigger refused while ``OVERRUN`` is already set, and the
count stops at 255. A write to ``0x8010`` with ``pstrb[0]`` high clears the
count, whatever the data. ``rst_n`` clears it, and ``presetn`` alone does
not. ``OVERRUN`` is unchanged by the register.

``UNALIGNED`` tells software that a trigger was lost because it came
before frame alignment. Every trigger that sets it also sets ``OVERRUN``
and adds one to ``REFUSED``. It clears as ``OVERRUN`` does, on ``rst_n``
or on a ``STATUS`` write with bit 7 set and ``pstrb[0]`` high, and
``presetn`` alone leaves it. In release 2.0 and earlier bit 7 reads as
zero.

APB transfers
~~~~~~~~~~~~~

The port decodes a transfer on ``psel`` and ``penable`` and holds
``pready`` low until the ``clk`` side has answered, so every transfer has
wait states. ``pprot`` is ignored. ``pstrb`` is ignored on reads.

A write to the event memory is a read-modify-write of the 64-bit memory
word in the ``clk`` domain, merged under ``pstrb``, so any word and any
byte can be written alone. A read returns the memory as it is after every
earlier write.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB access to the event memory while a load runs
     - The access waits until no load runs or is due, so the load of a
       pending ``START`` that follows the running one goes first. Loads and
       accesses never interleave, so a load copies each row either wholly before or
       wholly after any write.
   * - Register access while a load runs
     - Served at once.
   * - Load due while an APB access is being served
     - The load starts after the access.
   * - APB write to the rows of the event being loaded
     - The write lands after the load, so the loaded bank holds the old
       rows. A later load of that event copies the new rows.
   * - Trigger during a load, an armed swap, or a swap in progress
     - Refused, ``OVERRUN`` set.
   * - Trigger decided while ``LOCKED`` is clear, with ``READY`` set or
       clear (release 2.1)
     - Refused. ``OVERRUN`` and ``UNALIGNED`` are set and ``REFUSED``
       counts one. ``READY``, the banks and the sequence are unchanged.
   * - Trigger decided at the edge that takes frame alignment (release
       2.1)
     - Refused with ``UNALIGNED`` set, because ``LOCKED`` counts as its
       register holds it before that edge. A trigger decided at the next
       edge can be accepted.
   * - Trigger in a stalled cycle
     - Accepted or refused as in any other cycle.
   * - Trigger while ``rst_n`` is asserted, or in the cycles that end at
       the first five ``clk`` edges after it rises
     - May be ignored; ``OVERRUN`` stays clear and ``REFUSED`` counts
       nothing. One that ends at the first four edges is ignored; later
       ones are decided as in any other cycle.
   * - Refused trigger in the cycle in which a clearing write to
       ``REFUSED`` takes effect (release 1.1)
     - ``REFUSED`` reads 1 afterwards.
   * - Two triggers in one cycle window
     - Each cycle with ``trig`` high is one trigger; the second is refused.
   * - ``START`` write during a load or swap
     - Held as pending, as above.
   * - ``STATUS`` write of 1 to a bit that is being set in the same cycle
     - The bit stays set.
   * - ``STATUS`` write of 1 to ``UNALIGNED`` in the cycle in which a
       refused trigger sets it (release 2.1)
     - ``UNALIGNED`` stays set, as ``OVERRUN`` does.
   * - Frame start at the wrong slot
     - ``FRAME_ERROR`` set, alignment and data unchanged.
   * - Stall during a load
     - The load goes on; no tile write is dropped.
   * - Stall during a swap
     - The swap waits for its frame in valid cycles; the frame is routed
       wholly by the new event.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each is synchronized on both edges by its own clock before it reaches any
register, and each is also synchronized into the other clock, so that the
APB port can refuse transfers while the core is in reset and the core can
drop a waiting transfer on ``presetn``. In ``test_mode`` the synchronizers are bypassed.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
   * - ``presetn``
     - 4 ``pclk`` cycles and 16 ``clk`` cycles

``rst_n`` alone clears the sequencer, the registers, the frame lock and
every bank's loaded state, and keeps the event memory. While it is
asserted, the link is taken as valid, so every stage sees the reset even
on an idle link. Sums under way may still leave, valid, for up to six
``clk`` cycles after ``rst_n`` falls. Sums are not valid again until an event has been started,
triggered and has reached the output. An APB transfer while the ``clk``
domain is in reset, including one that is waiting when ``rst_n`` falls and
has not yet reached the event memory or a register, ends with ``pslverr``
and no effect. One that has already reached them completes normally. A transfer that starts within 8
``pclk`` cycles after ``rst_n`` rises may still end so. Later ones are
served.

``presetn`` alone resets the APB port. ``pready`` is low from the second
``pclk`` edge after ``presetn`` falls until it has risen again. An access that has crossed to the ``clk`` side and not yet reached
the event memory or a register is dropped. One that has reached it
completes, and its answer is discarded. After ``presetn`` rises, the port
raises no new request until the ``clk`` side is idle, and an access that
starts in the first cycle after ``presetn`` rises is served normally.

Scan
----

In ``shift`` mode (``scan_en`` and ``test_mode`` high) every flip-flop of a
clock domain lies on one of that domain's chains. Chains ``4t`` to
``4t+3`` run through tile ``t``, chains 64 to 66 through the top's ``clk``
registers, and chain 67 through its ``pclk`` registers. Each chain shifts
from ``scan_in[n]`` to ``scan_out[n]`` on the rising edge of its clock.
The kit's scan flip-flop has an inverting output, so a chain may invert.

Tile ports
----------

The top instantiates ``saf_tile`` sixteen times. Its ports are for the top
alone, and the tile's inputs come from registers of the top.

.. list-table:: ``saf_tile`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, already synchronized
   * - ``advance``
     - in
     - 1
     - The coming edge advances the tile
   * - ``lane_data``
     - in
     - 40
     - Lane ``4t+i`` at ``[10i+9:10i]``
   * - ``lane_frame``
     - in
     - 1
     - ``lane_data`` holds slot 0
   * - ``swap``
     - in
     - 1
     - With ``lane_frame``: this frame uses the other bank
   * - ``bcast_out``
     - out
     - 40
     - Ingress outputs of the tile's lanes
   * - ``bcast_in``
     - in
     - 640
     - All 64 ingress outputs, lane ``l`` at ``[10l+9:10l]``
   * - ``cfg_data``
     - in
     - 60
     - Settings word
   * - ``cfg_slot``
     - in
     - 4
     - Settings row
   * - ``cfg_write``
     - in
     - 1
     - Write ``cfg_data`` into row ``cfg_slot`` of the shadow bank
   * - ``sum_data``
     - out
     - 14
     - Sum register
   * - ``sum_frame``
     - out
     - 1
     - ``sum_data`` holds sum 0 of a frame
   * - ``sum_valid``
     - out
     - 1
     - ``sum_data`` holds a sum routed by a loaded bank
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - The tile's chains

Tile timing
~~~~~~~~~~~

Every tile output is a register. Cycles are counted in advancing cycles
(those with ``advance`` high), with cycle 1 the one in which ``lane_frame``
is high and ``lane_data`` holds slot 0 of frame N. A value said to appear
at edge ``n`` is visible in cycle ``n``.

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - 2 to 17
     - Ingress words 0 to 15 written with slots 0 to 15
   * - 18 + ``y``
     - ``bcast_out`` shows ``a[l][y]`` of frame N
   * - 19 + ``y``
     - The top's trunk register presents it on every tile's ``bcast_in``
   * - 20 + ``y``
     - Middle register of each select takes ``m[s][y]``
   * - 21 to 36
     - Egress words 0 to 15 written
   * - 37 + ``y``
     - Egress output register takes ``e[s][y]``
   * - 38 + ``y``
     - Adder tree register takes the sum over the selects
   * - 42 + 4\ ``j``
     - ``sum_data`` takes sum ``j``, held for four advancing cycles;
       ``sum_frame`` is high with sum 0

``swap`` with ``lane_frame`` flips each stage's bank pointer where frame N
first uses it: the ingress read at edge 18, the select codes used from
cycle 19, and the egress read and member bits at edge 37. ``cfg_write``
writes at the next edge whether or not the tile advances, into the bank
that the egress stage does not use. The top starts a load only after the egress
stage has flipped, at the point that Loads and swaps states. A bank counts as loaded from a write of row 15
until a write of any other row. ``sum_valid`` is high while ``sum_data``
holds a sum whose egress read used a loaded bank. While ``rst_n`` is low,
``advance`` is high.
