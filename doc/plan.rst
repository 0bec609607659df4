MAC transmit block: plan
========================

The MAC transmit block takes frames from the switch's egress pipeline and sends
them to the PCS as 800GMII-style words. The chip has 64 ports of 800G and places
eight of these blocks. Each block holds eight identical slices, one per 800G
port, and a top level that serves them. It is built in ASAP7 and runs at
1.35 GHz at the slow corner (SS, 0.63 V, 100 C). As placed, the block holds
about 315,000 cells and 72 SRAM macros.

What is seen at the ports and registers is specified in *Interface of the MAC
transmit block*. This plan covers how the block is built, laid out and clocked.
The sizes, delays and powers derived below are estimates made from the plan.
The first synthesis and placement replace them, and the run records give the
measured figures.

Data flow
---------

A slice takes one 128-byte word a cycle from the egress pipeline on a
valid/ready link. The word carries 1,024 data bits, start, end and byte-count
tags for each 8-byte lane, and a port number. Towards the PCS the slice sends
one 800GMII word per slot request, with 1,024 data and 128 control bits. Up to
16 breakout ports share a slice on a calendar (1x800G, 2x400G and so on down to
16x50G).

Inside the slice a write side and a read side meet in the realignment buffer.
The write side checks each word's lane tags, writes a short summary of the word
and stores the data. It waits only when the buffer is full. The read side runs
on the PCS's slot requests. Each request becomes exactly one output word a fixed
number of cycles later, and the read pipeline never stalls. For each slot it
reads the port's context, decides how many input lanes the output word takes and
where each frame's preamble lands, rotates and places the lanes, computes the
CRC, and writes the context back.

For example, a 1,500-byte frame at 1x800G arrives in twelve or thirteen egress
words and leaves in as many output words, one per slot. Its preamble sits at an 8-byte lane
start, its FCS follows the last data byte at once, and the next frame's
preamble starts after a gap that averages 12 bytes.

The slice accepts and emits one word per cycle with up to two frame starts and
two ends in a word. That is enough for back-to-back 64-byte frames at line rate
on any port mix.

Levels, clocks, resets and modes
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - level
     - placed as
     - contents
   * - ``mactx_slice``
     - hardened partition, eight times (``u_slice0`` to ``u_slice7``)
     - one 800G port or up to 16 breakout ports
   * - ``mactx_top``
     - top
     - the top's own logic and the eight slice macros

The eight slice instances are written out one by one in the RTL to keep their
names plain in reports.

.. list-table::
   :header-rows: 1
   :widths: 14 28 22 36

   * - clock
     - port
     - period
     - clocks
   * - ``clk``
     - ``clk`` at the top and in each slice
     - 740.7 ps (1.35 GHz)
     - all core logic, and in a slice the always-on part
   * - ``clk_gated``
     - ``clk_gated`` of a slice
     - 740.7 ps
     - the slice datapath, behind that slice's root gate at the top
   * - ``tod_clk``
     - ``tod_clk`` at the top
     - 3.2 ns (312.5 MHz)
     - time-of-day capture, asynchronous to ``clk``

``clk_gated`` is the output of an ICG cell whose input is ``clk``, and the two
are one domain for timing and for crossings. Apart from the reset
synchronizers, the only crossings are between
``tod_clk`` and ``clk`` in the timestamp unit: a request and acknowledge
handshake over two-register synchronizers, a snapshot that is held while it
crosses, and the ToD reset's own synchronizer on ``clk``. Clock uncertainty is
25 ps for setup and 8 ps for hold in both modes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - mode
     - ``scan_en``
     - clocks and chains
   * - ``func``
     - 0
     - the periods above
   * - ``shift``
     - 1
     - every clock at 10 ns (100 MHz). 16 chains in each slice and 8 in the top's own logic.

No chain mixes ``clk``, ``clk_gated`` and ``tod_clk`` registers. No lockup
latches are needed, and the top's ``tod_clk`` registers get one of its eight
chains to themselves. No chain ends on the first stage of a synchronizer.

