KELLS-FRA interface
===================

This document specifies what is seen at the ports and registers of
``kells_fra`` and of its hardened slice ``kells_slice``. A testbench and a
reference model can be written from it alone. The reasons and budgets are
in *KELLS-FRA specification and plan*, and the internal contracts of the
units are in *KELLS-FRA microarchitecture*.

The block takes Ethernet frames that carry fragments of tunneled IPv4
datagrams on four ingress ports. It rebuilds each datagram, removes the
outer Ethernet and IPv4 headers and the tunnel header, and sends the inner
frame on one of four egress ports. Frames that are not fragmented pass
through the same path without reassembly.

Conventions
-----------

* Byte 0 of an AXI4-Stream beat is ``tdata[7:0]`` and is first on the
  wire. ``tkeep[i]`` qualifies byte ``i``.
* Packet fields are big-endian on the wire, as in IPv4.
* Ring data words are little-endian: the first data byte of a frame holds
  bits 7:0.
* Offsets are in 8-byte units and lengths in bytes.
* ``N`` is the slice count, the parameter ``SLICES``. The block is built
  with ``N`` = 6 (6 to 8 allowed). ``P`` is a port number, 0 to 3.
* A cycle is a ``clk`` cycle unless a line says ``ring_clk``.

Block ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 8 14 54

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     - ---
     - core clock, 1.0 GHz
   * - ``ring_clk``
     - in
     - ---
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - async
     - block reset, active low
   * - ``igP_tdata[127:0]``
     - in
     - clk
     - ingress port P, AXI4-Stream data
   * - ``igP_tkeep[15:0]``
     - in
     - clk
     - byte qualifiers
   * - ``igP_tlast``
     - in
     - clk
     - last beat of a frame
   * - ``igP_tvalid``
     - in
     - clk
     - beat valid
   * - ``igP_tready``
     - out
     - clk
     - the block accepts the beat
   * - ``egP_tdata[127:0]``
     - out
     - clk
     - egress port P, AXI4-Stream data
   * - ``egP_tkeep[15:0]``
     - out
     - clk
     - byte qualifiers
   * - ``egP_tlast``
     - out
     - clk
     - last beat of a frame
   * - ``egP_tvalid``
     - out
     - clk
     - beat valid
   * - ``egP_tready``
     - in
     - clk
     - the receiver accepts the beat
   * - ``ring_in[7:0]``
     - in
     - ring_clk
     - ring bytes into the block
   * - ``ring_in_frame``
     - in
     - ring_clk
     - high on every byte of a ring frame
   * - ``ring_out[7:0]``
     - out
     - ring_clk
     - ring bytes out of the block
   * - ``ring_out_frame``
     - out
     - ring_clk
     - high on every byte of a ring frame
   * - ``scan_en``
     - in
     - ---
     - scan shift enable; 0 in functional operation
   * - ``scan_in[8:0]``
     - in
     - ---
     - scan chain inputs; chains 0 to 7 on ``clk``, chain 8 on
       ``ring_clk``; at ``N`` = 6 chains 6 and 7 hold top flops only
   * - ``scan_out[8:0]``
     - out
     - ---
     - scan chain outputs; tied low in the RTL, driven once the chains
       are stitched in the layout

Ingress
-------

Protocol
~~~~~~~~

Each ingress port is an AXI4-Stream receiver without ``TID``, ``TDEST`` or
``TUSER``.

* A beat is transferred at a ``clk`` edge where ``igP_tvalid`` and
  ``igP_tready`` are both high.
* Every beat but a frame's last has ``tkeep`` all ones. The last beat's
  ``tkeep`` is a contiguous run of ones from bit 0.
* ``tvalid`` may fall between beats of a frame.
* Input that breaks these rules is outside this specification.

``igP_tready`` is low while the port's logic is in reset and until every
slice has given its first dispatch credit after reset (see `Reset`_). It is
also low while the port's current fragment waits for its slice or for
credits. Each port is served in order. A frame that waits for a slice holds
back every later frame of that port.

Frame format
~~~~~~~~~~~~

A frame is an outer Ethernet II header without a VLAN tag, an IPv4 header,
and the IPv4 payload. It carries no FCS.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Bytes
     - Field
     - Use
   * - 0 to 11
     - destination and source MAC
     - ignored
   * - 12 to 13
     - ethertype
     - must be 0x0800
   * - 14
     - version (bits 7:4), IHL (bits 3:0)
     - version must be 4, IHL at least 5; IHL 5 to 15 is accepted
   * - 15
     - DSCP, ECN
     - ignored
   * - 16 to 17
     - total length
     - payload length = total length - 4 x IHL
   * - 18 to 19
     - identification
     - key
   * - 20 to 21
     - flags (bits 15:13), fragment offset (bits 12:0)
     - MF is bit 13; the reserved bit and DF are ignored
   * - 22
     - TTL
     - ignored
   * - 23
     - protocol
     - key; must be 17 or 47
   * - 24 to 25
     - header checksum
     - not checked
   * - 26 to 29
     - source address
     - key
   * - 30 to 33
     - destination address
     - key
   * - 34 to 13 + 4 x IHL
     - IPv4 options
     - ignored
   * - 14 + 4 x IHL onward
     - payload
     - stored; the first fragment's payload starts with the tunnel header

