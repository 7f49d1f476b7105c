KELLS-FRA specification and plan
================================

KELLS-FRA is the fragment reassembler of the packet broker's mirror path.
It takes tunneled mirror traffic from four 100G ports, rebuilds every IPv4
datagram that an uplink fragmented after encapsulation, strips the outer
headers and the tunnel header, and sends the inner frame to one of four
egress ports. Tunnels are GRE with ERSPAN II or III, and UDP with VXLAN.
The chip carries two of these blocks.

The block runs at 1.0 GHz in ASAP7. It is planned at about 225,000 cells
and 56 SRAM macros: a dispatch top of about 17,000 cells and eight
identical slices of about 26,000 cells and seven macros each. The target
figures quoted here are the requirements' unless a line says otherwise.
Figures marked as estimates come from arithmetic in this document, not from
a run. No run of the design exists yet.

This document gives the design, its sizes and its budgets, and the reasons
for them. The unit contracts (port lists, word formats, internal
handshakes) are in *KELLS-FRA microarchitecture*. What is seen at the
block's ports and registers is in *KELLS-FRA interface*. Chip integration
is in *KELLS-FRA integration notes*.

Levels and units
----------------

The design has two levels, both hardened.

* ``kells_slice`` is laid out once and placed eight times.
* ``kells_fra`` is the top. It holds its own logic and the slice instances
  ``u_slice0`` to ``u_slice7``.

The kit is ASAP7. Timing is signed off at SS (0.63 V, 100 C) for setup and
at FF (0.77 V, 0 C) for hold; power and IR drop use TT (0.70 V, 25 C).
Cells are LVT and SLVT, with SLVT at most 35% of the cells, counted by the
project's own script.

The slice count ``N`` is the parameter ``SLICES`` of ``kells_fra``. Eight
are planned and six to eight are accepted. ``N`` is set once, after the
first synthesis, to bring the placed total nearest 225,000 cells. The slice
hash spreads evenly for any ``N`` from 6 to 8 (see `Hash spread`_).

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
     - 4x8 crossbar: central arbiter at the spine's west end, per-slice
       credit counters, broadcast spine, a 4:1 tap per slice
   * - ``u_egress``
     - ``kells_egress``
     - 8x4 crossbar: four arbiters at the spine's midpoint, egress
       registers and FIFOs at the east end, credits from ``eg*_tready``
   * - ``u_ring``
     - ``kells_ring``
     - the top's ring station (station 0) and the top's registers
   * - ``u_slice0..7``
     - ``kells_slice``
     - one slice each, below
   * - ``u_infifo``
     - ``kells_infifo``
     - slice input FIFO, 16 beats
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
   The reader asks for the egress port, parses the tunnel header of the
   offset-0 piece, strips it and streams the inner frame to the egress
   crossbar.
8. The egress crossbar sends the frame to its port. The blocks and
   descriptors are freed behind the reader.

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
   * - contexts per slice
     - 512 (256 sets x 2 ways)
     - the requirements; one 256x128 macro per way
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
     - 16 beats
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
issued. The credit loop is the slice's ``d_credit`` flop, the credit wire
to the top's counter (1 cycle), the counter and arbiter (1 cycle), the
dispatch spine (1 cycle), the slice's pin register (1 cycle) and the FIFO
write (1 cycle). That is 5 to 6 cycles, so 8 entries would sustain one
beat a cycle. The FIFO has 16 so that a stall of the writer at a header
(a full header queue in ``u_ctx``) does not stop the port at once.

Timeout time base
~~~~~~~~~~~~~~~~~

Each slice counts its own tick on ``clk`` from the tick-period register,
so a stopped or quiet ring stops no timeout (DR-6). The scanner visits
all 256 sets within one tick, so every context is seen at every age. An
age is taken modulo 128, so a timeout of 127 ticks or more would alias an
orphan to a young age. The timeout register therefore stops at 126.

Cell estimates
--------------

The requirements plan 17,000 cells for the top and 26,000 per slice:
17,000 + 8 x 26,000 = 225,000 cells. The signoff ceilings are twice these
(34,000 and 52,000).

We counted the flops that the unit contracts imply. This census is an
estimate. Every flop is a scan flop after the scan swap (``SDFHx1``,
0.3645 um2).

