KELLS-FRA specification and plan
================================

KELLS-FRA is the fragment reassembler of the packet broker's mirror path.
It takes tunneled mirror traffic from four 100G ports, rebuilds every IPv4
datagram that an uplink fragmented after encapsulation, strips the outer
headers and the tunnel header, and sends the inner frame to one of four
egress ports. Tunnels are GRE with ERSPAN II or III, and UDP with VXLAN.
The chip carries two of these blocks.

The block runs at 1.0 GHz in ASAP7. The requirements plan it at about
225,000 cells and 56 SRAM macros: a dispatch top of about 17,000 cells and
eight identical slices of about 26,000 cells and seven macros each, with
six to eight slices accepted after trial synthesis. The first synthesis set
the slice count to six (see `Slice count and cell counts`_). The block
therefore holds six slices, 42 macros and 3,072 contexts.

The target figures quoted here are the requirements' unless a line says
otherwise. A figure marked as an estimate comes from arithmetic in this
document. A measured figure names the run that made it.

This document gives the design, its sizes and its budgets, and the reasons
for them. The unit contracts (port lists, word formats, internal
handshakes) are in *KELLS-FRA microarchitecture*. What is seen at the
block's ports and registers is in *KELLS-FRA interface*. Chip integration
is in *KELLS-FRA integration notes*.

Levels and units
----------------

The design has two levels, both hardened.

* ``kells_slice`` is laid out once and placed six times.
* ``kells_fra`` is the top. It holds its own logic and the slice instances
  ``u_slice0`` to ``u_slice5``.

The kit is ASAP7. Timing is signed off at SS (0.63 V, 100 C) for setup and
at FF (0.77 V, 0 C) for hold; power and IR drop use TT (0.70 V, 25 C).
Cells are LVT and SLVT, with SLVT at most 35% of the cells, counted by the
project's own script.

The slice count ``N`` is the parameter ``SLICES`` of ``kells_fra``. The
requirements plan eight and accept six to eight. ``N`` = 6, set after the
first synthesis as the count that brings the total nearest 225,000 cells.
The slice hash spreads evenly for any ``N`` from 6 to 8 (see
`Hash spread`_).

.. list-table:: Units
   :header-rows: 1
   :widths: 18 16 66

   * - Instance
     - Module
     - Job
   * - ``u_parser0..3``
     - ``kells_parser``
     - one per ingress port: holds the first three beats, extracts and
       hashes the key, checks the outer headers, tags unfragmented frames
       for bypass
   * - ``u_dispatch``
     - ``kells_dispatch``
     - 4 x N crossbar (4 x 6): central arbiter at the spine's west end,
       per-slice credit counters, broadcast spine, a 4:1 tap per slice
   * - ``u_egress``
     - ``kells_egress``
     - N x 4 crossbar (6 x 4): four arbiters at the spine's midpoint,
       egress registers and FIFOs at the east end, credits from
       ``eg*_tready``
   * - ``u_ring``
     - ``kells_ring``
     - the top's ring station (station 0) and the top's registers
   * - ``u_slice0..5``
     - ``kells_slice``
     - one slice each, below
   * - ``u_infifo``
     - ``kells_infifo``
     - slice input FIFO, 7 beats and 3 headers
   * - ``u_bufwr``
     - ``kells_bufwr``
     - buffer writer and byte realigner over ``u_bank0..3``, block
       allocation and refusal, short-frame detection
   * - ``u_ctx``
     - ``kells_ctx``
     - context lookup and update over ``u_way0`` and ``u_way1``
   * - ``u_order``
     - ``kells_order``
     - ordering engine over ``u_pool``: appends, walks, evictions, drops
   * - ``u_reader``
     - ``kells_reader``
     - reads completed datagrams, strips the tunnel, drives the egress
       request and the ``x_`` stream
   * - ``u_tscan``
     - ``kells_tscan``
     - tick counter and timeout sweep
   * - ``u_regs``, ``u_ring``
     - ``kells_slice_regs``, ``kells_ring``
     - the slice's registers and its ring station

Data flow
---------

A fragment takes this path in normal operation.

1. Its beats enter an ingress port as 128-bit AXI4-Stream.
2. The parser holds beats 0 to 2, since the key ends at byte 33 in beat 2.
   It checks the outer headers, builds the CRC-16 of the 88-bit key as the
   key bytes arrive, and picks a slice and a set from the CRC.
3. The dispatch arbiter grants the slice to the port for the whole
   fragment. The beats travel east along the spine. The slice's tap selects
   its granted stream, and the beats reach the slice's ``d_`` pins.
4. The slice registers the pins and writes the beats into its input FIFO.
5. The writer allocates blocks and a descriptor at the header, strips the
   outer Ethernet and IPv4 headers, realigns the payload and writes one
   16-byte word a cycle into the four banks.
6. The context pipeline looks the key up in the two ways of its set. An
   in-order fragment is appended at the tail of the descriptor list. Any
   other fragment is sent to the ordering engine, which walks the list,
   links the fragment and returns the result as one context write.
7. A fragment that completes its datagram hands the datagram to the reader.
   The reader asks for the egress port, parses the tunnel header at the
   start of the datagram's payload, across pieces in offset order, strips it
   and streams the inner frame to the egress crossbar.
8. The egress crossbar sends the frame to its port. The reader frees the
   datagram's descriptors and blocks once it has read the whole list. The
   slice asks for the port again for its next frame on that port while it
   sends the current one, so the next frame's grant overlaps the current
   frame.

Unfragmented frames skip step 6. The writer hands them straight to the
reader's queue.

Main sizes
----------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Size
     - Reason
   * - datapath beat
     - 128 bits, 16 byte lanes
     - the ports' width; one beat a cycle is 128 Gb/s at 1.0 GHz
   * - key
     - 88 bits
     - source 32, destination 32, protocol 8, ID 16
   * - offset
     - 13 bits, 8-byte units
     - the IPv4 field
   * - slices
     - 6
     - the first synthesis, see `Slice count and cell counts`_
   * - contexts per slice
     - 512 (256 sets x 2 ways)
     - the requirements; one 256x128 macro per way
   * - contexts per block
     - 3,072
     - 6 x 512
   * - macros per block
     - 42
     - 6 x 7
   * - descriptors per slice
     - 256
     - one 256x64 macro
   * - buffer per slice
     - 16 KB: 256 blocks of 64 B, 1,024 words of 16 B
     - four 256x128 macros; block ``k`` is row ``k`` of all four banks
   * - largest datagram stored
     - 16,384 B of payload
     - the buffer size; a larger one is refused
   * - input FIFO
     - 7 beats, 3 headers
     - see `Input FIFO depth`_
   * - timestamp
     - 7 bits (tick count modulo 128)
     - timeout at most 2^7 - 2 = 126 ticks, see `Timeout time base`_
   * - tick period
     - at least 4,096 clk cycles
     - one sweep of 256 sets fits in one tick with 16 cycles per set

A 9,016 B jumbo datagram takes ceil(8,996 / 64) = 141 blocks after its
20-byte IPv4 header is stripped. Two such datagrams in one slice do not
fit, so the writer refuses the fragment that would overflow and never
stalls (design review, DR-4).

Input FIFO depth
~~~~~~~~~~~~~~~~

The FIFO must hold every beat that the top can send on credits already
issued. The credit loop, from the cycle t in which the writer pops a beat:

.. list-table:: Credit loop
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - t
     - the writer pops a beat
   * - t + 1
     - ``d_credit`` pulses at the slice pin
   * - t + 6
     - the top's credit counter, arbiter and dispatch spine have put the
       next beat on the ``d_`` pins
   * - t + 7
     - the pin register presents that beat to the FIFO

Seven entries therefore sustain one beat a cycle, and the slice gives 7
credits after reset. An empty FIFO hands the registered input beat to the
writer directly. Every frame that reaches a slice is at least 3 beats long,
because the parser drops a frame that ends before its key does, so 3
header entries serve 7 beats. A stall of the writer at a header (a full
header queue in ``u_ctx``) stops the port within 7 beats.

The slice bench's ``throughput`` run and the block bench's ``workload`` run
at commit ba82249 sustain 1.000 beats a cycle per slice and 4.000 at the
block with this depth (see `Throughput`_).

Timeout time base
~~~~~~~~~~~~~~~~~

Each slice counts its own tick on ``clk`` from the tick-period register,
so a stopped or quiet ring stops no timeout (DR-6). The scanner visits
all 256 sets within one tick, so every context is seen at every age. An
age is taken modulo 128, so a timeout of 127 ticks or more would alias an
orphan to a young age. The timeout register therefore stops at 126. A
datagram expires when its age is above the timeout. The largest timeout,
126, expires at age 127, in the last tick before the age wraps, and that
tick's sweep visits every set. The eviction bounds are in *KELLS-FRA
interface*, section "Timeout".

Slice count and cell counts
---------------------------

The requirements plan 17,000 cells for the top and 26,000 per slice:
17,000 + 8 x 26,000 = 225,000 cells. The sign-off ceilings are twice these
(34,000 and 52,000 synthesized cells).

The first synthesis (commit 81083d9, the top with the slices as black
boxes) gave 61,092 cells per slice and 41,062 for the top's own
logic. The totals for each allowed slice count:

.. list-table:: Slice count from the first synthesis
   :header-rows: 1
   :widths: 10 30 30 30

   * - N
     - Slices (61,092 cells each)
     - Top's own logic
     - Total
   * - 6
     - 366,552
     - 41,062
     - 407,614
   * - 7
     - 427,644
     - 41,062
     - 468,706
   * - 8
     - 488,736
     - 41,062
     - 529,798

Six comes nearest 225,000, so ``N`` = 6. Every allowed count is far above
the requirements' total.

.. list-table:: Cell counts by run
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Slice cells
     - Slice registers
     - Top's own cells
     - Total at N = 6
   * - first synthesis, commit 81083d9
     - 61,092
     - ---
     - 41,062
     - 407,614
   * - synthesis of the slice at commit ba82249
     - 48,906
     - 12,626
     - ---
     - ---
   * - the flow's synthesis of both levels, RTL of commit ba82249
     - 49,403
     - 12,642
     - 38,496
     - 334,914

The slice is inside its ceiling and about 1.9 times its estimate. The top's
own logic is above its ceiling of 34,000. The block is about 1.5 times the
requirements' total (DR-29). ASAP7 has no flop with an enable, so every
enabled flop also costs a multiplexer, and about 36,000 of the slice's cells
are logic beside its 12,600 flops.

Before the RTL, a census of the flops that the unit contracts imply came to
about 12,200 per slice (estimate, with a FIFO of 16 beats). The flow's
synthesis of the RTL of commit ba82249 places them as follows.

.. list-table:: Slice registers by unit (flow synthesis, RTL of commit ba82249)
   :header-rows: 1
   :widths: 30 14 56

   * - Unit
     - Registers
     - Main contents
   * - pin registers and ``rst``
     - 437
     - ``d_`` inputs 283, ``x_`` outputs 151, ``x_grant``, ``x_credit``,
       ``rst``
   * - ``u_infifo``
     - 1,407
     - 7 beats, 3 headers with their allocation figures, credits
   * - ``u_bufwr``
     - 3,497
     - next-block table 256 x 8, short map 256, realigner, header
   * - ``u_ctx``
     - 1,910
     - pipeline stages, header queue of 4, four open walks, pending sets
   * - ``u_order``
     - 2,246
     - command queue of 8, descriptor free map 256, walk state
   * - ``u_reader``
     - 2,593
     - completion queue of 8, realigner, tunnel parse
   * - ``u_tscan``
     - 81
     - tick counter and sweep
   * - ``u_regs``, ``u_ring``
     - 471
     - 7 counters of 32 bits, configuration, ring station
   * - total
     - 12,642
     -

The flow's floorplan run of the slice (RTL of commit ba82249) counts
8,347 um2 of standard cells after the scan swap, against the
architecture's first estimate of 3,400 um2 and the census's 5,600 um2
(estimate). The outline follows from it by the rule of `Slice floorplan`_.

The top's egress FIFO holds 7 entries per port: the output register and 6
more. The flow's synthesis of the top (RTL of commit ba82249) has 10,408
registers.

Slice floorplan
---------------

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 14 22

   * - Macro
     - Size (um)
     - Area (um2)
     - Signal pins
     - Instances per slice
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1,404.5
     - 267
     - 6 (``u_way0``, ``u_way1``, ``u_bank0..3``)
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 702.2
     - 139
     - 1 (``u_pool``)

Macro area per slice: 6 x 1,404.5 + 702.2 = 9,129.1 um2. Every macro's
signal pins lie on M4 along its west edge when unmirrored, and along its
east edge when mirrored about y.

Outline
~~~~~~~