The key is complete in beat 2. Bytes after byte 13 + total length
(Ethernet padding) are ignored.

A frame with MF clear and offset 0 is unfragmented. It is tagged bypass,
needs no reassembly and is sent on its own ingress port.

Parser checks
~~~~~~~~~~~~~

A frame is malformed when any of these holds. A malformed frame is dropped
whole at the parser, never reaches a slice, and counts once in the
``port P frames dropped as malformed`` register.

* ethertype is not 0x0800, version is not 4, or IHL is below 5;
* protocol is neither 17 nor 47;
* the frame ends before byte 14 + 4 x IHL within its first 48 bytes;
* total length is not above 4 x IHL (no payload);
* MF is set and the payload length is not a multiple of 8;
* 8 x offset + payload length is above 65,535.

Only these fields are checked, because later fragments carry no tunnel
header. The tunnel is judged once the datagram is complete (see
`Tunnels stripped`_). The parser decides on beats 0 to 2 and does not wait
for IPv4 options. A frame that ends before byte 14 + total length, and so
a frame of more than 48 bytes that ends inside its options, passes the
parser and is handled as a short frame in the slice (see
`Drops and counters`_).

Key and hash
~~~~~~~~~~~~

The key is {source, destination, protocol, identification}, 88 bits. The
hash is CRC-16 with polynomial 0x1021 over the 88 key bits, most
significant bit of the source first. The CRC register starts from the hash
seed register. There is no reflection and no final XOR. With the seed at
its reset value 0xFFFF this is the CRC-16 known as IBM-3740 or
CCITT-FALSE, whose check value over the ASCII string ``123456789`` is
0x29B1.

* set = CRC[7:0]
* slice = floor(CRC[15:8] x N / 256)

Worked example, seed 0xFFFF: source 10.0.0.1, destination 10.0.0.2,
protocol 47, identification 0x1234. The key bytes are
``0A 00 00 01 0A 00 00 02 2F 12 34``, the CRC is 0x36F6, the set is 0xF6
and the slice for N = 6 is floor(0x36 x 6 / 256) = 1.

Reassembly
----------

Each slice keeps up to 512 datagrams in progress (256 sets x 2 ways), a
16 KB buffer of 256 blocks of 64 bytes, and 256 descriptors. These are the
limits that the drop causes below refer to.

A fragment joins the datagram in progress with its key in the slice. If
there is none, it opens one, in a free way of its set. A datagram is
complete when its stored pieces, in offset order, cover every byte from 0
to the end of a piece that still holds the last byte of a fragment with MF
clear. The inner frame is built from the pieces at that moment. Pieces that lie beyond that end are freed
without being sent. A fragment of the same key that arrives after
completion opens a new datagram.

The egress port of a datagram is the ingress port of the first of its
fragments that the slice placed. A bypass frame leaves on its own ingress
port.

Overlapping fragments
~~~~~~~~~~~~~~~~~~~~~

Fragments are ordered by their arrival at the slice, which is the order in
which the dispatch crossbar delivers them.

* ``base``: where fragments overlap, the bytes of the one that arrived last
  win. This holds for every shape of overlap: at either edge, a new
  fragment that covers older ones, and a new fragment inside an older one.
  The last shape needs a second descriptor. If none is free at that moment,
  the datagram is marked for discard.
* ``eco``: any overlap, an exact duplicate included, marks the datagram for
  discard.

A datagram marked for discard is still collected. It is freed without a
frame when it completes or times out, and counts one drop.

In ``base`` only a piece that still holds the MF-clear fragment's last
byte ends the datagram. A newer fragment that covers, trims or splits off
that byte takes the end away: after [64,80) MF 0 and [72,88) MF 1,
[0,64) leaves the datagram open until it times out, and [64,96) MF 0 split
by [80,88) completes at 96, not at 80. A piece that a newer fragment covers
whole keeps no bytes. If the covering fragment has MF set, the datagram completes only
when a later MF-clear fragment ends it, and otherwise times out. The
reference model follows this rule, and the top testbench's ``review`` run
covers it (*KELLS-FRA design review*, DR-26).

Timeout
~~~~~~~