**Resets.** Every register has a synchronous reset or none, because ASAP7 has
no scan flop with an asynchronous reset. The core reset ``rst_n`` is synchronized by two
registers at the top, registered once more and sent to each slice. The slice
registers it once on ``clk`` and hands that copy to every unit. While the core
reset is asserted the top forces all eight root gates on, because a gated
datapath would otherwise miss its reset. The ToD reset ``tod_rst_n`` is
synchronized on ``tod_clk``, and a second synchronizer on ``clk`` carries it to
the timestamp unit's time-valid flag and nowhere else. It never touches the root
gates. Minimum lengths, what each reset clears and what the ports show during
reset are given in *Interface of the MAC transmit block*, section "Resets".

The context macro is not cleared by reset. A 16-bit context-valid vector in
flops, cleared by the core reset, makes the read side use an idle context for a
port until that port's first write-back. The first slot after a reset, and after
power-up, therefore never reads a stale or unknown entry.

The slice
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - function
   * - lane classification
     - Checks each egress word's lane tags against the port's state and writes
       a summary beside the data (up to two start lanes and two end lanes with
       byte counts, timestamp requests, format errors).
   * - start-alignment arbitration
     - Takes the port from the calendar for each slot, reads the port's
       context, and decides how many input lanes the output word consumes,
       where each frame's preamble lands and the new deficit idle count.
   * - placement crossbar
     - Rotates the 32-lane window of words k and k+1 to the read offset, then
       places preamble, data, FCS, terminate and idle lanes at 8-byte output
       lane starts.
   * - CRC
     - One CRC-32 slice per segment of the placed output word (``CRC_SLICES``
       segments), folded per frame with end masking and combined with the
       port's running CRC. An FCS that spills past the word is carried in the
       port's context.
   * - context path
     - The context macro, the bypass for slots of the same port still in
       flight, and the write-back.

The CRC runs after the placement, not on the input lanes. In a placed word the
data of two frames is always at least three lanes apart (gap and preamble), so
no CRC segment ever holds the tail of one frame and the head of the next.

The egress pipeline must pack each port's stream as *Interface of the MAC
transmit block*, section "Egress words" says. Line rate is promised for packed
input only, because a word that carries one short frame alone wastes half of the
two-word read window.

Memories
~~~~~~~~

The realignment buffer holds eight words for each of the 16 ports, 128 words in
all. They sit in two banks, one for even and one for odd word indices, and each
bank has four ``fakeram7_64x256`` macros, one for each group of four lanes.
Macro (bank b, group g) holds lanes 4g to 4g+3 of word w of a port when
w[0] XOR port[0] = b, at address {port, w[2:1]}.

The port bit in the bank select spreads ports that run in step over both banks.
For example, word 2 of port 4 goes to bank 0 at address 17, while word 2 of
port 5 goes to bank 1 at address 21. A round of identical traffic on all 16
ports thus loads both banks evenly.

A slot reads word k from its lane offset and word k+1 up to the lanes that the
output word needs. That is four macros when the offset is a multiple of four,
and five otherwise, where the straddled lane group is read in both banks. The
lane summaries stay in flops (128 entries of about 36 bits), because the
arbitration needs those of words k and k+1 a cycle ahead of the data.