The outline is a 3:2 rectangle, wider than high, at 52% utilization.
Utilization counts standard cells after the scan swap, taps and macros over
the core area. The rule below sized the outline from the synthesized
netlist up to RTL freeze. The outline is now frozen at 226.368 x 150.66 um
(34,105 um2, within the specification's 34,110 um2), and the flow sets it
from the slice's setup. The flow still prints the outline that the rule
gives for the netlist at hand, and later RTL changes raise the
utilization inside the frozen outline.

* Core area = (cell area + 9,129.1 um2 + tap area) / 0.52, with one tap per
  25 um of every row, settled in a few rounds since the taps follow the
  outline.
* Height = sqrt(core area / 1.5), rounded up to a multiple of 0.54 um (two
  rows), so that the top row of slices, mirrored about x, keeps its rails
  in step.
* Width = 1.5 x height, rounded up to a multiple of 1.728 um. That is the
  common multiple of the M5 and M7 pitches (0.048 and 0.064 um, grid
  0.192 um) and of the placement site (0.054 um), so mirrored copies stay
  on the track grid.

.. list-table:: Slice outline
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cell area
     - Width x height (um)
     - Utilization
     - Source
   * - 8,347 um2 after the scan swap
     - 226.368 x 150.66
     - 51.6%
     - the flow's floorplan run of the slice, RTL of commit ba82249
   * - 8,472 um2 after the scan swap
     - 226.368 x 150.66 (frozen)
     - 52.0%
     - layout L14, RTL of commit 87050fa

The earlier estimates of 3,400 um2 (architecture) and 5,600 um2 (flop
census) gave outlines of about 190 x 127 um and 206 x 137 um; the
synthesized slice is larger than both.

The slice's die equals its core, with no margin, so that the top's
channels come out exact. Routing uses M1 to M6, and the supply
straps stop at M6. M7 and above belong to the top.

South band
~~~~~~~~~~

The seven macros stand upright in one band along the core's south edge,
flush to it, since rows shorter than 14 um beside a macro get no tap. Every
pin edge faces a channel of at least 10 um (DR-8). Macros that stand back
to back are 2 to 4 um apart. From west to east, with the widths as placed
by the slice's floorplan run (RTL of commit ba82249):

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Item
     - Least width (um)
     - Placed (um)
     - Use
   * - ``u_way0`` (mirrored)
     - 16.72
     - 16.72
     - pins east
   * - channel
     - 18
     - 31.88
     - key compares and context update, fed by both ways
   * - ``u_way1``
     - 16.72
     - 16.72
     - pins west
   * - gap
     - 2 to 4
     - 2.13
     - back to back
   * - ``u_pool`` (mirrored, 42 um high)
     - 16.72
     - 16.72
     - pins east; 42 um of logic space above it
   * - channel
     - 12
     - 21.24
     - ordering engine
   * - ``u_bank0``
     - 16.72
     - 16.72
     - pins west
   * - gap
     - 2 to 4
     - 2.13
     - back to back
   * - ``u_bank1`` (mirrored)
     - 16.72
     - 16.72
     - pins east
   * - channel
     - 18
     - 31.88
     - writer and realigner, feeding ``u_bank1`` and ``u_bank2``
   * - ``u_bank2``
     - 16.72
     - 16.72
     - pins west
   * - gap
     - 2 to 4
     - 2.13
     - back to back
   * - ``u_bank3`` (mirrored)
     - 16.72
     - 16.72
     - pins east
   * - channel
     - 10
     - 17.95
     - reader, at the east edge

Least band width: 7 x 16.72 + 58 + 3 x 2 to 4 = 181 to 187 um. The outline
is 226.368 um wide, and the width left over is shared out among the
channels in proportion to their least widths. The floorplan fails when a
pin edge faces less than 10 um or a back-to-back gap is outside 2 to 4 um.
The narrowest pin channel as placed is 17.95 um.

North band and pins
~~~~~~~~~~~~~~~~~~~

The band above the macros is 150.66 - 84 = 66.66 um high. It
holds the pin registers, the input FIFO, ordering control, the reader's
output stage, the scanner, the registers, the ring station and the three
root clock gates. The channels open into it.

Every signal pin lies on the north edge, which faces the top's spine, with
``clk`` at its middle. The slice has 467 signal pins: ``d_`` 283,
``d_credit`` 1, ``x_`` 153, ring 18, clocks, resets and ``slice_id`` 7,
scan 5. The synthesis at commit ba82249 reports the same 467 port bits.
The pins stand in three groups along the 226.368 um edge: ring, resets and
scan over the context ways (2% to 15% of the edge), ``d_`` over the input
FIFO and the writer (16% to 49%), ``x_`` over the reader (51% to 98%). The
``d_`` group has 284 pins in 74.7 um, one per 0.26 um or about 5.5 M5
tracks. Every input, ``rst`` included, is registered within 60 um of its
pin, and every output is driven by a flop.

About 10% of the sites near ``u_ctx`` and ``u_order`` stay free for the
ECO, with spare clock-leaf capacity there.

Top floorplan
-------------

The slices stand in two rows, ceil(N / 2) below and floor(N / 2) above,
three and three at N = 6. The bottom row holds ``u_slice0`` to
``u_slice2`` from west to east. The top row holds ``u_slice3`` to
``u_slice5`` from east to west and is mirrored about x, so ``u_slice3``
stands over ``u_slice2``. Both rows' north edges, with all their pins,
face a central horizontal spine.

* Die width = 3 x slice width + 2 channels of 10.368 um. Plain channels
  are at most 12 um. The slices reach the die's west and east edges.
* Die height = 2 x slice height + spine 64.8 um. The slices reach the
  die's south and north edges.
* With the slice outline of 226.368 x 150.66 um this gives
  3 x 226.368 + 2 x 10.368 = 699.84 um by 2 x 150.66 + 64.8 = 366.12 um.
  The flow's floorplan run of the top (RTL of commit ba82249) places the
  slices at exactly these positions.

Spine
~~~~~

The spine is 64.8 um high (240 rows). It holds the parsers and the
dispatch arbiter at its west end (0% to 20% of the die width), the egress
arbiters at its midpoint (42% to 58%), the egress registers and FIFOs at
its east end (80% to 100%), and the spine pipelines and the ring station
in between. Its height is set by wiring, not by cells. The top's cells at
its floorplan run take about 6,100 um2, 13% of the spine's 45,350 um2.

Horizontal wiring in the spine uses M2, M4 and M6. In 64.8 um these give
1,800 + 1,350 + 1,012 = 4,162 tracks. The widest cross-section carries the
dispatch broadcast, 4 streams x 283 wires = 1,132, and the egress streams.
Six separate slice streams of 151 wires make 906, or four port buses
merged column by column make 588. The budget is 2,400 wires across the
spine, 58% of its tracks, which both choices meet. Vertical wiring uses
M3, M5 and M7, and M7 also runs over the slices. M8 and M9 carry power
only.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Edge
     - Pins
     - Placement
   * - west
     - ``ig0..3_*``: 4 x 147 = 588
     - within the spine's height, alternating M4 and M6, next to the
       parsers
   * - east
     - ``eg0..3_*``: 4 x 147 = 588
     - within the spine's height, alternating M4 and M6, next to the
       egress registers
   * - south
     - ``clk``, ``ring_clk``, ``rst_n``, ring 18, scan 19
     - ``clk``, ``ring_clk`` and ``rst_n`` at the centre of the edge, ring
       and scan on each side of them, on M7 at 0.64 um pitch, below
       ``u_slice1``

The clock, reset and ring wires rise on M7 over ``u_slice1`` to the spine,
since M7 belongs to the top. The ring runs from ``u_ring`` through the
bottom row west to east (``u_slice0`` to ``u_slice2``), the top row east to
west (``u_slice3`` to ``u_slice5``), and back to ``u_ring``, so the ring
order is the slice order.

Clocking, modes and reset
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.000 ns
     - every datapath and register-file flop, the SRAMs, the tick counter
   * - ``ring_clk``
     - 10.0 ns
     - the ring stations' frame logic; asynchronous to ``clk``

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 10.0 ns. Setup uncertainty is 30 ps and hold uncertainty
8 ps in both modes. OCV derate is 5% early and late on cells and nets, and
10% on the SRAMs, whose only view is typical (0.7 V, 25 C). SRAM-bound
timing figures are therefore estimates.

Scan chains are built per clock domain. The slice has chain 0 on ``clk``
and chain 1 on ``ring_clk``. The top's chains 0 to 7 run on ``clk``.
Chain ``k`` of the first ``N`` runs through part of the top's flops and
then slice ``k``'s chain 0. Chains 6 and 7 take top flops only. Chain 8
runs on ``ring_clk`` through the top's ring flops and every slice's
chain 1. No chain ends on the first stage of a synchronizer.

Every crossing between ``ring_clk`` and ``clk`` goes through a
synchronizer or a toggle handshake with held data, and is bounded by
``set_max_delay`` of 1.0 ns with ``-ignore_clock_latency``. The crossings
are the ring station's request and answer toggles, the core-ready level of
each station and the reset synchronizers.

Clock gating
~~~~~~~~~~~~

Clock gates are ``ICGx2`` cells through the clock-gate wrapper, with their
test enable on ``scan_en``, so shift clocks every flop.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Gate
     - Clocks
     - Enable
   * - ``u_cg_in``
     - storage of ``u_infifo`` (7 beats and 3 metadata entries)
     - ``in_valid``, the registered ``d_valid``
   * - ``u_cg_wr``
     - ``u_bufwr``, ``u_order``
     - FIFO not empty, or either unit busy
   * - ``u_cg_rd``
     - ``u_reader``
     - completion queue not empty, or reader busy
   * - ``u_cg_ctx``
     - ``u_ctx``
     - a header waiting, a scanner visit, or pipeline busy
   * - top, one per parser and per crossbar pipeline
     - ``u_parser0..3``, ``u_dispatch``, ``u_egress`` pipelines
     - the stage's input valid, or the stage busy
   * - ``u_cg_mem`` in each of the seven macro wrappers
     - the macro's clock, below the unit's root gate
     - the macro's ``ce``
   * - 336 storage gates of the slice's units, below their root gates
     - storage written seldom, one group of flops per gate (*KELLS-FRA
       microarchitecture*, section "Storage clock gates")
     - the group's write condition

The writer, reader and context gates' enables are also high while the
slice is in reset, so that the gated flops take their reset. The FIFO's
storage has no reset. The tick counter, the scanner's control, the
registers, the ring station, the pin registers and the FIFO's pointers and
credit logic stay ungated: about 1,010 flops of the slice's 12,642 (the
count of section "Idle power"), after the FIFO's 1,383 storage flops moved
behind ``u_cg_in`` (DR-20).

Storage and macro clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The census below (section "Power and area census") shows that most of the
slice's power is clock energy spent on macros and storage that did not
change. Release 1.1 gates both at their cause.

Each macro wrapper gates its macro's clock with the macro's ``ce``
(``u_cg_mem``). An unselected macro takes no clock edge, and its read data
holds where the macro model would show unknown data. No logic reads
``rdata`` except in the cycle after a selected access. The gate's enable
must meet the clock gate's setup time, where before ``ce`` met the macro's
own. In trial T3 the macro gates' enables have 113.7 ps (``u_bank1``) to
202.8 ps of setup slack at SS, the context ways' 139.7 ps and 202.8 ps,
and the storage gates' 89.2 ps at worst (a word of the next-block table),
on extracted wires.

Storage that is written seldom and shares one write condition is clocked
through a gate of its own below its unit's root gate, with the write
condition as the enable (one gate per word for the 256-entry next-block
table). Its flops load the write data with no feedback multiplexer, so
they hold exactly the values that they held before. The groups, their
enables and the storage left on multiplexers are listed in
*KELLS-FRA microarchitecture*, section "Storage clock gates". A group with
a synchronous reset has the reset in its enable. Every new gate has its
test enable on ``scan_en``, so shift still clocks every flop, and the
scan chains keep every register. The root gates and their contract
(*KELLS-FRA microarchitecture*, section "Root clock gates") are unchanged,
so the idle power keeps its cause.

The tree builder balances each gated branch against the free registers.
An SRAM behind its own gate stays on that gate while the tree is built,
unlike an ungated SRAM clock pin, which joins a leaf of the register tree
afterwards. In trial T3 the gated macros clock at 219 to 230 ps at SS and
the slice's registers at 212 to 247 ps, inside the slice's 250 ps of
insertion and its 60 ps of skew.

After the tree is built, each window of 24 flops along a scan chain is put
in order of falling clock arrival, the early arrival of the fast corner
(the hold corner). The chain's first and last flops keep their places, so
no chain comes to end on a synchronizer's first stage. A shift step then launches no earlier
than it captures, except where one window meets the next. Without it, the
gated storage left 5,606 of the slice's scan inputs under the 10 ps hold
margin, and hold repair stopped at its cap of 8,452 buffers with misses
left (trial T1). With it, 2,893 were left under the margin before repair,
and the chains grew from 31.0 mm to 52.8 mm.

The stitching finds a synchronizer's first stage by tracing the flop's D
back through buffers and inverters to a flop of another clock or to a
port. The scan flops have only QN, so synthesis often puts an inverter in
front of a D pin, and the first stage of the top's ring reset synchronizer
has one. Hold repair may take the kit's delay cells (HB1xp67 to HB4xp67),
which every other repair leaves alone. A small hold miss then costs a
0.058 um2 cell in place of a 0.073 um2 BUFx2, and the slice's final
utilization falls from 55.20 % to 54.89 % (layouts L14 and L15).

Expected effect, from the census: the slice at about 30 mW in its power
workload (limit 38 mW) and about 46,400 cells as placed (limit 52,000),
and the block at about 228 mW. The census prices its own set of groups,
close to but not the same as the microarchitecture's table, and keeps
L7's hold buffers. Trial T3, with its hold repair, places 46,049 slice
cells, and T2's slice draws 28.30 mW. The top's static IR drop falls with
the slices' share of the current at its worst node; its own cells do not
change, so 2.398 % stays the bound until a run on the new layout.

Lower full-load power raises the idle ratio, because idle power stays
where it was; the ratio must stay at most 15 %. On T3, ``make idle-power``
gives 14.64 % (16.84 mW idle, 115.08 mW load; M5: 9.61 %). The next
step, if the ratio has to fall, is a clock gate on the slice's dispatch
pin registers, which clock in every idle cycle.

Reset
~~~~~

The block has one reset pin, ``rst_n``, active low and asynchronous at the
pin. The top synchronizes it into each domain with three flops without
reset and pipelines the result to the slices as the synchronous resets
``rst`` (``clk``) and ``ring_rst`` (``ring_clk``). Every other register
resets synchronously, because ASAP7 scan flops have no asynchronous reset.
The top's own logic takes its reset from the same pipeline stage as the
slices. The slices' ring resets begin there too and end in ring order, 2
``ring_clk`` cycles apart (*KELLS-FRA microarchitecture*, section "Ring").
Each slice registers ``rst`` at its pin like every other input, so
the slice's ``clk`` domain enters and leaves reset one cycle after the
top's. ``ring_rst`` goes to the slice's ring station without a pin
register. The minimum length, the effect in each domain and the order of
release are specified in *KELLS-FRA interface*, section "Reset".

After every reset each slice writes both ways invalid in all 256 sets
(256 cycles), since reset clears flops and not the macros' valid bits.
Only then does it give its 7 dispatch credits, one a cycle (DR-16).

Timing budgets
--------------

Per stage
~~~~~~~~~

A cycle is 1,000 ps. Setup uncertainty takes 30 ps and a flop's setup and
clock-to-output about 80 ps, which leaves about 890 ps of logic and wire:
12 to 15 LVT gate levels at SS. An SRAM's read data arrives about 240 ps
after its clock (218 ps in its typical view, plus 10% derate), and its
inputs need 55 ps of setup.

.. list-table:: Stage budgets (estimates)
   :header-rows: 1
   :widths: 30 40 30

   * - Stage
     - Path
     - Budget
   * - context compare
     - way read data, two 88-bit key compares, valid bits, hit select,
       to a register
     - 240 ps macro + 650 ps, 10 levels
   * - context update
     - hit entry, forwarding mux over three in-flight writes, count and
       gap update
     - 890 ps, 13 levels
   * - ordering walk
     - pool read data, link select, pool address
     - 240 ps macro + 55 ps setup + 600 ps, so a walk reads one
       descriptor a cycle; the offset compares are registered behind it
   * - descriptor allocation
     - find-first of a 256-bit free map
     - two stages of 16 x 16, prefetched
   * - writer realigner
     - 16-lane byte shift and word assembly
     - 890 ps, 8 levels
   * - next-block table read
     - 256:1 x 8 mux
     - 890 ps, 9 levels
   * - parser hash
     - CRC-16 over the key bytes of one beat
     - 890 ps, 10 levels
   * - ring crossing
     - toggle and held data across ``ring_clk`` and ``clk``
     - 1.0 ns ``set_max_delay``

Across the slice boundary
~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``d_`` input, ``x_grant``, ``x_credit`` and ``rst`` is registered
within 60 um of its pin. Every ``x_`` output and ``d_credit`` leaves a
flop. The period is split at the slice
pin.