Each slice counts ticks of ``tick period`` cycles. Every fragment that the
slice's context pipeline writes into a datagram's entry renews the
datagram's timestamp. The scanner visits every set once per tick and evicts
a datagram whose age in ticks, (now - timestamp) mod 128, is above
``timeout``. With tick period ``T_p`` and timeout ``T_o``, a datagram whose
last fragment was written at cycle t is evicted no earlier than
t + T_o x T_p and no later than t + (T_o + 2) x T_p + 64. An evicted
datagram counts one timeout and one drop. Its blocks and descriptors are
freed once every fragment of it that the slice had accepted is fully
written.

An eviction waits for no fragment of another datagram. A fragment that
pauses at ingress holds only its own datagram's blocks and descriptors.
Egress backpressure stops no eviction and no sweep of the scanner.

A completed datagram has left the table and is never evicted, however long
egress backpressure holds it.

While the scanner is disabled no datagram is evicted. When it is enabled
again after more than 127 ticks, an age is still taken modulo 128, so an
old datagram can take up to 128 further ticks to expire.

Tunnels stripped
----------------

The reader parses the tunnel header at the start of the datagram's
payload, across pieces in offset order. The outer protocol selects the
tunnel.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Outer protocol
     - Accepted tunnel header
     - Bytes removed
   * - 47 (GRE)
     - GRE version 0 with R clear; 4 bytes plus 4 for each of the C, K and
       S bits; protocol type 0x88BE (ERSPAN type II) or 0x22EB (ERSPAN type
       III)
     - GRE length, then 8 for ERSPAN II, or 12 for ERSPAN III plus 8 more
       when its O bit (bit 0 of its byte 11) is set
   * - 17 (UDP)
     - UDP destination port 4789, then a VXLAN header with the I flag set
     - 16 (UDP 8, VXLAN 8)
   * - any other
     - unknown tunnel
     - the datagram is freed without a frame and counts one drop

A datagram is also treated as an unknown tunnel when nothing is left of
the payload after the tunnel header. Other bits of the GRE flags and
version field, and the VXLAN flags other than I, are ignored.

Output frames
-------------

Each delivered datagram or bypass frame leaves as one frame on its egress
port. The frame is the inner frame: the payload after the tunnel header, up
to the end of the datagram. Nothing is added.

* Byte 0 of the inner frame is ``egP_tdata[7:0]`` of the frame's first
  beat.
* Every beat but the last has ``egP_tkeep`` all ones. The last beat's
  ``tkeep`` is a contiguous run of ones from bit 0.
* Once ``egP_tvalid`` is high, it and ``egP_tdata``, ``egP_tkeep`` and
  ``egP_tlast`` hold until ``egP_tready`` is high.
* ``egP_tvalid`` may fall between beats of a frame.
* Frames on one egress port never interleave.
* The order of frames of different datagrams is free, for frames of one
  slice as for frames of different slices. A datagram that completes by a
  walk can pass one that completed in order in the same slice, and a bypass
  frame can pass a fragmented datagram that completes at about the same
  time.
* Each datagram leaves as one frame, once.

Frames to different ports are independent. Backpressure on one egress port
holds that port's frames. A slice whose next frame waits for its port holds
the frames queued behind it, up to 8 in the reader's job queue, up to 4 in
its output path and up to 4 datagrams completed by a walk that wait for
room in the job queue. Once the job queue holds 6 jobs, or a datagram
completed by a walk waits for room, the slice places no further fragment;
once the job queue holds 6 jobs, it starts no bypass frame. Headers then
wait in the context pipeline's 4 slots, beats in the input FIFO (7 beats),
and the ingress ports that send to the slice wait. Completions already
under way fill the job queue to at most 8, so a slice holds at most 16
frames.

A frame cut short at a short piece (see below) is a prefix of the inner
frame. Every byte that it carries is the inner frame's byte at that
position, and it ends with ``egP_tlast`` no later than the last byte that
was received. Its last beat may carry no byte (``egP_tkeep`` zero with
``egP_tlast``), when the cut is found after the beat before it has left.
The receiver can't tell it from a whole frame, except by the inner frame's
own length fields.

Drops and counters
------------------

Every frame that enters a port is delivered, alone or as part of its
datagram, or is counted in the counters below, or is lost in a reset. A
datagram counts one drop, when it is finally disposed of, except in the
cases listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Cause
     - Outcome
     - Counters
   * - malformed outer headers (see `Parser checks`_)
     - frame dropped at the parser
     - top ``0x14+P`` +1
   * - fragment refused at its header: too few free blocks, no free
       descriptor, or 8 x offset + payload length above 16,384
     - fragment consumed at line rate and not stored; its datagram is
       marked for discard, or opened marked
     - slice ``0x15`` +1; ``0x12`` +1 when the datagram is disposed of
   * - bypass frame refused at its header, for the same causes
     - frame consumed and not stored
     - slice ``0x15`` +1, ``0x12`` +1
   * - set full: both ways hold other datagrams
     - fragment not placed; its blocks and descriptor are freed
     - slice ``0x15`` +1, ``0x12`` +1, per fragment
   * - short frame: the frame ends before byte 14 + total length
     - the fragment's or bypass frame's chain is marked short
     - slice ``0x15`` +1 at the frame's end
   * - short piece met by the reader before the frame's first beat
     - datagram freed without a frame
     - slice ``0x12`` +1
   * - short piece met by the reader after the frame's first beat
     - frame cut short as above
     - slice ``0x11`` +1, ``0x12`` +1
   * - unknown tunnel, or nothing left after the tunnel header
     - datagram or bypass frame freed without a frame
     - slice ``0x12`` +1
   * - datagram marked for discard (refusal in both revisions, overlap in
       ``eco``, split without a free descriptor in ``base``)
     - freed without a frame on completion, or evicted at timeout
     - slice ``0x12`` +1, and ``0x13`` +1 if by timeout
   * - timeout
     - datagram evicted and freed
     - slice ``0x13`` +1, ``0x12`` +1