The context macro is one ``fakeregfile_64x64`` (one read and one write port),
with one entry for each port at address {port, 2'b00}. An entry holds the running
CRC, the deficit idle count, the read offset (word and lane) and the frame
state.

Each macro sits behind a wrapper (``mactx_sram_64x256`` and ``mactx_ctx_ram``).
The kit's model of the 64x64 register file has the wrong ports and the 64x256
RAM has only an empty stub, so we write both simulation models ourselves. The
kit has only typical timing views of these macros, and every figure in this
plan that rests on them is an estimate.

Hazards
~~~~~~~

The first five hazards were in the plan from the start. The last four were
found when the plan was worked through case by case (*MAC transmit block:
design review*, R15 to R18).

1. **Alignment loop.** When one port owns consecutive slots (1x800G), the
   decision for the next read offset and deficit count must be made in one
   cycle. The deficit count is kept at classification, which writes each
   frame's gap into the word's summary, so it is not in the loop. The loop
   holds only the lane offset, the word select, the frame state and what is
   owed at the word's start. Stage 2 turns the summaries of words k to k+3
   into constants for each possible first end, and stage 3 holds three copies
   of the decision, one for each advance of the port's previous slot, so the
   second slot of a pair only picks its copy and compares. The crossbar
   selects are registered after the decision and replicated for each lane
   group, so the fanout to 1,024 bits comes one stage later and outside the
   loop.

2. **Context read-update-write.** The context macro is read in the slot's first
   stage and its data arrives a cycle later. Any slot of the same port that is
   still in flight overrides it through a bypass that takes the youngest copy.
   The running CRC closes its own one-cycle loop in the CRC stage. A mid-frame
   output word always carries 16 data lanes, which makes its fold a fixed
   multiplication by x^1024 and a select, and the variable end masking stays
   outside the loop.

3. **Buffer bank conflicts.** A slot reads four or five of the eight macros,
   and writing a word needs all four of one bank. Reads always win. Writes go
   one macro at a time from a four-word write buffer, and each quarter of a
   word is written when its macro is free. A word can be read as soon as it is
   in the write buffer, because a slot takes such a word from the buffer
   registers instead of the macros. At line rate with jumbo frames at an
   unaligned offset, the straddled group's macro is read on every slot and
   written for half the words, which keeps it busy up to 87% of cycles. The PCS
   cadence bound (*Interface of the MAC transmit block*, section "PCS words")
   allows at most two slot requests in a row, which leaves that macro at least
   one free cycle in three. When the write buffer is full, ``egr_ready`` falls.
   If a line-rate run still misses, the next step is a per-port register for
   the straddled lane group, so that a slot reads each macro at most every
   other slot.

4. **Underrun.** A frame starts only when its end lane is readable or when the
   31 lanes from its first lane on are readable, which covers its first two
   output words. If a later lane is
   still missing at its slot, the frame is ended with an error lane and
   counted. The rule and the outcome are in *Interface of the MAC transmit
   block*, sections "Gaps between frames" and "Underrun".

5. **Ports outside the calendar.** The always-on part keeps a 16-bit
   in-calendar mask. ``egr_space`` stays low for a port outside it, a control
   frame for such a port is dropped and counted, and a port that leaves the
   calendar is flushed. Without this, one stale control frame would hold the
   slice's only control frame store and keep the slice awake for ever.

6. **Sleep with an FCS still owed.** Take 16 single-entry ports and one
   120-byte frame on port 3 that starts in lane 0. Its start lane and 15 data lanes fill one output
   word, and the FCS and terminate wait in port 3's context for the port's next
   slot, about 27.6 cycles later. Meanwhile no word is buffered and no data slot
   is in flight, and the slice would go to sleep and lose the FCS. Each port
   therefore has a pending bit, set while it has a frame open or an FCS or
   terminate unsent, and any pending bit keeps ``awake`` set.

7. **Control frame at a sleeping slice.** If ``ctl_ready`` were a register on
   the gated clock, it would stay high while the slice sleeps, and the first
   beat of a PAUSE frame would arrive at the edge that only wakes the slice and
   be lost. The control frame store and ``ctl_ready`` are on ``clk`` instead,
   and ``ctl_ready`` means room for a whole frame. The top then sends all eight
   beats without a break.

8. **Mid-word starts at line rate.** A rule that waited for two whole words
   underran good frames that start in the middle of a word when the egress
   feeds them at line rate. A frame that starts at lane 12 of word k needs
   lanes of words k, k+1 and k+2 for its first two output words, and word k+2
   was not yet there when the second slot came. The start rule of hazard 4
   counts lanes instead of words for this reason.

9. **Removal from the calendar.** A port removed from the calendar in one step
   had no slot left in which to send its error lane. Removal now takes two
   steps with a closing slot for each removed port, as *Interface of the MAC
   transmit block*, section "Calendar and slots" says.

Sizing parameter
~~~~~~~~~~~~~~~~

``CRC_SLICES`` sets the number of CRC slices per word. The plan is 16, one for
each 8-byte lane, and the accepted range is 8 to 16. At 8, each slice covers
16 bytes of the placed word and masks a start lane inside its segment.
Throughput is unchanged and a slice loses about a third of its cells. Trial
synthesis sets the parameter's default to the value that comes nearest to the
36,000-cell estimate of a slice.

Start-offset sums
~~~~~~~~~~~~~~~~~

Each frame's first output lane is a running sum of what the lanes before it
place in the output word: a data lane adds one, and a frame's end adds its
overhead of two or three lanes (FCS and terminate, gap, preamble). The first
version summed all 16 lanes of the window with a Sklansky prefix network of
5-bit adders, the minimum depth of four adder levels at 32 adders (Kogge-Stone
has the same depth with 49 adders and far more wiring, Brent-Kung seven levels
with 26). The topologies and their trade-offs of depth, fanout and wiring are
compared in "Design of a Novel BCD Adder using Parallel Prefix Technique",
section II. Trial synthesis put that network, with the deficit rule behind it,
about 60 cells deep in the alignment loop, against some 17 that fit a cycle.

The design now sums frame ends instead of lanes. The window of words k and k+1
holds at most four ends, and their overheads are known before the loop because
classification computes each frame's gap from the deficit count (*Interface of
the MAC transmit block*, section "Gaps between frames"). Stage 2 forms, for
each possible first end, the output lane of every later end: a chain of at most
three 6-bit additions of constants, outside the loop, where a prefix network
would buy nothing at four terms. The loop itself only subtracts the read offset
from these constants and compares.

