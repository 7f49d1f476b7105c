KELLS-FRA microarchitecture
===========================

This document fixes the contracts between the units: port lists, word
formats, the ring frame, the register maps and the internal handshakes of
the slice. The KELLS-FRA specification and plan gives the reasons and the
budgets.
Where the two differ, this document is the newer one and the plan is
corrected.

Conventions
-----------

* Byte 0 of an AXI4-Stream beat is ``tdata[7:0]`` and is first on the wire.
  ``tkeep[i]`` qualifies byte ``i``. Only the last beat of a frame may have
  ``tkeep`` other than all ones, and it is then a contiguous run from bit 0.
* Multi-byte packet fields are big-endian on the wire, as in IPv4.
* Ring data words are little-endian: the first data byte of a frame is
  bits 7:0.
* Every control register in the core domain resets synchronously on
  ``rst``, and every register in the ring domain on ``ring_rst``. Storage
  has no reset: the input FIFO's storage and the groups of section
  "Storage clock gates".
* Offsets and the contiguous count are in 8-byte units. Lengths are in bytes.
* ``N`` is the slice count (parameter ``SLICES`` of ``kells_fra``).

Top ports (``kells_fra``)
-------------------------

======================  =====  ==========  ==============================================
Port                    Dir    Clock       Meaning
======================  =====  ==========  ==============================================
clk                     in     ---         core clock, 1.0 GHz
ring_clk                in     ---         register ring clock, 100 MHz, asynchronous
rst_n                   in     async       block reset, active low
igP_tdata[127:0]        in     clk         ingress port P (P = 0..3), AXI4-Stream
igP_tkeep[15:0]         in     clk
igP_tlast               in     clk
igP_tvalid              in     clk
igP_tready              out    clk
egP_tdata[127:0]        out    clk         egress port P (P = 0..3), AXI4-Stream
egP_tkeep[15:0]         out    clk
egP_tlast               out    clk
egP_tvalid              out    clk
egP_tready              in     clk
ring_in[7:0]            in     ring_clk    ring bytes into the block
ring_in_frame           in     ring_clk    high on the bytes of a frame
ring_out[7:0]           out    ring_clk    ring bytes out of the block
ring_out_frame          out    ring_clk
scan_en                 in     ---         scan shift enable
scan_in[8:0]            in     ---         scan chain inputs
scan_out[8:0]           out    ---         scan chain outputs (tied low in RTL)
======================  =====  ==========  ==============================================

Slice ports (``kells_slice``)
-----------------------------

All signal pins are on the north edge. ``rst`` is registered at the pin,
so the units enter and leave reset one cycle after it. Every input is
registered at the
pin; every output is driven by a flop.

======================  =====  ==========  ==============================================
Port                    Dir    Clock       Meaning
======================  =====  ==========  ==============================================
clk                     in     ---
ring_clk                in     ---
rst                     in     clk         synchronous core reset, active high
ring_rst                in     ring_clk    synchronous ring reset, active high
slice_id[2:0]           in     static      tied at the top; ring station = slice_id + 1
d_valid                 in     clk         one dispatch beat
d_sof                   in     clk         first beat of a frame; ``d_meta`` valid
d_eof                   in     clk         last beat of a frame
d_data[127:0]           in     clk         frame bytes, outer headers included
d_keep[15:0]            in     clk
d_meta[135:0]           in     clk         fragment header, see below
d_credit                out    clk         one pulse per input FIFO entry freed
x_req                   out    clk         the reader asks for egress port ``x_port``
x_grant                 in     clk         one-cycle pulse: port granted for one frame
x_release               out    clk         one-cycle pulse: grant returned unused
x_valid                 out    clk         one egress beat
x_sof                   out    clk
x_eof                   out    clk
x_data[127:0]           out    clk
x_keep[15:0]            out    clk
x_port[1:0]             out    clk         egress port of the request and the frame
x_credit                in     clk         one pulse per egress beat allowed
ring_in[7:0]            in     ring_clk
ring_in_frame           in     ring_clk
ring_out[7:0]           out    ring_clk
ring_out_frame          out    ring_clk
scan_en                 in     ---
scan_in[1:0]            in     ---         chain 0 on clk, chain 1 on ring_clk
scan_out[1:0]           out    ---         tied low in RTL
======================  =====  ==========  ==============================================

Dispatch metadata ``d_meta``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Valid with ``d_sof``. Don't-care on other beats.

==========  =====  ========================================================
Bits        Width  Field
==========  =====  ========================================================
87:0        88     key: {source[31:0], destination[31:0], protocol[7:0], id[15:0]}
95:88       8      set (hash bits 7:0)
108:96      13     fragment offset, 8-byte units
109         1      MF
125:110     16     payload length in bytes (IPv4 total length - 4 x IHL)
132:126     7      payload start in the frame, bytes (14 + 4 x IHL, 34..74)
134:133     2      ingress port
135         1      bypass (MF = 0 and offset = 0)
==========  =====  ========================================================

Dispatch protocol
~~~~~~~~~~~~~~~~~

* The top holds a credit counter per slice, reset to 0. A beat is sent only
  against a credit.
* After reset, once the slice's context table is cleared (256 cycles), the
  slice pulses ``d_credit`` once for each input FIFO entry (7 entries),
  in consecutive cycles. Afterwards it pulses once for each entry it frees,
  in the cycle after the pop.
* A frame's beats arrive in order, ``d_sof`` on the first, ``d_eof`` on the
  last, with gaps allowed. Beats of two frames never interleave.
* The slice never refuses a beat. Fragments that can't be stored are
  consumed and counted.
* The ``d_valid`` pin register takes no beat in reset, in the cycle after
  ``rst`` falls, or before the clearing is over and the writer's block list
  is built (``init_done`` of ``u_ctx`` and of ``u_bufwr``). The first credit
  waits for the same two signals, so a sender that keeps the protocol never
  meets this.

Egress protocol
~~~~~~~~~~~~~~~

The protocol at the pins, with its cycles, is *KELLS-FRA interface*,
section "Egress protocol". Inside the slice:

* ``u_reader`` raises the request for its next frame record, or on the
  last-fragment hint (``lh_valid``, ``lh_port``, see `Last-fragment hint
  (u_bufwr to u_reader)`_) or the walk hint (``wh_valid``, ``wh_port``,
  see `Walk hint (u_ctx to u_reader)`_) while its queue, walker, frame
  records and output FIFO are empty and it is in ``E_IDLE`` with no guard
  cycles left. ``lh_port`` wins when both hints are high in one cycle; a
  hint in ``E_REQ`` or ``E_SEND`` is dropped and does not reload the held
  request's count. A hinted request whose frame is not ready or not for
  the hinted port within ``HINT_CYCLES`` (16) is withdrawn, and
  ``GUARD_CYCLES`` (8) then hold off the next request; a grant in that
  time is returned with ``x_release``.
* While a frame is sent, ``u_reader`` raises a chained request when its
  next frame record is for the same port.
* A frame that starts on its grant keeps the request up as a chained
  request when the frame record after it is for the same port: a grant
  seen in ``E_REQ`` (``keep_start``), or a chained grant held or seen in the
  cycle of the current frame's last beat (``keep_follow``, for the record
  after the next). A frame of one beat, which ends in the cycle after its
  grant is seen, is so followed by a chained grant 4 cycles after its own.
* After the frame's last beat leaves ``u_reader`` (``send_beat`` with
  ``x_eof``), ``u_reader`` waits ``CHAIN_CYCLES`` (3) cycles for a chained
  grant and keeps counting credits meanwhile; a grant after that is a new
  one and the credits are dropped.
* ``u_egress`` decides a chained grant in any cycle of the owner's frame
  in which its registered request is high and answers the owner's last
  grant, and no other slice that holds no port requests the port. The
  request register answers a grant from the fourth cycle after the grant
  decision on (``settle``, 2 bits a port, loaded with 3 at a grant). Its
  ``chained`` flag blocks a second chained grant until the frame ends.
* ``x_credit`` pulses while a grant is held allow one beat each. The slice
  ignores credits outside a grant and forgets unused credits at the end of
  a frame that no chained grant follows. The egress unit reclaims what it
  issued but received no beat for.
* ``x_port`` is stable from ``x_req`` to the end of the frame.

Ring
----

The ring is a byte-wide daisy chain on ``ring_clk``. Each station delays
the stream by one cycle. Station 0 is the top (first and last), station
``k + 1`` is slice ``k``. The order is the top, the bottom row west to east
(slices 0 to 2 at N = 6), the top row east to west (slices 3 to 5), and
back to the top.

A frame is exactly ten bytes with ``ring_in_frame`` high; frames may follow
each other with no gap.

====  ===========================================================
Byte  Content
====  ===========================================================
0     bits 7:4 station (15 = every slice, writes only),
      bit 1 done (set by the station that served the frame),
      bit 0 write (1) or read (0); bits 3:2 zero
1     register address
2..5  write data, little-endian
6..9  read data, little-endian, filled by the addressed station
====  ===========================================================