The other counters count normal events.

* Top ``0x10+P`` counts a frame of ``igP`` when the parser passes its
  first beat to the dispatch or drops it as malformed, malformed frames
  included. Top ``0x14+P`` counts at the same event. A read during traffic
  can count a frame whose last beat is still to come, or leave out one
  that waits whole in the parser. At idle both counts are exact.
* Top ``0x18+P`` counts every frame whose last beat is accepted at
  ``egP``, cut frames included.
* Slice ``0x10`` counts every fragment that the slice placed in a
  datagram with its bytes stored. A fragment later found short counts
  here too. Refused fragments and bypass frames don't.
* Slice ``0x11`` counts every frame whose last beat the slice sends.
* Slice ``0x14`` counts every bypass frame that the slice stored. A bypass
  frame of more than 48 bytes that ends inside its IPv4 options reaches its
  slice as a short frame. It counts in ``0x14``, ``0x15`` and ``0x12`` and
  leaves no frame.

A datagram can count more than one drop in two cases. A set-full refusal
counts per fragment, and the datagram's other fragments may still open a
datagram that later times out. A fragment that arrives after its datagram
completed opens a new datagram, which times out and counts a drop although
the first was delivered. In ``eco`` an exact duplicate marks its datagram
for discard, so a duplicated fragment costs the datagram.

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk`` through one station
at the top and one in each slice.

* Station 0 is the top. Station ``k + 1`` is slice ``k``.
* Station 15 addresses every slice station, for writes only. The top's
  station 0 ignores it, since its hash seed shares address 0x02 with the
  slices' timeout.
* Stations ``N + 1`` to 14 don't exist: stations 7 to 14 at ``N`` = 6.

The ring's order is the top, the bottom row of slices west to east (slices
0 to 2), the top row east to west (slices 3 to 5), and the top again, to
``ring_out``. The delay from ``ring_in`` to ``ring_out`` is fixed and at
most N + 3 ring_clk cycles. The top's station serves a frame once.

Frame
~~~~~

A frame is exactly ten bytes with ``ring_in_frame`` high on each. Frames
may follow each other with no gap.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - bits 7:4 station, bits 3:2 zero (passed unchanged), bit 1 done,
       bit 0 write (1) or read (0)
   * - 1
     - register address
   * - 2 to 5
     - write data, little-endian
   * - 6 to 9
     - read data, little-endian, filled by the station that serves a read

A station serves a frame addressed to it, or a write addressed to station
15. It sets done as byte 0 passes. For a write it writes the register when
byte 5 has passed, and passes bytes 6 to 9 unchanged. For a read it puts
the register's value into bytes 6 to 9. Every other frame passes
unchanged.

* A read or write of an address that the station doesn't have sets done.
  A read returns zero.
* A write to a read-only register sets done and changes nothing.
* A read of station 15 is served by no station and returns with done
  clear.
* A frame for a station that doesn't exist returns with done clear.
* Bits of a register that the map doesn't define read as zero and ignore
  writes.
* A read that follows a write to the same register returns the written
  value, even with no gap between the frames.
* A read of a counter returns a value that the counter held in some
  ``clk`` cycle while the frame passed the station.
* A station that leaves reset while ``ring_in_frame`` is high (in the last
  ring_clk cycle of its reset) serves nothing until ``ring_in_frame`` has
  been low for a cycle. It passes what it skips unchanged, including frames
  that follow with no gap.

Access and revisions
~~~~~~~~~~~~~~~~~~~~

* RO: read only. A write sets done and changes nothing.
* RW: read and written. Where the table gives a range, a written value
  outside it acts and reads back as the nearest limit.
* No register clears on a read or on a write of ones. A counter clears
  only at reset, counts every event, is 32 bits wide and wraps.
* The reset value is the value after ``rst_n`` (see `Reset`_) or, in a
  slice, after the slice's ``rst``. A reset of the ``ring_clk`` domain
  alone changes no register.