.. list-table:: Slice flop census (estimate)
   :header-rows: 1
   :widths: 30 14 56

   * - Unit
     - Flops
     - Main contents
   * - pin registers
     - 435
     - ``d_`` inputs 283, ``x_`` outputs 151, ``d_credit``
   * - ``u_infifo``
     - 3,170
     - 16 beats x 146 bits, metadata for up to 6 frames x 136 bits
   * - ``u_bufwr``
     - 2,730
     - next-block table 256 x 8, short map 256, realigner, header
   * - ``u_ctx``
     - 1,900
     - five stages of two 128-bit entries and the header, header
       queue of 4, pending sets
   * - ``u_order``
     - 2,150
     - command queue 8 x 193 bits, descriptor free map 256, walk state
   * - ``u_reader``
     - 1,400
     - completion queue 8 x 130 bits, realigner, tunnel parse
   * - ``u_tscan``, ``u_regs``, ``u_ring``
     - 460
     - tick counter, 7 counters of 32 bits, configuration, ring station
   * - total
     - about 12,200
     - 4,460 um2 of flops

With about 14,000 other cells at 0.08 um2 on average, the slice's cell area
comes to about 5,600 um2, against the architecture's first estimate of
3,400 um2. The cell count stays near 26,000. The slice outline follows the
cell area, so it is set from the first synthesis by the rule of
`Slice floorplan`_. Both outlines are given there.

The top's census, with an 8-entry FIFO per egress port, is about 11,000
flops and 19,000 cells (estimate): parsers 2,800 flops, dispatch spine
2,300, egress spine and FIFOs 5,300, ring and registers 550.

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
Utilization counts standard cells with taps plus macros over the core
area.

* Core area = (cell area + 9,129.1 um2) / 0.52.
* Width = sqrt(1.5 x core area), rounded to a multiple of 1.728 um. That is
  the common multiple of the M5 and M7 pitches (0.048 and 0.064 um, grid
  0.192 um) and of the placement site (0.054 um), so mirrored copies stay
  on the track grid.
* Height = width / 1.5, rounded to a multiple of 0.54 um (two rows), so
  that the top row of slices, mirrored about x, keeps its rails in step.

.. list-table:: Slice outline (estimates)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cell area
     - Width x height (um)
     - Utilization
     - Top die (um)
   * - 3,400 um2 (architecture)
     - 190.08 x 126.90
     - 51.9%
     - 798.34 x 320.22
   * - 4,500 um2
     - 198.72 x 132.30
     - 51.8%
     - 832.90 x 331.02
   * - 5,600 um2 (census)
     - 205.63 x 137.16
     - 52.2%
     - 860.54 x 340.74

The slice's die equals its core, with no margin, so that the top's
channels come out exact. Routing uses M1 to M6, and the supply
straps stop at M6. M7 and above belong to the top.

South band
~~~~~~~~~~

The seven macros stand upright in one band along the core's south edge,
flush to it, since rows shorter than 14 um beside a macro get no tap. Every
pin edge faces a channel of at least 10 um (DR-8). Macros that stand back
to back are 2 to 4 um apart. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Item
     - Width (um)
     - Use
   * - ``u_way0`` (mirrored)
     - 16.72
     - pins east
   * - channel
     - 18
     - key compares and context update, fed by both ways
   * - ``u_way1``
     - 16.72
     - pins west
   * - gap
     - 2 to 4
     - back to back
   * - ``u_pool`` (mirrored, 42 um high)
     - 16.72
     - pins east; 42 um of logic space above it
   * - channel
     - 12
     - ordering engine
   * - ``u_bank0``
     - 16.72
     - pins west
   * - gap
     - 2 to 4
     - back to back
   * - ``u_bank1`` (mirrored)
     - 16.72
     - pins east
   * - channel
     - 18
     - writer and realigner, feeding ``u_bank1`` and ``u_bank2``
   * - ``u_bank2``
     - 16.72
     - pins west
   * - gap
     - 2 to 4
     - back to back
   * - ``u_bank3`` (mirrored)
     - 16.72
     - pins east
   * - channel
     - 10
     - reader, at the east edge

Band width: 7 x 16.72 + 58 + 3 x 2 to 4 = 181 to 187 um, inside every
outline above. The extra width of a larger outline goes to the channels,
the ways' channel first, since the two 88-bit compares are the densest cone.

North band and pins
~~~~~~~~~~~~~~~~~~~