Always-on part and sleep
~~~~~~~~~~~~~~~~~~~~~~~~

Most ports sit idle in the field, and a slice with no frames queued sends only
idle words. Its cell power must then fall far enough that the clock is gated at
the slice's root. A slice therefore keeps only a small always-on part on
``clk``:

* the ring node and the slice registers
* the calendar (32 entries, each naming a port, and a last index) with its
  shadow and the in-calendar mask
* the ``pcs_ready`` delay line that makes ``pcs_valid`` and ``pcs_port``
* the control frame store and ``ctl_ready``
* the ``awake`` flag

Everything else runs on ``clk_gated``. The ``awake`` flag is set by ``egr_valid``
or ``ctl_valid`` at the slice's pins and is cleared only when the datapath
reports that it is empty, which includes the pending bits of hazard 6. The
full condition is in *Interface of the MAC transmit block*, section "Sleep and
wake". ``clk_req`` is the ``awake`` register itself, and the top's root gate
takes it as its enable, so the gated clock never loses an edge while anything
is in flight. ``egr_ready`` is the datapath's ready ANDed with ``awake``.

When ``awake`` falls, the last output word is an idle word and the output
register holds it. The PCS keeps receiving idles while the clock is stopped.
A word presented to a sleeping slice is taken one cycle later, since ``awake``
sets at the first edge and the first ``clk_gated`` edge comes at the next.

The top
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - function
   * - configuration decoder
     - Decodes in-band configuration packets on ``cfg_in_*`` into register
       reads and writes and returns the responses on ``cfg_out_*``, one
       transaction at a time.
   * - register ring
     - Sends requests down the slices (top, ``u_slice0`` to ``u_slice7``) and
       brings responses back up, one registered hop per slice. Each slice claims
       the addresses of its ``slice_id``, which is tied at the top.
   * - pause/PFC generator
     - Keeps the paused classes and a refresh timer for each of the 128 ports,
       builds PAUSE and PFC frames from ``egr_pfc_*`` requests and the
       registers, and sends each to its slice over ``ctl_*`` in eight 8-byte
       beats. The slice inserts it at the port's next frame boundary and
       appends the FCS.
   * - TX timestamp unit
     - Captures ``tod_time`` on ``tod_clk``, moves snapshots to ``clk`` by
       handshake, interpolates between them, and stamps the start events of the
       slices (two per slice per cycle) into a FIFO read through the registers.
   * - root clock gates
     - Eight ICG cells behind the wrapper ``mactx_clock_gate``, one beside the
       clock pins of each slice. The enable is that slice's ``clk_req``, the
       core reset or ``scan_en``, and nothing else.