A station serves a frame addressed to it: it writes the register when
byte 5 passes, or puts the register's value into bytes 6 to 9, and sets
the done bit as byte 0 passes. A frame for another station passes
unchanged. Reads and writes of unknown addresses set done and return zero.

The station's frame logic runs on ``ring_clk``. Registers live on ``clk``.
A toggle request crosses to ``clk`` through a two-flop synchroniser with the
address and write data held, the core side answers with a toggle and a held
read word, and the answer crosses back the same way. The round trip fits in
the four ring cycles between byte 1 and byte 6. The read word
(``hold_rdata``) changes only before the acknowledge toggles: it is loaded
from the register file in the access, or cleared with the toggle that
answers a request in either reset without an access. From the toggle to the
next request it holds, in either reset too, so every bit that the ring side
loads into ``read_word`` is stable.

Each side learns of the other's reset through a two-flop synchroniser. The
ring reset, registered on ``ring_clk`` (``ring_reset_seen``), makes the
``clk`` side answer requests without an access. The ``clk`` reset,
registered on ``clk`` (``core_reset_seen``), clears the byte 0 match, so a
frame whose byte 0 meets it passes unserved. It reaches the match within 3
ring cycles of the reset's start and leaves it up to 3 ring cycles after
the reset's end. A frame in that last window passes unserved too; the
interface allows this for a frame that begins within 16 ring cycles of a
reset.

The frame position restarts at 0 in ring reset. A station whose input
carries a frame byte in its last cycle in ring reset sets ``frame_skip``:
it can't find byte 0 of that frame or of frames that follow with no gap.
While ``frame_skip`` is set the decode sees no frame, so the station serves
nothing and passes every byte unchanged. The first cycle with
``ring_in_frame`` low clears it.

At the top all ring stations enter ring reset together, and the slices
leave it in ring order (``kells_reset_sync``): ``slice_ring_rst[k]`` falls 2
ring cycles after that of the station before it (``ring_rst`` for slice
0), through ``slice_ring_delay[k]``. A slice's last cycle in reset then
sees a byte that the station before it passed. Released together, a slice
would see the idle output of its neighbour still in reset, take it for the
gap before a frame, and serve the rest of a frame that the top skips.

Slice registers (station ``slice_id + 1``)
------------------------------------------

=======  ======  ===========  =============================================
Address  Access  Reset        Register
=======  ======  ===========  =============================================
0x00     RO      0x4B53_0001  identifier
0x01     RW      1,000,000    tick period in clk cycles; values below 4,096
                              act and read back as 4,096
0x02     RW      100          timeout in ticks, 1 to 126 (0 acts as 1,
                              127 and more as 126)
0x03     RW      0x1          bit 0 scanner enable
0x10     RO      0            fragments accepted
0x11     RO      0            frames sent
0x12     RO      0            drops (datagrams not delivered, counted once)
0x13     RO      0            timeouts
0x14     RO      0            unfragmented frames bypassed
0x15     RO      0            fragments refused (no buffer, no descriptor,
                              over 16,384 B, set full, short frame)
0x16     RO      ---          bits 8:0 free blocks, bits 24:16 free descriptors
=======  ======  ===========  =============================================

Counters are 32 bits and wrap.

Top registers (station 0)
-------------------------

=======  ======  ===========  =============================================
Address  Access  Reset        Register
=======  ======  ===========  =============================================
0x00     RO      0x4B46_0001  identifier
0x01     RO      N            slice count
0x02     RW      0x0000_FFFF  hash seed, bits 15:0 (write only while idle)
0x10+P   RO      0            port P frames accepted
0x14+P   RO      0            port P frames dropped as malformed
0x18+P   RO      0            port P frames sent
=======  ======  ===========  =============================================

Parser checks and hash
----------------------

The parser reads the outer Ethernet header (14 bytes, no VLAN tag) and the
IPv4 header that follows it. A frame is malformed, dropped whole and
counted in its port's malformed counter, when any of these holds:

* ethertype is not 0x0800, version is not 4, or IHL is below 5;
* protocol is neither 17 nor 47;
* the frame ends before byte 14 + 4 x IHL within its first 48 bytes;
* total length is not above 4 x IHL (no payload);
* MF is set and the payload length is not a multiple of 8;
* 8 x offset + payload length is above 65,535.

The parser decides a frame once beat 2 or the frame's last beat is
accepted, whatever its IHL, so it never waits for IPv4 options. A frame of
more than 48 bytes that ends inside its options reaches its slice as a
short frame.

The key is {source, destination, protocol, id}, 88 bits. The hash is
CRC-16 with polynomial 0x1021 over the 88 key bits, most significant bit of
the source first, starting from the hash seed register, with no reflection
and no final XOR. The set is CRC bits 7:0 and the slice is
floor(CRC[15:8] x N / 256). A frame with MF clear and offset 0 is tagged
bypass. Bytes past 14 + total length (Ethernet padding) are carried to the
slice and ignored there.

The egress port of a datagram is the ingress port of the first of its
fragments that the slice placed; a bypass frame leaves on its own ingress
port.

Slice internals
---------------

Memories
~~~~~~~~

Each macro sits behind a wrapper of the same ports (``kells_sram_256x128``,
``kells_sram_256x64``): ``addr[7:0]``, ``ce``, ``we``, ``wdata``, ``rdata``
and ``test_en``. A read with ``ce`` high returns the word one cycle later. A
write replaces the whole word. The read data of a write cycle, and of a cycle
after ``ce`` low, are unknown and never used.

The wrapper gates the macro's clock with ``ce`` (``u_cg_mem``), so an
unselected macro takes no clock edge and its read data holds. ``test_en`` is
the slice's ``scan_en`` and opens the gate in scan shift. The gate's enable
must meet the clock gate's setup time, ahead of the macro's clock edge, where
before it met the macro's own ``ce`` setup.

======================  ==========  ===========================================
Instance                Macro       Use
======================  ==========  ===========================================
u_ctx.u_way0, u_way1    256 x 128   context ways, indexed by set
u_order.u_pool          256 x 64    descriptors
u_bufwr.u_bank0..3      256 x 128   buffer words; bank b holds word b of each block
======================  ==========  ===========================================