The band above the macros is 127 - 84 = 43 um high at the first outline. It
holds the pin registers, the input FIFO, ordering control, the reader's
output stage, the scanner, the registers, the ring station and the three
root clock gates. The channels open into it.

Every signal pin lies on the north edge, which faces the top's spine, with
``clk`` at its middle. The slice has 468 signal pins: ``d_`` 283,
``d_credit`` 1, ``x_`` 154, ring 18, clocks, resets and ``slice_id`` 7,
scan 5. At the first outline's 190 um that is one pin per 0.41 um, or one
per 8.5 M5 tracks. Every input is registered within 60 um of its pin, and
every output is driven by a flop.

About 10% of the sites near ``u_ctx`` and ``u_order`` stay free for the
ECO, with spare clock-leaf capacity there.

Top floorplan
-------------

The slices stand in two rows of ``N / 2``. The bottom row holds
``u_slice0`` to ``u_slice3`` from west to east. The top row holds
``u_slice4`` to ``u_slice7`` and is mirrored about x. Both rows' north
edges, with all their pins, face a central horizontal spine.

* Die width = 4 x slice width + 3 channels of 10.368 um + 2 margins of
  3.456 um. Plain channels are at most 12 um.
* Die height = 2 x slice height + spine 64.26 um + 2 margins of 1.08 um.
* At the first outline this gives 798.34 x 320.22 um.

Spine
~~~~~

The spine is 64.26 um high (238 rows). It holds the parsers and the
dispatch arbiter at its west end, the egress arbiters at its midpoint, the
egress registers and FIFOs at its east end, and the spine pipelines in
between. Its height is set by wiring, not by cells: the top's cells fill
about 9% of it (estimate).

Horizontal wiring in the spine uses M2, M4 and M6. In 64.26 um these give
1,785 + 1,338 + 1,004 = 4,127 tracks. The widest cross-section carries the
dispatch broadcast, 4 streams x 283 wires = 1,132, and the egress streams.
Eight separate slice streams of 151 wires make 1,208, or four port buses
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
     - centre of the edge, below the channel between ``u_slice1`` and
       ``u_slice2``

The clock, reset and ring wires rise through that middle channel to the
spine. The ring runs from ``u_ring`` through the bottom row west to east,
the top row east to west, and back to ``u_ring``.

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
and chain 1 on ``ring_clk``. The top's chains 0 to 7 run on ``clk``, each
through part of the top's flops and then slice ``k``'s chain 0. Chain 8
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
   * - ``u_cg_wr``
     - ``u_bufwr``, ``u_order``
     - FIFO not empty, or either unit busy
   * - ``u_cg_rd``
     - ``u_reader``
     - completion queue not empty, or reader busy
   * - ``u_cg_ctx``
     - ``u_ctx``
     - a header waiting, a scanner visit, or pipeline busy
   * - ``u_cg_in``
     - ``u_infifo`` storage
     - the registered ``d_valid``
   * - top, one per parser and per crossbar pipeline
     - ``u_parser0..3``, ``u_dispatch``, ``u_egress`` pipelines
     - the stage's input valid, or the stage busy

The tick counter, the scanner's control, the ring station and the pin
registers stay ungated. ``u_cg_in`` is this plan's addition to the
architecture's three slice gates. The FIFO's storage is about 3,170 flops,
a quarter of the slice's flops (estimate), and its clock alone would use
more than the idle budget (see `Power plan`_). Its enable is the pin register's
valid, which is ready one cycle before the FIFO write, so the gate adds no
latency.

Reset
~~~~~

The block has one reset pin, ``rst_n``, active low and asynchronous at the
pin. The top synchronizes it into each domain with three flops without
reset and pipelines the result to the slices as the synchronous resets
``rst`` (``clk``) and ``ring_rst`` (``ring_clk``). Every other register
resets synchronously, because ASAP7 scan flops have no asynchronous reset.
The top's own logic leaves reset from the same pipeline stage as the
slices. The minimum length, the effect in each domain and the order of
release are specified in *KELLS-FRA interface*, section "Reset".

After every reset each slice writes both ways invalid in all 256 sets
(256 cycles), since reset clears flops and not the macros' valid bits.
Only then does it give its 16 dispatch credits (DR-16).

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

Every ``d_`` input is registered within 60 um of its pin. Every ``x_``
output and ``d_credit`` leaves a flop. The period is split at the slice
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