Floorplan
---------

Slice
~~~~~

The slice was first sized from its cells and macros at 57% utilization,
counting both over the core area. That first estimate is kept below. The
routed slice runs at 50%: at 57% the router's estimate after placement put 15%
of the die over what detailed routing fills, and the route did not close, while
at 50% it put 5% there (see the runs' record of the slice's routing).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - figure
     - basis
   * - cells, with scan
     - about 7,000 um2
     - 36,000 cells (estimate)
   * - ``fakeram7_64x256``, 8 of 33.25 x 46.8 um
     - 12,449 um2
     - kit LEF
   * - ``fakeregfile_64x64``, 1 of 8.36 x 28 um
     - 234 um2
     - kit LEF
   * - core at 57%
     - 34,530 um2
     - 19,683 / 0.57
   * - outline
     - 265 x 130 um
     - height set by macros and pins

The height comes first. Two rows of RAMs take 93.6 um and leave a band of about
36 um between them for the crossbar. The edges must also hold about 1,150 pins
each (see Pins below). The width then follows from the area, 34,530 / 130, or
about 265 um.

The data flows west to east::

                north pins: clocks, reset, clk_req, ring in, ctl, ts, scan
          +----------+---------------------------------------+-------------+
          |          | B0G0 >|< B0G1   B0G2 >|< B0G3         |             |
   egress |  input   |---------------------------------------|  rotator,   |  PCS
   pins   |  register|  arbitration, context macro,          |  crossbar,  |  pins
   (west) |  classif.|  rotator and crossbar                 |  CRC,       |  (east)
          |  summary |---------------------------------------|  output     |
          |  write   | B1G0 >|< B1G1   B1G2 >|< B1G3         |  register   |
          |  buffer  |                                       |             |
          +----------+---------------------------------------+-------------+
                south pins: ring out to the next slice, ring responses in

Here BbGg is the macro of bank b and lane group g, and ``>|<`` marks a shared
pin channel. The even bank stands along the north edge and the odd bank along
the south edge, in lane group order from west to east. The kit's RAMs have all
their pins on one edge, so neighbours are mirrored in pairs and each pair's
pins face one channel of about 10 um. That channel also holds the hold buffers
that the macro inputs need. The four RAMs of a row with their two channels
take about 155 um, which leaves a west band of about 45 um for the input side
and an east band of about 65 um for the output side. The context macro stands
in the middle band, next to the arbitration.

Top
~~~

The slices are stacked north to south with ``u_slice0`` at the north. Every
slice then has its egress pins on the die's west edge and its PCS pins on the
east edge, and the data crosses the die in a straight line. The top's own logic
sits in a strip at the north end, next to the configuration, time-of-day and
scan pins.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - figure
     - basis
   * - slices, 8 x 130 um
     - 1,040 um
     - slice outline
   * - channels, 7 between slices
     - 84 um
     - at most 12 um each
   * - strip for the top's own logic
     - about 45 um
     - 27,000 cells (estimate), about 5,300 um2 at about 45%
   * - margins, north and south
     - about 10 um
     -
   * - die height
     - about 1,180 um
     -
   * - die width
     - about 275 um
     - 265 um slice and about 5 um each side for the top's port buffers

The die is about 275 x 1,180 um, a tall rectangle of about 1:4.3. The channels
carry the ring hops, the ``ctl_*`` and ``ts_*`` links, the clock branches, the
root gates and the scan wires. Links from the strip to the lower slices run over
the slices on M7, which the top owns there.