.. list-table:: Slice boundary budget
   :header-rows: 1
   :widths: 50 25 25

   * - Share
     - ``d_`` path (ps)
     - ``x_`` path (ps)
   * - inside the slice: pin to flop, or flop to pin
     - 300
     - 300
   * - clock skew across the boundary: 25 ps between slice pins and 15 ps
       between the top's registers and the slices' mean
     - 40
     - 40
   * - setup uncertainty
     - 30
     - 30
   * - outside the slice: top flop, spine wire and tap to the pin, or pin
       to top flop
     - 630
     - 630

The longest top wire on a ``d_`` path runs about 400 um from a spine
register to a slice tap. Buffered on M4 and M6 it takes about 250 ps
(estimate), so the 630 ps share holds a 4:1 tap mux and the register's
clock-to-output with margin.

Ports
~~~~~

The port budgets outside the block are in *KELLS-FRA integration notes*,
section "Port timing". Inside the block they leave 570 ps from an ingress
pin to its first flop, 470 ps from an egress flop to its pin, and 5.47 ns
for the ring and scan pins. The parsers' input registers and the egress
registers therefore sit within about 100 um of their pins.

Latency budget
--------------

The requirements ask for the first stripped beat of a datagram at egress
at most 18 cycles after the header of its last fragment is accepted at
ingress, without contention, for every slice position. Cycle 0 is the
clock edge at which that header beat is accepted at ``igP``.

Without contention means: one datagram at a time, no other traffic,
``egP_tready`` held high, and each fragment sent once the slice has
finished with the one before it, that is with every slice's writer,
ordering engine and reader idle. Fragments that come closer queue their
work in the slice, and the last fragment's work waits behind that of its
own datagram's earlier fragments: with the long-walk shape below, 256
pieces each sent 32 cycles after the one before it is taken, the first
beat leaves 2,536 cycles after the last header (probe run, R56). The
runs also send shapes beyond this definition and measure them the same
way: budget shapes whose last fragment comes closer (right behind a
walking offset-0 fragment, one fragment every 4 cycles, inside the walk
hint's window), which meet 18 cycles, and shapes with other datagrams'
offset-0 fragments between a datagram's fragments, listed below.

The parser decides on beats 0 to 2 whatever the IHL, because the key, the
offset and MF lie in the first 34 bytes and the payload start follows from
IHL alone. When the datagram's offset-0 piece holds the inner frame's first
16 bytes, the first beat comes from the writer's copy of that piece's first
four words, and the budget is set by the control path.

.. list-table:: End-to-end latency budget, first beat from the offset-0 piece
   :header-rows: 1
   :widths: 50 16 16 18

   * - Segment
     - Cycles
     - Ends in cycle
     - Owner
   * - parser: beats 0 to 2, hash, slice choice
     - 4
     - 4
     - top
   * - dispatch spine to the slice's ``d_`` pins
     - 1
     - 5
     - top
   * - slice pin register
     - 1
     - 6
     - slice
   * - FIFO, writer header, context pipeline to in-order completion
     - 4
     - 10
     - slice
   * - reader: copied words into the packer, tunnel parse and strip; 2
       for a tunnel header of 12 or 16 bytes, 3 for 20 to 32 bytes, 4 for
       36 bytes
     - 2 to 4
     - 12 to 14
     - slice
   * - ``x_`` output flop
     - 1
     - 13 to 15
     - slice
   * - egress spine and egress register to the ``egP`` pins
     - 2
     - 15 to 17
     - top
   * - spare
     - 1 to 3
     - 18
     -

A 36-byte tunnel header (GRE with C, K and S, ERSPAN III with its O bit)
ends in word 2, so its first beat needs words 2 and 3, one word more than
a 32-byte header. The copy holds four words for this reason.

When the offset-0 piece ends within the first stripped beat, that beat
also needs the last fragment's payload, which arrives behind its header.
Each payload word then takes a fixed path from the edge that accepts the
ingress beat completing it.

.. list-table:: Payload word of the last fragment to ``egP``
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Ends in cycle, after beat B
   * - parser
     - 4
     - B + 4
   * - dispatch spine and slice pin register
     - 2
     - B + 6
   * - writer's realigner; the reader reads that word in the same cycle
       and takes it from the write stage
     - 1
     - B + 7
   * - packer and strip
     - 1
     - B + 8
   * - ``x_`` output flop
     - 1
     - B + 9
   * - egress spine and egress register
     - 2
     - B + 11

When the offset-0 piece holds the tunnel header and at least one more
byte, the first beat needs at most the last fragment's payload word 1.
Word 1 ends at byte 45 + 4 x IHL of the frame, in beat 6 at IHL 15, so the
first beat leaves by cycle 17. A frame that ends within its first beat
leaves by cycle 18, although its last word waits for the writer's flush
and the reader's final record. An offset-0 piece of 8 or 16 bytes under a
tunnel header of 28 to 36 bytes leaves the first beat to words 1 and 2 of
the last fragment. Word 2 ends at byte 61 + 4 x IHL, in beat 7 at IHL 13
to 15, so that first beat leaves by cycle 18. Under a 36-byte header with
an 8-byte offset-0 piece the first beat also needs the first 4 bytes of
datagram word 3. Word 2 of the last fragment holds them, and the packer
keeps them as a half word: the first beat leaves with datagram word 2 and
that half, before the rest of word 3 arrives in beat 8. When the half
arrives a cycle after word 2, the first beat leaves with the word 2 that
the strip holds.

A datagram of three or more pieces whose offset-0 piece ends within the
first stripped beat needs the next pieces' first words too. The writer
records the fragment that it stores after the copied offset-0 fragment,
where that fragment starts at the copied fragment's end (its descriptor,
first block and length), and the fragment that it stores after that one,
where it starts at that one's end. A record names a piece of the copied
fragment's own datagram: one whose fragment has no append or walk command
yet when that datagram completes is dropped, and no fragment is recorded
after the completion. With no second-piece record, the copied
fragment's walk that stops ahead names the one older piece behind it,
which starts at the copied fragment's end and stays as written; the writer
records that piece as the second piece in the next cycle, and a later walk
that trims, covers or splits it drops the record. The reader takes the
second piece from the record in the job's start cycle, as it takes the
head from the copy. When the completion's old tail is the recorded second
piece, the last piece follows in the next cycle. When the third piece is
recorded, it follows in the next cycle, from its record. When it is the
old tail, the last piece follows it, and the job reads no descriptor
before the completion's prior commands have run. Otherwise the start cycle
also reads the old tail's descriptor when the prior commands have run by
then, and the old tail follows the third piece when it starts where the
third piece ends. With no third-piece record the old tail follows in the
next cycle when it starts where the second piece ends. Without the record
the start cycle reads the old tail, which follows the head when it starts
where the head ends. An old tail that the start cycle does not read is
reached by the walk from the head, which reads the next descriptor from
the link of the one that returns while its piece FIFO is empty: one
descriptor a cycle while the ordering engine's sequencer leaves the port
free, and otherwise one in 2 cycles.

A datagram whose pieces behind the run from offset 0 (or behind an empty
list) came in offset order completes without a walk over them. The
ordering engine keeps a run record of the last list that an append above
the count started, while every later command on its set is a walk that
places its fragment after the list's tail, where the list ends. A walk of
a fragment with MF set that fills the gap between the run from offset 0
and a closed run of recorded pieces completes the datagram in its start
cycle, in cycle 11, and the reader may read the list once the fragment
and the link before it are written. A walk's completion whose head is the
offset-0 fragment that the copy is still taking starts on the copy, as a
walk pair does. When the first stripped beat lies in the copy, the beat
then leaves in 18 cycles; when it needs pieces behind the head, they are
read from their descriptors after those writes, and the beat leaves in
23 to 24 cycles (``latency`` and ``latency_multi`` runs at commit 1fbf4d5).

The writer keeps three copies: the last stored offset-0 fragment's, the
one before it and the one before that. A new offset-0 fragment of another
key that replaces a whole copy moves that copy to the older entry and the
older copy to the third. The reader takes a head from any copy. A stored
fragment of the older or the third copy's set that starts below its end,
or that takes its descriptor again, drops that copy; the set stands for
the key, so a fragment of another key in that set drops it too. A head in
no copy is read from the banks. The completion reaches the reader in cycle
10 and reads the head's descriptor then, the fetch asks for word 0 in
cycle 12, and the banks give one word a cycle; a word that the writer
writes into the same bank in that cycle costs a cycle more. Under a
36-byte tunnel the first beat needs four bank reads, so it reaches ``egP``
in cycle 20, or 22 with two clashes, against 15 to 17 from a copy (two
other heads between, ``make bench-misses`` at commits d7cdec3 and
9281285). A descriptor read from the last header's compare stage in cycle
9 would still leave the first bank read in cycle 11 and the first beat in
cycle 19 under a 36-byte tunnel (estimate). The banks serve a head behind
three or more other datagrams' offset-0 fragments (table "Legal shapes
over 18 cycles"), and a head whose older or third copy a fragment of its
set has dropped; no run sends the second.
Each further datagram's head between a head and its last fragment needs
one more copy entry, 554 flops a slice on its own clock gate, so the plan
keeps three.

The block bench's ``latency`` run sends every legal shape class into every
slice position, one datagram at a time: two pieces in offset order with
every tunnel header length from 12 to 36 bytes, offset-0 pieces with 1 to
8, 24, 64 and 256 inner bytes (rounded up to whole 8-byte units), IHL 5
and 15 on the last fragment and a last fragment of one byte or of 64 to
200 bytes; four datagrams per position whose last fragment arrives on the
port after the offset-0 fragment's; every shape of ``latency_multi`` below
and of table "Legal shapes over 18 cycles", the completion by a walk over
many contiguous successors and the completion by a walk over every piece
under a 36-byte tunnel, the others in offset order, each with 32 pieces
in every slice position and 256 pieces in slice position 5 (the
completion with the others out of offset order, which reaches the bound
below, is sent by ``latency_multi`` and the walk sweep alone); and 12
datagrams per position of the random sweep. Each fragment goes alone,
with 32 cycles of quiet after it; in the walk shapes, 1 cycle more per
older piece that its walk passes, and after the completing fragment 2
cycles more per piece of the datagram.
The run prints a line per datagram and each shape's worst. It judges the
shapes that the budget covers against 18 cycles, and counts the shapes
outside it against 18 cycles without judging them; its figure is the
worst over every shape.

The budget covers a datagram that completes in order, or by a walk whose
list holds the offset-0 fragment and one older piece, or by a walk that
fills the gap between the run from offset 0 and a closed run of pieces
that came in offset order, whose head piece is
the offset-0 fragment in one of the writer's three copies, whose first
stripped beat needs no piece after the third but an old tail that follows
the recorded pieces, and whose egress port the hint names. A walk of the
datagram that is open when its last fragment's header reaches the context
pipeline must stop ahead: the header then issues in the stop-ahead cycle,
and the writer records the older piece behind the offset-0 fragment. A
first beat that needs the third piece meets it when the writer's records
hold the second and third pieces, whether or not the third piece's append
has run.

No legal datagram whose fragments don't overlap, one at a time and
without contention, leaves its first stripped beat later than 284 cycles
after its last fragment's header is accepted; ``eco`` sends no other
datagram, since it discards any whose fragments overlap. In ``base``,
where fragments overlap, no legal datagram leaves it later than 800
cycles, and the runs measure up to 785 (last item below). The bounds
follow from the RTL term by term:

* Pieces: a fragment with MF set carries a multiple of 8 bytes, so at
  least 8 (*KELLS-FRA interface*, section "Parser checks"), and each
  stored fragment takes one of the slice's 256 descriptors and at least
  one of its 256 blocks (a split's second piece a descriptor more), so a
  datagram has at most 256 pieces. 255 pieces of 8 bytes and a last
  piece of up to 64 bytes, 2,041 to 2,104 bytes, lie well within the
  largest datagram stored, 16,384 bytes (table "Main sizes"). Other
  datagrams' fragments in the slice take descriptors from the same 256.
* Start: the completing fragment's header enters the context pipeline in
  cycle 8 and its command starts the idle ordering engine in cycle 11,
  whatever its IHL, size and slice position; the walk evaluates its first
  element in cycle 12.
* Walk: the walk evaluates one element of the new list a cycle from the
  head, each a descriptor of the datagram (the older pieces and the
  fragment), so at most 256. Without overlaps it trims and splits
  nothing, and its only pool writes are the fragment and the link of the
  piece before it. They stop the fetch from the pool for their cycles,
  and the fetch queue makes up all but one of them, so the last element
  is evaluated by cycle 11 + 256 + 1 = 268.
* Order: the walk stops once the datagram is complete. When the pieces
  before the completing one came in offset order behind the run from
  offset 0, the run record completes the datagram in the walk's start
  cycle and the list is read from the cycle after the walk's last pool
  write, in cycle 269 with 254 pieces before the completing one (282
  cycles). An MF-0 piece that comes last is appended in order (28
  cycles). Any other completing piece completes the datagram only when
  its walk reaches the MF-0 piece, the list's last element, so the walk
  evaluates all 256 elements whichever piece completes it: the result
  write and the completion to the reader follow in cycle 269, the walk's
  pool writes are done in 270, and the reader reads the head's
  descriptor in 271. The last but one and last but two pieces in offset
  order write after the fetch's last read and take a cycle less (283).
* Reader: the reader reads one descriptor a cycle from the head, the
  sequencer being idle, up to the piece that holds datagram byte h + 15,
  the last byte of the first stripped beat under a tunnel of h bytes.
  Since no piece but the last is shorter than 8 bytes, that is at most
  the seventh piece, under a 36-byte tunnel with every piece before it of
  8 bytes: the seven reads end in cycle 277, that piece's bank word, the
  packer and strip and the ``x_`` flop put the first beat out of the
  slice in cycle 282, and the egress spine and register bring it to
  ``egP`` in cycle 284. Larger pieces, a longer offset-0 piece or a
  shorter tunnel need fewer reads. A head in none of the writer's copies
  is read from the banks beside the descriptor reads, at no cost here,
  while the other datagrams' offset-0 fragments that push it out take
  descriptors: with three of them, 253 pieces take 281 cycles (probe run,
  commit c235a0c).
* Overlaps, ``base`` only. A fragment that covers an older piece makes
  its walk rewrite the piece as empty; a fragment inside an older piece
  splits it, and the second piece takes a descriptor and no block; a
  newer copy of a piece leaves the older copy empty in the list. An empty
  piece keeps its descriptor and its place in the list. So the slice's
  256 descriptors, not its blocks, bound the list: 255 older pieces and
  the completing fragment.
* Walk, with overlaps: the pool port does one access a cycle, a rewrite
  before a fetch. The walk reads the 254 older descriptors after the
  head (read ahead in cycle 10) and rewrites W elements, each at most
  once: the fragment, the piece before it, and each piece that it
  covers or trims. It passes an empty piece without a rewrite. The port
  is idle in at most 8 of its cycles: 1 while the fetch reads (its
  queue fills only in the cycle that emits the fragment), and after the
  fetch's last read at most 4 elements emitted without an access, the
  wait for that read's data, the stop and the cycle after the last
  write. The reader reads the head's descriptor in cycle 11 + 254 + W +
  I, I the idle cycles.
* Reader, with overlaps: it reads one descriptor in at most 2 cycles
  (request, then data; the next request in the data's cycle only while
  its piece queue is empty), empty pieces included, from the head to the
  piece that holds byte h + 15, r descriptors. Its fetch reads one data
  word a cycle behind a piece queue of 2, so each word of a piece ahead
  of byte h + 15 beyond the piece's first can hold the next read a
  cycle more: at most 3, since those pieces hold bytes 0 to 47. The
  first beat reaches ``egP`` 8 + w cycles after the last of these reads,
  w the piece's word that holds byte h + 15 (7 + w when that read
  followed the one before it in the data's cycle).
* The worst, with overlaps: 11 + 254 + W + I + 2 x (r - 1) + 3 + 8 + w.
  The reader reads every element only when byte h + 15 lies beyond the
  completing fragment, so the fragment ends by byte 48 and, filling a gap
  of at least 8 bytes behind [0,8), covers at most 4 pieces: W + w is at
  most 6, and 11 + 254 + 6 + 8 + 2 x 255 + 3 + 8 = 800 cycles. When the
  fragment holds byte h + 15 the reader stops at it, and the a elements
  ahead of it and the c pieces that it covers share the 254 other
  descriptors: W + 2 x (r - 1) + w is at most 3 + c + 2a + 2 <= 513, and
  the worst is 797. The 2 cycles a covered piece cost the walk
  (a rewrite stops the fetch for a cycle) and the 2 cycles an empty piece
  cost the reader are the same per descriptor, so older copies left
  empty ahead of byte h + 15 make the worst: the walk passes each in a
  cycle and the reader reads each in 2. The idle allowance and the
  reader's cycles a read, for data words and to ``egP`` are read from
  the RTL and from traces of the runs (R64), not proven over every
  arrangement of pieces.

Without overlaps, 11 + 256 + 1 + 3 + 6 + 5 + 2 = 284 cycles, reached by
256 pieces of 8 bytes under a 36-byte tunnel, the offset-0 piece of
tunnel bytes only, any of the first 253 pieces in offset order
completing and the others out of offset order: [0,8), then [2040,2048)
down to [16,24), then [8,16); or [0,8) and the others in random order; or
the others in reverse order, completed by [0,8). These take 284 cycles in
every slice position (``latency_multi``, commit c235a0c) and in both
revisions (the walk sweep, commit 8d823d5), with 6 slices and with 8 (the
36-byte run of the walk sweep on the block built with 8 slices, a probe,
not a project run). With overlaps in ``base`` the bound is 800 cycles
and the runs measure up to 785, under a 36-byte tunnel at IHL 5 and 15:
[0,8) sent 250 times, then [8,16), [16,24), [24,32), [32,40) and the
MF-0 piece [48,112), then [0,48), which fills the gap at 40 and covers
the newest copy of [0,8) and the four pieces after it. The walk passes
the 249 older copies, empty, one a cycle, and its 6 rewrites and 4 idle
cycles bring the reader's first read to cycle 275; the reader reads all
256 descriptors, 8 of them in the data's cycle of the one before and the
rest one in 2 cycles (last read in cycle 777), and the first beat
reaches ``egP`` in cycle 785 (the walk sweep's base-only run
``walks_base_copies``, ``make latency-walks-base``, commit d3eb298; idle
and read cycles from a trace of the same shape, a probe). The bound's
allowances make the 15 cycles between them: 8 idle cycles against 4, no
read in the data's cycle against 8, and 3 cycles for data words against
none.

The legal shapes below lie outside the budget and miss the requirement by
up to 266 cycles without overlaps, the 256-piece walks above, and by up
to 767 measured with them in ``base`` (782 at the bound). The shapes of
up to 8 pieces leave the first beat up to 34 cycles after the last
fragment's header, and the walk sweep's datagrams of 16 pieces up to 44. Each run measures the same
figures in both revisions (``latency`` and ``latency_multi`` runs,
four-state simulator, commit 1fbf4d5; the shapes added since in the walk
sweep, commit 8d823d5), and each listed shape the same in every slice
position but where a row says otherwise. ``make latency-walks`` on commit
8d823d5 gives 15 to 284 cycles over its 5,486 datagrams without
overlaps in both revisions, 5,322 of them over 18; ``make
latency-walks-base`` on commit d3eb298 gives 29 to 785 cycles over the 27
datagrams of its three base-only runs, all over 18. Tunnels of 12, 16
and 36 bytes, IHL 5 and 15, unless a row says otherwise; inner bytes of an offset-0 piece are rounded
up to whole 8-byte units:

.. list-table:: Legal shapes over 18 cycles
   :header-rows: 1
   :widths: 40 14 46

   * - Shape
     - Cycles
     - Cause
   * - offset-0 piece with 64 inner bytes, then three or four other
       datagrams' offset-0 fragments into the same slice on the next port,
       then the last fragment
     - 18 (12- and 16-byte tunnels, IHL 5), 19 (IHL 15), 20 (36-byte
       tunnel, IHL 5), 21 (IHL 15)
     - the head is in none of the writer's three copies and is read from
       the banks; the cycle more at IHL 15 is not probed
   * - seven pieces of 8 bytes in offset order from offset 0, then the
       rest
     - 25 to 26 (12- and 16-byte tunnels), 28 to 30 (36-byte tunnel; 28
       to 29 in ``latency``), by slice position
     - the first stripped beat needs pieces after the third, which the
       walk from the head reaches after reading the head and the recorded
       pieces again; it reads one descriptor a cycle, but in cycles in
       which the sequencer's append takes the port
   * - [0,a) with 8 inner bytes, [a+64,a+128), the MF-0 piece, then
       [a,a+64), whose walk completes the datagram inside the list (with
       64 inner bytes in [0,a) the shape takes 18 cycles)
     - 24
     - the first stripped beat needs the completing fragment's payload;
       its descriptor is read once the walk has written it and the link
       before it
   * - four pieces, the offset-0 piece last, one byte past the tunnel,
       and two pieces of 8 bytes ([0,64) and two pieces of 64 bytes take
       18 cycles)
     - 23 to 24
     - the first stripped beat needs the pieces behind the head, read
       from their descriptors once the walk has written the offset-0
       piece
   * - random sweep: 2 to 8 pieces cut on the 8-byte grid, random arrival
       order and ports, IHL 5 or 15, 0 to 4 other datagrams' offset-0
       fragments into the same slice before the completing fragment, every
       tunnel kind; 72 datagrams in ``latency``, 240 in ``latency_multi``
     - 15 to 34 in ``latency`` and in ``latency_multi``; 254 of 312 over
       18
     - many pieces of 8 bytes out of offset order: completion inside the
       list and pieces after the third, as above, not probed apart. The
       worst, 34 cycles: a 24-byte tunnel, 58 bytes in seven pieces of 8
       bytes and one of 2 bytes, completed by [32,40), the fifth piece in
       offset order
   * - completion by a walk over many contiguous successors: a 16-byte
       tunnel, n pieces, the n - 1 pieces of 8 bytes first in offset
       order, each a walk while the gap at offset 0 is open, then the
       offset-0 piece of 24 bytes (8 inner bytes, IHL 5); n = 8, 16, 32,
       64, 128 and 256 in ``latency_multi``, 32 and 256 in ``latency``
     - 25 for every n
     - the run record completes the datagram in the walk's start cycle;
       the first stripped beat needs the second and third pieces, read
       from their descriptors once the walk has written the offset-0
       piece
   * - completion by a walk over every piece: a 36-byte tunnel, n pieces
       of 8 bytes, the offset-0 piece of 8 bytes (tunnel bytes only), the
       others first in offset order, then [8,16), [0,8) or the last but one
       piece; n = 256 in every slice position in ``latency_multi``, 32 and
       256 in ``latency``; and in ``latency_multi`` [0,8), then the others
       in reverse offset order, then [8,16)
     - 35 to 36 for [8,16) and [0,8); the last but one piece: 282 (n =
       256), 58 (n = 32); [8,16) after the others in reverse order: 284,
       the bound
     - in offset order the run record completes the datagram in the
       walk's start cycle, but the list is read only once the walk has
       written the completing piece and the link before it, after passing
       every piece before it; out of offset order the walk completes the
       datagram only at the MF-0 piece, after passing all 256; the first
       stripped beat needs datagram bytes 36 to 51, in the fifth to
       seventh pieces, read from their descriptors
   * - walk sweep (``make latency-walks``): n = 256, the offset-0 piece of
       8 bytes, the completing piece at each of the 256 arrival positions,
       the others first in offset order, each of the ten tunnel kinds (12
       to 36 bytes) at IHL 5 and the 36-byte kind at IHL 15 too; the same
       kinds with the others out of offset order: in reverse, completed by
       [0,8), or [0,8) first and then the rest in reverse, completed by
       pieces 1, 2, 128, 253, 254 and 255, or in random order, completed
       by pieces 1, 128 and 253; and n = 16, offset-0 pieces of 8, 16, 24
       and 40 bytes, every tunnel kind, IHL 5 and 15, the others in offset
       order or in reverse; 5,486 datagrams. Run
       ``walks_positions_shuffled``: n = 256 under a 36-byte tunnel, IHL
       5, in every slice position, [0,8) first, then the others in random
       order, completed by [8,16); or in reverse or random order,
       completed by [2032,2040), the piece before the MF-0 piece; 18
       datagrams
     - n = 256 out of offset order: 284 (36-byte tunnel, IHL 5 and 15),
       283 (20 to 32 bytes), 281 (12 and 16 bytes), completed by pieces
       0, 1, 2 and 128; a cycle less by pieces 253 and 254; 25 to 28 by
       piece 255, which is appended in order. In offset order:
       282 (36-byte tunnel), 281 (20 to 32 bytes), 279 (12 and 16 bytes)
       at arrival position 254; one cycle more for each position from 29
       to 35 at position 0; 25 to 28 at position 255, which completes in
       order. n = 16: 15 to 44, the most with the pieces in reverse order
       (make latency-walks, commit 8d823d5, both revisions alike).
       ``walks_positions_shuffled``: 284 for [8,16), 283 for
       [2032,2040), in every slice position and both revisions (the run
       alone, commit c8d3226)
     - out of offset order the completing walk passes all 256 pieces to
       the MF-0 piece before the datagram is complete; in offset order the
       run record completes the datagram as the completing walk starts,
       but the list is read only once that walk has written the completing
       piece and the link before it; then one descriptor a cycle from the
       head
   * - ``base`` only, a last fragment that covers older pieces of a block
       each (``walks_base_covering``): [0,8), then the MF-0 piece
       [16 + 8c, 80 + 8c) and c pieces of 8 bytes from [16,24) in reverse
       offset order, then [8, 16 + 8c); c = 225 (the most of a block
       each), 112 and 1, tunnels of 12, 16 and 36 bytes at IHL 5, and 225
       under 36 bytes at IHL 15
     - 477 (36-byte tunnel), 476 (12 and 16 bytes) for c = 225; 249 to
       250 for c = 112; 29 to 30 for c = 1
     - the completing walk passes every piece and rewrites each covered
       piece as empty, a pool write that stops its fetch for a cycle: 2
       cycles a covered piece
   * - ``base`` only, covered pieces that share blocks through earlier
       splits (``walks_base_split_covering``): p pieces of 8 bytes from
       offset 0, the MF-0 piece, a wide piece behind an 8-byte gap, split
       by 8-byte fragments at its odd 8-byte units from the highest down,
       then the fragment that fills the gap and covers every piece up to
       the MF-0 piece, or 8 bytes into it; 254 - p covered pieces, every
       descriptor taken; p = 0 to 6
     - 533 for p = 2 under a 36-byte tunnel, IHL 5 and 15; 532 for p = 1;
       531 for p = 4 and for p = 2 under 12 and 16 bytes; 529 for p = 6;
       528 for p = 0
     - the walk takes 2 cycles an older piece (510 cycles for p up to 2,
       3 fewer for each 3 pieces ahead of the fragment); the reader reads
       p + 1 descriptors and the fragment's words to byte h + 15
   * - ``base`` only, older copies left empty ahead of byte h + 15
       (``walks_base_copies``): [0,8) sent 250 times, then [8,16),
       [16,24), [24,32), [32,40) and the MF-0 piece [48,112), then [0,48);
       [0,8), then [8,16) sent 250 times, the same three pieces and MF-0
       piece, then [8,48); or [0,8), [8,16) sent 253 times and the MF-0
       piece [24,88), then [16,24)
     - 785 for the first shape under a 36-byte tunnel at IHL 5 and 15,
       the most measured; 784 for the second; 780 (36 bytes), 779 (12
       and 16 bytes) for the third
     - the walk passes each empty copy in a cycle, and the reader reads
       its descriptor in 2: 3 cycles a descriptor (``make
       latency-walks-base``, commit d3eb298, for the three rows)

The RTL keeps these misses (DR-80 to DR-83, DR-85 to DR-87), some of
them shorter.

The block bench's ``latency_idle`` run sends the rows above of at most
8 pieces with 100 idle cycles before the last fragment: one datagram at
a time into each slice position in turn, ``egP_tready`` high, IHL 5,
tunnels of 12, 16 and 36 bytes, each fragment but the last alone with 32
idle cycles after it is taken, and the last fragment 100 idle cycles
after the one before it is taken. ``make bench-misses`` builds it with
the quiet check and judges every datagram against 18 cycles. Four-state
simulator, commit 2f4501c: all 1,512 fragments are taken with every
slice idle, and each shape gives the same figure in every slice
position. Each shape sends one datagram per tunnel with up to 192 bytes
after its last cut point and one with 193 to 199 (one to three 64-byte
blocks, and four):

.. list-table:: Shapes of the ``latency_idle`` run
   :header-rows: 1
   :widths: 70 30

   * - Shape
     - Cycles
   * - seven pieces of 8 bytes in offset order from offset 0, then the
       rest
     - 25 to 29
   * - [0,a) with 64 inner bytes, [a+64,a+128), the MF-0 piece, then
       [a,a+64)
     - 18
   * - the same with 8 inner bytes in the offset-0 piece
     - 24
   * - four pieces, the offset-0 piece last: [0,64) and two pieces of 64
       bytes
     - 18
   * - four pieces, the offset-0 piece last: the offset-0 piece one byte
       past the tunnel and two pieces of 8 bytes
     - 23 to 24
   * - offset-0 piece with 64 inner bytes, then three or four other
       datagrams' offset-0 fragments into the same slice on the next port,
       then the last fragment
     - 18 to 20

132 of its 252 datagrams are over 18 cycles. The shapes of 256 pieces
are in ``latency_multi`` and in the walk sweep with the walk shapes'
spacing, in every slice position, and are not repeated there.

The shapes over 18 cycles listed against the requirement are sent by
the runs below, each shape by one run, in every slice position, IHL 5,
``egP_tready`` high. In ``latency_idle`` each fragment but the last goes
alone with 32 idle cycles after it is taken, and the last fragment 100
idle cycles after the one before it. In the 256-piece shapes of
``latency_multi`` and the walk sweep each piece goes alone; after a piece is taken come 32
idle cycles and 1 more per piece older than it, so the completing piece
comes 286 idle cycles after the one before it. Four-state simulator,
commit c8d3226 (``make bench-misses``, and ``walks_positions_shuffled``
run alone through ``make latency-walks-runs`` in both revisions):

.. list-table:: Runs of the listed shapes over 18 cycles
   :header-rows: 1
   :widths: 50 22 28

   * - Shape
     - Run
     - Cycles
   * - offset-0 piece with 64 inner bytes, then the offset-0 fragments of
       three or four other datagrams into the same slice on the next
       port, left open, then the last fragment
     - ``latency_idle``, shape 5
     - 20 (36-byte tunnel, GRE with ERSPAN III); 18 (12- and 16-byte
       tunnels)
   * - seven pieces of 8 bytes in offset order from offset 0, then the
       rest
     - ``latency_idle``, shape 0
     - 25 (12- and 16-byte tunnels); 28 and 29 (36-byte tunnel, up to 192
       and 193 to 199 bytes after the seventh piece)
   * - [0,a) with 8 inner bytes, [a+64,a+128), the MF-0 piece, then
       [a,a+64)
     - ``latency_idle``, shape 2
     - 24
   * - 256 pieces of 8 bytes, 36-byte tunnel: [0,8), the others in
       reverse offset order, then [8,16)
     - ``latency_multi``, shape 22
     - 284
   * - the same with the others in random order
     - walk sweep, ``walks_positions_shuffled``
     - 284, both revisions
   * - [0,8), the others in reverse or in random offset order, then
       [2032,2040), the piece before the MF-0 piece
     - walk sweep, ``walks_positions_shuffled``
     - 283, both revisions
   * - [0,8) to [2024,2032) in offset order, the MF-0 piece, then
       [2032,2040)
     - ``latency_multi``, shape 22
     - 282

The piece before the MF-0 piece takes 283 cycles after the others out
of offset order: no run record holds, and its walk passes all 256 pieces
to the MF-0 piece. After the others in offset order the run record
completes the datagram in the walk's start cycle: 282. The quiet check
passes for all 1,512 fragments of ``latency_idle`` and for all 4,608 of
``walks_positions_shuffled`` in each revision. ``latency_multi`` is not
built with it.

``scripts/latency_shapes.py`` prints each shape's worst by slice
position from the log of ``latency``, ``latency_multi`` or
``latency_idle``, names the sweep's worst datagrams, lists the
long-walk shape by piece count and the walk over every piece by
completing piece and order of the others, each by slice position, and in
``latency_idle``'s log reads the quiet check's line. ``make
latency-walks`` generates
the walk sweep's 111 runs (commit c8d3226) into its build folder and runs
each in both revisions, but the three base-only runs in ``base`` alone, with a quiet check
built into the block bench: when an ingress port takes a frame's first
beat, every slice's writer, ordering engine and reader must be idle. At
commit 8d823d5 all 791,285 fragments of the sweep pass it in ``base``
and all 790,016 of its 107 runs in ``eco``, so each came once the slice
had finished with the one before it, and both revisions give the same
latency for every datagram that both run (127,711,160 cycles in
``base``; 71 minutes at 4 runs side by side). ``latency_multi`` built
with the check fails it: 648 of its 16,223 fragments come while a slice
is busy, in its closer shapes and the other datagrams' fragments sent
back to back (commit c235a0c).

A walk that completes a datagram carries on over every contiguous
successor of the fragment that it links, to the MF-0 piece, and the
completion reaches the reader at the walk's end. On this walk the
ordering engine passes one descriptor a cycle, as the requirements'
ordering engine walks its list and as table "Stage budgets (estimates)"
plans: under a 36-byte tunnel with n pieces of 8 bytes from offset 0,
the others out of offset order, the first stripped beat leaves n + 28
cycles after the last fragment's header (n = 16 and 256, walk sweep,
commit 8d823d5; the bound above). No walk or queue limit binds before
the slice's 256 descriptors: a walk has no step limit (an RTL assertion
flags a walk over 300 steps), and one fragment at a time takes one of
the 8 command queue entries and one of the four open walks. The run
record completes a datagram without the walk when the completing piece
closes the gap from offset 0 to a run built in offset order, but the
list is read only once the completing walk has written: the long-walk
shape takes 25 cycles for every n from 8 to 256 (``latency_multi``,
commit c235a0c). This RTL meets 18
cycles for a walk over one successor and for four pieces of 64 bytes whose
offset-0 piece comes last, and misses it when the pieces behind the head
are of 8 bytes (23 to 24 cycles).