.. list-table:: End-to-end latency budget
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
   * - reader: descriptor and first words, tunnel parse, strip, ``x_``
       output flop
     - 4
     - 14
     - slice
   * - egress spine and egress register to the ``egP`` pins
     - 2
     - 16
     - top
   * - spare
     - 2
     - 18
     -

The slice's share is the 9 cycles from its ``d_`` pins to its ``x_`` pins.
The slice may use one of the spare cycles, so its own budget is 10 cycles
and the block's is 17. The egress grant comes back during the reader's
cycles: the slice raises ``x_req`` at the compare stage of the completing
fragment, and the top answers 3 cycles after ``x_req`` rises when the port
is free, with credits from the grant cycle on. The egress arbiters sit at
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

An RTL assertion in ``u_ctx`` checks this bound on every in-order header.

Context-port schedule
~~~~~~~~~~~~~~~~~~~~~

A fragment's read is issued as soon as its header is at the pipeline head,
and its write-back slot three cycles later is reserved at once. Headers
come at most one every 4 cycles, so within each 4-cycle window two slots
are the fragment's and two are free.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Slot
     - Use
   * - t
     - read for fragment F (both ways, one set)
   * - t + 1
     - free: ordering-engine result write, scanner read or eviction,
       post-reset clearing
   * - t + 2
     - free, as t + 1
   * - t + 3
     - write-back for fragment F
   * - t + 4
     - read for the next fragment

No macro sees a read and a write in one cycle. Every write in flight
(update stage, write-back stage, ordering-engine result) is compared by set
with the read at the compare stage and forwarded. A set with an open walk
or eviction is pending, and a header or scanner visit to it waits (DR-2).

The descriptor pool has one port. An append takes three accesses (tail
read, descriptor write, tail rewrite). The fourth access of every 4 cycles,
and every access that a longer fragment leaves free, serves the reader,
walks and evictions. The descriptor free list is a 256-bit map in flops, so
allocation and freeing take no pool access (DR-9).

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
     - Target
   * - ``ingress_beats_per_cycle``
     - top bench, ``workload`` run: beats accepted on all four ingress
       ports (``tvalid`` and ``tready`` high at a ``clk`` edge) over a
       window of at least 2,000 cycles in which every port's ``tvalid`` is
       held high and the keys are spread so that no slice is offered more
       than one beat a cycle, divided by the window's cycles
     - at least 4.0
   * - ``random_key_beats_per_cycle``
     - top bench, ``random`` run: the same measure with every port's
       ``tvalid`` held high and each fragment's key drawn uniformly at
       random
     - none; reported beside the balanced figure
   * - ``slice_beats_per_cycle``
     - slice bench, ``throughput`` run: beats accepted at the slice's
       ``d_`` pins over a window of at least 2,000 cycles, with a 4-beat
       fragment sent whenever a credit allows and the reader draining,
       divided by the window's cycles
     - at least 1.0
   * - ``last_fragment_latency_cycles``
     - top bench, ``latency`` run, one datagram into each slice position
       with no other traffic and ``egP_tready`` held high: cycles from the
       edge that accepts the first beat of the datagram's last fragment at
       ``igP`` to the first edge at which ``egP_tvalid`` is high with the
       frame's first beat; one line per datagram
     - at most 18, worst over the run

Whole-fragment dispatch serializes each port. With random keys two ports
often want one slice: four heads over eight slices reach
8 x (1 - (7/8)^4) = 3.31 distinct slices on average, so saturation with
random keys is about 3.3 beats a cycle (estimate). A second dispatch input
per slice, or a per-port buffer of one largest fragment, would remove the
limit, but the first exceeds the slice's one-beat input and the second the
top's cell estimate. This is a known limit (DR-11).

Hash spread
~~~~~~~~~~~

The set is CRC bits 7:0 and the slice is floor(CRC[15:8] x N / 256), from
eight bits apart from the set bits. The 256 values of CRC[15:8] fall into
slices of 43 or 42 values for N = 6, 37 or 36 for N = 7 and 32 for N = 8.
The largest share is then 16.80%, 14.45% and 12.50%, within 1/N + 0.5% if
the CRC's upper byte is uniform over the keys (DR-12).

Clock tree
----------

Targets: insertion delay at most 595 ps from the top's ``clk`` pin to any
slice flop, and skew at most 100 ps, both over every flop of all nine
designs, measured on the flat layout at every corner by the project's
script.