::

              north pins: rst_n, cfg_*, tod_*, scan_*
            +------------------------------+
            |  top logic strip             |
            +------------------------------+
   egress   |  u_slice0                    |   PCS
   pins     +-- channel -------------------+   pins
   (west)   |  u_slice1                    |   (east)
            |  ...                         |
            |  u_slice3                    |
   clk  --> +== channel, clock entry ======+
            |  u_slice4                    |
            |  ...                         |
            |  u_slice7                    |
            +------------------------------+

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - side
     - slice
     - top
   * - west
     - ``egr_*``
     - ``egr_*`` of all slices, ``egr_pfc_*``, and ``clk`` at mid-height
   * - east
     - ``pcs_*``
     - ``pcs_*`` of all slices
   * - north
     - ``clk``, ``clk_gated``, ``rst_n``, ``clk_req``, ``slice_id``,
       ``ring_req_in_*``, ``ring_rsp_out_*``, ``ctl_*``, ``ts_*``, ``scan_*``
     - ``rst_n``, ``cfg_*``, ``tod_clk``, ``tod_rst_n``, ``tod_time``,
       ``scan_*``
   * - south
     - ``ring_req_out_*``, ``ring_rsp_in_*``
     -

A slice has about 1,150 pins on each of its west and east edges (1,142 egress
and 1,158 PCS). They alternate between M4 and M6, the two horizontal layers
that a slice routes. Each layer takes about 575 pins on 130 um, one every
226 nm. That is one pin in about five M4 tracks (48 nm pitch) and one in about
three and a half M6 tracks (64 nm pitch). A slice's north and south pins are on M5. The top's west and east pins
alternate between M4 and M6 in the same way, and its north pins use M5 and M7.

Power grid and IR drop
----------------------

In a slice, the M1 and M2 rails are strapped on M5 every 2.7 um and on M6 every
5.4 um, and the slice's power pins are its M6 straps. The rows stop one row
further from a memory's top and bottom edges than the macro halo, so that the
first rail beside a memory row still meets the M5 straps. With the rows right
at the halo, that rail lay on the straps' ends, got no vias and dropped 1.5%.
The top adds an M8 and M9 mesh fed from the bump array
and joins it to the slices' M6 straps through M7. The M7 track rule (see
Manufacturability rules) leaves room for minimum-width wires only, because the
width table steps from 0.032 um straight to 0.16 um. M7 power therefore runs as
bundles of minimum-width wires between the reserved tracks.

The memories draw 4 mW (``fakeram7_64x256``) and 2 mW (``fakeregfile_64x64``)
through their M4 rails, which is about 8 W/mm2 under the context memory. The
core's M5 straps at 5.4 um crossed that memory only once or twice, and the drop
there was 1.8%. Each memory therefore has M5 straps of its own over it, every
2.16 um over a buffer memory and every 0.54 um over the context memory, joined
to its M4 rails below and to the slice's M6 straps above.

Each rail's bumps stand on a grid of 40 um or less, and the two rails' grids are
offset by half a pitch. On the 275 x 1,180 um die that is about 7 by 30, or
about 210 bumps a rail.

The static drop limit of 2.5% a rail is shared out between the levels, because
the drop inside a slice adds to the drop of the top's mesh that feeds it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - share
     - at 0.63 V
     - basis
   * - slice
     - 0.4%
     - 2.52 mV
     - fed over its own M6 straps from above every strap
   * - top
     - 2.1%
     - 13.23 mV
     - carries the whole block's current from the bumps
   * - total
     - 2.5%
     - 15.75 mV
     -

The analysis counts 4 mW for each ``fakeram7_64x256`` and 2 mW for each
``fakeregfile_64x64``. A slice's macros then draw 34 mW on 0.0345 mm2, about
1 W/mm2, and with the flops' clocks the slices draw about 2 W/mm2, or about
70 mW a slice. A block fed over its own straps drops about 0.2%, and the slice's
0.4% leaves it twice that. The top's mesh gets the rest. A point-fed mesh of
this kind dropped 1.3% to 2.7% at 1.6 W/mm2 with bumps 50 um apart (*MAC
transmit block: design review*, R10), the lower figure with each bump modelled
as a pad on the straps. The drop
grows about with the load density and with the square of the bump pitch. At
2 W/mm2 and 40 um that becomes about 1.0% to 2.2%. This is why the bump pitch
is 40 um or less. The ir runs at both levels replace these estimates.

Clock structure
---------------

