Interface of the MAC transmit block
===================================

The block takes frames from the switch's egress pipeline and sends them to the
PCS as 800GMII-style words. This page says what is seen at the ports and
registers of both levels, ``mactx_slice`` and ``mactx_top``, and it is the
reference for the testbenches and the Python model. The plan of the design is in
*MAC transmit block: plan*.

Conventions
-----------

A cycle is one period of ``clk`` (740.7 ps). "Cycle n" ends with rising edge n,
so a signal is "high in cycle n" when edge n samples it high, and a register
loaded at edge n shows its new value in cycle n+1. A transfer on a valid/ready
link happens in every cycle in which both are high.

A word is 128 bytes in 16 lanes of 8 bytes. Lane l is bits ``64l+63:64l`` of a
data bus, and byte i of lane l is bits ``64l+8i+7:64l+8i``. Byte 0 of lane 0
goes first on the wire. Every control bus has one bit a byte (``pcs_ctrl[8l+i]``)
or one bit a lane (``egr_sop[l]``). Register fields are unsigned, and reserved
bits read as zero.

Slice ports
-----------

Each slice serves one 800G port, or up to 16 breakout ports that share it on a
calendar. A port is named by a 4-bit local number. All ports are in the ``clk``
domain except where the table says ``clk_gated``; both are one domain.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.35 GHz. Clocks the always-on part.
   * - ``clk_gated``
     - in
     - 1
     - ``clk`` through the top's root gate for this slice. Clocks the datapath.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk`` (registered at the top).
   * - ``clk_req``
     - out
     - 1
     - Enable for the slice's root gate. It is the ``awake`` register itself.
   * - ``slice_id``
     - in
     - 3
     - The slice's number, tied at the top. Selects the slice's register block.
   * - ``egr_valid``, ``egr_ready``
     - in, out
     - 1, 1
     - Egress word handshake.
   * - ``egr_data``
     - in
     - 1024
     - Egress word, 16 lanes.
   * - ``egr_sop``, ``egr_eop``
     - in
     - 16, 16
     - A frame starts or ends in this lane.
   * - ``egr_bytes``
     - in
     - 48
     - 3 bits a lane (``egr_bytes[3l+2:3l]``): bytes in the end lane minus one. Read only where ``egr_eop`` is set.
   * - ``egr_tsreq``
     - in
     - 16
     - Read where ``egr_sop`` is set: the frame that starts here asks for a transmit timestamp.
   * - ``egr_port``
     - in
     - 4
     - Port of the word.
   * - ``egr_space``
     - out
     - 16
     - A bit a port: the port has room for two more words.
   * - ``pcs_ready``
     - in
     - 1
     - Slot request from the PCS.
   * - ``pcs_valid``, ``pcs_port``
     - out
     - 1, 4
     - The word on ``pcs_data`` answers a slot request, for this port.
   * - ``pcs_data``, ``pcs_ctrl``
     - out
     - 1024, 128
     - 800GMII word. ``pcs_ctrl`` marks control characters, a bit a byte.
   * - ``ctl_valid``, ``ctl_ready``
     - in, out
     - 1, 1
     - Control frame link from the top's pause/PFC generator.
   * - ``ctl_port``, ``ctl_data``, ``ctl_last``
     - in
     - 4, 64, 1
     - Port, one 8-byte beat, last beat.
   * - ``ts_valid``
     - out
     - 2
     - Start events for timestamps (``clk_gated``).
   * - ``ts_port``, ``ts_lane``
     - out
     - 8, 8
     - 4 bits an event: port and output lane of the start.
   * - ``ring_req_in_valid``, ``_write``, ``_addr``, ``_data``
     - in
     - 1, 1, 16, 32
     - Register request from the north (the top or the slice above).
   * - ``ring_req_out_*``
     - out
     - as above
     - The same request, one cycle later, to the south.
   * - ``ring_rsp_in_valid``, ``_error``, ``_data``
     - in
     - 1, 1, 32
     - Register response from the south.
   * - ``ring_rsp_out_*``
     - out
     - as above
     - Response to the north.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - Scan shift enable and the 16 chains. ``scan_out`` is low in the RTL and is joined to the chains in the layout.

Egress words
~~~~~~~~~~~~

Each word belongs to one port (``egr_port``). A port's words form a stream of
lanes. A frame starts at a lane start (``egr_sop``) and ends in a lane
(``egr_eop``) that holds 1 to 8 of its bytes (``egr_bytes`` plus one). Frames
carry no FCS, since the slice appends it, and no padding is added. The egress
pipeline packs each port's stream:

* a start in the middle of a word follows the previous frame's end lane
  directly;
* a port's next frame follows in the same word unless the port's queue is
  empty, so only the lanes after a word's last end may be empty;
* a word holds at most two starts and two ends.

Line rate is promised only for packed input of frames of 60 bytes or more.

The sender may present a word for port p only while ``egr_space[p]`` is high,
or was high in the cycle before while p stays in the calendar. A presented word
may be taken back (``egr_valid`` may fall without a transfer).
``egr_space[p]`` is high while p is in the active calendar, is not being
removed from it, and has at most six words accepted in earlier cycles and not
yet released by the read side. A sender that reacts in the same cycle thus
fills at most seven of the port's eight buffer words, and the eighth is kept in
hand. A word is released once every lane of it has been sent or discarded, at
most four cycles after the slot request that consumed its last lane. Benches
must not expect ``egr_space`` to the cycle. ``egr_ready`` is high while the
slice is awake, out of reset and its write buffer has room. It depends on no
input in the same cycle. While the slice is awake and out of reset, and the
PCS keeps its cadence, ``egr_ready`` is low for at most three cycles in a row.
A run of three needs a word that is discarded whole to be still in the write
buffer when the next word of its port is classified. Without such words the
limit is two cycles.

The figure of six comes from the start rule (section "Gaps between frames").
A slot reads words k and k+1, so a frame that starts late in word k+1 and
whose end is not yet in the buffer needs lanes of word k+3 to start. With five
words and releases shown four cycles after the slot request, word k+3 was often
missing at 1x800G, and the frame slipped to lane 0 of the port's next slot. The
reference model, driven with packed random frames of 60 to 1,518 bytes, gave
99.27% to 99.34% of line rate on three seeds with five words, and 100% with
six.

A word for a port that is outside the active calendar or being removed, or
that already holds eight words, is dropped and counted in ``WORDS_DROPPED``.

Format errors
~~~~~~~~~~~~~

Lane classification reads each word against the port's state (a frame open or
not at the start of the word). The first lane that breaks a rule below is the
offending lane:

* a start while a frame is open;
* a start that does not follow an end lane directly (a gap), or a lane 0 that
  is empty while no frame is open;
* a start or end lane after an empty lane;
* an end while no frame is open;
* a third start or a third end.

The offending lane and every later lane of the word are discarded. A frame open
at that point is ended with an error code (below) after its last kept lane,
which is in the previous word when the offending lane is lane 0. Such a word
keeps no lane but still takes a place in the buffer, so that the read side
meets the error in order; a word discarded whole while no frame is open takes
none. The
port's state is then "no frame open", so a following word that does not start
a frame in lane 0 is itself a format error and is discarded whole. Each word
with a format error adds one to ``FORMAT_ERRORS``.

PCS words
~~~~~~~~~

The PCS requests one word a slot with ``pcs_ready``. Each request in cycle c
gives ``pcs_valid`` high in cycle c + 11 exactly (``PCS_LATENCY`` = 11), with
``pcs_port`` the port of the calendar entry that the request took, whether the
slice is awake or asleep. The word on ``pcs_data`` and ``pcs_ctrl`` is the
answer while ``pcs_valid`` is high. At other times the bus holds the last word
or an idle word and must be ignored.

The PCS keeps to a smooth cadence. In any 216 consecutive cycles at most 125
requests come, ``pcs_ready`` is never high more than two cycles in a row, and
it is never low more than one cycle in a row while the slice is at line rate.
The benches use the sequence of a phase accumulator that adds 125 each cycle
and requests a slot on each carry past 216.

Each output lane holds one of the characters below. Data bytes have
``pcs_ctrl`` low, and control characters have it high.

.. list-table::
   :header-rows: 1

   * - lane content
     - bytes 0 to 7
     - ``pcs_ctrl`` bits
   * - start (preamble)
     - ``FB 55 55 55 55 55 55 D5``
     - ``00000001``
   * - data
     - frame bytes, in order
     - 0
   * - end
     - the frame's last 1 to 8 bytes, the FCS, a terminate ``FD`` and idles ``07``
     - set from the terminate on
   * - error
     - ``FE`` in all eight bytes
     - all set
   * - idle
     - ``07`` in all eight bytes
     - all set