Context entry (128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~

==========  =====  =========================================================
Bits        Width  Field
==========  =====  =========================================================
87:0        88     key
88          1      valid
89          1      gap: descriptors exist beyond the contiguous count
90          1      discard
97:91       7      timestamp (tick count modulo 128)
105:98      8      head descriptor
113:106     8      tail descriptor
125:114     12     contiguous count, 8-byte units (0 to 2,048)
127:126     2      egress port (ingress port of the first fragment seen)
==========  =====  =========================================================

Descriptor (64 bits)
~~~~~~~~~~~~~~~~~~~~

==========  =====  =========================================================
Bits        Width  Field
==========  =====  =========================================================
12:0        13     offset, 8-byte units
27:13       15     length in bytes (0 to 16,384; 0 after a full overlap)
35:28       8      first block of the fragment's chain
46:36       11     skip: 8-byte units of the chain before this piece's data
54:47       8      link: next descriptor (meaningless at the tail)
55          1      MF
56          1      own: this piece frees the chain (0 on the second piece
                   of a split)
63:57       7      zero
==========  =====  =========================================================

Block chain
~~~~~~~~~~~

* 256 blocks of 64 bytes; block ``k`` is row ``k`` of all four banks.
* The next-block table (256 x 8 flops) links each fragment's blocks. The
  free list is threaded through the same table: ``free_head``, ``free_count``.
* At a fragment's header the writer checks ``free_count >= ceil(len / 64)``,
  a free descriptor, and ``8 x offset + len <= 16,384``; if all hold it
  subtracts the blocks from ``free_count`` and takes the descriptor. The
  first block is popped at the header and sent as ``hdr_blk`` or ``bp_blk``,
  so a chain freed between the header and the first word can't move it.
  The other blocks are popped as the words are written, so the chain is
  the free list's own order. After the last pop the writer writes
  ``next[last] = last``, which ends the chain.
* Freeing a chain walks it from its first block to the self-linked block
  and pushes each block onto the free list, one block a cycle. The walk
  shares the table's read port with the reader's fetch. The fetch takes the
  port only in a cycle in which it skips a block, or stands at the last
  word of a block that is written (or produced in that cycle) with output
  room and room in its chain-free queue: it reads that word, or ends the
  piece there at a short mark. A fetch that waits for the writer, for
  output room or for room in its chain-free queue never stops the walk.

Slice operation
~~~~~~~~~~~~~~~

1. ``d_`` inputs are registered, then written into ``u_infifo`` (7 beats
   and 3 headers; a frame is at least 3 beats long).
2. ``u_bufwr`` takes the head beat each cycle. At ``d_sof`` it allocates
   (or refuses) and hands the header with ``{desc, first block, refused,
   seq}`` to ``u_ctx`` (or, for bypass, straight to ``u_reader``'s queue).
   It strips ``payload start`` bytes, realigns the payload to byte 0 of word
   0 and writes one word a cycle into bank ``w mod 4``, row = block of word
   ``w``. Words past the payload length (Ethernet padding) are not written.
   A frame that ends before its payload length is short: the writer sets
   ``short[first block]`` and reports it.
3. ``u_ctx`` runs address, read, compare, update and write-back. A header
   is issued from a queue of four slots. Its write-back slot, three cycles
   after the read, is reserved at once, and headers are issued at least four
   cycles apart, so no header reads a set before the previous header's
   write-back. The other cycles go, in this order, to the post-reset
   clearing, a scanner eviction write, an ordering-engine result write and a
   scanner read. A scanner eviction waits in one register, which the compare
   stage forwards by set. The compare stage also forwards a walk's result
   that is offered (``or_valid``) and not yet written, by set, to the way
   ``or_way``; no other write is forwarded.
4. A set with an open walk is pending. No scanner visit to it issues, and a
   header to it issues only on the walk's result, below. The oldest slot
   that may go is issued. A slot may go when its set is not pending and no
   older slot holds its set. It passes an older slot only if its MF is set.
   With MF clear it also waits until every walk opened by an older header
   has written its result. The oldest slot also goes while the oldest open
   walk offers a result that completes no datagram, or in the cycle before
   it offers one (``or_next``), when that walk is its set's. With MF clear,
   that walk may also be the one walk of an older header left, since such a
   walk sends no completion. The result is written in one of the next two
   cycles (the eviction register may take the first), before the header's
   write-back, and the compare stage forwards it. A slot that passes an
   older one waits for the result write. A walk start sets pending over a
   result write of the same set in one cycle. Commands for one context
   therefore execute in arrival order, and an in-order completion never
   reaches ``u_reader`` before that of a walk opened by an earlier
   fragment. A header with MF set that passes an older one and completes
   its datagram by a walk can still complete ahead of the older one; this
   needs two interleaved datagrams, and their frames may then leave in
   either order.
5. At most four walks are open. A header issues only while fewer than four
   are open, since it may open one. ``u_ctx`` keeps the set, key and
   timestamp of each open walk, in walk order, and merges the key and
   timestamp into the walk's result write.
6. A header whose key hits with the gap clear and the offset at or above the
   count, or a header that creates its context (any offset), appends:
   ``u_ctx`` sends an append command to ``u_order`` and writes the new tail
   itself. At ``offset = count`` it adds the length to the count. Above the
   count it sets the gap. At ``offset = count`` with MF = 0 the datagram is
   complete: the entry is written invalid and a completion is sent to
   ``u_reader``. A hit with the
   gap set or the offset below the count walks: ``u_ctx`` writes the entry,
   marks the set pending and sends a walk command. A refused header marks
   its context discard (or creates it marked) and sends no command. A header
   whose set is full is dropped on its own with a drop command.
7. ``u_order`` executes commands in arrival order over ``u_pool``. An
   eviction or drop that waits for the writer while a command waits behind
   it is parked and runs later (see `Commands (u_ctx to u_order)`_). An
   append takes three accesses (tail read, descriptor write, tail write),
   or one (descriptor write) to an empty list. The reader's descriptor reads
   and the sequencer alternate when both want the port, but an append with
   a command queued behind it wins over a walk read of the reader
   (``pr_walk``), which keeps its turn until the append ends; a job's first
   read still alternates. An idle engine with
   no command queued or arriving reads the list head of a header that will
   walk in the header's update cycle (``pk_``); a walk that starts from idle
   reads its head in its start cycle otherwise.
8. A walk reads the list from the head, one descriptor a cycle, up to three
   ahead. It places the new fragment before the first piece whose offset is
   at or above the fragment's. Older pieces that the fragment overlaps are
   trimmed (base: the new fragment's bytes win). A piece inside the new
   fragment is kept at length 0. A new fragment inside an older piece splits
   it with a second descriptor; if none is free the context is marked
   discard and the older piece is kept whole. A trimmed or split
   front piece takes MF = 1; the back piece of a split keeps the MF bit and
   has ``own`` clear. The walk rewrites only the descriptors that changed
   or whose successor changed. It carries on over the successors until the
   list ends, the run from offset 0 breaks past the fragment, or an MF = 0
   piece joins the run. The result is the new head and tail, the count (the
   run from offset 0, in 8-byte units), the gap (pieces beyond the run),
   valid clear when the datagram is complete, and discard. A walk stops
   ahead when it emits the new fragment, MF set and at offset 0, as the
   list's head, and the list's last piece is alone behind it in the fetch
   queue, holds data, has MF set and starts where the fragment ends: that
   piece stays as written, so the result is known then (the run to the
   piece's end, no gap). The walk's one pool write is then the new
   fragment, linked to the piece. A stop ahead whose piece has no skip and
   owns its chain names the new fragment and the piece to ``u_bufwr``
   (``sa_``), and a walk that trims, covers or splits an older piece names
   that piece (``tp_``). A result that completes no datagram is
   offered in the cycle after the walk stops or stops ahead, while its pool
   writes may still run; a result that completes its datagram once the pool
   writes are done. The walk finishes, and the engine goes on to the next
   command, in the cycle of its last pool write, while the result waits;
   the result write clears pending. Every later command runs after the pool
   writes, and ``u_reader`` reads the pool for an in-order completion only
   once the commands before it have run.
   A walk completes early when an older piece placed after the new fragment
   closes the run with MF clear: the head is final then and the list ends
   at the old tail. The walk finds it when it emits that piece, one element
   ahead when the new fragment (MF set) joins the run and the queued piece
   behind it starts where the run ends, clear of the fragment, or in its
   start cycle for a one-descriptor list whose head was read ahead: an
   offset-0 fragment that ends where the only piece starts. It also
   completes in its start cycle from the run record (``rr_``): the pieces
   that the last append above the count of a list with the gap clear (an
   empty list, or the run from offset 0) put behind that run, while every
   later command on its set is a walk whose fragment starts where the list
   ends, becomes its tail and changes, splits or discards no older piece.
   The list is then the run from offset 0 (none for an empty list) and a
   run of pieces as written, each starting where the one before it ends. A
   walk of a fragment with MF set that starts at the count and ends where a
   closed run (last piece MF clear) starts, on a list other than a single
   piece, that starts from idle with no result waiting and no completion
   held, completes the datagram then (``run_complete``); any other command
   on the set drops the record. Such a walk's only pool writes are the fragment and the link of
   the piece before it: ``wc_open`` falls once an element after the
   fragment is out and those writes are done (``run_written``), while the
   walk goes on over the run. The completion
   ``wc_`` goes in the next cycle, before the result write. A walk that the
   new fragment or a split's second piece completes sends ``wc_`` in the
   cycle after its result write. ``wc_open`` is high from an early
   completion until that walk's pool writes are done.
9. ``u_reader`` takes completed datagrams and bypass frames in order. It
   reads each descriptor through ``u_order``'s reader port, reads the chain
   words, packs them into datagram words in offset order, parses the tunnel
   header from the datagram's first 32 bytes, across pieces where the
   offset-0 piece is shorter, strips it and emits the inner frame. The
   writer wins a bank clash. A read of the word that the writer is writing
   in that cycle takes the write data. A read of the word that the writer's
   realigner produces in that cycle (an early read) reads no bank and takes
   the write stage's word in the next cycle, so the reader can follow the
   writer in step. It never reads a word of the fragment being written
   before the realigner has produced it. A short fragment's chain is marked
   short at its last beat. The mark is up from the next cycle, in which the
   writer first counts the word that the last beat completes and makes its
   flush word; the reader reads neither and ends the frame at the mark. The
   last beat's word is not offered for an early read. After the MF = 0
   descriptor it follows the list to the tail without sending, and frees
   every descriptor and every owned chain.
   The writer keeps a copy of the last stored offset-0 fragment's first four
   words, or of all its words when it is shorter, with its descriptor,
   first block and length, an older copy (the copy that a new offset-0
   fragment of another key replaced) and a third copy (the older copy that
   that shift moved). When a datagram's head piece is the fragment of any
   copy, the copied words enter the reader's packer one a cycle from the
   start of the job, and the fetch of the piece starts at word 4. A fetched word may enter the packer in the cycle of the copy's
   last half word, behind it. The copied words enter with no look at the
   reader's output FIFO of 8 entries and bring up to three beats, so a job
   that would start on a copy, with the walker and the data path idle,
   waits until the FIFO holds at most two entries (``fast_wait``), the fill
   at which the fetch asks for a word (``out_room``). The slice run
   ``reader_hold`` holds egress with 6 beats in the FIFO and the fetch idle
   as such a job completes by a walk, 8 times in each revision
   (``make fifo-check``, in CI, which fails the run below that count). The writer also records the second piece:
   the fragment of the copy's key with MF set that it stores after the
   copied one and that starts where the copied one ends (descriptor, first
   block, length), or, with no such record, the piece stored before the
   copied fragment that the copied fragment's walk links behind it as it
   stops ahead; and the third piece: the fragment of the key with MF set
   that it stores after the second and that starts where the second ends.
   The records belong to the last copy only, and name pieces of the copy's
   own datagram: a record whose fragment is not placed when that datagram
   completes is dropped, and the copy takes no record after it
   (`Second-piece record (u_bufwr to u_reader)`_).
   A job that starts from an idle walker acts in its start cycle:

   * a bypass frame, an in-order completion of two pieces whose head lies
     wholly in the copy, or a walk pair whose head lies wholly in the copy,
     pushes its last piece and reads no descriptor;
   * an in-order completion of three or more pieces whose head lies wholly
     in the last copy pushes the recorded second piece when the record is
     live; when the record names the old tail, the last piece follows in
     the next cycle; when the third piece is recorded, it follows in the
     next cycle (``W_REC3``): when it is the old tail, the last piece
     follows it and the job reads no descriptor before the walk from the
     head, whether or not the prior commands have run; otherwise the old
     tail's descriptor, read in the start cycle, is held for a cycle behind
     it (``held_*``), and with no read in the start cycle the walk from
     the head follows it;
   * any other walk pair pushes its head piece, from its first block and
     length, in the next cycle, and its last piece after it;
   * any other job that comes straight from a completion input reads its
     first descriptor, an in-order completion when its prior commands have
     run by its start cycle, a walk when ``wc_open`` is low then: for an
     in-order completion of three or more pieces with its head wholly in
     the copy, the old tail. The old tail is the next piece when it starts
     where the last recorded piece that the job pushed (or, with no record,
     the head) ends, holds data and has MF set, and the last piece follows
     it. Otherwise, and when the start cycle reads nothing, the walk reads
     from the head.

   After the early pieces, a walk from the head reads and frees the
   descriptors before the old tail, whose pieces then have length 0 but for
   the recorded pieces. A walk of a job that pushed recorded pieces pushes
   them again with nothing to send or free.
   A walk reads the next descriptor in the cycle that the one before it
   returns, from its link (``walk_next``), when the piece FIFO is empty, the
   returned descriptor is not the job's old tail and the job pushed no old
   tail early, so it reads one descriptor a cycle while the ordering
   engine's sequencer leaves the port free; otherwise it reads one in two
   cycles, and none while an append with a command queued behind it
   takes the port.
   The last piece of an in-order completion is fetched as soon as the job
   reaches it, and its descriptors are freed once its append has run. A
   walk's list is read once ``wc_open`` is low. A walk pair (the new
   fragment at the head, one older piece as written behind it, the list's
   tail) reads no descriptor: the head comes from the copy or from its
   first block and length, the piece from its block and length, and both
   descriptors are freed once ``wc_open`` is low. A walk pair or a walk's
   completion whose head is
   the fragment that the copy is still taking starts on the copy when the
   walker and the data path are idle, and otherwise waits until they are
   idle or the copy is done. A copied word then enters the packer once the
   writer has written it, while the frame goes on or once it has ended with
   its payload (``sn_fill_ok``). A head of at most 64 bytes lies wholly in
   the copy, and the last piece is pushed in the start cycle. A longer head
   is pushed in the next cycle as a piece that starts after the copy, and
   the fetch reads its fifth word on behind the writer; the last piece
   follows it. The fetch waits until every copied word is written and
   whole, or until the writer produces the copy's last word, a half, at a
   beat other than a short fragment's last beat: that half then enters in
   the next cycle with the fetched word. When the fragment ends short while
   copied words are still to enter, the frame is cut after the copied
   words that have entered, and a fetched word of that cycle is dropped; a head that ends short after
   the copy is cut by its chain's short mark.
   Under a 36-byte tunnel header the first beat leaves with datagram word 2
   when the first 4 bytes of word 3 wait in the packer as a half word, as
   word 2 reaches the strip or while the strip holds it, or when the copy
   holds them and its word 3 is next to enter as the copied word 2 reaches
   the strip; word 3 then brings no beat of its own.
10. ``u_tscan`` offers one set a cycle, a full sweep of 256 sets within
    one tick; ``u_ctx`` takes a visit in a free port cycle. A valid way
    expires when its age, ``(now_ts - ts) mod 128``, is above the timeout.
    A datagram whose last fragment was written at cycle t is evicted no
    earlier than t + timeout x period and no later than
    t + (timeout + 2) x period + 64. The largest timeout, 126, expires at age
    127, in the last tick before the age wraps, and that tick's sweep visits
    every set. A way that a header in update or write-back is writing is
    left alone, since the header refreshes it. An expired way is written
    invalid through the eviction register, and an eviction command is
    queued in ``u_order``. It frees the list once the writer has finished
    the evicted datagram's fragment that is still being written, if there
    is one. No other datagram's fragment holds it, and neither a fragment
    that pauses at ingress nor egress backpressure stops the sweep.
11. Drops are counted once per datagram, when it is finally disposed of:
    at timeout, or when the reader frees a completed datagram that is
    discarded, has no known tunnel, or was found short.

Tunnels stripped
~~~~~~~~~~~~~~~~

The writer has already removed the outer Ethernet and IPv4 headers, so the
payload starts with the tunnel header.

============  ===========================================================
Outer proto   Header removed
============  ===========================================================
47 (GRE)      GRE version 0 with R clear: 4 bytes + 4 for each of C, K,
              S; protocol type 0x88BE
              (ERSPAN II, 8 more bytes) or 0x22EB (ERSPAN III, 12 more
              bytes, and 8 more when its O bit, bit 0 of its byte 11,
              is set)
17 (UDP)      destination port 4789 and VXLAN flags with I set: 16 bytes
other         unknown tunnel: the datagram is freed and counted as a drop
============  ===========================================================

Internal interfaces of the slice
--------------------------------

Signal names below are the port names of the units. All are on ``clk``,
active high, and registered at the driving unit unless marked (comb).
``seq`` is an 8-bit fragment number given by ``u_bufwr`` at each header,
wrapping; comparisons use modulo-256 distance, read only where the two
values are close: in ``u_ctx`` a stored header's ``seq`` in update and the
fragment-in-write record's ``seq`` against ``wr_done_seq`` (1 to 3 ahead
while the fragment is written), an eviction's or drop's ``seq`` as the
command arrives at ``u_order`` (within 64 of ``wr_done_seq``; an assertion
in ``u_order`` checks it), and a completion's command index as it arrives
at ``u_reader``. A command or completion that then waits is judged by
flags that are set when the compared value, which steps by one, meets it,
and stay set (see Commands and Completions below).

Input FIFO to writer (``u_infifo`` to ``u_bufwr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ff_valid``, ``ff_sof``, ``ff_eof``, ``ff_data[127:0]``, ``ff_bytes[4:0]``
(bytes in the beat), ``ff_meta[135:0]``, ``ff_blocks[8:0]`` and
``ff_over_end`` (valid with ``ff_sof``), and ``ff_pop`` back (comb).
``u_infifo`` pulses ``d_credit`` in the cycle after each pop, and sends its
7 initial credits once ``init_done`` from ``u_ctx`` and the writer's block
list are ready.

Header (``u_bufwr`` to ``u_ctx``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hdr_valid``, ``hdr_ready`` (comb, from ``u_ctx``; low when its 4-entry
header queue is full, which stalls the writer at the next header),
``hdr_key[87:0]``, ``hdr_set[7:0]``, ``hdr_offset[12:0]``, ``hdr_mf``,
``hdr_len[15:0]``, ``hdr_port[1:0]``, ``hdr_desc[7:0]``, ``hdr_blk[7:0]``,
``hdr_refused``, ``hdr_seq[7:0]``. Bypass frames are not sent here.
A refused header still goes to ``u_ctx``, which marks the context
discard (or creates it marked) and stores nothing.

Descriptor allocation (``u_order`` to ``u_bufwr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_order`` keeps the 256-bit descriptor free map and offers
``da_avail`` and ``da_idx[7:0]`` (a free descriptor, prefetched).
``u_bufwr`` pulses ``da_take`` (comb) to take it; the next offer comes
the cycle after. ``da_free_count[8:0]`` is for the status register.
Offers wait in a queue of two, filled by a search of the map in two
registered steps (first free descriptor of each group of 16, then the
first group). A found descriptor leaves the map at once, so the one on
offer is never taken twice. A walk that splits a piece takes the offer in
a cycle in which ``u_bufwr`` does not.

Writer state (``u_bufwr`` to ``u_ctx``, ``u_order``, ``u_reader``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``wr_busy`` (a fragment is being written), ``wr_blk[7:0]`` (its first
block), ``wr_words[10:0]`` (words written of it so far), ``wr_word_new``
(comb: the realigner produces word ``wr_words`` of it in this cycle; the
reader's early read, ``rd_early``, asks for that word; low at the last
beat of a short fragment), ``wr_done_seq[7:0]`` (``seq`` of the last
fragment completely written) and ``wr_done_any`` (at
least one written since reset). ``short_query_blk[7:0]`` in and
``short_hit`` out (comb): the chain that starts at that block ended short,
high from the cycle after the fragment's last beat (after the tail cycle
for a frame of one beat) until the chain is freed.

Offset-0 copy (``u_bufwr`` to ``u_reader``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sn_valid`` (the copy is whole and its piece is as written), ``sn_filling``
(the copied fragment is still being written), ``sn_desc``,
``sn_blk`` (the fragment's descriptor and first block), ``sn_halves[3:0]``
(its 8-byte halves in the copy, at most 8), ``sn_whole`` (the fragment is
at most 64 bytes, so the copy holds all of it) and ``sn_word0`` to
``sn_word3``. ``sn_hold`` back (comb): the reader is injecting the copy,
which then stays as it is; a new offset-0 fragment in that time only drops
it. A later fragment of the same key that overlaps the copied fragment, or
a fragment that takes its descriptor again, drops the copy. While the
copied fragment is written, ``sn_fill_ok`` (comb) is high while its frame
goes on and in its tail cycle when it did not end short; ``sn_short`` is
high from that tail until the next copy starts when it ended short.

The older copy: ``so_valid``, ``so_desc``, ``so_blk``, ``so_halves``,
``so_whole`` and ``so_word0`` to ``so_word3``, with ``so_hold`` back
(comb, the reader is injecting it). A new offset-0 fragment of another
key that replaces a whole, valid copy moves the copy here (``so_shift``),
unless ``so_hold`` is high or the fragment takes the copy's descriptor. A
stored fragment of the older copy's set that starts below its end, or that
takes its descriptor, clears ``so_valid``; the set stands for the key.

The third copy: ``st_valid``, ``st_desc``, ``st_blk``, ``st_halves``,
``st_whole`` and ``st_word0`` to ``st_word3``, with ``st_hold`` back
(comb, the reader is injecting it). A ``so_shift`` that finds the older
copy valid moves it here (``st_shift``), unless ``st_hold`` is high or the
new fragment drops the older copy. A stored fragment of the third copy's
set that starts below its end, or that takes its descriptor, clears
``st_valid``. The reader takes a head from the last copy first, then the
older, then the third.

Second-piece record (``u_bufwr`` to ``u_reader``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sp_valid`` (the record is live and the copy valid), ``sp_desc``,
``sp_blk`` (the fragment's descriptor and first block), ``sp_len[14:0]``
and ``sp_end[15:0]`` (its end, in bytes). The writer takes a stored
fragment with the copy's key and MF set whose offset is the copied
fragment's length (``sp_take``), except in a cycle of a stop ahead whose
new fragment is the copied one (``sa_valid`` with ``sa_head`` equal to
``sn_desc``, ``sa_copy``). In that cycle, with no record live, it takes
the stop ahead's piece (``sp_link``): a piece stored before the copied
fragment, with MF set, no skip and its own chain, starting where the
copied fragment ends. The fields' multiplexers select on ``sa_copy``. A
new offset-0 fragment, a drop of the copy, a later fragment of the key
that starts before the recorded fragment's end, or a fragment that takes
its descriptor again drops the record. A walk's change of the recorded
piece (``tp_valid`` with ``tp_idx`` equal to ``sp_desc``, ``sp_changed``)
drops it too: a fragment of the key that the writer took before
``sp_link`` and that overlaps the piece walks after the stop ahead and
trims, covers or splits it. While the record is live, the recorded
fragment is the piece after the copied head, as written, with only pieces
of length 0 between them.

The copy's datagram is the one whose list has the copied fragment as its
head. The writer takes the completions to the reader as inputs: ``cc_valid``
with ``cc_head`` (``u_ctx``) and ``wc_valid`` with ``wc_head``
(``u_order``). ``copy_complete`` is high in the cycle of a completion
whose head is ``sn_desc``. From the next cycle the copy is closed
(``snoop_closed``) until a new copy starts. ``sp_take``, ``s3_take``
take no fragment while the copy is closed or in the ``copy_complete``
cycle. ``sp_placed`` is set by the command (append or walk, ``oc_valid``
with ``oc_type[1]`` low) whose ``oc_desc`` is ``sp_desc``, and by
``sp_link``; ``sp_take`` clears it. ``s3_placed`` is the same for
``s3_desc``. In the ``copy_complete`` cycle a record whose fragment is not
placed is void (``sp_void``, ``s3_void``): ``sp_valid`` and ``s3_valid``
are low in that cycle, for a job that starts on the completion in it, and
the record is dropped at its end.

The rule rests on order. Fragments reach the context pipeline and the
ordering engine in arrival order. Each piece of a datagram has its command
before the datagram's completion goes out; the completing fragment of an
in-order completion has MF clear and is never a record. A fragment of the
key stored after the completing fragment belongs to a later datagram, and
its command comes after the completion: a header of the same set issues at
least 4 cycles after the completing header, whose ``cc_valid`` comes 2
cycles after its issue. After a walk that completes, a header of the set
issues at the earliest in the cycle after the walk's result write, the
cycle of a completion that is not held, and its command follows 3 cycles
later; while a completion is held, ``wc_held`` stops every header. So a
record names a piece of the copy's datagram exactly when its fragment was
placed before ``copy_complete``. A copied fragment whose datagram is
evicted or dropped sees no completion; its records are never used, since a
completion with ``sn_desc`` as its head needs that descriptor taken again,
which drops the copy.

The slice run ``orders`` sends fragments of a completed datagram's key
right behind its completing fragment: a copy of its second piece, twice,
where the second piece came before the offset-0 piece, and a later
datagram's fragment where the recorded second piece ends, right behind
the last fragment and one cycle later.

The third-piece record: ``s3_valid`` (the record and the second-piece
record are live), ``s3_desc``, ``s3_blk``, ``s3_len[14:0]`` and
``s3_end[15:0]``. The writer takes a stored fragment with the copy's key
and MF set whose offset is ``sp_end`` (``s3_take``). A drop of the
second-piece record, a new second-piece record (``sp_take`` or
``sp_link``), ``sp_changed``, ``sp_void``, ``s3_void``, a later fragment
of the key that starts before ``s3_end``, or a fragment that takes
``s3_desc`` again drops it. While it is live, the recorded fragment is the
piece after the recorded second piece, as written, with only pieces of
length 0 between them.

Stop ahead and changed pieces (``u_order`` to ``u_bufwr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All comb. ``sa_valid`` is high in a walk's stop-ahead cycle when the piece
behind the new fragment has no skip and owns its chain: ``sa_head[7:0]``
(the new fragment's descriptor), ``sa_desc[7:0]``, ``sa_blk[7:0]``,
``sa_len[14:0]`` and ``sa_end[15:0]`` (the piece's descriptor, first
block, length and end, from the walk's fetch queue). ``tp_valid`` is high
in a cycle in which a walk emits an older piece that it trims, covers or
splits, with ``tp_idx[7:0]``, that piece's descriptor. No flop carries
them: the second-piece record's fields take them.

Last-fragment hint (``u_bufwr`` to ``u_reader``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lh_valid`` is high for one cycle, the cycle after the writer takes the
header of a stored fragment with MF clear and a nonzero offset, whether or
not it completes its datagram. ``lh_port[1:0]`` is the copy's port
(``snoop_port``) when the copy of the last stored offset-0 fragment is live
and has the fragment's key, and otherwise the fragment's own ingress port.
The copy's port is the copied fragment's ingress port until the append or
walk command of its descriptor leaves ``u_ctx`` (``oc_valid``, ``oc_type``
0 or 1, ``oc_desc``), and then that command's egress port (``oc_entry``
bits 127:126), so it names the datagram's egress port once the fragment
is placed. A command in the same cycle as the hinted header counts.

Walk hint (``u_ctx`` to ``u_reader``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``wh_valid`` is high in the update cycle of a header, not refused, that
finds its key and is at offset 0, or has MF set and finds the gap set with
its offset at or below the count; ``wh_port[1:0]`` is the entry's egress
port. Such a header opens a walk (or, at offset 0, appends to an empty
list) that joins the run from offset 0, and may complete its datagram;
``lh_valid`` does not rise for it, since its MF is set.

Head read ahead (``u_ctx`` to ``u_order``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pk_valid`` is high in the update cycle of a header that opens a walk,
with ``pk_idx[7:0]``, its entry's head. ``u_order`` reads that descriptor
then when its sequencer is idle, its command queue empty and no command
arrives; nothing writes the pool before the walk's command arrives in the
next cycle. A walk that starts from idle in that cycle with that head
fills its fetch queue from the read at once (``peek_hit``) and, when the
head is not the list's tail and the port is granted, reads the head's
successor in that cycle from the link of the word read ahead
(``peek_fetch``).

Commands (``u_ctx`` to ``u_order``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``oc_valid``, ``oc_ready`` (comb, queue of 8; high while at least three
entries are free, since up to three commands can be on their way when
``u_ctx`` issues a header), ``oc_type[1:0]`` (0 append, 1 walk, 2 evict,
3 drop), ``oc_set[7:0]``, ``oc_way``, ``oc_entry[127:0]``, ``oc_desc[7:0]``,
``oc_offset[12:0]``, ``oc_len[15:0]`` (below 32,768), ``oc_blk[7:0]``,
``oc_mf``, ``oc_seq[7:0]``. ``oc_idx[7:0]`` (out of ``u_order``) is the
index the next accepted command gets; ``oc_done_idx[7:0]`` is the index of
the last finished one.

``oc_entry`` carries only the fields that ``u_order`` reads, in their
context entry positions: head, tail, count, egress port, valid, gap,
discard and the protocol byte of the key (bits 23:16). The timestamp and
the other key bits are zero. An append carries the entry before the append,
a walk the entry as written back by ``u_ctx``, an eviction the evicted
entry's head, tail, count and gap. ``oc_seq`` is the fragment's own
``seq`` for an append, walk or drop. For an eviction it is the ``seq`` of
the evicted datagram's fragment that the writer is still writing, or
``wr_done_seq`` when there is none.

``u_ctx`` finds that fragment in its fragment-in-write record (set, way,
``seq``). The writer hands a header over at its first beat and takes the
next header only after the last beat, and that header reaches update after
the writer has finished the fragment before it. So at most one stored
fragment whose header has passed update is not fully written. A stored
header in update whose ``seq`` is 1 to 3 ahead of ``wr_done_seq`` writes
the record (an assertion checks that the record is then void). The record
is void once ``wr_done_seq`` has reached its ``seq`` (modulo-256 distance
below 128). A scanner visit that evicts a way notes whether the record
names its set and way, and the eviction waits when the record still names
them as it loads; it then takes the record with it. A refused fragment
stores nothing and is not recorded; ``wr_done_seq`` still advances for it.

``u_order`` keeps a flag with each queued command and with the current
one: set from the modulo-256 distance (below 128 is reached) as the
command arrives, then set when ``wr_done_seq`` equals its ``oc_seq``.
Refused fragments advance the writer while a command waits behind a long
eviction, so a distance read later could be 128 or more.

An eviction or drop whose flag is clear parks once another command waits
behind it (one register: head and tail, or descriptor and chain, and
``seq``). It counts as finished (``oc_done_idx``), and the sequencer goes
on. Every command before it has run, and no later command touches its list
or chain: the evicted entry has left the table, and a dropped fragment is
in no list. The writer finishes fragments in order, so a waiting command
waits for the fragment being written; a second one that waits while the
register is full waits in the sequencer. Once ``wr_done_seq`` equals its
``seq``, the parked command runs before the queue's next command, from an
idle sequencer, and does not step ``oc_done_idx`` again.

* append: write descriptor ``oc_desc`` and rewrite the entry's old tail
  (``oc_entry`` holds the tail before the append) with its link to it.
* walk: insert the fragment into the list of ``oc_entry``, write the
  result entry back through the result port, clear pending.
* evict: free the list from head to tail of ``oc_entry`` once
  ``wr_done_seq`` has reached ``oc_seq``, parked while it waits.
* drop: free descriptor ``oc_desc`` and the chain at ``oc_blk`` once
  ``wr_done_seq`` has reached ``oc_seq`` (a fragment that ``u_ctx`` could
  not place), parked while it waits.

Result write (``u_order`` to ``u_ctx``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``or_valid``, ``or_ready`` (comb; ``u_ctx`` takes it in a free slot),
``or_set[7:0]``, ``or_way``, ``or_entry[127:0]``: head, tail, count, egress
port, discard, gap and valid (clear when the walk completed the datagram)
in their entry positions; the timestamp and key bits are zero. ``u_ctx``
writes these fields with the key and timestamp it kept for the walk.
Results come in walk order. ``or_valid`` rises in the cycle after the walk
stops or stops ahead for a result that completes no datagram, and once the
walk's pool writes are done for one that completes its datagram (see
`Slice operation`_, step 8); the next walk's evaluation waits until the
result is taken. ``or_next`` (comb) and ``or_next_set[7:0]`` (the walk's
set) are high in the walk's stop or stop-ahead cycle, the cycle before a
result that completes no datagram is offered; ``u_ctx`` may issue a header
of that set then or while the result is offered (step 4).

An eviction write may take the cycle after such a header's read; the result
is then written in the header's update cycle, and the header's write-back a
cycle later leaves the header's entry in the table. The slice bench's
``forward_evict`` run reaches this order, and ``make ctx-check`` fails it
when fewer than 4 headers read the set after it.

Completions (to ``u_reader``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three sources, each a one-cycle pulse that ``u_reader`` always accepts
into its queue of 8. ``u_reader`` drives ``rq_space`` high while at least
three entries are free; while it is low, ``u_ctx`` issues no header,
``u_order`` sends no walk completion and ``u_bufwr`` starts no bypass
frame. Each source sends at most one completion after a cycle with
``rq_space`` high, so the queue never holds more than 8.

``u_bufwr`` takes ``cc_valid``, ``cc_head``, ``wc_valid`` and ``wc_head``
too, for its records (`Second-piece record (u_bufwr to u_reader)`_).

* ``cc_`` from ``u_ctx``, in-order completion in the header's update cycle,
  one cycle before its append command reaches ``u_order``. No eviction
  command is loaded while a header is in compare or update, so the append
  gets index ``cc_prior_idx + 1``:
  ``cc_valid``, ``cc_head[7:0]``, ``cc_old_tail[7:0]``, ``cc_last[7:0]``,
  ``cc_last_word[63:0]`` (the descriptor being appended), ``cc_bytes[14:0]``
  (datagram length), ``cc_port[1:0]``, ``cc_proto[7:0]``, ``cc_discard``,
  ``cc_prior_idx[7:0]``. The append of ``cc_last`` may not have reached the
  pool yet: ``u_reader`` takes the last descriptor from ``cc_last_word`` and
  goes from ``cc_old_tail`` to ``cc_last`` without reading the link, and it
  reads the pool only after ``oc_done_idx`` has reached ``cc_prior_idx``
  (every command before the append). A completion may wait in the queue
  while any number of commands finish, so "reached" is not a distance:
  ``u_reader`` keeps two flags with each queued completion and with the job
  it has taken, for ``cc_prior_idx`` and ``cc_prior_idx + 1``. Each flag is
  set from the modulo-256 distance when the completion arrives, then set
  when ``oc_done_idx`` (which steps by one) equals its index, and stays
  set.
* ``wc_`` from ``u_order``, completion by a walk, in the cycle after the
  walk finds an early completion (see `Slice operation`_, step 8), or
  otherwise in the cycle after its result write: ``wc_valid``,
  ``wc_head[7:0]``, ``wc_tail[7:0]``, ``wc_bytes[14:0]``, ``wc_port[1:0]``,
  ``wc_proto[7:0]``, ``wc_discard``, ``wc_pair`` (a walk pair),
  ``wc_last[7:0]`` and ``wc_last_word[22:0]`` (the pair's last piece, its
  block and length), ``wc_head_blk[7:0]`` (the pair head's first block).
  ``wc_open`` is high from an early completion until the walk's pool
  writes are done; ``u_reader`` reads no descriptor of a walk's list and
  frees no descriptor of a walk pair while it is high. An early completion
  needs no result waiting (``or_valid`` low), so two completions never meet.
  A walk starts without room in the reader queue. A completion found while
  ``rq_space`` is low, or while one is held, goes into a hold of 4 entries
  instead (head, tail, bytes, port, protocol byte, discard). A held
  completion goes as a walk completion with ``wc_pair`` low, which reads
  its list; held completions go in order, each in the cycle after a cycle
  with ``rq_space`` high in which the sequencer is outside a walk, no
  result waits and no head read ahead is answered. ``wc_held`` (to
  ``u_ctx``) is high while one is held or is being copied into the hold;
  ``u_ctx`` issues no header then, so no walk opens, and every held
  completion is of a walk that was open when the first was held: at most
  four (an assertion checks the hold's depth). A completion is copied in
  the cycle after it is found. An early completion is copied while its
  walk runs, so no held one leaves in that cycle. A completion sent after
  its result write can be copied in the cycle that a held one leaves: it
  goes to the entry after the last held one, and the count stays. With
  four held that entry is the one that the leaving completion is read
  from. Four held and a copy do not meet: with four held, every open
  walk's completion is held. ``kells_slice_tb +test=block_limits``, case
  ``walks_copy_at_hold_pop``, copies a completion in the cycle that one
  leaves, with 3 held; ``make reach-check`` reads 1 such cycle, at most 3
  held then, in both revisions (commit d3e1598).
* ``bp_`` from ``u_bufwr``, bypass frame at its header: ``bp_valid``,
  ``bp_blk[7:0]``, ``bp_bytes[14:0]``, ``bp_port[1:0]``, ``bp_proto[7:0]``.
  A refused bypass frame is not sent; it is counted as a refusal and a drop.

Descriptor reads (``u_reader`` to ``u_order``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pr_req``, ``pr_idx[7:0]``, ``pr_gnt`` (comb, accepted this cycle),
``pr_rvalid`` and ``pr_rdata[63:0]`` one cycle after the grant. In a
job's start cycle ``pr_idx`` comes from the completion inputs
(``cc_head``, ``cc_old_tail`` or ``wc_head``), never from the reader's
queue; a start read that is not granted is made again from the head in a
later cycle.

Frees
~~~~~

* ``fd_valid``, ``fd_idx[7:0]`` from ``u_reader`` to ``u_order``: free one
  descriptor (always accepted).
* ``fc_valid``, ``fc_blk[7:0]``, ``fc_direct``, ``fc_ready`` (comb) from
  ``u_reader`` and ``ec_valid``, ``ec_blk[7:0]``, ``ec_ready`` (comb) from
  ``u_order`` to ``u_bufwr``: free the chain that starts at that block.
  ``u_bufwr`` clears ``short`` for the chain. A chain from ``u_order`` goes
  straight to the free list. So does a chain from ``u_reader`` with
  ``fc_direct`` high: the chain of a bypass frame, one owned piece that no
  other piece reads, whose final record pulses no ``fc_release``. Any other
  chain from ``u_reader`` waits on a deferred list, linked
  through the next-block table, until ``u_reader`` pulses ``fc_release``:
  with the final record after the datagram's last piece, and after each
  owned piece that is not sent (see the release paragraph at the end of
  `Storage clock gates`_); the whole deferred list then joins the free
  list.
* ``u_reader`` frees the old tail and the last descriptor of an in-order
  completion only once ``oc_done_idx`` has passed the append itself
  (``cc_prior_idx + 1``).

Scanner (``u_tscan`` to ``u_ctx``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_tscan`` keeps the tick counter and the sweep, from ``tick_period``,
``scan_enable`` (registers 0x01 and 0x03) and ``init_done``; a period below
4,096 acts as 4,096. A sweep starts at each tick while the scanner is
enabled. It offers ``sv_valid``, ``sv_set[7:0]``; ``u_ctx`` pulses
``sv_take`` (comb) when it issues the visit, and takes none to a pending set,
while the eviction register is full or while a visit is at compare.
``u_ctx`` evicts a valid way whose age, ``(now_ts - ts) mod 128``, is above
``timeout`` (register 0x02; 0 acts as 1, 127 as 126). ``now_ts[6:0]`` and
``tick`` come from ``u_tscan``. ``u_tscan`` raises ``sweep_late`` for a
sweep not finished within its tick (an assertion and a status bit).

Events for the counters
~~~~~~~~~~~~~~~~~~~~~~~

One-cycle pulses to ``u_regs``: ``ev_accepted`` (``u_ctx``, a header
placed), ``ev_sent`` (``u_reader``, a frame's last beat), ``ev_drop_ctx``
(``u_ctx``, an eviction or a set-full refusal), ``ev_drop_rd``
(``u_reader``, a completed datagram freed unsent or truncated),
``ev_timeout`` (``u_ctx``), ``ev_bypass`` (``u_bufwr``), ``ev_refused``
(``u_bufwr`` or ``u_ctx``; both may pulse in one cycle, and each counts),
``ev_short`` (``u_bufwr``, a frame that ended before its payload length;
counted as refused) and ``ev_drop`` (``u_bufwr``, a refused bypass frame).

Ring station (``kells_ring``, both levels)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ports: ``ring_clk``, ``ring_rst``, ``clk``, ``rst``, ``station[3:0]``
(static), ``ring_in[7:0]``, ``ring_in_frame``, ``ring_out[7:0]``,
``ring_out_frame``, and on ``clk``: ``reg_wr``, ``reg_rd`` (pulses),
``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]`` (sampled the
cycle after ``reg_rd``). A register file (``kells_slice_regs``,
``kells_top_regs``) sits on that bus.

Root clock gates
----------------

*KELLS-FRA specification and plan*, section "Clock gating", places the gates
and section "Idle power" sets the target that rests on them. This section is
their contract. A cycle ``t`` is the ``clk`` cycle in which a pin holds a
value; a gate is open in ``t`` when its enable is high in ``t``, and its clock
then rises at the edge that ends ``t``.

================  =================================================================
Gate              Enable
================  =================================================================
``u_cg_in``       ``in_valid``, the pin register of ``d_valid`` (no beat in the
                  clearing after reset)
``u_cg_wr``       ``core_rst | ff_valid | writer_busy | order_busy | oc_valid |
                  pk_valid | pr_req | fd_valid | fc_valid | rd_req | cc_valid``
``u_cg_rd``       ``core_rst | cc_valid | wc_valid | bp_valid | lh_valid |
                  wh_valid | reader_busy | grant_in | credit_in``
``u_cg_ctx``      ``core_rst | hdr_valid | or_valid | sv_valid | ctx_busy``
top, 6 gates      each parser's, the dispatch spine's and the egress spine's: the
                  stage's input valid, or the stage busy
================  =================================================================

1. Every gate's test enable is ``scan_en``. With ``scan_en`` low, a gate's
   clock rises exactly at the edges that end the cycles in which its enable
   is high.
2. Opening, with ``rst`` low from ``t - 1`` to ``t + 1`` (``rst`` reaches the
   units one cycle late, through its pin register):

   * ``u_cg_in`` is open in ``t + 1`` exactly when a beat is at ``d_`` in
     ``t`` after the clearing (the pin register takes none before).
   * ``u_cg_wr`` is open in every cycle from ``t_s + 1`` to ``t_e + 1``,
     where ``t_s`` and ``t_e`` are the cycles of a frame's first and last
     beat at ``d_``, gaps included. A beat holds ``ff_valid`` from ``t + 1``
     until the writer takes it, since an empty FIFO presents the registered
     beat; from the header to the last beat the writer's ``in_frame`` holds
     ``writer_busy``.
   * ``u_cg_rd`` is open in ``t + 1`` after ``x_grant`` or ``x_credit`` in
     ``t`` (``grant_in``, ``credit_in``).
   * ``u_cg_ctx`` is open in ``t + 2`` after a fragment's first beat in ``t``
     at a slice whose four gates are closed in ``t``. A closed ``u_cg_wr``
     means an empty header register and no block owed, so the writer takes
     the header in ``t + 1`` and ``hdr_valid`` is high in ``t + 2``. A bypass
     frame goes to the reader instead (``bp_valid``).

3. Closing. A gate's enable is low in every cycle in which its units hold no
   work and nothing arrives for them. The slice's events are: a beat or a
   credit at ``d_``; ``x_req``, ``x_grant``, ``x_credit``, ``x_valid`` or
   ``x_release`` high; a grant held, from ``x_grant`` to the beat with
   ``x_eof`` or to ``x_release``; ``rst`` high and the context clearing after
   it, up to the first ``d_credit``; a scanner sweep. Every root gate of the
   slice is closed from 16,384 cycles after its last event until its next.
   The bound is the work that the slice's queues can hold at its last event,
   each unit's steps taken one after another:

   =====================================================  ========  =============
   Work left at the last event                            Most      Cycles
   =====================================================  ========  =============
   commands: header register 1, context queue 4,          16        16 each, 256
   context pipeline 2, ordering queue 8, current 1
   walks among them: 4 open and 7 not yet issued, each    11 x 256  4 each, 11,264
   reading at most 256 descriptors (a read and a write,
   each port cycle shared with the reader)
   descriptors read by the reader for discarded           256       4 each, 1,024
   datagrams and by eviction chases; no descriptor is
   taken after the last credit, so each is freed once
   reader jobs: queue 8 and current 1                     9         16 each, 144
   blocks freed by the chain-free engine                  256       1 each, 256
   chains freed                                           256       2 each, 512
   writer's last fragment: write stage, chain end                   16
   sum                                                              13,472
   =====================================================  ========  =============

4. Idle after delivery. At the last event of a slice whose datagrams have all
   been delivered, what is left is the chain frees of its last frames: at
   most ``B + 2 Q + 16`` cycles, with ``Q`` at most 4 entries in the reader's
   free queue and ``B`` at most 256 blocks in their chains, so at most 280
   cycles. The workload's datagrams have at most 1,415 bytes in at most 4
   pieces sent in order, so ``B`` is at most 27 and the bound 51 cycles. Its
   idle window opens once the ingress ports are drained and 200 cycles after
   the last egress beat, so every slice gate is closed through it. The top's
   six gates close once their stages are empty; no bound is derived for them
   here, and the top bench checks them closed through the window.

The sign-off's extra benches check these rules on the RTL: the design's
benches built with ``KELLS_GATE_CHECKS``. A spy on the kit's clock-gate cell
reads each gate's pins, so the checks reach inside the design and stay out of
the design's own benches, whose gate-level runs see the pins only. The top
bench's workload run checks rule 1 at the 30 gates of the block and every
gate closed through the idle window (rule 4). The slice bench checks rules 1
and 2 in each of its extra runs (throughput and hazards; eco overlap in the
eco revision), and rule 3 in idle windows of 17,384 cycles that the case
generator places at the end of the throughput run and, in the eco revision,
after the discarded datagrams of the overlap run, with the scanner off. The
window's gates are judged from 16,384 cycles after the slice's last event.

Storage clock gates
-------------------

ASAP7 has no flop with an enable, so a register that holds its value
otherwise needs a multiplexer back from its output. Storage that is written
seldom, in groups that share one write condition, takes a clock gate per
group below the unit's root gate instead: its flops are clocked by the gated
clock and load the write data with no hold leg. The gate's enable is the
group's write condition, with ``rst`` low where the write waits for it, and
its test enable is ``scan_en``. No group has a reset value. A group holds
exactly the values that it held with the multiplexer.

==============  =====================================  ==========  ==========================================  =====
Unit            Group                                  Entries     Enable                                      Gates
==============  =====================================  ==========  ==========================================  =====
``u_infifo``    ``beat_mem``                           7 x 135     ``take_input``, entry at ``write_ptr``      7
``u_infifo``    ``meta_mem``                           3 x 146     ``take_input & in_sof``, entry at           3
                                                                   ``meta_write_ptr``
``u_bufwr``     ``next_blk``                           256 x 8     ``link_write``, word at ``link_addr``       256
``u_bufwr``     ``sn_word0..3``                        4 x 128     ``snoop_word``, word at ``word_count``      4
``u_bufwr``     copy key, set, length, ``sn_desc``,    1 x 133     a new offset-0 copy starts                  1
                ``sn_blk``, ``sn_halves``,
                ``sn_whole``
``u_bufwr``     older copy ``so_word0..3``,            1 x 554     ``so_shift``: a whole copy moves to the     1
                ``so_desc``, ``so_blk``,                           older entry
                ``so_halves``, ``so_whole``, set,
                length
``u_bufwr``     third copy ``st_word0..3``,            1 x 554     ``st_shift``: the older copy moves to the   1
                ``st_desc``, ``st_blk``,                           third entry
                ``st_halves``, ``st_whole``, set,
                length
``u_bufwr``     second-piece record ``sp_desc``,       1 x 47      ``sp_take`` or ``sp_link``                  1
                ``sp_blk``, ``sp_len``, ``sp_end``
``u_bufwr``     third-piece record ``s3_desc``,        1 x 47      ``s3_take``                                 1
                ``s3_blk``, ``s3_len``, ``s3_end``
``u_bufwr``     ``forward_data``                       1 x 128     ``rd_forward``                              1
``u_bufwr``     ``hdr_*`` fields                       1 x 153     header accepted, not bypass                 1
``u_bufwr``     ``bp_*`` fields                        1 x 33      header accepted, bypass                     1
``u_bufwr``     frame shift, lengths, first block      1 x 56      header accepted                             1
``u_ctx``       ``slot``                               4 x 153     ``queue_push``, slot ``free_slot``          4
``u_ctx``       ``walk_set``, ``walk_key``             4 x 103     ``walk_start``, place ``walks_started``     4
``u_ctx``       eviction mask, set and lists           1 x 68      ``expired0 | expired1``, each true only     1
                                                                   in a scanner visit's compare cycle
``u_order``     ``command``                            8 x 105     ``oc_valid``, entry at ``write_ptr``        8
``u_order``     ``queue_*`` (fetch queue)              3 x 119     a shift (entries 0, 1) or a fill at         3
                                                                   ``queue_fill_slot``
``u_order``     ``write_idx``, ``write_word``          2 x 72      a pop (entry 0) or a push at                2
                                                                   ``write_slot[0]``
``u_order``     ``cur_*`` (current command)            1 x 105     ``start``                                   1
``u_order``     ``tail_word``                          1 x 64      ``append_capture``                          1
``u_order``     ``prev_idx``, ``prev_word``            1 x 72      a walk emits an element                     1
``u_order``     ``split_*``                            1 x 88      a walk splits a piece                       1
``u_order``     ``or_*`` result fields                 1 x 42      a walk stops or stops ahead                 1
``u_order``     ``wc_*`` completion fields             1 x 82      an early completion, or a walk stop         1
                                                                   without one
``u_order``     ``group_any``, ``group_first``         1 x 80      ``launch``                                  1
``u_reader``    ``queue_*`` kind, head, bytes, port,   8 x 30      ``cc_valid``, ``wc_valid`` or               8
                tunnel, discard                                    ``bp_valid`` at the entry
``u_reader``    ``queue_last``, ``queue_word``,        8 x 39      ``cc_valid`` or ``wc_valid`` at the entry   8
                ``queue_prior``
``u_reader``    ``piece_*`` (piece FIFO)               2 x 54      ``piece_push`` at ``piece_write``           2
``u_reader``    ``job_*`` fields                       1 x 121     ``job_start``                               1
``u_reader``    ``held_*``: the old tail read in the   1 x 33      the walker's cycle after a start that       1
                start cycle                                        pushed the recorded second piece, records
                                                                   a third and read the old tail
``u_reader``    ``out_*_mem`` (output FIFO)            8 x 146     ``push_valid`` at ``out_write``             8
==============  =====================================  ==========  ==========================================  =====

The sign-off's extra benches check these gates on the RTL too. The spy on
the kit's clock-gate cell finds every gate below the root gates by its name
(``u_cg_mem`` for a macro, any other ``u_cg_`` name for a storage group). Each
such gate's test enable must follow ``scan_en``. With ``scan_en`` low, a
macro gate's clock must rise exactly at the edges that end a cycle with its
enable (the macro's ``ce``) high, and a storage gate's only at such edges. A
checker bound to each unit and macro wrapper takes each group's write
condition from the unit's own signals and requires its gate to pulse exactly
in the unit's cycles with that condition. The flattened netlists of the
mutant runs have no unit modules, so only the spy's checks run there.

Storage left on multiplexers:

* ``u_bufwr.short_map`` (256 x 1): bits change one or two at a time (a
  set at a short fragment's last beat beside a clear at a chain free), so
  a gate per bit would replace one multiplexer with one gate.
* ``u_bufwr.snoop_port`` (1 x 2): written at a new copy and when its
  fragment is placed; a gate would cost more than its two multiplexers.
* ``u_bufwr.prev_beat`` and the write stage's ``write_data``: written with
  every beat, most cycles under load.
* ``u_ctx.shadow0`` and ``shadow1`` (256 x 8): read by assertions only, so
  synthesis removes them and a gate per word would drive nothing.
* ``u_ctx``'s pipeline registers (``c_hdr``, ``u_entry0``, ``w_data``, the
  completion and command fields): loaded in every cycle, with no hold leg.
* ``u_order.free_map`` (256 x 1): a bit map whose bits are set and cleared
  one at a time.
* ``u_reader.queue_tail`` (8 x 8), ``free_blk`` and ``free_rel`` (4 x 9),
  ``frame_port`` (4 x 2) and ``pair_blk`` (8): a gate per entry costs about
  as much as the multiplexers it replaces.
* ``u_reader``'s ``gather_data``, ``strip_prev`` and ``half_data``: written
  with every word of a datagram, most cycles under load.
* The top's egress FIFO entries (4 x 6 x 134) and each parser's header
  result (143 bits), beat-1 fields (102) and skid entry (134). They are
  written seldom, but a gate below the top's root gates deepens the top's
  balanced clock tree. With them, synthesis's layout estimate of the top's
  latest path (``eg*_tkeep`` from ``out_valid``) goes from 7 ps short to 70 ps
  (egress FIFO alone) and 84 ps (parsers alone), so they wait for a clock plan
  that covers nested gates.

Release of a discarded datagram's chains. A discarded datagram has no final
record. A piece is not sent by its position: every piece of a discarded
datagram, and every piece behind the MF = 0 piece
(``push_send = ~job_discard & ~job_after_end``). A piece of length 0 inside
the run from offset 0 counts as sent. After each owned piece that is not
sent, the reader pushes a release-only entry on its free queue in the first
cycle with room and no other push. One flop, ``release_owed``, holds the
debt; it resets on ``rst`` and counts in the reader's busy signal. The
pieces that are not sent follow every sent piece of their datagram, whose
reads have all been issued, and are not read, so no chain is read after its
release; a split's front piece that owns the chain and is not sent comes
before the back piece that shares it, which is not sent either.
``release_owed`` is set in the cycle after the reader loads an owned piece
that is not sent, and clears in the first later cycle in which the free queue has room and the
reader pushes no other entry; that cycle pushes the release entry. With no
other work in the slice meanwhile (no job behind the discarded datagram, no
fragment, no eviction), the entry follows its last unsent piece
within ``b + 3`` cycles, where ``b`` (at most 256) is the number of blocks of
the chain that the writer's chain-free engine walks then, and the writer
joins the deferred list to the free list when the entry reaches the queue's
head, within ``B + 2 Q + 3`` cycles of that piece (``B`` at most 256 blocks
in the ``Q`` at most 4 entries ahead of it): 267 cycles at most. Then
``release_owed`` is low and the free queue empty, and ``u_cg_rd`` and
``u_cg_wr`` close by rule 3 of `Root clock gates`_. ``x_release`` does not
take part: it returns an egress grant, a discarded datagram raises no request
of its own, and a request raised on its last fragment's hint returns its
grant. The slice bench's eco overlap run judges both gates closed in an idle
window after the discarded datagrams of its overlap edge layouts, and its
``discard_held`` run checks the free counts after 140 datagrams discarded on
completion in both revisions.

ECO revision
------------

The ECO revision (patches in ``eco/``) changes one unit and no interface.
In a walk of ``kells_order``, every older piece of nonzero length that the
new fragment overlaps sets the walk's discard bit, which the result write
carries into the context entry. An in-order append never overlaps, so
``kells_ctx`` writes the bit as it does in the base revision and is not
changed.