The block bench's ``latency_multi`` run sends the shapes below and those of
table "Legal shapes over 18 cycles" into every slice position, one
datagram at a time, and ``make bench-misses`` at commit 2443ea9 measures
(worst cycle in every slice position):

.. list-table:: Shapes of the ``latency_multi`` run
   :header-rows: 1
   :widths: 62 20 18

   * - Shape
     - Cycles
     - Over 18
   * - three pieces in order, offset-0 piece ending within the first
       stripped beat, second piece of 8 or 16 bytes (tunnels of 12, 16,
       36 bytes)
     - 16 to 17
     - 0 of 72
   * - the same with a second piece of 24 or 48 bytes, longer than a beat
     - 16
     - 0 of 72
   * - another datagram's offset-0 fragment into the same slice between the
       head and the last fragment (tunnels of 12 and 20 to 36 bytes, heads
       of 48 bytes or the shortest): the head comes from the older copy
     - 15 to 17
     - 0 of 144
   * - offset-0 piece of 8 or 16 bytes, tunnel of 28, 32 or 36 bytes, last
       fragment at IHL 13 to 15
     - 17 to 18
     - 0 of 108
   * - completion by a walk: the MF-0 fragment first, the offset-0
       fragment last (tunnels of 12, 16 and 36 bytes)
     - 18
     - 0 of 72
   * - fragments on two ingress ports: [0,64) then the last fragment on
       the next port
     - 15 to 16
     - 0 of 24
   * - fragments on three ports, [64,128) placed first, then [0,64), then
       the last fragment: the egress port is the first placed fragment's,
       and the copy's port follows it once [0,64) is placed
     - 15 to 16
     - 0 of 24
   * - four pieces in order, the second and third of 8 bytes (tunnels of
       12, 16, 36 bytes)
     - 16 to 18
     - 0 of 36
   * - five pieces in order, the second to fourth of 8 bytes (tunnels of
       12, 16, 36 bytes): the third piece comes from its record
     - 16 to 18
     - 0 of 36
   * - six pieces in order, the second to fifth of 8 bytes (tunnels of 12,
       16, 36 bytes): the old tail does not follow the third piece, and a
       walk from the head reads the fourth and fifth
     - 16 to 18
     - 0 of 36
   * - the last fragment right behind its offset-0 fragment, which opens a
       walk: the 8-byte second piece first, then the offset-0 piece one
       byte past the tunnel, then the last fragment with no idle cycle
       between (tunnels of 12, 16 and 36 bytes)
     - 16 to 17
     - 0 of 36
   * - [64,128) first, then [0,64), which raises the walk hint, then the
       last fragment 11 to 13 idle cycles behind it: the walk hint's grant
       is held with no frame when the last fragment's header is taken
     - 18
     - 0 of 72
   * - four pieces in order at one fragment every 4 cycles, the second and
       third of 8 bytes (3 beats and an idle cycle) or of 16 bytes
       (tunnels of 12, 16 and 36 bytes): the third piece's append ends in
       the cycle the completion reaches the reader; the third piece comes
       from its record and is the old tail
     - 16 to 18
     - 0 of 72
   * - five pieces in order at one fragment every 4 cycles, the second to
       fourth of 8 bytes (tunnels of 12, 16 and 36 bytes): the fourth
       piece's append ends in the cycle the completion reaches the reader;
       the third piece comes from its record, and the walk from the head
       reads the old tail
     - 16 to 18
     - 0 of 36
   * - two other datagrams' offset-0 fragments into the same slice between
       the head and the last fragment (tunnels of 12, 16 and 36 bytes,
       heads of 48 bytes or the shortest): the head comes from the third
       copy
     - 15 to 17
     - 0 of 72

The shapes of this table meet the limit, at the same figures in the
``latency`` run at commit 2443ea9. ``latency_multi`` judges every datagram
against 18 cycles and fails on the shapes over it. It is in no sign-off
bench list, which holds 12 runs per design, the sign-off's most;
``make bench-misses`` runs it.

A last fragment that follows its datagram's walking fragment closely waits
for the walk. Its set is pending from the walk's update cycle to the
walk's result write. The header goes, as the oldest slot, in the cycle
before the walk's result, which completes no datagram, is offered, or
while it is offered, and the compare stage forwards the result. A walk
whose new offset-0 fragment heads the list, with the list's last piece
alone behind it and starting where the fragment ends, stops ahead: its
result is known when it emits the fragment, and its one pool write, the
fragment linked to the piece, runs in the next cycle. Under a 12-byte
tunnel with a 16-byte offset-0 piece, the writer takes the last fragment's
header 4 cycles after the offset-0 header. The walk starts in that cycle
and stops ahead in the next, and the header issues then, one cycle after
it is taken, as with no walk open. Its in-order completion reaches the
reader in the same cycle as with no walk, and the walk has finished in the
cycle before. The writer stored the second piece, the old tail, before
the offset-0 fragment. The stop ahead in cycle 8 names it, and the
writer's second-piece record holds it from cycle 9. The reader pushes it
in the job's start cycle, cycle 10, and the last piece in cycle 11, with
no descriptor read. Under a 12-byte tunnel at IHL 15 the piece's first
word is read in cycle 11, and the read of the last fragment's first word
in cycle 12 takes the word that the writer writes into that bank in that
cycle; the first beat is at the ``x_`` pins in cycle 15 and at ``egP`` in
cycle 17. The run measures 16 to 17 cycles for the shape at commit
82bb839, as for three pieces in offset order. At commit 39cee67 the
reader read the piece's descriptor in the start cycle, and under IHL 15
with 12- and 36-byte tunnels the read of the piece's first word met the
writer's write of the last fragment's first word in the same bank, which
the writer wins: 17 to 19 cycles (19 to 21 at commit 9212932, where the
header issued in the walk's stop cycle, 2 cycles late; 22 to 24 at commit
5f3ab73).

Four pieces in offset order at the slice's rate of one fragment every 4
cycles leave the third piece's append, three pool accesses, to end in the
cycle in which the in-order completion reaches the reader. The start cycle
reads no descriptor before the completion's prior commands have run. The
third piece's record names the old tail, so the reader pushes the second
piece in the start cycle, the third in the next cycle and the last piece
in the cycle after, with no descriptor read. The walk from the head then
frees the descriptors before the old tail. Under a 12-byte tunnel with
8-byte pieces the completion reaches the reader in cycle 10, the first
fetch is in cycle 11, the first beat is at the ``x_`` pins in cycle 15 and
at ``egP`` in cycle 17. At commit d7cdec3 the reader walked from the head
to the old tail, and the first beat left in 23 to 24 cycles. With a fifth
piece the old tail is the fourth piece: the third piece comes from its
record, and the walk from the head reaches the old tail behind it. The
run measures 16 to 18 cycles for both shapes.

A walk's completion reaches the reader when the walk finds it, before the
walk's result write (*KELLS-FRA microarchitecture*, section "Slice
operation", step 8). In the walk shape the list holds one older piece.
Without contention the ordering engine reads it in the offset-0 header's
update cycle, the walk completes in its start cycle, 2 cycles after an
in-order completion would, and the walk hint has asked for the egress
port. The reader takes the new fragment and the piece without descriptor
reads, and pushes the piece in the job's start cycle. The offset-0
fragment is the last fragment here, and the writer may still be taking
it. The reader starts on the copy as it fills: each copied word enters the
packer once the writer has written it and the frame has not ended short
before it, and the fetch of the older piece follows the copy's last half
from the cycle that the writer produces that half. Under a 36-byte tunnel
the first beat takes the first 4 bytes of datagram word 3 from the copy
when the copy holds them. The run measures 18 cycles in every case:
tunnels of 12, 16 and 36 bytes, heads of 24, 40 and 64 bytes, IHL 5 and
15. At IHL 15 under a 36-byte tunnel with a 64-byte head the writer
produces the copy's word 3 from ingress beat 8 in cycle 14, and the reader
sends the first beat in cycle 15: no cycle is spare.

An unfragmented frame carries its outer and tunnel headers in the same
frame, so its first stripped beat can't leave before its inner frame
arrives. The ``latency`` run also sends unfragmented frames of every tunnel
header length with 1, 24 and 256 inner bytes at IHL 5 and 15, and bounds
each at 15 cycles after the edge that accepts the beat holding its inner
frame's first byte. For a 16-byte tunnel header at IHL 5 that beat is beat
3, and the bound is the requirements' 18 cycles. Counted from the frame's
first beat, the run at commit 3d21886 measures 15 to 17 cycles at IHL 5
with tunnel headers of up to 32 bytes, 17 to 18 with 36 bytes, and 17 to
20 at IHL 15.

The slice's share is at most 11 cycles from its ``d_`` pins to its ``x_``
pins, and the top's is 7. The egress grant comes back during the reader's
cycles. With its reader idle, the slice raises ``x_req`` on the last
fragment's hint: the writer takes the header in cycle 7, the hint is high
in cycle 8 and ``x_req`` at the slice's pins in cycle 9 (*KELLS-FRA
interface*, section "Egress protocol"). When the port is free, the top's
``x_grant`` is at the slice's pins 2 cycles after ``x_req`` rises, in
cycle 11, with credits from the grant cycle on. An offset-0 fragment whose
datagram the slice holds raises the walk hint instead, with ``x_req`` at
the pins 3 cycles later. A hint that rises while a hinted request or grant
is held raises nothing, and the held hint's 16 cycles run on. When they run
out before the last fragment's frame is ready, the frame asks for the port
at its job's start, and the first beat leaves in cycle 18 with no spare
cycle (the hint shape of ``latency_multi``). With the reader busy, the
request rises for the frame once its job starts. The egress arbiters sit at
the spine's midpoint, within about 400 um of every slice, and at most one
spine register stands between any slice and either end of the spine
(DR-7).

The requirements also ask that an in-order header at the slice input reach
context write-back in at most 6 cycles.

.. list-table:: Header to write-back budget
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Ends in cycle
   * - header beat at the ``d_`` pins
     - 0
     - 0
   * - pin register
     - 1
     - 1
   * - FIFO and writer: header handed to ``u_ctx``
     - 1
     - 2
   * - address and read of both ways
     - 1
     - 3
   * - compare
     - 1
     - 4
   * - update
     - 1
     - 5
   * - write-back slot, reserved at the read
     - 1
     - 6

Assertions in ``u_ctx`` check the slice's part of this bound: a header
that meets no obstruction is issued in the cycle after ``u_ctx`` accepts
it and is written back 4 cycles after acceptance. They are compiled into
the slice and block bench runs at commit ba82249, which report no
assertion failure.

Context-port schedule
~~~~~~~~~~~~~~~~~~~~~