The FCS is the Ethernet CRC-32 of the frame bytes (reflected polynomial
``EDB88320``, start value ``FFFFFFFF``, result inverted), least significant byte
first. The four FCS bytes and the terminate follow the last data byte at once,
and spill into the next lane where they do not fit. A lane that holds only the
FCS remainder and the terminate may be the first lane of the port's next word.
Frames leave each port in the order in which they were accepted, with control
frames placed between them (below).

Gaps between frames
~~~~~~~~~~~~~~~~~~~

A start is always at a lane start, and the average gap is 12 bytes by a deficit
idle count d (0 to 7, a byte count for each port, 0 after reset). The gap is
counted from the terminate, inclusive, to the next start. d follows the port's
egress frames in order and is updated at each end lane that classification
keeps, so it does not depend on when slots come. Let the frame's end lane hold
b+1 of its bytes (b from 0 to 7). The earliest next start is then 2 lanes after
the end lane when b < 7 and d + b + 1 <= 7, which shortens the gap to 11 - b
bytes and adds b+1 to d. Otherwise it is 3 lanes after the end lane: for b < 7
the gap is 19 - b bytes and d falls by 7 - b; for b = 7 the gap is 12 bytes and
d is unchanged. The shortest gap is 5 bytes, and over any run of n
back-to-back gaps the total is at least 12n - 7 bytes. Only the core reset
clears d, so a port that leaves the calendar and joins it again keeps its d.

A frame starts at its earliest start when it is ready in that slot. If it is
not, it starts at the first free lane of a later slot of its port in which it
is ready, and d stays as it is. A port's first frame after reset, after it
joins the calendar or after its closing slot starts at the first free lane of
the slot in which it is ready. A frame that a format error cuts updates no d.
A frame that is ended by underrun updates d at its end lane in the egress
stream, although that lane is discarded. After an error lane the next start is
at least 2 lanes later.

Control frames stand outside the count. A control frame starts at the earliest
start that the previous frame left, or later, and the next frame starts at
least 3 lanes after the control frame's end lane. d is unchanged by it.

An output word holds at most two starts and at most two frame ends (a last
data byte or an error lane; a lane that holds only an FCS remainder and the
terminate does not count). A frame that would break either limit waits for the
port's next slot. Only frames shorter than about 57 bytes can reach the
limits.

A frame is ready when its end lane is readable, or when the 31 lanes from its
first lane on are readable, which is at least what its first two output words
need. A word accepted in cycle t is readable for a slot request in cycle
t + 2 or later. This start rule is what keeps a frame fed
at line rate once it has started, provided the egress delivers its words at
least at line rate.

Underrun
~~~~~~~~

A slot reads the port's words k and k+1, where k holds the read offset. Lanes
after the last kept lane of a word are skipped, so a frame that starts in the
next word starts in the port's next slot. If a slot of a port whose frame has
started needs a lane of a word that is not readable, the word carries the frame's lanes up to the end of the last readable
word, then an error lane, then idles. The rest of the frame is discarded in the
port's slots as its words become readable, up to two words a slot. A slot that
places a control frame discards nothing. The next frame can start in the port's
slot after the one that reaches the rest's end.
``UNDERRUNS`` and ``TX_ERRORS`` each add one.

Control frames
~~~~~~~~~~~~~~

The top sends each PAUSE or PFC frame as eight beats of 8 bytes on the
``ctl_*`` link, bytes 8i to 8i+7 in beat i (byte 0 in ``ctl_data[7:0]``). The
frame is 60 bytes, so beat 7, which has ``ctl_last``, carries bytes 56 to 59 in
its low half. ``ctl_port`` is the same in every beat.

``ctl_ready`` is a register on ``clk``. It is high when the slice's control
frame store is empty, which means that all eight beats of a frame can be taken.
The top starts a frame only while it sees ``ctl_ready`` high, and then sends
the eight beats in eight consecutive cycles. ``ctl_ready`` falls in the cycle
after the first beat and rises again once the frame has left the store, at
most four cycles after the slot that placed or dropped it. For a frame that is
dropped on arrival it rises in the cycle after the last beat. A frame whose last
beat is taken in cycle t can serve a slot request in cycle t + 2 or later. The
store is on ``clk``, so a frame is taken whole while the slice sleeps, and
``ctl_valid`` wakes it.