At the top, ``clk`` enters on the west edge in the channel between ``u_slice3``
and ``u_slice4``, near mid-height. The trunk runs east along that channel on M6
to the column of the slices' clock pins, then north and south over the slices on
M7 (minimum width, off the reserved tracks). Branches on M6 in the channels
lead to each slice's ``clk`` pin and to the root gate that drives its
``clk_gated`` pin. Inside a slice the trunk runs on M5 and M6 down to the level
above the leaf buffers.

The slices' clock pins sit at the middle of their north edges, about 135 um in
from the west edge. The M7 run is longest to ``u_slice0``, about 560 um north of
the entry channel. The run south to ``u_slice7`` is about 430 um. The path from
the clock pin to ``u_slice0``'s root gate is thus about 700 um. About 1,050 um of
minimum-width M7 took 450 to 520 ps at the slow corner (*MAC transmit block:
design review*, R3), or 0.43 to 0.5 ps/um. The M7 run alone therefore takes
240 to 280 ps of the top's share, which leaves little for the M6 run, the
branch and the gate. If the top's clock tree misses its share, the
slices' clock pins move west along their north edges, which shortens the top's
path and lengthens the slice's own.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - insertion
     - budget
     - from, to
   * - top
     - 330 ps
     - ``clk`` pin of the top to a slice's ``clk`` and ``clk_gated`` pins
   * - slice
     - 280 ps
     - a slice's clock pins to its registers
   * - in hand
     - 40 ps
     -
   * - through the hierarchy
     - 650 ps
     - the sum

Skew is held to 120 ps across the hierarchy, between any two registers that
exchange data, in a slice or across its boundary. Inside a slice the two trees
are built separately, and the ``clk`` tree, with a twentieth of the registers,
comes out about 85 ps shorter than the ``clk_gated`` tree at the slow corner.
Buffers after the slice's ``clk`` pin delay that tree until the mean arrivals of
the two meet. ``clk_gated`` reaches its slice pin one root gate later than
``clk``, so the top's tree delays each slice's ``clk`` branch by as much, and
the registers of both trees are then clocked together.

The clock buffers are SLVT. In LVT the slice's tree took 310 to 330 ps at the
slow corner, over its 280 ps share. Each memory's clock pin gets a buffer of
its own, fed from the tree two levels above the nearest leaf. The nearest leaf
driver can be 55 um away from a memory's pin, deep in its channel, and a memory
hung straight on that leaf was clocked 150 ps after the registers.

Manufacturability rules
-----------------------

The switch was qualified with three rules. They are applied by script at build
time from the installed kit's views, and a project script checks all three on
the final database of each level and must report zero violations.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - rule
     - how the flow applies it
   * - Clock trunks (root down to the level above the leaf buffers) run on
       M5 and M6 in a slice and on M6 and M7 at the top.
     - The trunk nets are found on the built tree and given that layer range
       before routing.
   * - A cell with five or more signal pins gets one site of padding on each
       side.
     - The masters are found by counting signal pins in the kit's LEF (scan
       flops, AO22 and AOI22 among them). Their padding is set before every
       placement and legalization, and only filler cells may stand in it.
   * - One M7 track in four across the outline is kept free for chip routes.
     - At the top, every fourth track of the technology's M7 grid gets a
       routing obstruction over the whole outline and carries no shape of
       any kind. A slice has no M7.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - budget
   * - cells
     - 36,000 a slice and 27,000 at the top (estimates). Each level's limit is
       twice its estimate.
   * - SLVT share
     - at most 25% of the cells at each level. LVT and RVT are otherwise
       unrestricted.
   * - latency
     - at most 16 cycles from egress word to PCS word without contention, from
       the gated state too: wake 1 (``awake`` register), input path 2 (input
       register and write buffer), start rule 1, wait for the next slot request
       1, read pipeline 11 (``PCS_LATENCY``). How it is counted, also in
       breakout modes, is in *Interface of the MAC transmit block*, section
       "Latency".
   * - idle power
     - a slice's cell power with no frames queued at most 15% of its
       full-load power

Port budgets
~~~~~~~~~~~~