* Bits that a register does not define read 0 and ignore writes. An
  address that the table does not list reads 0.
* ``base`` and ``eco`` have the same registers, addresses, access and
  reset values. The ECO changes no register file. It changes what the
  slice's drop counter 0x12 counts: in ``eco`` a datagram that an
  overlapping fragment marks for discard counts one drop in 0x12 when it is
  freed, and one timeout in 0x13 as well when it is evicted at timeout (see
  `Overlapping fragments`_ and `Drops and counters`_). In ``base`` an
  overlap marks a datagram for discard only where a split finds no free
  descriptor.
* The identifiers read the same in both revisions. The ring does not tell
  ``base`` from ``eco``.

Top registers (station 0)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 62

   * - Address
     - Access
     - Reset
     - Register
   * - 0x00
     - RO
     - 0x4B46_0001
     - identifier
   * - 0x01
     - RO
     - N (0x0000_0006)
     - slice count
   * - 0x02
     - RW
     - 0x0000_FFFF
     - hash seed, bits 15:0; bits 31:16 read 0
   * - 0x10 + P
     - RO
     - 0x0000_0000
     - counter: port P frames accepted, malformed frames included
   * - 0x14 + P
     - RO
     - 0x0000_0000
     - counter: port P frames dropped as malformed
   * - 0x18 + P
     - RO
     - 0x0000_0000
     - counter: port P frames sent

The hash seed is written only while the block is idle: no frame in
progress at any port and no datagram in progress in any slice. The block
doesn't check this. After a write at another time, fragments of one
datagram may hash to different slices or sets. Those datagrams time out and
count as drops, and every block and descriptor is freed.

Slice registers (station slice_id + 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 62

   * - Address
     - Access
     - Reset
     - Register
   * - 0x00
     - RO
     - 0x4B53_0001
     - identifier
   * - 0x01
     - RW
     - 0x000F_4240 (1,000,000)
     - tick period in ``clk`` cycles, bits 31:0; a value below 4,096 acts
       and reads back as 4,096
   * - 0x02
     - RW
     - 0x0000_0064 (100)
     - timeout in ticks, bits 6:0, 1 to 126; the whole written word is
       compared: 0 acts and reads back as 1, 127 and above as 126
       (0xFFFF_FF05 gives 126)
   * - 0x03
     - RW
     - 0x0000_0001
     - bit 0 scanner enable
   * - 0x10
     - RO
     - 0x0000_0000
     - counter: fragments accepted
   * - 0x11
     - RO
     - 0x0000_0000
     - counter: frames sent
   * - 0x12
     - RO
     - 0x0000_0000
     - counter: drops; in ``eco`` overlap discards too
   * - 0x13
     - RO
     - 0x0000_0000
     - counter: timeouts
   * - 0x14
     - RO
     - 0x0000_0000
     - counter: unfragmented frames bypassed
   * - 0x15
     - RO
     - 0x0000_0000
     - counter: fragments refused
   * - 0x16
     - RO
     - 0x0100_0000, then 0x0100_0100
     - bits 8:0 free blocks, bits 24:16 free descriptors; the free blocks
       count from 0 to 256 in the 256 cycles after reset

A new tick period or timeout applies from the cycle after the write. With no
traffic, and once every frame has left, register 0x16 reads 256 free
blocks and 256 free descriptors (0x0100_0100).

Reset
-----

The block has one reset pin, ``rst_n``, active low and asynchronous at the
pin. The block synchronizes it into the ``clk`` domain and the ``ring_clk``
domain, and applies it to every register of the top and the slices.

* ``rst_n`` must be low for at least 16 ring_clk cycles (160 ns), with both
  clocks running.
* The length covers the synchronizer (3 flops and up to 1 cycle of
  sampling) and the pipeline to the slices (up to 4 flops) in the slower
  domain, and leaves the other domain in reset for at least 2 cycles of its
  clock after that, so that the ring's handshake synchronizers are flushed.
* In the ``ring_clk`` domain every station enters reset in the same cycle.
  The slices leave it in ring order, slice ``k`` 2 x (``k`` + 1) ring_clk
  cycles after the top's station (12 cycles for the last slice at ``N`` =
  6), so that each station leaves reset on a byte that the station before
  it has passed.

.. list-table:: What a reset does
   :header-rows: 1
   :widths: 18 82

   * - Domain
     - Effect
   * - ``clk``
     - Every frame, fragment and datagram in the block is lost. Counters
       read zero and RW registers return to their reset values. Each slice
       has a free buffer (256 blocks) and 256 free descriptors, and writes
       both ways of all 256 sets invalid in the 256 cycles after its reset
       ends. ``igP_tready`` is low from at most 8 cycles after ``rst_n``
       falls. ``egP_tvalid`` is low from at most 8 cycles after ``rst_n``
       falls, and a frame in progress ends there without ``tlast``.
   * - ``ring_clk``
     - Every ring frame in the block is lost. ``ring_out_frame`` is low
       from at most 8 ring_clk cycles after ``rst_n`` falls until a frame
       passes after the reset. Register values live in the ``clk`` domain
       and are not touched by this domain's reset.