A held control frame goes out at its port's next frame boundary, ahead of any
data frame that waits there: in the first slot of the port that begins with no
frame open. That word carries what the previous frame still owes (FCS
remainder, terminate), the control frame with its FCS, and idles. A data frame
can start in the port's next slot. A control frame for a port that is outside
the active calendar or being removed is dropped and counted in
``CTL_DROPPED``. Control frames ask for no timestamp.

Timestamp events
~~~~~~~~~~~~~~~~

A frame that started with ``egr_tsreq`` set gives an event when its start lane
leaves. ``ts_valid[i]`` is high in the cycle in which the word is on
``pcs_data`` with ``pcs_valid``, with ``ts_port[4i+3:4i]`` its port and
``ts_lane[4i+3:4i]`` the output lane of its start. A single event is event 0,
and event 0 is the lower lane when a word holds two.

Calendar and slots
~~~~~~~~~~~~~~~~~~

The active calendar has 32 entries, each a port, and a last index (0 to 31).
Each slot request takes the entry at the calendar pointer and moves the
pointer on, back to 0 after the last index. After reset the calendar is
``CAL_LAST`` = 0 with entry 0 = port 0 (one 800G port). A port is in the
calendar when some entry up to the last index names it.

Software writes a shadow copy (``CAL_LAST``, ``CAL_ENTRY``) and then
``CAL_APPLY``. Ports that are in the active calendar and not in the shadow
are removed in two steps. From the write on, their ``egr_space`` is low. The
next slot of each removed port is its closing slot. In that word the port
sends what its last frame still owes, an error lane if a frame is open (counted
in ``TX_ERRORS``; the frame's lanes are not sent in that word), and idles. Its buffered words are flushed and a held control
frame for it is dropped. Once every removed port has had its closing slot, the
shadow becomes active at the first return of the pointer to 0 after the request
of the last closing slot. A port that is added starts with no frame open.
While an apply is pending, further writes to ``CAL_APPLY`` and to the shadow
are ignored.

Sleep and wake
~~~~~~~~~~~~~~

``awake`` is set by ``egr_valid`` or ``ctl_valid`` at the slice's pins and by
a pending calendar apply, and held set by the core reset. It falls at the first
edge at which the datapath is empty: no word in the input stages, the write
buffer or the realignment buffer, no control frame held, no slot requested in
that cycle or in the read pipeline that sends data or changes its port's state,
no calendar apply pending, and no port with a frame open or an FCS or terminate
unsent. Examples of such slots are an idle slot after a frame that left its
port's next start in lane 1 or 2, and a closing slot. A closing slot counts
until the read pipeline has decided it, 3 cycles after its request, and a slot
that only discards words until it has released them from the write buffer, 4
cycles after its request; any other such slot counts until its word is on
``pcs_data``, 11 cycles after its request. A port that waits for the
rest of an underrun frame does not keep the slice awake. The slots of a
sleeping slice change no port's state. A slot requested while the
slice is awake changes its port's state in full, even when ``awake`` falls
before its word leaves. While ``awake`` is low the root gate stops
``clk_gated``, ``egr_ready`` is low and the last output word (an idle word)
stays on ``pcs_data``. The calendar, the registers, the control frame store and
the ``pcs_valid`` line keep running.

A word presented to a sleeping slice is accepted one cycle later: ``awake`` is
set at the first edge, and the first edge of ``clk_gated`` is the next one.

Latency
~~~~~~~

Latency is counted from the cycle in which an egress word is first presented
to the cycle of the PCS word that carries its first byte. Without contention it
is at most 16 cycles, from the sleeping state too: 1 to wake, 2 in the input
path, 1 for the start rule (the second word of a frame comes a cycle after the
first), 1 waiting for the next slot request and 11 in the read pipeline. The
one cycle of waiting assumes that ``pcs_ready`` is not low for two cycles in a
row. For this count the egress presents a frame's words in consecutive cycles.
In breakout modes a port's words go only in its own slots, so
there the count starts at the port's first slot request that comes when the
word is readable.

Register ring
-------------

The configuration decoder at the top sends each register request down the ring
(top, ``u_slice0``, ..., ``u_slice7``) and the response comes back up. Every hop
is registered. A request is one cycle of ``ring_req_*_valid`` with its write
flag, address and write data. A slice forwards every request south one cycle
later. The slice whose ``slice_id`` equals ``addr[14:12]`` (with ``addr[15]`` = 0)
answers with one cycle of ``ring_rsp_out_valid``, with ``_error`` set for an
offset that it does not decode, in the cycle after it passes the request south
(two cycles after the request is on ``ring_req_in``). A slice takes requests
from the first cycle in which its ``rst_n`` is high. Other slices pass
responses from the south north one cycle later. Only one request is in flight
on the ring, so a slice never answers while it passes a response.

Configuration stream
--------------------

The top's ``cfg_in_*`` and ``cfg_out_*`` links are valid/ready streams of 32-bit
words. ``_last`` marks the last word of a packet.

.. list-table::
   :header-rows: 1

   * - packet
     - words
   * - read request
     - header (op 1), with ``last``
   * - write request
     - header (op 2), data with ``last``
   * - read response
     - header (status 0), data with ``last``
   * - write response, or any error
     - header with ``last``

A header is ``[31:28]`` op or status, ``[27:24]`` zero (ignored in a request),
``[23:16]`` a tag that the response repeats, and ``[15:0]`` the register
address. Status 0 is done, 1 is an
address that nobody decodes (``addr[15:12]`` above 8, or an offset that the
target does not decode), and 2 is a bad packet (an unknown op or a wrong
length), for which no access is made. A response header repeats the request's
tag and address.

One request is handled at a time. ``cfg_in_ready`` is low from the cycle after
a request's last word until its response's last word has been taken, and
while the core reset is active. Words of a bad packet are taken up to its
``last``. A write to a top register is in force from the third cycle after the
cycle in which its last word is taken.

Registers
---------

``addr[15:12]`` selects the target: 0 to 7 a slice, 8 the top. ``addr[11:0]``
is the register offset. Registers are 32 bits wide. Counters count up, wrap,
are cleared only by the core reset, and ignore writes, so that a write never
meets a counter update. All slice registers but the counters are on ``clk`` and
can be read and written while the slice sleeps; the counters are on
``clk_gated`` and keep their values while it sleeps.

Slice registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``SLICE_INFO``
     - RO
     - slice_id
     - ``[2:0]`` slice number
   * - 0x001
     - ``CAL_LAST``
     - RW
     - 0
     - ``[4:0]`` last index of the shadow calendar
   * - 0x002
     - ``CAL_APPLY``
     - RW
     - 0
     - write 1 to ``[0]``: apply the shadow; read ``[0]``: an apply is pending
   * - 0x003
     - ``SLICE_STATUS``
     - RO
     - 
     - ``[0]`` awake, ``[31:16]`` ports in the active calendar
   * - 0x020 + n
     - ``CAL_ENTRY`` n (0 to 31)
     - RW
     - 0
     - ``[3:0]`` port of shadow entry n
   * - 0x040 + n
     - ``CAL_ACTIVE`` n (0 to 31)
     - RO
     - 0
     - ``[3:0]`` port of active entry n; 0x060 reads the active last index
   * - 0x100
     - ``TX_FRAMES``
     - counter
     - 0
     - data frames sent, with or without error
   * - 0x101
     - ``TX_ERRORS``
     - counter
     - 0
     - frames ended with an error lane
   * - 0x102
     - ``FORMAT_ERRORS``
     - counter
     - 0
     - egress words with a format error
   * - 0x103
     - ``UNDERRUNS``
     - counter
     - 0
     - frames ended by underrun
   * - 0x104
     - ``WORDS_DROPPED``
     - counter
     - 0
     - egress words dropped (words flushed at a closing slot are not counted)
   * - 0x105
     - ``CTL_FRAMES``
     - counter
     - 0
     - control frames sent
   * - 0x106
     - ``CTL_DROPPED``
     - counter
     - 0
     - control frames dropped

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``TOP_INFO``
     - RO
     - 0x4D540008
     - block code and slice count
   * - 0x001
     - ``PFC_MODE``
     - RW
     - 1
     - ``[0]`` 1 sends PFC frames, 0 sends PAUSE frames
   * - 0x002
     - ``PFC_QUANTA``
     - RW
     - 0xFFFF
     - ``[15:0]`` pause time sent for a paused class
   * - 0x003
     - ``PFC_REFRESH``
     - RW
     - 0x40
     - ``[7:0]`` refresh interval in units of 256 cycles (0 stops refresh)
   * - 0x004
     - ``MAC_SA_HI``
     - RW
     - 0
     - source address byte 0 in ``[15:8]``, byte 1 in ``[7:0]``
   * - 0x005
     - ``MAC_SA_LO``
     - RW
     - 0
     - source address byte 2 in ``[31:24]`` to byte 5 in ``[7:0]``
   * - 0x006
     - ``PFC_SENT``
     - counter
     - 0
     - control frames handed to the slices
   * - 0x010
     - ``TS_INCR``
     - RW
     - 48545
     - ``[31:0]`` time added each cycle, in units of 2^-16 ns (740.74 ps)
   * - 0x011
     - ``TS_COMP``
     - RW
     - 291271
     - ``[31:0]`` added to a fresh snapshot for its transfer time (the default is 6 cycles' worth)
   * - 0x012
     - ``TS_LANE``
     - RW
     - 5243
     - ``[31:0]`` added to a stamp for each lane of the start (80 ps)
   * - 0x013
     - ``TS_STATUS``
     - RO
     - 0
     - ``[4:0]`` records in the FIFO, ``[8]`` time valid, ``[31:16]`` records lost, wrapping
   * - 0x014
     - ``TS_HEAD0``
     - RO
     - 
     - ``[31]`` a record is present, ``[30]`` its time was valid, ``[6:4]`` slice, ``[3:0]`` port
   * - 0x015
     - ``TS_HEAD1``
     - RO
     - 
     - time ``[63:32]`` of the head record
   * - 0x016
     - ``TS_HEAD2``
     - RO
     - 
     - time ``[31:0]``; reading it removes the head record

Pause and PFC frames
--------------------

The egress pipeline sends pause requests on ``egr_pfc_*``. A request names a
port (``egr_pfc_port[6:4]`` the slice, ``[3:0]`` the local port), the classes
it concerns (``egr_pfc_class``) and for each of them paused (1) or resumed (0)
(``egr_pfc_xoff``). The generator keeps, for each of the 128 ports, the paused
classes and the classes requested since the port's last frame. A request
updates both in the cycle after its transfer and marks the port pending.
``egr_pfc_ready`` is high except in reset.

A port that has a paused class is also marked pending by its refresh count.
The count is loaded with ``PFC_REFRESH`` when the port's frame starts and falls
by one on a tick every 256 cycles that is shared by all ports, so the refresh
comes between (``PFC_REFRESH`` - 1) times 256 and ``PFC_REFRESH`` times 256
cycles after the frame. The generator picks pending
ports in round-robin order among those whose slice shows ``ctl_ready``, builds
the frame from the port's state in the cycle of its first beat, and clears the
port's requested classes then. The frame's classes, ``PFC_MODE``,
``PFC_QUANTA`` and source address are all those of that cycle. A request
transferred in the cycle of a frame's first beat, or in the cycle before it,
is not in that frame, and it or any later request marks the port pending
again.

.. list-table::
   :header-rows: 1

   * - bytes
     - PAUSE (``PFC_MODE`` = 0)
     - PFC (``PFC_MODE`` = 1)
   * - 0 to 5
     - ``01 80 C2 00 00 01``
     - the same
   * - 6 to 11
     - source address, byte 11 plus the port number (slice times 16 plus local port), modulo 256
     - the same
   * - 12 to 13
     - ``88 08``
     - the same
   * - 14 to 15
     - ``00 01``
     - ``01 01``
   * - 16 to 17
     - ``PFC_QUANTA`` if any class is paused, else 0 (most significant byte first)
     - ``00``, then the class-enable vector: requested or paused classes (bit c for class c)
   * - 18 to 33
     - zero
     - for each class c, in order: ``PFC_QUANTA`` if c is enabled and paused, else 0
   * - 34 to 59
     - zero
     - zero

Timestamps
----------

The timestamp unit captures ``tod_time`` (64 bits, in units of 2^-16 ns) on
``tod_clk`` and moves a snapshot to ``clk`` by a request and acknowledge
handshake that repeats as fast as it can. When a fresh snapshot arrives the
time on ``clk`` becomes the snapshot plus ``TS_COMP``; in every other cycle it
grows by ``TS_INCR``. A start event from a slice is stamped with the time of
the cycle in which its word was on ``pcs_data``, plus ``TS_LANE`` times its
lane. The record takes ``TS_LANE`` as it is five cycles later (cycle c + 5 for
a word in cycle c). For example, a ``TS_LANE`` write whose last word is taken
in cycle t applies to the words from cycle t - 2 on. Records go into a
16-entry FIFO in the order of their events. Events of one cycle go in by slice
number, and each slice's event 0 before its event 1. An event that finds the
FIFO full is lost and counted. Each record carries the time-valid flag, which
is low from either reset until the first fresh snapshot after it.

A snapshot is fresh when its request rose after the core reset ended. The
``clk`` side completes the handshake of a request that was already high when
the core reset ended, and discards its snapshot.

Top ports
---------

The egress and PCS ports of the slices stand at the top side by side: slice i
has ``egr_valid[i]``, ``egr_data[1024i+1023:1024i]``, ``egr_sop[16i+15:16i]``,
``egr_bytes[48i+47:48i]``, ``egr_port[4i+3:4i]``, ``egr_space[16i+15:16i]``,
``pcs_port[4i+3:4i]``, ``pcs_ctrl[128i+127:128i]`` and so on.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and core reset (active low, asynchronous, synchronized inside)
   * - ``tod_clk``, ``tod_rst_n``
     - in
     - 1, 1
     - Time-of-day clock (312.5 MHz) and its reset (active low, asynchronous)
   * - ``tod_time``
     - in
     - 64
     - Time of day on ``tod_clk``
   * - ``egr_*``
     - 
     - 8 times the slice's
     - Egress links of the eight slices
   * - ``egr_pfc_valid``, ``egr_pfc_ready``
     - in, out
     - 1, 1
     - Pause request handshake
   * - ``egr_pfc_port``, ``egr_pfc_class``, ``egr_pfc_xoff``
     - in
     - 7, 8, 8
     - Pause request
   * - ``pcs_*``
     - 
     - 8 times the slice's
     - PCS links of the eight slices
   * - ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data``, ``cfg_in_last``
     - in, out, in, in
     - 1, 1, 32, 1
     - Configuration requests
   * - ``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_data``, ``cfg_out_last``
     - out, in, out, out
     - 1, 1, 32, 1
     - Configuration responses
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 136, 136
     - Bits 16i to 16i+15 are slice i's chains, 128 to 135 the top's own

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 32 cycles of ``clk``
     - every register on ``clk`` and ``clk_gated``: slices, decoder, ring, generator, the ``clk`` side of the timestamp unit
   * - ``tod_rst_n``
     - 8 cycles of ``tod_clk``
     - the ``tod_clk`` side of the timestamp unit, and the time-valid flag

The core reset is synchronized by two registers at the top, registered once
more, and sent to each slice through the two register stages of its links, so
a slice enters and leaves reset six cycles after ``rst_n`` changes. While it is active the root gates are forced on, so
that the gated datapath resets too. It does not clear the context macro; a
per-port valid flag makes the read side use an idle context until the port's
first write-back. 32 cycles cover the synchronizer and distribution (6), the
read pipeline and output register (12), the ring (9) and the handshake's
synchronizers (2), with margin.

While the core reset is active, and until it has reached the logic behind
them, the top's ready outputs and ``pcs_valid`` are low and slot requests are
not answered. The table counts cycles from the first cycle F in which the top's
``rst_n`` is low and the first cycle R in which it is high again. The pin is
asynchronous, so each figure can be one cycle off either way.

.. list-table::
   :header-rows: 1

   * - top port
     - low from
     - high again from
   * - ``egr_pfc_ready``
     - F + 4
     - R + 4
   * - ``cfg_in_ready``
     - F + 5
     - R + 6
   * - ``egr_ready``, ``egr_space``
     - F + 7
     - R + 7 (``egr_space`` for port 0 only, ``egr_ready`` while the slice is awake)
   * - ``pcs_valid``
     - F + 7
     - R + 17, for a request in R + 6

Slot requests made from F - 4 to R + 5 are not answered, and a request in
R + 6 or later is answered as usual. A slice's egress and PCS ports are wired
straight to the top's pins. At a slice whose own ``rst_n`` is low from cycle F
and high again from R, ``egr_ready``, ``egr_space``, ``ctl_ready`` and
``pcs_valid`` are low from F + 2, the first three rise again from R + 2, and
slot requests from F - 9 to R are not answered. After reset a slice is awake
until the empty condition holds.

A core reset alone leaves the ToD side running; records stamped before the
first fresh snapshot carry time-valid 0. A ToD reset alone leaves all traffic
and registers alone and clears only the time-valid flag, through a
synchronizer on ``clk``, until a fresh snapshot follows it. Only the core reset
forces the root gates on.