Headers wait in a queue of four slots in ``u_ctx``. A header's read is
issued when its slot may go, and its write-back slot three cycles later is
reserved at once. Headers are issued at least 4 cycles apart, so within
each 4-cycle window two slots are the fragment's and two are free, and no
header reads a set before the previous header's write-back.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Slot
     - Use
   * - t
     - read for fragment F (both ways, one set)
   * - t + 1
     - free, in this order: post-reset clearing, scanner eviction write,
       ordering-engine result write, scanner read
   * - t + 2
     - free, as t + 1
   * - t + 3
     - write-back for fragment F
   * - t + 4
     - read for the next fragment

No macro sees a read and a write in one cycle. A scanner eviction waits in
one register, which the compare stage forwards by set. Headers are 4
cycles apart and a set with an open walk is pending: no scanner visit to
it issues until the walk's result write, and a header to it only while
the walk's result is offered or in the cycle before, if that result
completes no datagram (DR-2, DR-63). The compare stage forwards that result, which is
written in one of the next two cycles, before the header's write-back. No
other write needs forwarding.
The slice bench's ``forward_evict`` run delays such a result by an eviction
write into the update cycle of a header of its set and way, then reads the
set with the next header: 9 such headers in the four-state simulator
(``make ctx-check``, in CI) and 8 in Verilator (the check's files and
define, built by hand), against a bar of 4, on the RTL of commit cf3499e.
The sign-off does not run it: its mutant check simulates the RTL as its
synthesis front end reads it, where the count is 0.

A slot may go when its set is not pending and no older slot holds its set.
The oldest slot that may go is issued. A header with MF set may pass an
older slot. A header with MF clear also waits until every walk opened by
an older header has written its result. The oldest slot may also go while
the oldest open walk's result is offered or in the cycle before, if that
result completes no datagram, when the walk is its set's or, with MF
clear, when it is the one walk of an older header left: such a walk sends
no completion. A slot that passes an older one waits for the result write. Commands for one context
therefore execute in arrival order, and an in-order completion never
reaches the reader before a walk completion opened by an earlier fragment.
A header with MF set that passes an older one and completes its datagram by
a walk can still complete ahead of the older one, so the order of frames of
different datagrams is free (DR-27). At most four walks are open, and a
header issues only while fewer than four are open. With other sets'
headers passing one that waits on an open walk, the slice keeps 1.000
beats a cycle with one swapped pair per datagram, four 4-beat pieces in
the order 0, 2, 1, 3 (slice bench ``throughput`` run on commit 8c1f66f,
both revisions). The last pair swapped (0, 1, 3, 2), where the MF-0
piece comes before the piece that closes the gap, is not judged.

The descriptor pool has one port. An append takes three accesses (tail
read, descriptor write, tail rewrite). The fourth access of every 4 cycles,
and every access that a longer fragment leaves free, serves the reader,
walks and evictions. The descriptor free list is a 256-bit map in flops, so
allocation and freeing take no pool access (DR-9).
The reader and the ordering engine's sequencer alternate when both want
the port. An append with a command queued behind it wins over a walk read
of the reader, which keeps its turn until the append ends. A walk read in
an append's cycle pushes the append and the commands behind it into the
idle cycles of the engine's walks: with that, 0.950 beats a cycle with
one swapped pair per datagram (slice bench ``throughput`` run on commit
4b87bbd, whose RTL is that of f0dfc5b).

Context protocol rules
----------------------