The top's port budgets are the delays outside the block in ``func`` mode. They
count from the mean clock arrival at the port registers, with a
``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - ports of the top
     - direction
     - delay outside
   * - ``egr_*``
     - in and out
     - 300 ps
   * - ``pcs_*``
     - in and out
     - 370 ps
   * - ``cfg_*``
     - in and out
     - 260 ps
   * - ``tod_time``
     - in, against ``tod_clk``
     - 1.3 ns

The PCS budget is larger than the egress budget because the SerDes edge is
farther away. A slice's budgets follow from the top's. Its egress and PCS pins
see the top's budget plus 40 ps for the top's port buffer and wire. Its
internal links are registered at both ends, so each side gets half the period.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports of a slice
     - delay outside
     - derivation
   * - ``egr_*``, in and out
     - 340 ps
     - 300 + 40
   * - ``pcs_*``, in and out
     - 410 ps
     - 370 + 40
   * - ``ring_*``, ``ts_*``, ``rst_n``, ``slice_id``, in and out, ``ctl_ready`` out
     - 370 ps
     - half of 740.7 ps
   * - ``ctl_*`` in
     - 300 ps
     - below
   * - ``clk_req``, out
     - 400 ps
     - below

The control beats come from the top's last link stage, which stands in the
channel just north of the slice, so the top's part of that path is a
clock-to-output and a short wire. ``ctl_valid`` enables the clock gates of the
beat registers inside the slice, and those gates are clocked about 100 ps ahead
of the registers. The slice therefore keeps 440 ps of the period and leaves
300 ps outside.

Every minimum delay of a slice is -20 ps, where the top's are 0. In the top's
timing a slice's registers are clocked through the top's trunk as well, about
300 ps at the slow corner, and its 5% OCV moves the hold of each port path by up
to 20 ps that the slice's own timing doesn't see. The slice pays for it with
hold buffers beside its pins, where it has rows. The top's margins beside the
slices have none, and with 4,333 hold buffers there the top's global route
overflowed (see the runs' record of the top's clock tree trials).

``clk_req`` goes from the slice's ``awake`` register to the root gate's enable
without another register, and the gate's enable latch is clocked about 280 ps
before the slice's registers. Of the 740.7 ps period, less 25 ps uncertainty,
about 30 ps gate setup and 60 ps of wire at the top, 345 ps are left after the
slice's clock arrival. The register and its output buffer take about 125 ps,
so the path has about 220 ps to spare. The slice's constraint puts 400 ps
outside the slice (740.7 less 345, rounded up), and the top's constraint times
the rest of the path to the gate.

Slot path
~~~~~~~~~

A register-to-register path has 740.7 ps, less 25 ps uncertainty and 5% OCV. The
macros have only a typical view (218 ps read, 50 ps setup). The kit's own flops
and buffers are 1.35 to 1.5 times slower at SS than at TT, so the constraints
derate the macros' arcs late by 1.4 at the slow corner, and early at the fast
corner by a factor taken from the kit's flops. That makes a read about 305 ps
and a write setup about 70 ps at SS, and leaves about 375 ps after a macro read
for logic before the next register. The context loop is the tightest such path.
If it fails, its read data is registered before the bypass. Sign-off's own 10%
macro derate is only a floor. All macro figures are estimates.

Verification
------------

The specification and a Python reference model come before the RTL. The
testbench of each level is written from *Interface of the MAC transmit block* by
someone other than the RTL's author, and its scoreboard is cross-checked
against the model's cases. Throughput runs print ``FIGURE line_rate_pct`` and
latency runs ``FIGURE latency_cycles``. The workload run is sustained line-rate
traffic with idle stretches, which gives the activity for both power figures.

The sign-off command covers function, logic, timing, layout and the decks at
each level. Our own scripts cover the rest: a shift simulation through every
chain, a four-state simulation in which no control output is unknown after
reset, flat timing across the hierarchy with skew and insertion, the idle power
ratio, the SLVT share, the manufacturability rules, and a floorplan check of
outline, utilization, channels, pin sides, macro orientation, routing layers and
chain counts. The findings of the design review and the tests that cover them
are in *MAC transmit block: design review*.