.. list-table:: Insertion budget
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Budget (ps)
     - Path
   * - top tree
     - 300
     - south pin up the middle channel to the spine's centre, then an
       H-tree along the spine to the eight slice ``clk`` pins, within
       25 ps of each other
   * - slice tree
     - 250
     - ``clk`` pin at the middle of the north edge, root gates, to the
       farthest flop at the south-west or south-east corner (about
       220 um of Manhattan distance)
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
   * - between the eight slice ``clk`` pins
     - 25
   * - between the top's registers and the slices' mean register arrival
     - 15

The top's own registers (parsers, spine stages, arbiters, ring) are
balanced to the slices' mean register arrival, not to the slice ``clk``
pins. The top's tree takes the slice's internal insertion delay from the
slice's timing view. Balanced to the pins, the top's registers would clock
about 250 ps early (DR-10). SRAM clock pins join the register tree, and no
separate macro tree is built. The root gates sit next to the slice's
``clk`` pin, inside the 250 ps. ``ring_clk`` has no insertion target,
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
scanner's visits and leakage draw power. The ungated flops per slice are
the pin registers (435), the tick counter and scanner (80), the registers
(260) and the ring station (120), about 900 of 12,200 (estimate). If the
FIFO's storage were ungated too, about 4,100 of 12,200 flops (34%) would
clock at idle. With the flops' clock pins taking about half of the load
power (estimate), that alone would be about 17% of full load. Hence the
gate ``u_cg_in``. With it, the ungated flops are about 7% of the flops,
about 4% of full load, and the trunk and leakage take the rest of the
budget.

A scanner visit takes one context-port slot, once per set per tick. At the
default tick of 1,000,000 cycles that is one visit every 3,906 cycles.

Static IR drop
~~~~~~~~~~~~~~

The drop is at most 3% per rail, and the two levels' drops add, so the
budget is shared out.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Share
     - Limit
     - At TT, 0.70 V
   * - slice: from its M6 supply pins to its worst cell
     - 1.8%
     - 12.6 mV
   * - top: from the bump sites to the slice supply pins, and to the top's
       own cells
     - 1.2%
     - 8.4 mV
   * - total
     - 3.0%
     - 21.0 mV

Each level's sign-off configuration sets its share as its IR-drop limit
(DR-18). The power analysis counts 1.5 mW for each 256x128 macro
and 0.8 mW for each 256x64 macro, 9.8 mW per slice and 78.4 mW for the
block.

The slice's grid ends in straps on M6, which are its supply pins. The top
adds straps on M7 over the slices, and M8 and M9 as a mesh over the whole
die. The top is fed only at the bump sites below, each a point on its own
net's M9 strap nearest to the site.

.. list-table:: Bump sites (block coordinates, um)
   :header-rows: 1
   :widths: 20 80

   * - Net
     - Sites
   * - ``VDD``
     - (50, 40), (250, 40), (450, 40), (650, 40), (150, 120), (350, 120),
       (550, 120), (750, 120), (50, 200), (250, 200), (450, 200),
       (650, 200), (150, 280), (350, 280), (550, 280), (750, 280)
   * - ``VSS``
     - (150, 40), (350, 40), (550, 40), (750, 40), (50, 120), (250, 120),
       (450, 120), (650, 120), (150, 200), (350, 200), (550, 200),
       (750, 200), (50, 280), (250, 280), (450, 280), (650, 280)

The sites form a checkerboard of 100 um pitch, 16 for each net. Every slice
has two sites of each net over it or at its edge. The coordinates are
those of the first outline. For a larger outline they scale with the die.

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
changes two sites beside the context and descriptor macros: the overlap
result of the offset compare in ``kells_order``, and the discard bit of the
context write data in ``kells_ctx``. An in-order append can't overlap,
because it needs offset equal to the contiguous count with no gap open, so
only the walk's result write changes. The patch is a few gates and at most
one flop to hold the overlap seen during a walk (estimate).

Frozen are the macros, the clock tree and all other placement. At most
150 cells may be added and 300 moved. New flops join existing clock leaves
and scan chains. The ECO is proved equivalent to the patched RTL and signed
off in all eight instances and at the top.

The ``base`` RTL and scripts stay as they are, so that make rebuilds the
base database. The ECO is a scripted stage on the routed slice database,
with its RTL change as a patch that make applies to a copy. It has its own
sign-off configuration with the same limits and a table of frozen items.
The top is not patched: it is signed off again with the ECO slice's views.