The slice's context protocol was model-checked before its RTL was written,
with two Murphi models: one of the messages between the context table, the
writer, the ordering engine, the reader and the scanner, and one of the
context pipeline cycle by cycle (*Context protocol models*). The rules
below came out of them and are part of this specification. For each rule
in the first list, the model fails when the rule is set back to the
earlier contract text (*Context protocol models*, section "Rules the
models needed"). The rules in the second list are fixed in the models and
not switched.

Rules that each model fails without:

* The writer pops a fragment's first block from the block list at the
  header and names it in the header to ``u_ctx``. Otherwise a chain freed
  between the header and the first word moves the list head, and the
  fragment's chain starts at another block than its descriptor's.
* For an in-order completion the reader frees the last descriptors only
  after the append itself has executed, not only the commands before it.
* The reader frees descriptors and owned chains only after it has read the
  whole list, so the back piece of a split never reads a chain that its
  front piece freed.
* After every reset both ways of every set are written invalid before the
  first credit.
* A scanner visit leaves alone a way that a header in update or write-back
  writes. Checking pending only when the visit issues misses a header read
  in the cycle before the visit's read.
* A walk result is not written before the write-back of the header that
  opened the walk.

Rules fixed in the models:

* An append to an empty list (count 0, gap clear) sets head and tail to
  the new descriptor and rewrites no old tail.
* A trimmed or split front piece takes MF = 1. A piece of length 0 ends no
  datagram.
* The descriptor on offer to the writer is already out of the free map, so
  a split never takes it.
* An eviction waits only for the newest stored fragment of its own
  context, and the writer's done count also advances for refused
  fragments.
* An eviction or drop that waits for the writer while another command
  waits behind it is set aside and counts as executed. It frees its list,
  or its descriptor and chain, once the writer has finished its fragment.
* A walk runs without room in the reader queue. Its completion waits in a
  hold until there is room, and no header issues while one waits.
* The eviction of an empty list frees nothing.
* A scanner eviction write waits in one register, which the compare stage
  forwards. The scanner issues no read while that register is full, while
  a scanner visit is at compare or while a result waits.

The order between a waiting eviction write and a result write in a free
cycle is free: the pipeline model finds no error with either order.

The pipeline model issues headers in the RTL's order. The oldest queue
slot that may go is read. A slot may go when its set is not pending and no
older slot holds its set. It passes an older slot only with MF set, and
with MF clear it waits until every walk of an older header has written its
result. A header of a pending set waits in its slot until the cycle before
its walk's result is offered, and goes then or while the result is
offered, as the oldest slot, if that result completes no datagram; the
compare stage forwards the result. With
MF clear the one walk of an older header left may be that walk. A set is
pending from the end of its walk header's update cycle to the result
write. Results come back in walk order across sets.

The models leave out short frames, bypass frames, set-full refusal, the
16,384 B limit, timestamps, the ring and egress. The message model checks
stuck states only; its liveness form (every state can reach the drain) did
not finish in 300 s and is not run. The pipeline model runs 2 sets at
four sizes. The first has 2 of the RTL's 4 queue slots, its 4 walk places
and walk results 2 to 4 cycles after the walk starts, and does not count
the oldest slot's wait. A second has 3 slots and results 0 or 1 cycles
after the start. A third has one walk place and results 2 to 5 cycles,
and shows a header held for the walk limit; 2 places held full need 3
sets, and that size did not finish in 300 s. The second and third count
the wait. A fourth has results 2 to 5 cycles and counts the wait on the
entries' valid bits alone, since keys and versions steer no rule of the
model. Two sets start at most two walks; a header read on its set's walk
result while a walk of the other set is open opens a third. No size
checks keys and versions with two walk places or more and results 5
cycles after the walk start. The four sizes checked 2,631,032, 3,503,544,
1,616,728 and 562,817 states in 70 s, 86 s, 38 s and 14 s with no error
found, 4 threads, with the forwarded walk result read as it rises and
while it is offered. With results up to 5 cycles after the walk start an
oldest slot waits up to 18 cycles, and up to 15 without the forwarded
result (*Context protocol models*, section "Results"). The pipeline model
leaves out the reader-queue and
command-queue stalls of header issue, the scanner's sweep order and the
completion order to the reader. The counterexample traces have no slice
bench case of their own yet (DR-30).

Throughput
----------

Each slice accepts one beat a cycle and a new fragment every 4 cycles. The
block accepts four ingress beats a cycle when the traffic is spread so
that no slice is offered more than one beat a cycle. The benches print
these figures, each on a line ``FIGURE name value``.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Figure
     - Definition
     - Target, and measured at commit ba82249
   * - ``ingress_beats_per_cycle``
     - top bench, ``workload`` run: beats accepted on all four ingress
       ports (``tvalid`` and ``tready`` high at a ``clk`` edge) over a
       window of at least 2,000 cycles in which every port's ``tvalid`` is
       held high and the keys are spread so that no slice is offered more
       than one beat a cycle, divided by the window's cycles
     - at least 4.0; measured 4.000
   * - ``random_key_beats_per_cycle``
     - top bench, ``random`` run: beats accepted on all four ingress
       ports over a window of 1,200 cycles, every port's ``tvalid`` held
       high, one key drawn uniformly at random per datagram, datagrams of
       300 to 1,200 bytes in 2 or 3 fragments of at least 128 bytes; the
       figure moves from 2.6 to 3.0 with the traffic drawn
     - none, reported beside the balanced figure; measured 2.735
   * - ``slice_beats_per_cycle``
     - slice bench, ``throughput`` run: beats accepted at the slice's
       ``d_`` pins over a window of at least 2,000 cycles, with a 4-beat
       fragment sent whenever a credit allows and the reader draining,
       divided by the window's cycles; the run also judges
       ``slice_swapped_beats_per_cycle`` with one swapped pair per
       datagram: four pieces of 24 payload bytes under VXLAN, 4-beat
       fragments back to back in the order 0, 2, 1, 3, each datagram in
       another set than the one before it, beats counted over 2,500 cycles
       after 300 (see "Context-port schedule"); the slice's power
       workload, the run up to its ``load_end_ns``, holds 200 such
       datagrams from commit 4b87bbd on, 150 before
     - at least 1.0; measured 1.000 in order and 1.000 with one swapped
       pair (M19, L24's RTL)
   * - ``slice_bypass_beats_per_cycle``
     - slice bench, ``bypass_rate`` run: beats accepted at the slice's
       ``d_`` pins over 2,000 cycles after 300 cycles of warm-up, with
       unfragmented VXLAN frames of 5 to 12 beats sent back to back and
       the egress port ready, divided by the window's cycles
     - at least 1.0; measured 1.000 at commit 3112446
   * - ``port_bypass_beats_per_cycle``
     - top bench, ``workload`` run, after its idle window: the same frames
       on ``ig0`` with ``tvalid`` held high, all into one slice, beats
       accepted on ``ig0`` over 2,000 cycles after 300 cycles of warm-up
     - at least 1.0; measured 1.000 at commit 3be7642
   * - ``bypass_beats_per_cycle``
     - top bench, ``workload`` run: the same frames on all four ports,
       each port into a slice of its own, beats accepted on the four ports
     - at least 4.0; measured 4.000 at commit 3be7642
   * - ``runt_vxlan_beats_per_cycle``, ``runt_gre_beats_per_cycle``,
       ``two_beat_gre_beats_per_cycle``, ``two_beat_bypass_beats_per_cycle``
     - top bench, ``workload`` run, after the bypass windows, and slice
       bench, ``bypass_runt`` run: unfragmented frames of one or two egress
       beats back to back into one slice with the port ready, beats
       accepted over 2,000 cycles after 300, per frame size (table "Bypass
       rate by frame size" below)
     - at least 1.0, and 0.75 for the 3-beat frames of
       ``runt_gre_beats_per_cycle``; measured 1.000, 0.750, 1.000, 1.000
       in ``workload`` at commit 3d21886
   * - ``last_fragment_latency_cycles``
     - top bench, ``latency`` run: every legal datagram, one at a time
       into each slice position with no other traffic and ``egP_tready``
       held high, each fragment sent once the slice has finished with the
       one before it: cycles from the edge that accepts the first beat of
       the datagram's last fragment at ``igP`` to the first edge at which
       ``egP_tvalid`` is high with the frame's first beat; a line per
       datagram, a line per shape with its worst, and the figure line, the
       run's worst, at its end
     - at most 18, worst over the run; not met: measured 15 to 282 over
       2,440 datagrams, 238 over 18 (commit c235a0c); the worst legal
       datagram without overlaps takes 284, the bound, which
       ``latency_multi`` (commit c235a0c) and the walk sweep (commit
       8d823d5) reach, and in ``base``, where fragments overlap, no legal
       datagram takes more than 800, the bound, and the walk sweep's
       base-only runs measure up to 785 (`Latency budget`_)

An unfragmented frame leaves as one frame per frame taken in, so its
grant must cost the slice no output cycles. A frame's inner bytes are at
least 50 bytes fewer than its ingress bytes (Ethernet 14, IPv4 20, VXLAN
16; 46 with GRE and a 12-byte ERSPAN II header), so a frame of ``B``
ingress beats leaves in at most ``B - 2`` egress beats. The reader asks for
the port again for its next frame on the same port (a chained request,
*KELLS-FRA interface*, section "Egress protocol"). A frame that starts on
its grant keeps the request up from that grant, so a frame that leaves in
one egress beat is followed by a chained grant too. A chained grant reaches
the slice's pins 4 cycles after the grant before it. Frames of one or two
egress beats therefore leave one every 4 cycles on one port, and a frame
of 4 or more ingress beats keeps one beat a cycle. A bypass frame's chain goes
straight to the writer's free list and its final record releases nothing,
so the writer's chain-free engine takes one entry per frame. The pass mark
is one beat a cycle, and ``B/4`` beats a cycle for frames of fewer than 4
beats, since a slice takes a new fragment every 4 cycles. The slice
bench's ``bypass_runt`` run (outside the sign-off's lists) sends the frames
back to back into one slice with the port ready; the block bench's
``workload`` run sends them on ``ig0`` into one slice with ``tvalid`` held
high. Each counts beats accepted over 2,000 cycles after 300 (``make
bench-misses`` and the ``workload`` run at commit 3d21886):

.. list-table:: Bypass rate by frame size
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Frames
     - Egress beats
     - Pass mark
     - ``bypass_runt``
     - ``workload``
   * - VXLAN, 51 to 64 bytes (4 beats)
     - 1
     - 1.0
     - 1.000
     - 1.000
   * - GRE, 12-byte tunnel, 47 and 48 bytes (3 beats)
     - 1
     - 0.75
     - 0.759
     - 0.750
   * - GRE, 12-byte tunnel, 63 and 64 bytes (4 beats)
     - 2
     - 1.0
     - 1.000
     - 1.000
   * - VXLAN, 67 to 82 bytes (5 and 6 beats)
     - 2
     - 1.0
     - 1.000
     - 1.000

Whole-fragment dispatch serializes each port. With random keys two ports
often want one slice. Four independent heads over six slices reach
6 x (1 - (5/6)^4) = 3.11 distinct slices on average (estimate). That is an
upper bound on the rate, because a head that waits keeps its slice into the
next draw, so heads collide more often than independent draws would. The
``random`` run at commit ba82249 measures 2.735 beats a cycle. A second
dispatch input
per slice, or a per-port buffer of one largest fragment, would remove the
limit, but the first exceeds the slice's one-beat input and the second the
top's cell estimate. This is a known limit (DR-11).

Hash spread
~~~~~~~~~~~

The set is CRC bits 7:0 and the slice is floor(CRC[15:8] x N / 256), from
eight bits apart from the set bits. The 256 values of CRC[15:8] fall into
slices of 43 or 42 values for N = 6, 37 or 36 for N = 7 and 32 for N = 8.
The largest share is then 16.80%, 14.45% and 12.50%, within 1/N + 0.5% if
the CRC's upper byte is uniform over the keys (DR-12). No run has measured
the spread over random keys yet.

Clock tree
----------

Targets: insertion delay at most 595 ps from the top's ``clk`` pin to any
slice flop, and skew at most 100 ps, both over every flop of all seven
designs (the top and six slices), measured on the flat layout at every corner by the project's
script.

.. list-table:: Insertion budget
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Budget (ps)
     - Path
   * - top tree
     - 300
     - south pin on M7 over ``u_slice1`` to the spine's centre, then an
       H-tree along the spine to the six slice ``clk`` pins, within 25 ps
       of each other
   * - slice tree
     - 250
     - ``clk`` pin at the middle of the north edge, root gates, to the
       farthest flop at the south-west or south-east corner (about
       113 + 151 = 264 um of Manhattan distance)
   * - margin
     - 45
     -

.. list-table:: Skew budget
   :header-rows: 1
   :widths: 50 20

   * - Part
     - Budget (ps)
   * - inside one slice, gated and free branches together
     - 60
   * - between the six slice ``clk`` pins
     - 25
   * - between the top's registers and the slices' mean register arrival
     - 15

The top's own registers (parsers, spine stages, arbiters, ring) are
balanced to the slices' mean register arrival, not to the slice ``clk``
pins. The top's tree takes the slice's mean register arrival as the
slice's abstract measures it on the routed slice, and adds what the slew at
the slice ``clk`` pin adds to the middle of the timing view's clock tree
paths. That middle alone is about 11 ps early at SS, because the view's
fastest path ends at an SRAM clock pin. In layout L16 it made the flow
delay the slices' clock pins by a buffer, and the top's registers then
clocked 26.6 ps before the slices' mean. Where the top's registers still
clock more than 15 ps after the slices' mean, a buffer at each slice
``clk`` pin delays the slices. Balanced to the pins, the top's registers
would clock about 250 ps early (DR-10). SRAM clock pins join the register tree, and no
separate macro tree is built. The root gates sit next to the slice's
``clk`` pin, inside the 250 ps. From release 1.1 a second level of gates
sits below the root gates (section "Storage and macro clock gates"): the
macros' own gates and the storage gates. The tree builder balances their
branches against the free registers, so the second level shares the
slice's 250 ps and its 60 ps of skew with the rest of the tree. In trial
T3 the slice's registers and macros clock at 212 to 247 ps at SS and 113
to 134 ps at FF (the router's figures after the route). ``ring_clk`` has no insertion target,
because its crossings are bounded with ``-ignore_clock_latency``.

Power plan
----------

Idle power
~~~~~~~~~~

Standard-cell idle power must be at most 15% of standard-cell power at full
load. Full load is the ``workload`` run's balanced window. Idle is a window
of the same run with no traffic and a quiet ring, with the scanner
running. The project's script takes both windows from the run's activity.

At idle only the clock trunk up to the root gates, the ungated flops, the
scanner's visits and leakage draw power. The input FIFO's storage is gated
by ``u_cg_in``, so the registers that still clock at idle per slice are the
pin registers (437), the FIFO's pointers and credit logic (24), the tick
counter and scanner (81), the registers (264) and the ring station (207),
about 1,010 of 12,642. At the top they are the register file (432), the
ring station (174), the reset synchronizers (20) and the crossbars' control
(185), 820 of 10,408.

The older offset-0 copy, the third-piece record and the reader's held old
tail (commit d8cae98) add 681 flops a slice in the RTL: 673 in storage
groups on their own clock gates, 8 on the writer's and reader's gated
clocks. None of them clocks at idle. Their leakage is about 8 uW for the
block (estimate: about 2 nW a flop at TT, the kit's ``DFFHQNx1``), under
0.01 points of the ratio; their multiplexers and compares are not
estimated. Run M9 (layout L10, with these flops) measures 14.22 %.

The third offset-0 copy (commit 9281285) adds 556 flops a slice in the
RTL: 554 in a storage group on its own clock gate (``u_cg_st``, open only
when a new offset-0 fragment moves a valid older copy), and 2 on the
writer's and reader's gated clocks (``st_valid`` and the injector's second
select bit). None of them clocks at idle. Their leakage is about 7 uW for
the block (estimate, at 2 nW a flop), under 0.01 points of the ratio
against run M8's 14.20 % (16.57 mW idle, 116.68 mW load); the third copy's
multiplexers and compare are not estimated.

The record of a piece that a stop ahead links behind the copied fragment
(commit 82bb839) adds no flop: the second-piece record's fields take the
piece from the ordering engine through a multiplexer, and the record's
clock gate also opens for that take. Its multiplexers and compares are not
estimated. ``make idle-power`` on layout L13 (commit 82bb839, with the
third copy and this record) measures 14.13 % (16.73 mW idle, 118.40 mW
load), against run M9's 14.22 % (16.49 mW idle, 115.97 mW load) on the
RTL before both.

``make idle-power`` runs the workload on the final netlists of both levels
and reports standard-cell power at TT for each window. On layout L2 the
block draws 167.9 mW at full load and 16.6 mW at idle, 9.9% (runs/,
record P2). Without the FIFO's gate (layout L1) it was 16.9%.

A scanner visit takes one context-port slot, once per set per tick. At the
default tick of 1,000,000 cycles that is one visit every 3,906 cycles.

Static IR drop
~~~~~~~~~~~~~~

The drop is at most 3% per rail, and the two levels' drops add, so the
budget is shared out. The first split gave the slice 1.8% and the top
1.2%. The slice then measured 0.37% and the top, with its first grid,
8.05%, so the split follows the measured structure: the slice keeps 0.6%
and the top 2.4% (DR-32).

The reasons for the split:

* The top's grid carries the whole block's current, 0.47 A at 330 mW,
  from 28 bump sites about 100 um apart to the six slices' M6 straps and
  to its own cells. The slice's grid carries one slice's 63 mA over at
  most 150 um (67 mA at 47.10 mW). The top's path is the longer and the more loaded, so it
  takes four fifths of the budget.
* Each level keeps about a quarter of its share in hand for the power of
  a later revision and for the analysis' estimates (the SRAMs have one
  typical view).

Each grid is sized to its share:

* The slice: M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch. It
  measures 0.42% (run M4), 70% of its share.
* The top: M7 straps at a 5.4 um pitch for each net (10.8 um before
  layout L6), M8 and M9 meshes as below. Sign-off's IR report of layout
  L5 put a quarter of the grid's I^2 R power in the vias from the top's
  M7 onto the slices' and the spine's M6 straps, with M8 (23%), M6 (21%)
  and M9 (17%) next (``scripts/ir_layers.py``, which reads the report's
  branch currents). M8 and M9 already carry a third of each layer for
  each net with the kit's widest wire, and M6 is the spine's horizontal
  signal layer, so the M7 straps were doubled: twice the M6-to-M7 vias
  and half the M7 run to each. The top then measures 1.83% (12.8 mV,
  run L6), 76% of its share, against 2.29% (16.0 mV) on L5.
* Layout L7 counts the power workloads to the end of their traffic: each
  slice at its own run's 47.10 mW (24.42 mW with the idle window of the
  clock gate checks, 43.8 mW on L3) and the top's own logic over its load
  window. The top then measures 2.398% (16.8 mV, run M4), all of its
  share; the quarter in hand is gone. Its worst node is a clock leaf
  buffer at the spine's west end, at the die's edge, among the parsers.
* Sum: 0.42% + 2.398% = 2.82% of the 3%.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Share
     - Limit
     - At TT, 0.70 V
   * - slice: from its M6 supply pins to its worst cell
     - 0.6%
     - 4.2 mV
   * - top: from the bump sites to the slice supply pins, and to the top's
       own cells
     - 2.4%
     - 16.8 mV
   * - total
     - 3.0%
     - 21.0 mV

The locked limit of each level's sign-off configuration is the
requirements' 3%. Each configuration holds its level's share as a goal on
the same figure (DR-18). The power analysis counts 1.5 mW for each
256x128 macro and 0.8 mW for each 256x64 macro, 9.8 mW per slice and
58.8 mW for the block's six slices.

The slice's grid ends in straps on M6, which are its supply pins. The top
adds straps on M7 over the slices, and M8 and M9 as a mesh over the whole
die. M8 and M9 carry power only, so each is covered with straps of the
kit's widest wire on those layers (2 um) at a 6 um pitch for each net,
a third of the layer for each net. On M9, ``VSS`` covers x = 1 to 3 um and
``VDD`` x = 4 to 6 um, + 6 k um. The top is fed only at the bump sites
below, each centred on an M9 strap of its own net. A site's 16 um pad
feeds the three straps of its net under it, at nine points: the site's
strap and the straps 6 um east and west, each at the site's row and 6 um
north and south.

.. list-table:: Bump sites at six slices (block coordinates, um)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Row (y)
     - Column 1 to 2
     - Column 3 to 4
     - Column 5 to 6
     - Column 7
   * - A (35)
     - ``VDD_A1`` (53.0), ``VSS_A2`` (146.0)
     - ``VDD_A3`` (257.0), ``VSS_A4`` (344.0)
     - ``VDD_A5`` (455.0), ``VSS_A6`` (548.0)
     - ``VDD_A7`` (653.0)
   * - B (135)
     - ``VSS_B1`` (44.0), ``VDD_B2`` (155.0)
     - ``VSS_B3`` (248.0), ``VDD_B4`` (353.0)
     - ``VSS_B5`` (446.0), ``VDD_B6`` (557.0)
     - ``VSS_B7`` (644.0)
   * - C (235)
     - ``VDD_C1`` (53.0), ``VSS_C2`` (146.0)
     - ``VDD_C3`` (257.0), ``VSS_C4`` (344.0)
     - ``VDD_C5`` (455.0), ``VSS_C6`` (548.0)
     - ``VDD_C7`` (653.0)
   * - D (335)
     - ``VSS_D1`` (44.0), ``VDD_D2`` (155.0)
     - ``VSS_D3`` (248.0), ``VDD_D4`` (353.0)
     - ``VSS_D5`` (446.0), ``VDD_D6`` (557.0)
     - ``VSS_D7`` (644.0)

The sites form a checkerboard of about 100 um pitch, four rows of seven, 14 for
each net, over the six-slice die of about 700 x 366 um. Every slice has two
sites of each net over it or at its edge. The top's floorplan fails when a
feed point is not on an M9 strap of its net, and the top's sign-off
configuration lists the same points as its power sources.

Power and area census
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 recovers power and area at their cause. This census splits
each level's sign-off power into its causes and counts the cells that
serve them. Census run C1 is ``make power-census`` on the release build of
layout L7 (run M5). It reads each level's routed database, the kit's TT
views, sign-off's TT parasitics and sign-off's power-workload activity, as
the sign-off power run does. It reproduces that run's totals: 47.10 mW for
the slice and 329.90 mW for the block. Counters bound into the slice
bench's ``throughput`` run on the RTL give the macro accesses and the bank
writes, from 0 to the end of the traffic (8,129 cycles). Every figure in
this section is from L7, census run C1, at TT.

.. list-table:: Slice power by group (mW; L7, census run C1)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
     - Cells
   * - macros, Liberty views
     - 14.13
     - 0.15
     - 0.90
     - 15.18
     - 7
   * - macros, the specification's power
     - ---
     - ---
     - ---
     - 9.80
     - ---
   * - register clock pins
     - 11.50
     - 0
     - 0
     - 11.50
     - 12,646
   * - registers, other pins
     - 0.62
     - 0.45
     - 0.03
     - 1.11
     - (same)
   * - clock tree buffers and clock gates
     - 2.06
     - 3.52
     - 0.01
     - 5.59
     - 703
   * - other logic
     - 1.44
     - 2.45
     - 0.05
     - 3.93
     - 43,544
   * - of which feedback multiplexers and their own inverters
     - 0.08
     - 0.03
     - 0.01
     - 0.12
     - 14,394
   * - total
     -
     -
     -
     - 47.10
     - 56,900

.. list-table:: Top power by group (mW; L7, census run C1)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
     - Cells
   * - slices, each at the slice's 47.10 mW
     - ---
     - ---
     - ---
     - 282.62
     - 6
   * - register clock pins
     - 11.43
     - 0
     - 0
     - 11.43
     - 10,418
   * - registers, other pins
     - 2.55
     - 1.17
     - 0.03
     - 3.74
     - (same)
   * - clock tree buffers and clock gates
     - 2.73
     - 3.86
     - 0.02
     - 6.61
     - 624
   * - other logic
     - 6.69
     - 18.57
     - 0.24
     - 25.50
     - 54,551
   * - of which feedback multiplexers and their own inverters
     - 0.60
     - 0.22
     - 0.01
     - 0.83
     - 8,505
   * - total
     -
     -
     -
     - 329.90
     - 65,599

The top's own logic draws 47.28 mW. A register's clock-pin power is its
internal power with only the clock pin toggling. The cells column counts
the level's own placed cells, macros and slices included, fillers and taps
apart. Sign-off counts each slice at its own run's total, so the top's
table does too.

The macros' Liberty power is their clock pins': 14.09 of the 14.13 mW of
internal power. Each clock pin takes 1.345 pJ at every edge, rising and
falling, whether or not ``ce`` is asserted. The specification's 9.8 mW
comes on top and does not depend on the access rate.

Macro accesses
^^^^^^^^^^^^^^

The macros sit on their unit's root-gated clock (``u_cg_wr`` for the
writer's banks and the pool, ``u_cg_ctx`` for the ways). The rates are per
``clk`` cycle of the window. A read is a cycle with ``ce`` and without
``we``.

.. list-table:: Macro accesses in the slice's power workload (L7, census run C1)
   :header-rows: 1
   :widths: 22 14 12 12 12 14

   * - Macro
     - Clock edges
     - ``ce`` cycles
     - Writes per cycle
     - Reads per cycle
     - Clock pin (mW)
   * - ``u_bufwr.u_bank0``
     - 6,131
     - 2,836
     - 0.175
     - 0.174
     - 2.03
   * - ``u_bufwr.u_bank1``
     - 6,131
     - 2,834
     - 0.175
     - 0.174
     - 2.03
   * - ``u_bufwr.u_bank2``
     - 6,131
     - 30
     - 0.002
     - 0.002
     - 2.03
   * - ``u_bufwr.u_bank3``
     - 6,131
     - 32
     - 0.002
     - 0.002
     - 2.03
   * - ``u_ctx.u_way0``
     - 5,970
     - 3,267
     - 0.229
     - 0.173
     - 1.97
   * - ``u_ctx.u_way1``
     - 5,970
     - 1,709
     - 0.037
     - 0.173
     - 1.97
   * - ``u_order.u_pool``
     - 6,131
     - 4,720
     - 0.303
     - 0.278
     - 2.03

``ce`` is asserted in 0.349, 0.349, 0.004, 0.004, 0.402, 0.210 and 0.581
of the cycles. The workload's fragments fill banks 0 and 1 and rarely
reach banks 2 and 3. Way 1 takes a new entry only when way 0 of its set
is taken. The counted ``ce`` rates agree with the activity that the
power was computed with to within 0.003.

Register banks
^^^^^^^^^^^^^^

A bank is an RTL array or a group of registers written on one condition.
A word is the part of a bank written on one condition. The feedback
multiplexer of a register is the cell behind D that takes the register's
own QN, directly or through an inverter. Synthesis gave one to 10,519 of
the slice's 10,795 registers with an enable, and 3,875 of them have an
inverter of their own. The other 276 have their hold term merged into
other logic. The write rates are writes per ``clk`` cycle of the window.

.. list-table:: Slice register banks (L7, census run C1)
   :header-rows: 1
   :widths: 20 9 7 22 9 9 8 8 8

   * - Bank (RTL arrays)
     - Words x bits
     - Flops
     - Written on
     - Per word, mean
     - Per word, most
     - Bank
     - Feedback muxes (own inverters)
     - Clock pins (mW)
   * - ``u_bufwr.next_blk``
     - 256 x 8
     - 2,048
     - ``link_write`` at ``link_addr``
     - 0.0015
     - 0.0016
     - 0.379
     - 2,047 (1,266)
     - 1.92
   * - ``u_bufwr.short_map``
     - 256 x 1
     - 256
     - ``init_step``, ``free_accept`` or a short fragment's last beat
       (a one-beat frame's tail cycle), at its block
     - 0.0008
     - 0.0064
     - 0.210
     - 254 (5)
     - 0.24
   * - ``u_order.free_map``
     - 256 x 1
     - 256
     - ``rst``, or a descriptor freed or taken
     - 0.0070
     - 0.0455
     - 1.795
     - none
     - 0.24
   * - ``u_ctx.shadow0``, ``shadow1``
     - 2 x 256 x 8
     - 0
     - clearing, update, expiry or result write to the way
     - 0.0009, 0.0001
     - 0.0057
     - 0.229, 0.037
     - none
     - 0
   * - ``u_order.command``
     - 8 x 104
     - 832
     - ``oc_valid`` at ``write_ptr``
     - 0.0217
     - 0.0217
     - 0.173
     - 832 (729)
     - 0.76
   * - ``u_order`` fetch queue (``queue_word``, ``queue_idx``,
       ``queue_end``, ``queue_before``, ``queue_after``,
       ``queue_front_len``, ``queue_skip_delta``)
     - 3 x 116
     - 348
     - a shift, or a fetched word at the queue's end
     - 0.0309
     - 0.0558
     - 0.093
     - 339 (56)
     - 0.33
   * - ``u_order`` write queue (``write_idx``, ``write_word``)
     - 2 x 72
     - 144
     - ``write_push`` at ``write_slot``, or ``write_pop`` into entry 0
     - 0.0277
     - 0.0554
     - 0.055
     - 144 (3)
     - 0.14
   * - ``u_reader`` completion queue, all kinds (``queue_kind``,
       ``queue_head``, ``queue_bytes``, ``queue_port``,
       ``queue_tunnel``, ``queue_discard``)
     - 8 x 30
     - 240
     - ``cc_valid``, ``wc_valid`` or ``bp_valid`` at its slot
     - 0.0054
     - 0.0055
     - 0.044
     - 240 (48)
     - 0.21
   * - ``u_reader.queue_tail``
     - 8 x 8
     - 64
     - ``cc_valid`` or ``wc_valid`` at its slot
     - 0.0054
     - 0.0055
     - 0.044
     - 64 (64)
     - 0.05
   * - ``u_reader`` completion queue, in-order fields (``queue_last``,
       ``queue_word``, ``queue_prior``)
     - 8 x 39
     - 312
     - ``cc_valid`` at ``queue_write``
     - 0.0054
     - 0.0055
     - 0.044
     - 312 (181)
     - 0.27
   * - ``u_reader`` output buffer (``out_data_mem``, ``out_keep_mem``,
       ``out_eof_mem``, ``out_abort_mem``)
     - 8 x 146
     - 1,168
     - ``push_valid`` at ``out_write``
     - 0.0333
     - 0.0333
     - 0.267
     - 1,168 (685)
     - 0.96
   * - ``u_reader`` chain frees (``free_blk``, ``free_rel``)
     - 4 x 9
     - 36
     - ``free_push`` at ``free_write``
     - 0.0542
     - 0.0543
     - 0.217
     - 36 (36)
     - 0.03
   * - ``u_infifo.beat_mem``
     - 7 x 135
     - 945
     - ``take_input`` at ``write_ptr``
     - 0
     - 0
     - 0
     - 945 (210)
     - 0.83
   * - ``u_infifo.meta_mem``
     - 3 x 146
     - 438
     - ``take_input`` with ``in_sof`` at ``meta_write_ptr``
     - 0
     - 0
     - 0
     - 438 (18)
     - 0.38
   * - ``u_ctx.slot``
     - 4 x 152
     - 608
     - ``queue_push`` at ``free_slot``
     - 0.0433
     - 0.1127
     - 0.173
     - 608 (28)
     - 0.54
   * - ``u_ctx`` open walks (``walk_key``, ``walk_set``)
     - 4 x 103
     - 412
     - ``walk_start`` at ``walks_started``
     - 0.0046
     - 0.0047
     - 0.018
     - 412 (97)
     - 0.36
   * - ``u_bufwr`` first words (``sn_word0..2``)
     - 3 x 128
     - 384
     - ``snoop_word``, by ``word_count``
     - 0.0292
     - 0.0435
     - 0.088
     - 384 (126)
     - 0.35
   * - ``u_bufwr`` copy tag (``snoop_key``, ``snoop_len``,
       ``snoop_port``, ``sn_desc``)
     - 1 x 114
     - 114
     - ``first_frag`` without ``sn_hold``
     - 0.0435
     - 0.0435
     - 0.044
     - 114 (14)
     - 0.10

These banks hold 8,605 of the slice's 12,646 flops and 8,337 of its
10,519 feedback multiplexers. Notes on the table:

* ``shadow0`` and ``shadow1`` are read by assertions only. Synthesis
  removes them, so they have no flops and cost nothing.
* ``free_map`` has no enable. Its next state is set and clear logic, with
  no feedback multiplexer. Reset writes every bit: 46 reset cycles give
  11,776 of its 14,592 writes.
* ``beat_mem`` and ``meta_mem`` take no write in this workload. An empty
  FIFO hands the input beat straight to the writer, which never stalls
  here. Their clock, ``u_cg_in``, still rises 5,693 times.

The top's own cells
^^^^^^^^^^^^^^^^^^^

Registers are counted by their RTL names. A logic cell of the synthesis
goes to the unit of the nearest register whose D input it feeds, or to
the slices' inputs or the output ports. Buffers that the layout added are
counted by their name prefix.

.. list-table:: Top's own cells by group (L7, census run C1)
   :header-rows: 1
   :widths: 52 16 16

   * - Group
     - Cells
     - Power (mW)
   * - repair buffers (``rebuffer``, ``load_slew``, ``fanout``)
     - 21,076
     - 17.59
   * - ingress parsers ``u_parser0..3``: registers
     - 4,012
     - 6.36
   * - ingress parsers: feedback multiplexers
     - 3,691
     - 0.54
   * - ingress parsers: other logic
     - 5,841
     - 0.61
   * - ``u_egress``: registers
     - 4,522
     - 6.29
   * - ``u_egress``: feedback multiplexers
     - 3,817
     - 0.28
   * - ``u_egress``: other logic
     - 5,428
     - 1.10
   * - ``u_dispatch``: registers, feedback multiplexers, other logic
     - 1,239, 58, 1,758
     - 1.87, 0.00, 1.13
   * - logic into the slices' inputs
     - 5,118
     - 0.91
   * - register file ``u_top_regs``: registers, feedback multiplexers,
       other logic
     - 432, 341, 1,474
     - 0.54, 0.00, 0.00
   * - ring station ``u_ring``: registers, feedback multiplexers, other
       logic
     - 178, 151, 271
     - 0.10, 0.00, 0.00
   * - reset synchronizers: registers, other logic
     - 26, 17
     - 0.01, 0.00
   * - ring output pin registers and their logic
     - 18
     - 0.00
   * - logic into the output ports
     - 267
     - 0.09
   * - logic not attributed
     - 43
     - 0.00
   * - hold buffers
     - 3,960
     - 1.17
   * - port buffers (``input``, ``port_buffer``)
     - 1,209
     - 2.10
   * - clock tree buffers, clock gates
     - 618, 6
     - 6.60, 0.02
   * - tie cells
     - 22
     - 0.00
   * - total
     - 65,593
     - 47.28

The ingress port logic (the four parsers) holds 13,544 cells and draws
7.51 mW. The repair buffers are the top's largest group: 32% of its cells
and 37% of its own power.

Expected savings
^^^^^^^^^^^^^^^^

Two changes are priced on C1's cells and counts:

* (a) A clock gate on each macro's clock, enabled exactly when ``ce`` is
  asserted. The macro's clock pin and its own clock buffer then toggle
  only in the cycles with ``ce``.
* (b) Each seldom-written bank written through clock gates, one per word,
  with the word's write condition as the enable, in place of the feedback
  multiplexers. A word's registers then clock only when the word is
  written.

Each gate is the kit's ``ICGx2``, through the clock-gate wrapper. It draws
0.430 uW closed and 1.346 uW open with its clock at 1 GHz (the slice's
``u_cg_ctx`` cell with its clock and enable set so). Its clock pin loads
the leaf net with 2.21 fF, against 0.49 fF for a register. A gated word
saves its registers' clock-pin power and its share of the leaf net's
switching power, both in the cycles without a write. It also saves the
removed cells' power. It pays for the gate, its clock pin on the leaf
net, and the data that D then sees between writes. That last term is
bounded by the busiest other input of the removed multiplexer, at the
register's own D-pin energy. Where a word loads from two or three
sources (fetch queue, write queue, completion queue), the multiplexer
stays to select the source, and only its own inverter goes.

.. list-table:: Macro clock gates (a) (L7, census run C1)
   :header-rows: 1
   :widths: 40 20 20

   * - Macro
     - ``ce`` per clock edge
     - Saves (mW)
   * - ``u_bufwr.u_bank0``, ``u_bank1``
     - 0.463, 0.462
     - 1.09, 1.10
   * - ``u_bufwr.u_bank2``, ``u_bank3``
     - 0.005, 0.005
     - 2.03, 2.03
   * - ``u_ctx.u_way0``, ``u_way1``
     - 0.547, 0.286
     - 0.90, 1.42
   * - ``u_order.u_pool``
     - 0.770
     - 0.47
   * - total, 7 gates
     -
     - 9.03

.. list-table:: Bank clock gates (b) (L7, census run C1)
   :header-rows: 1
   :widths: 40 12 16 16

   * - Bank
     - Gates
     - Cells removed
     - Saves (mW)
   * - ``u_bufwr.next_blk``
     - 256
     - 3,313
     - 1.93
   * - ``u_reader`` output buffer
     - 8
     - 1,853
     - 1.13
   * - ``u_infifo.beat_mem``
     - 7
     - 1,155
     - 0.91
   * - ``u_order.command``
     - 8
     - 1,561
     - 0.90
   * - ``u_ctx.slot``
     - 4
     - 636
     - 0.62
   * - ``u_ctx`` open walks
     - 4
     - 509
     - 0.44
   * - ``u_infifo.meta_mem``
     - 3
     - 456
     - 0.42
   * - ``u_bufwr`` first words
     - 3
     - 510
     - 0.39
   * - ``u_order`` fetch queue
     - 3
     - 56
     - 0.38
   * - ``u_reader`` completion queue, in-order fields
     - 8
     - 493
     - 0.32
   * - ``u_reader`` completion queue, all kinds
     - 8
     - 48
     - 0.24
   * - ``u_order`` write queue
     - 2
     - 3
     - 0.16
   * - ``u_bufwr`` copy tag
     - 1
     - 128
     - 0.11
   * - ``u_reader.queue_tail``
     - 8
     - 64
     - 0.06
   * - ``u_reader`` chain frees
     - 4
     - 72
     - 0.03
   * - total, 16 banks
     - 327
     - 10,857
     - 8.03

``short_map`` stays as it is: a gate per bit costs 0.05 mW more than it
saves, since the gate's clock pin outweighs a register's. ``free_map`` has
no multiplexer to remove.

.. list-table:: Expected figures (L7, census run C1)
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Figure
     - L7
     - With (a)
     - With (a) and (b)
     - Target
   * - slice power in its workload (mW)
     - 47.10
     - 38.07
     - 30.04
     - at most 38
   * - slice cells as placed
     - 56,893
     - 56,900
     - 46,370
     - at most 52,000
   * - block power, each slice at its own (mW)
     - 329.90
     - 275.73
     - 227.54
     - ---
   * - top's static IR drop, scaled with the block's power (%)
     - 2.398
     - 2.004
     - 1.654
     - at most 2.4

Change (a) alone leaves the slice 0.07 mW over its target. Both changes
meet the slice's targets. The top's own logic is not changed, so its
savings are the six slices'. The IR figures scale sign-off's 2.398% (run
M5) with the power that the top's grid carries; no IR run was made.

What C1 does not price:

* The clock tree is taken as built. Leaf buffers that drive less load
  keep their internal power, and no buffer is removed.
* Hold and repair buffers stay as placed, and no enable path is timed.
  The ways' ``ce`` comes from the header issue late in the cycle, and a
  gate needs its enable before the clock's rising edge.
* The enable logic is kept whole, although a gate needs only one polarity
  of it.
* The activity comes from a run without cell delays, so glitch power is
  left out, as in sign-off's power run.
* The macros have a typical view only, so their figures are estimates.

ECO
---

The ECO changes what happens when fragments overlap.

* ``base``: an overlapping fragment overwrites buffered bytes, as the
  current part does. In an overlap the newest fragment's bytes win. The
  ordering engine trims the overlapped pieces at insertion, keeps a piece
  that lies wholly inside the new fragment at length 0, and splits a piece
  that holds the new fragment inside it into two pieces that share one
  block chain (DR-17).
* ``eco``: an overlap marks the context for discard. The datagram is still
  collected, and is freed on completion or timeout and counted in the
  existing drop counter.

The ECO awaits the customer's security review, so both revisions ship. It
changes one unit, ``kells_order``, beside the descriptor macro: in a walk,
the overlap result of the offset compare sets the walk's discard bit, which
the result write carries into the context entry. An in-order append can't
overlap, because it needs offset equal to the contiguous count with no gap
open, so ``kells_ctx`` writes the discard bit as in ``base`` and is not
changed. The patch is a few gates and at most
one flop to hold the overlap seen during a walk (estimate).

Frozen are the macros, the clock tree and all other placement. At most
150 cells may be added and 300 moved. New flops join existing clock leaves
and scan chains. The ECO is proved equivalent to the patched RTL and signed
off in all six instances and at the top.

The ``base`` RTL and scripts stay as they are, so that make rebuilds the
base database. The ECO is a scripted stage on the routed slice database,
with its RTL change as a patch that make applies to a copy. It has its own
sign-off configuration with the same limits and a table of frozen items.
The top is not patched: it is signed off again with the ECO slice's views.