After ``rst_n`` rises:

* ``igP_tready`` stays low until every slice has cleared its context table
  and given its first dispatch credit. It does not rise before 256 cycles
  after ``rst_n`` rises, and the ports accept beats no later than 320
  cycles after ``rst_n`` rises. A beat offered earlier waits with
  ``igP_tvalid`` high and is not lost.
* A ring frame that begins at ``ring_in`` 16 ring_clk cycles or more after
  ``rst_n`` rises is served normally, unless it follows with no gap a frame
  that was at a station as the station left reset: such frames pass
  unserved until ``ring_in_frame`` has been low for a cycle (see `Register
  ring`_). An earlier frame is either lost whole, or passes unserved with
  done clear, or is served normally, or leaves ``ring_out`` in part (its
  last bytes, with ``ring_out_frame`` high). A frame that follows such a
  frame with no gap can also leave in part. The ring master therefore sends
  its first frame at least 16 ring_clk cycles after ``rst_n`` rises.

No port accepts a transfer while the logic behind it is in reset.

* A station passes a frame unserved when its ``clk`` domain is in reset
  as byte 0 reaches it and has been for at least 3 ring_clk cycles.
* A write whose frame is in flight when either domain's reset begins is
  applied once or not at all. The register then holds the written value or
  its reset value, and no other register changes.
* A read whose frame is in flight when either domain's reset begins returns
  the register's value, its reset value or zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - two or more ports send fragments to one slice
     - The slice is granted to one port for a whole fragment, round robin
       among the waiting ports. A waiting port is granted before any other
       port is granted that slice twice. The order between ports is free,
       and each port keeps its own order. The losers hold ``tready`` low
       and lose no beat.
   * - two or more slices send frames to one egress port
     - The port is granted to one slice for a whole frame, round robin
       among the slices. A slice that holds the port keeps it for its next
       frame when no other slice asks for the port at the moment of the
       chained grant (see `Egress protocol`_); a slice that asks after that
       waits for both frames. Frames don't interleave. The order of the
       frames is free.
   * - two datagrams of one slice complete close together, or a bypass
       frame and a datagram
     - Each leaves as one whole frame, in an order that is free.
   * - two frames of one datagram arrive on different ports
     - Both go to the datagram's slice, in an order that is free. The
       egress port is the ingress port of the one placed first, so either
       port is correct. Where they overlap, the later one's bytes win in
       ``base``.
   * - overlapping fragments of one datagram
     - ``base``: the bytes of the fragment that arrived last win.
       ``eco``: the datagram is discarded and counts one drop.
   * - a fragment inside an older piece, in ``base``
     - The older piece is split around it. With no descriptor free for the
       split, the datagram is discarded and counts one drop.
   * - fragments that disagree on the datagram's end
     - The datagram completes at the end of the first MF-clear piece that
       the covered bytes reach and that holds at least one byte. Which
       piece that is follows the arrival order. Pieces beyond it are freed
       unsent.
   * - in ``base``, a fragment with MF set that covers the MF-clear piece
       whole
     - The covered piece ends nothing. The datagram waits for another
       MF-clear fragment, or times out (see `Overlapping fragments`_).
   * - a fragment and a timeout on one datagram
     - The one that reaches the set first wins, and the order is free. If
       the fragment is first, it renews the timestamp and nothing is
       evicted. If the eviction is first, the old datagram counts a timeout
       and a drop, and the fragment opens a new datagram.
   * - a completed datagram and a timeout
     - A completed datagram is never evicted.
   * - a fragment after its datagram completed
     - It opens a new datagram, which completes only if its other
       fragments come again, and otherwise times out.
   * - a third datagram in a set whose two ways hold others
     - The fragment is refused (set full).
   * - fragments of one set 1 to 5 cycles apart, or a fragment and an
       eviction in one set
     - The result is that of handling them one at a time, in arrival
       order.
   * - a ring write and a ring read of one register
     - They take effect in frame order. A read that follows a write reads
       the written value.
   * - a ring read of a counter and an event that counts
     - The read returns the value before or after the event.
   * - a ring write of tick period, timeout or scanner enable while the
       scanner runs
     - The new value applies within one tick.
   * - a hash seed write while traffic flows
     - See `Top registers (station 0)`_.
   * - backpressure on an egress port and traffic to its slices
     - See `Output frames`_.

Slice ports
-----------

``kells_slice`` is a hardened block with its own testbench, so its ports
are specified too. All signal pins are on its north edge. Every input is
registered at the pin and every output is driven by a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - ---
     - clocks
   * - ``rst``
     - in
     - clk
     - synchronous core reset, active high
   * - ``ring_rst``
     - in
     - ring_clk
     - synchronous ring reset, active high
   * - ``slice_id[2:0]``
     - in
     - static
     - tied at the top; ring station = ``slice_id`` + 1
   * - ``d_valid``
     - in
     - clk
     - one dispatch beat
   * - ``d_sof``
     - in
     - clk
     - first beat of a frame; ``d_meta`` valid
   * - ``d_eof``
     - in
     - clk
     - last beat of a frame
   * - ``d_data[127:0]``
     - in
     - clk
     - frame bytes, outer headers included
   * - ``d_keep[15:0]``
     - in
     - clk
     - byte qualifiers
   * - ``d_meta[135:0]``
     - in
     - clk
     - fragment header, below
   * - ``d_credit``
     - out
     - clk
     - one pulse per input FIFO entry given; 7 entries
   * - ``x_req``
     - out
     - clk
     - the slice asks for egress port ``x_port``
   * - ``x_grant``
     - in
     - clk
     - one-cycle pulse: the port is granted for one frame
   * - ``x_release``
     - out
     - clk
     - one-cycle pulse: the grant is returned unused
   * - ``x_valid``
     - out
     - clk
     - one egress beat
   * - ``x_sof``, ``x_eof``
     - out
     - clk
     - first and last beat of a frame
   * - ``x_data[127:0]``
     - out
     - clk
     - inner frame bytes
   * - ``x_keep[15:0]``
     - out
     - clk
     - byte qualifiers, as at ``egP``
   * - ``x_port[1:0]``
     - out
     - clk
     - egress port of the request and the frame
   * - ``x_credit``
     - in
     - clk
     - one pulse per egress beat allowed
   * - ``ring_in[7:0]``, ``ring_in_frame``
     - in
     - ring_clk
     - ring from the previous station
   * - ``ring_out[7:0]``, ``ring_out_frame``
     - out
     - ring_clk
     - ring to the next station; one ring_clk cycle of delay
   * - ``scan_en``
     - in
     - ---
     - scan shift enable
   * - ``scan_in[1:0]``
     - in
     - ---
     - chain 0 on ``clk``, chain 1 on ``ring_clk``
   * - ``scan_out[1:0]``
     - out
     - ---
     - tied low in the RTL

Dispatch metadata
~~~~~~~~~~~~~~~~~

``d_meta`` is valid with ``d_sof`` and don't-care on other beats.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Bits
     - Width
     - Field
   * - 87:0
     - 88
     - key: {source[31:0], destination[31:0], protocol[7:0], id[15:0]}
   * - 95:88
     - 8
     - set (CRC bits 7:0)
   * - 108:96
     - 13
     - fragment offset, 8-byte units
   * - 109
     - 1
     - MF
   * - 125:110
     - 16
     - payload length in bytes (total length - 4 x IHL)
   * - 132:126
     - 7
     - payload start in the frame, bytes (14 + 4 x IHL, 34 to 74)
   * - 134:133
     - 2
     - ingress port
   * - 135
     - 1
     - bypass (MF clear and offset 0)

Dispatch protocol
~~~~~~~~~~~~~~~~~

* The sender holds a credit counter for the slice, reset to 0, and sends a
  beat only against a credit.
* After reset the slice clears its context table (256 cycles) and then
  pulses ``d_credit`` once for each of its 7 FIFO entries, in 7
  consecutive cycles. Afterwards it pulses in the cycle after each beat
  leaves the FIFO.
* The FIFO holds 7 beats and the headers of 3 frames. Every frame is at
  least 3 beats (34 bytes) long, which the parser ensures, so the header
  entries never run out before the beats.
* A frame's beats come in order, ``d_sof`` on the first and ``d_eof`` on
  the last, with gaps allowed. Beats of two frames never interleave.
* The slice never refuses a beat. Fragments that can't be stored are
  consumed and counted.
* A beat that arrives while ``rst`` is high, in the cycle after it falls,
  or during the clearing is ignored. A reset of the slice alone needs a reset of the sender's credit
  counter with it.

Egress protocol
~~~~~~~~~~~~~~~

* The slice raises ``x_req`` with ``x_port`` for the frame that its reader
  sends next. It also raises it early on a hint, only while its reader
  holds no job, no frame and no beat and the slice holds no hinted request
  or grant. A last-fragment hint: ``x_req`` is high at the pins from the
  second cycle after the slice's writer takes the header of a stored
  fragment with MF clear and a nonzero offset. Its
  ``x_port`` is the egress port of the datagram of the slice's copy of the
  last stored offset-0 fragment when that fragment has the same key, and
  otherwise the hinted fragment's own ingress port. The copy names its
  fragment's own ingress port until the slice has placed that fragment:
  without contention, in the fifth cycle after the writer takes its header.
  A walk hint: ``x_req`` is high at the pins from the fifth cycle after the
  writer takes the header of a stored offset-0 fragment whose datagram the
  slice holds already, when the header enters the context pipeline at
  once, with ``x_port`` the datagram's egress port. When both hints rise
  in one cycle, ``x_port`` is the last-fragment hint's. A hint also rises
  for a fragment that completes nothing. A hint that rises while a hinted
  request or grant is held does not restart that request's 16 cycles.
* A hinted request is withdrawn (``x_req`` falls with no grant) when the
  frame that the reader then holds is for another port, or when the reader
  holds none 16 cycles after the request. A grant that crosses the
  withdrawal, and a hinted grant whose frame is for another port or is not
  there 16 cycles after the request, is answered with ``x_release``. After
  a withdrawal the slice raises no request for 8 cycles, then asks for its
  frame's port as a new request.
* The egress arbiter of port ``x_port`` answers with a one-cycle
  ``x_grant``. From the grant, the slice owns the port until it sends the
  beat with ``x_eof`` or pulses ``x_release``. Every grant gets exactly one
  of these answers, a grant that crosses a withdrawal included.
* ``x_req`` at the pins from the second cycle after ``x_grant`` is at the
  pins answers the grant; the cycles before still show the granted request.
* ``x_req`` falls in the cycle after the grant is seen, or stays high as a
  chained request when the granted frame starts then and the slice's next
  frame is for the same port. A frame starts on its grant when no frame of
  the slice is being sent.
* In the cycle in which a frame sends its last beat while a chained grant
  for the next frame is held or seen, ``x_req`` rises or stays high as a
  chained request when the frame after that is for the same port.
* ``x_req`` may rise again for the next frame once the current one has
  ended, or from the cycle after it fell, while the current frame is sent,
  when the next frame is for the same port (a chained request).
* The egress arbiter gives a chained grant in the first cycle of the
  current frame in which it sees the owner's chained request while no
  other slice that holds no port asks for the port. It takes the owner's
  ``x_req`` as a chained request from the second cycle after the grant at
  the pins on, whether it rose again or stayed high. The decision stands: a
  slice that asks after it waits for the current frame and the chained
  one. While another slice asks, the current frame ends the grant and the
  port's round robin answers the requests as new ones. At most one grant is
  ahead of the current frame: the arbiter gives no second chained grant
  before the current frame ends, and the slice raises no second chained
  request before it.
* Let ``E`` be the cycle in which ``x_valid`` with ``x_eof`` (or
  ``x_release``) is at the slice's pins. A chained ``x_grant`` is at the
  pins in ``E + 1`` at the latest. The port and the credits left then pass
  to the next frame, whose first beat may follow at once; the slice counts
  ``x_credit`` pulses at its pins up to ``E + 1`` for it. An ``x_grant`` at
  the pins in ``E + 2`` or later is a new grant: the slice drops the
  credits left from the ended frame and counts from the new grant.
* Each ``x_credit`` pulse while a grant is held allows one beat. The slice
  ignores credits outside a grant and forgets unused credits at the end of
  a frame that no chained grant follows. The egress unit reclaims what it
  issued and got no beat for.
* ``x_port`` is stable from ``x_req`` to the end of the frame.
* ``rst`` is registered at the pin like every other input, so the slice
  enters and leaves reset one cycle after ``rst`` does. ``x_req``,
  ``x_valid`` and ``x_release`` are low from the second cycle after
  ``rst`` rises until the reset ends. A frame in progress when ``rst``
  rises ends without ``x_eof``, so the egress unit resets with the
  slice.

In the slice testbench, the sender answers ``x_req`` with ``x_grant`` 3
cycles after ``x_req`` rises when the port is free, one cycle later than
the top, and gives credits from the grant cycle on, as the top does. A request that is high when a frame
ends its grant is answered in the second cycle after the bench sees the
end, the earliest that the top answers it. The bench takes ``x_req`` as
the slice's answer from the third edge after its grant, as the top does. A
chained request is answered in the cycle after the bench sees it. A port whose ready pattern is random
refuses half of the chained requests for the rest of the frame.

Slice resets
~~~~~~~~~~~~

The slice has a reset pin per domain, so each can be applied alone.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst``
     - 32 clk cycles
     - the ``clk`` domain as in `Reset`_, one cycle behind ``rst``
       because of the pin register; the ring station keeps running and
       passes a frame for this slice unserved when its byte 0 reaches
       the station 3 ring_clk cycles or more into the reset, as in
       `Reset`_
   * - ``ring_rst``
     - 4 ring_clk cycles
     - the ring station's frame logic returns to idle; frames passing
       through it are lost; ``ring_out_frame`` is low while ``ring_rst`` is
       high; register values and traffic are not touched; a station that
       leaves this reset inside a frame skips as in `Register ring`_

The rules on frames in flight at the end of `Reset`_ apply to both.
