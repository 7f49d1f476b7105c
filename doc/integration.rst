KELLS-FRA integration notes
===========================

``kells_fra`` is a hard block of 699.84 x 366.12 um with six slices
(layout L7: both levels of commit 909870e). It sits
between the mirror-port classifier, which is adjacent on its west side,
and the replication engine, which is across the die from its east side.
The chip carries two of these blocks. Each is delivered in two revisions,
``base`` and ``eco``, as the views listed under `Hand-off views`_.

The behaviour at the ports and the registers is specified in *KELLS-FRA
interface*. The floorplan, clock and power plans are in *KELLS-FRA
specification and plan*. Run names (L7, M4, M5, R25, R26, H2, and older ones) are
those of *Runs*, section "Records". A figure names the run that made it.

Release 1.0 is commit ab31e54. Its run M5 (``make release`` from a clean
checkout) rebuilt layout L7 byte for byte, passed the four sign-off runs at
release and wrote the same 56 hand-off files as H2, with the same sha256
each: the release's views are the files that H2 measured. The slack, IR
drop, power, clock insertion, skew and scan chain figures quoted here from
M4 are the same in M5 to the digits printed.

Later commits change the RTL (clock gates of the macros and storage, the
mends of R32 and R45, the latency logic of R40 and R57) and the egress
protocol (chained grants). Run M16 ran every step of the sign-off on the
RTL of commit dfa06e1 (layout L20): the slices pass, and both tops give
SIGNOFF OPEN on the listed latency goal alone. No release has been made from
later commits, so the views and figures below are release 1.0's unless a
row names a later run. *KELLS-FRA
interface* states the current protocol.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 14 32

   * - Interface
     - Pins
     - Edge
     - Layers
     - Clock
     - Protocol
   * - ingress ``ig0..3_*``
     - 4 x 147
     - west
     - M4, M6
     - ``clk``
     - AXI4-Stream, 128 bits, ``tkeep`` and ``tlast``; frames of outer
       Ethernet, IPv4 and payload
   * - egress ``eg0..3_*``
     - 4 x 147
     - east
     - M4, M6
     - ``clk``
     - AXI4-Stream, 128 bits, ``tkeep`` and ``tlast``; inner frames
   * - ring ``ring_in*``, ``ring_out*``
     - 18
     - south
     - M7
     - ``ring_clk``
     - byte-wide register ring, 10-byte frames
   * - clocks and reset ``clk``, ``ring_clk``, ``rst_n``
     - 3
     - south
     - M7
     - ---
     - see `Clocks`_ and `Resets`_
   * - scan ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 19
     - south
     - M7
     - ``shift`` mode
     - 9 chains, see `Scan`_

Pin positions, from the top's abstract (H2):

* West edge: 588 pins at y = 157.952 to 209.112 um, 370 on M4 and 218 on
  M6, within the spine (y = 150.66 to 215.46 um). Each ingress port's 147
  pins lie in a band of their own, ``ig0`` lowest: y = 157.968 to
  169.548, 169.616 to 183.056, 183.084 to 196.524 and 196.62 to
  209.1 um (pin centres, L7's DEF).
* East edge: 588 pins at y = 156.288 to 210.08 um, 366 on M4 and 222 on
  M6.
* South edge: 40 pins on M7 at 0.64 um pitch, in groups, x = 337.088 to
  371.36 um, below ``u_slice1``. ``clk`` at x = 353.232 um, ``ring_clk``
  at 353.872 um, ``rst_n`` at 354.512 um (centres); the ring pins west of
  them, the scan pins east.
* No pin on the north edge.
* Every input goes to a flop near its pin and every output leaves a flop
  near its pin. No path runs from an input pin to an output pin.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Ports
     - Outside the block
     - Inside the block
     - Notes
   * - ``igP_tdata``, ``tkeep``, ``tlast``, ``tvalid`` in
     - 400 ps
     - 570 ps
     - the classifier is adjacent
   * - ``igP_tready`` out
     - 400 ps
     - 570 ps
     -
   * - ``egP_tdata``, ``tkeep``, ``tlast``, ``tvalid`` out
     - 500 ps
     - 470 ps
     - the replication engine is across the die
   * - ``egP_tready`` in
     - 500 ps
     - 470 ps
     -
   * - ``ring_in*`` in, ``ring_out*`` out, ``scan_in[8]``,
       ``scan_out[8]``
     - 4.5 ns
     - 5.47 ns
     - on ``ring_clk``
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` in ``func``
     - 100 ps
     - 870 ps
     - read by the tester in ``shift`` only
   * - every port in ``shift``
     - 4.5 ns
     - 5.47 ns
     - scan at 100 MHz

The inside figure is the period less the outside budget and 30 ps of setup
uncertainty. Each budget counts from the mean clock arrival at the block's
own registers (see `Clocks`_).

Loads and drivers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Environment of the block's sign-off and of its SDC files
   * - every input, clocks included
     - driven by ``BUFx4_ASAP7_75t_L`` (LVT)
   * - ``igP_tready``
     - 4 fF load
   * - every other output
     - 10 fF load

A chip net that loads an output more, or drives an input more weakly, is
buffered outside the block. The Liberty views carry no input driver: the
chip's timing adds its own.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - ``func``
     - ``shift``
     - Use
   * - ``clk``
     - 1.000 ns
     - 10.0 ns
     - every port but the ring and scan chain 8
   * - ``ring_clk``
     - 10.0 ns
     - 10.0 ns
     - ring ports and scan chain 8

* The two clocks are asynchronous. No phase or frequency relation is
  needed between them, in either mode.
* ``ring_clk`` may stop at any cycle, with a frame still inside the ring,
  and resume without a reset. A frame in the ring is then served
  normally. Timeouts keep running while it is stopped,
  since each slice counts its tick on ``clk``.
* ``clk`` runs whenever traffic is offered.

Insertion delay
~~~~~~~~~~~~~~~

The block's clock tree paths, from its ``clk`` and ``ring_clk`` pins, as
the base revision's Liberty views give them at 20 ps input slew, without
a driver at the pin (H2). The block's mean register arrival is given
below them. The middle of the minimum and maximum is not that mean, since
a path to an SRAM clock pin can be the fastest.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - Pin
     - Corner
     - Minimum to maximum
     - Middle
     - ``eco`` middle
   * - ``clk``
     - SS
     - 366.2 to 425.7 ps
     - 395.9 ps
     - 395.9 ps
   * - ``clk``
     - TT
     - 287.2 to 333.0 ps
     - 310.1 ps
     - 310.1 ps
   * - ``clk``
     - FF
     - 244.2 to 283.3 ps
     - 263.8 ps
     - 263.8 ps
   * - ``ring_clk``
     - SS
     - 201.3 to 216.9 ps
     - 209.1 ps
     - 209.1 ps
   * - ``ring_clk``
     - TT
     - 162.2 to 173.7 ps
     - 167.9 ps
     - 167.9 ps
   * - ``ring_clk``
     - FF
     - 141.8 to 151.1 ps
     - 146.4 ps
     - 146.4 ps

* Insertion from the top's ``clk`` pin to any flop of the flat layout:
  456.7 ps at SS and 299.6 ps at FF, against the specification's 595 ps;
  skew over all flops 27.6 ps at SS and 24.2 ps at FF, against 100 ps
  (M4, flat timing).
* With the SDC's ``BUFx4_ASAP7_75t_L`` at the ``clk`` pin, the port
  budgets' reference register clocks at 409.2 ps (SS) and 264.6 ps (FF),
  and the mean register arrival is 406.0 ps and 264.1 ps; at the
  ``ring_clk`` pin 238.9 ps and 158.1 ps, mean 239.1 ps and 158.5 ps (H2,
  header of each SDC file).

Balancing:

* The chip's tree takes the block's ``clk`` pin as a sink whose insertion
  delay is the block's mean register arrival at each corner. The top's
  own flow takes each slice's mean from the slice's abstract, measured on
  the routed slice, and adds the pin slew's share from the view.
* The classifier's and the replication engine's registers that meet the
  ``ig*`` and ``eg*`` ports are balanced to the block's mean register
  arrival, not to its ``clk`` pin. Balanced to the pin, they clock about
  345 ps (SS) early against the block's registers.
* ``ring_clk`` has no insertion target inside the block: its crossings
  are bounded with ``-ignore_clock_latency``. The ring ports' 4.5 ns
  budget counts from the block's ``ring_clk`` registers, 207.2 ps (SS)
  after the pin.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Use
   * - ``rst_n``
     - 16 ``ring_clk`` cycles (160 ns), both clocks running
     - the block's one reset pin, active low, asynchronous at the pin,
       synchronized into each domain inside the block
   * - slice ``rst``
     - 32 ``clk`` cycles
     - inside the block only; driven by the top's synchronizers
   * - slice ``ring_rst``
     - 4 ``ring_clk`` cycles
     - inside the block only; driven by the top's synchronizers

Sequence:

1. Start ``clk`` and ``ring_clk``.
2. Hold ``rst_n`` low for at least 160 ns.
3. Release ``rst_n``. It may rise at any time.
4. Wait 16 ``ring_clk`` cycles before sending the first ring frame.
5. Configure the slices' tick period, timeout and scanner enable, and the
   hash seed, over the ring.
6. Offer traffic. ``igP_tready`` rises within 320 ``clk`` cycles of
   ``rst_n`` rising. A beat offered earlier waits.

A reset in mid-traffic drops ``egP_tvalid`` in the middle of a frame,
without ``tlast``. The replication engine's receiver is reset with the
block, or discards a frame that is cut this way. Likewise the classifier is
reset with the block, or drops the rest of an ingress frame that the reset
cut: after a reset the block takes the first beat that it accepts as a
frame's first beat. The hash seed is written
only while the block is idle. The reset's effects are in *KELLS-FRA
interface*, section "Reset".

Ring
----

* The ring enters at ``ring_in`` and leaves at ``ring_out``, with a fixed
  delay of at most N + 3 = 9 ``ring_clk`` cycles.
* Stations: 0 (top) and 1 to 6 (slices 0 to 5). Station 15 writes every
  slice at once; the top's station ignores it. Stations 7 to 14 don't
  exist.
* The frame format is in *KELLS-FRA interface*, section "Frame". The
  register map of both revisions, with access and reset values, is in
  *KELLS-FRA interface*, sections "Access and revisions", "Top registers
  (station 0)" and "Slice registers (station slice_id + 1)".
* Each block needs a ring of its own. The station field has 4 bits and
  every block numbers its stations from 0, so two blocks on one ring would
  both serve every frame.
* The registers do not tell ``base`` from ``eco``: the identifiers read
  the same in both.

Power
-----

* One supply, ``VDD``, and one ground, ``VSS``. The block's grid has straps
  up to M9. M8 and M9 carry power only; the block routes signals up to M7.
* The block is fed only at its 28 bump sites: 14 for each net on a
  checkerboard of about 100 um pitch (*KELLS-FRA specification and plan*,
  section "Static IR drop"). Each site's 16 um pad feeds the three M9
  straps of its net under it.
* The top's abstract gives each supply pin as 14 ports of class BUMP on
  M9, one for each site: the pad's footprint on the three straps of the
  net, 3 rectangles of 2 x 16 um each (H2). The rest of M8 and M9 is
  obstructed. The chip connects its bumps at these ports only.
* As built (top's final DEF, L7): M9 straps of ``VDD`` at x = 3 to 5 um
  + 6k um, of ``VSS`` at x = 0 to 2 um + 6k um; M8 straps of ``VDD`` at
  y = 3 to 5 um + 6k um, of ``VSS`` at y = 0 to 2 um + 6k um. The
  specification states ``VSS`` at x = 1 to 3 um and ``VDD`` at 4 to 6 um;
  the straps lie 1 um west of that, and each site's x lies on the east
  edge of its net's strap. The top's floorplan check and the IR-drop run
  take the feed points as they are.

Static IR drop
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Share of the 3 % per rail
     - Limit
     - Measured
     - Run
   * - slice: from its M6 supply pins to its worst cell
     - 0.6 %
     - 0.42 % (``eco`` 0.42 %)
     - M4
   * - top: from the bump sites to the slices' supply pins and to the
       top's own cells
     - 2.4 %
     - 2.398 % (16.8 mV, ``VDD``; ``VSS`` 2.20 %)
     - M4
   * - block: from the bump sites to every cell
     - 3.0 % (21.0 mV at TT)
     - 2.82 %, the sum of the two
     - M4

* The block takes the whole 3 % per rail, from the bump sites inward. The
  chip delivers the corner's full supply at every bump site: 0.63 V at SS,
  0.70 V at TT, 0.77 V at FF. Drop in the package and the bumps is the
  chip's, outside this budget.
* Block power on the workload: 329.90 mW at TT (M4), 0.47 A at 0.70 V, or
  34 mA per ``VDD`` site on average (estimate, by division). The figure
  counts each slice at its own run's 47.10 mW, one beat a cycle into one
  slice; in the block's workload the slices' standard cells draw 18.0 to
  25.1 mW each (M4, idle power check), so the block's own figure is lower.
* The top's drop leaves 0.002 % of its share. Its worst node is a clock
  leaf buffer at the die's west edge (x 2.5 um, y 173.1 um), among the
  parsers, which the ingress ports feed.
* If the chip's bump map can't place a bump at every site, the block's
  IR-drop run is repeated with the sites that the chip has.

Scan
----

* ``scan_en`` high selects ``shift``, with both clocks at 10.0 ns.
  ``scan_en`` is low in functional operation. The clock gates take
  ``scan_en`` as their test enable, so shift clocks every flop.
* 9 chains, 86,294 flops in all (M4, scan flush). Chain lengths from the
  scan flush on L7 (M4):

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Chain
     - Clock
     - Flops
     - Path
   * - 0 to 5
     - ``clk``
     - 14,022, 12,521, 14,795, 14,763, 12,518, 13,888
     - part of the top's flops (1,505, 4, 2,278, 2,246, 1, 1,371), then
       slice ``k``'s ``clk`` chain (12,517 flops)
   * - 6, 7
     - ``clk``
     - 1,504, 1,371
     - top flops only
   * - 8
     - ``ring_clk``
     - 912
     - the top's 138 ring flops, then every slice's ``ring_clk`` chain
       (129 flops each)

* One load or unload takes 14,795 shift cycles, 147.95 us at 100 MHz
  (estimate, by multiplication).
* Ports: ``scan_in[k]`` and ``scan_out[k]`` for chain ``k``, on the south
  edge. ``scan_out`` is tied low in the RTL and driven once the chains are
  stitched in the layout.
* ``shift`` mode constraints (the ``shift`` SDC): ``scan_en`` held at 1;
  both clocks at 10.0 ns; 30 ps setup and 8 ps hold uncertainty; 5 %
  derate on cells and nets, 10 % on the SRAMs; 4.5 ns outside budget on
  every input and output, the ring and chain 8 on ``ring_clk``, the rest
  on ``clk``; ``rst_n`` and the crossings between the clocks bounded at
  1 ns. Setup slack in ``shift``: +769.7 ps at SS (M4, flat timing).
* The chains are flushed in four-state and two-state simulation of the
  final netlists (M4). No ATPG pattern set is part of the hand-off.

Revisions
---------

Both revisions ship, because the ECO awaits the customer's security
review. The chip takes one of the two view sets whole.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Revision
     - Behaviour on overlapping fragments
   * - ``base``
     - the newest fragment's bytes win, as in the current part
   * - ``eco``
     - an overlap marks the datagram for discard; it is freed on
       completion or timeout and counted in the slice's drop counter

How each is built:

* ``base``: the flow builds both levels from the frozen RTL (``make
  slice-final top-final``).
* ``eco``: the ECO stage (``make eco``) patches a copy of the RTL,
  synthesizes it, and puts the changed cones into the routed ``base``
  slice: 63 cells added, 0 moved, macros, clock tree and all other
  placement frozen; where its setup margin is not met, the cells of the
  missing paths go to SLVT in place (12 cells, one of them a ``base``
  cell, on L7). The ECO netlist is proved equivalent to the patched RTL
  (M4). The top is the ``base`` top's database with the
  ``eco`` slice's GDS and views.
* ``make handoff`` builds both revisions' views (see `Hand-off views`_).

How they differ:

* Ports, pins, outline, bump sites and floorplan: the same. The top's and
  the slice's abstracts are the same bytes in both revisions (H2).
* Registers: the same map, access and reset values. In ``eco`` the slice
  register 0x12 (drops) also counts each datagram discarded for an
  overlap, and 0x13 (timeouts) too when it is evicted at timeout.
* Top: the same database, netlists, SPEF and SDC files. The GDS holds the
  ``eco`` slice, and the Liberty views differ only by the slice's arcs
  (the clock tree path middles are the same to 0.1 ps, H2).
* Slice timing: ``base`` setup +83.5 ps, hold +4.1 ps; ``eco`` +66.0 ps,
  +4.5 ps (M4). The ECO's new logic lies on a path from the order pool's
  SRAM to the reader's free count (M4).

Known limits and listed misses
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure
     - Run
   * - random-key throughput (known limit, DR-11)
     - 2.735 beats per cycle with random keys, against 4.000 with
       balanced keys; whole-fragment dispatch serializes each port
     - M4, ``random`` and ``workload``
   * - DR-33
     - the context unit reads an undriven bit, the diagonal of its
       same-set matrix; the equivalence proof takes open values of the RTL
       as don't care
     - CI's equivalence step
   * - cells against the estimate (DR-29)
     - 397,283 cells as placed (6 x 55,529 + 64,109) against about
       225,000; the slice about 2.1 times its estimate of 26,000, the
       top's own logic about 3.8 times its 17,000
     - L24
   * - last-fragment latency (DR-80 to DR-83, DR-85 to DR-87)
     - 284 cycles worst over every legal shape without overlapping
       fragments against 18, each fragment sent once the slice has
       finished with the one before it, and no such datagram takes more
       (the bound, argued from the RTL in *KELLS-FRA specification and
       plan*, section "Latency budget"): 256 pieces of 8 bytes under a
       36-byte tunnel, the others out of offset order (as [0,8), then
       [2040,2048) down to [16,24), then [8,16)), so no run record holds
       and the completing walk completes the datagram only at the MF-0
       piece after passing all 256 pieces, one a cycle;
       the reader then reads the head and six more pieces, to the first
       stripped beat's last byte in the seventh; 34 over the shapes of up
       to 8 pieces; 18 for the budget's shapes, two-piece datagrams in
       offset order, two pieces with the MF-0 piece first and a walk
       completion inside the list with 64 inner bytes; pieces after the
       third are reached by a walk from the head, a head in no copy is
       read from the banks, pieces behind a head whose walk completes are
       read once the walk has written. In ``base``, where fragments
       overlap, 800 cycles, the bound argued from the RTL (*KELLS-FRA
       specification and plan*, section "Latency budget"; some of its
       terms rest on the RTL's reading and the runs' traces, not on a
       proof); 785 measured, the most of the runs, under a
       36-byte tunnel: [0,8) sent 250 times, then [8,16), [16,24),
       [24,32), [32,40) and the MF-0 piece [48,112), then [0,48): the
       walk passes the 249 older copies of [0,8), each left empty by the
       copy after it, one a cycle, and the reader reads each one's
       descriptor in 2 cycles ahead of the first stripped beat's last
       byte (``eco`` discards such a datagram). Fragments sent closer
       queue behind their own datagram's walks (2,536 cycles for 256
       pieces 32 cycles apart, probe run)
     - ``make bench-misses`` and ``make latency-walks`` (both
       revisions, ``latency-walks-base`` among its runs) at commit
       fec5aae; M15, R56, R57, R64
   * - SRAM macros
     - 42 at six slices, against 56 at eight
     - M4
   * - drc window sampling
     - sign-off's drc check runs the deck on 518 of the top's 2,590
       windows of 10 um in each run; on L5 a second draw of 518 (seed 2)
       passed too; the overlap of the two draws is not known
     - M4; S9, R20
   * - metal spacing at short edges
     - the deck's M1 to M3 spacing rules drop every gap at an edge of
       36 nm or less, so a line end facing other metal is not measured
       there; ``make metal-space`` measures every facing edge pair of M1
       to M9 on the whole die of the top and the ECO top against each
       layer's minimum spacing: 0 gaps on L24 (L22: 7 edge pairs at
       14.0 nm on M3, R63; L19: 3, R58). The deck's other rules (end-of-line, corner,
       area) are judged only in sign-off's sampled windows
     - M19, R58, R63
   * - surviving mutants without a test
     - slice and ``eco`` slice 104 of M18's and M19's draws (``eco`` slice
       in M17's; the run record's pending-walk condition inverted): the record then loses its extensions, and a
       datagram that the record would complete is completed by the walk
       over its pieces instead, 2 cycles later; frames, bytes and counters
       are the same. The slice run ``run_record`` shows it (15 cycles on
       the mutant, 13 on the RTL, both revisions, made by hand), but the
       RTL misses the slice's own budget of 12 cycles there too, so no run
       in the design's bench separates them (``make bench-misses``).
       ``eco`` top 91 of M6's draw, again in M16's, M18's and M19's
       (``word_first`` inverted in the
       reader's ``word_hi``): it changes only a piece whose chain skip is
       odd, and in ``eco`` only a discarded datagram has one; read, not
       proved. M6's other survivors (slice and ``eco`` slice 94; top 90,
       96, 101, 108; ``eco`` top 90, 96, 108, the last taken as top 108's
       mutant) each fail a bench run when made by hand in a copy of the
       RTL; the sign-off's mutants check has not run on the new cases.
       The top's draw at commit 79fbbb3 left 25, 97, 107 and 110: made by
       hand, 97 and 110 fail the ``latency`` run's walk completions, 107
       and 25 fail new cases in the ``orders`` and ``random`` runs.
       M9's draws left top 0 and ``eco`` top 0, 22, 91 and 102: 0 and
       102 fail the ``orders`` and ``eco_orders`` runs when made by hand.
       M10's draws left slice 19, 92 and 106 and top 0, all in logic of
       R45's mends (the completion hold, the parked command, the short
       mark, the record of the fragment in write). M12's, M13's and M15's
       draws at the slice and the top left none (30 of 30 and 20 of 20 at
       each).
       ``eco`` top 22 holds ``tail_short`` at 1 wherever the writer
       takes no body beat; the reader uses it only in a fragment's tail
       cycle, where both values agree, and through ``sn_fill_ok`` while
       a frame is open, where ``in_frame`` masks it; read, not proved
     - M6, M9, M10, M12, M13, M15, M17, M18, M19; R35, R38, R41, R42
   * - top setup and hold
     - setup +44.8 ps at SS on a path from ``u_top_regs.seed[9]`` to
       ``u_parser2.crc_partial[5]``, hold +13.9 ps at FF (``base``); flat
       timing +39.2 ps and +6.4 ps; the flow's own final report gives
       +39.2 ps and +14.1 ps
     - M19
   * - IR shares
     - the split was set after measurement, 0.6 % slice and 2.4 % top
       (DR-32); top 1.676 % (VDD; VSS 1.584 %), slice 0.282 % (VDD;
       VSS 0.269 %)
     - M19
   * - egress chained grant (DR-56)
     - a slice that asks for a port after its owner's chained grant waits
       for the owner's current and next frames (*KELLS-FRA interface*,
       section "Egress protocol")
     - ``review``, order checked, commit af052bf
   * - the top's stage global route
     - 308 gcell edges over the reduced capacity (L23 365, L20 344, L19
       29), the slice's 35 (L23 1); detailed routing ends with 0
       violations at both levels
     - L24

Estimates from the SRAMs' typical view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's SRAMs (``fakeram_256x128``, ``fakeram_256x64``) have a typical
view only (0.7 V, 25 C). So:

* Every setup and hold figure at SS and FF on a path through an SRAM is an
  estimate: the SRAM's typical delays with a 10 % derate (*KELLS-FRA
  specification and plan*, section "Clocking, modes and reset").
* The block's and the slice's power (329.90 mW and 47.10 mW, M4; on
  layout L3 the slice's SRAMs drew 23.5 mW of its 43.8 mW, S3) and the IR
  drop that follows from it are
  estimates in their SRAM share. The power plan counts 1.5 mW for each
  256x128 and 0.8 mW for each 256x64 macro (*KELLS-FRA specification and
  plan*, section "Static IR drop").
* The Liberty views' port arcs run through no SRAM, since every port is
  registered at its pin.

Hand-off views
--------------

``make handoff`` writes the views of both levels in both revisions under
``build/handoff/REVISION/DESIGN/`` (``REVISION`` is ``base`` or ``eco``,
``DESIGN`` is ``kells_fra`` or ``kells_slice``), and
``build/handoff/manifest.tsv``. ``make release`` runs the whole sign-off
with the release bars on each of its four runs, then ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - View
     - File
     - Notes
   * - routed database
     - ``DESIGN.odb``, ``DESIGN.def``
     - the final stage's database; the DEF is the same layout for tools
       that can't read the layout tool's database
   * - layout
     - ``DESIGN.gds``
     - standard cells merged in; the SRAM macros stay empty cells, as the
       kit has no layout for them; the top's holds the revision's slice
   * - abstract
     - ``DESIGN.lef``
     - the top: signal pins on the west, east and south edges, supply
       pins as bump ports on M9, every layer obstructed elsewhere within
       the die; the slice: pins on its north edge on M5, with a 0.3 um
       pin-access band in which the slice's own metal stands as the
       touching pin's port or as obstructions, supply pins on its M6
       straps (with the rails' and straps' ends on M1, M2 and M5 at its
       edges); the metal outside its outline (the edge rails' outer
       halves and the supply via landings on them, which reach up to
       23 nm past the north and south edges, M1 to M5) stands as
       obstructions, each grown by 6 nm on every side within the
       outline's x range, so up to 29 nm past those edges
   * - timing
     - ``DESIGN_ss.lib``, ``DESIGN_tt.lib``, ``DESIGN_ff.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C; each written in a
       session with that corner alone, from the ``func`` SDC without
       input drivers, with the clock tree paths of the routed layout
   * - netlist
     - ``DESIGN.v``, ``DESIGN.pwr.v``
     - the final netlist, scan included; the second with every cell's and
       block's ``VDD`` and ``VSS`` connected, for LVS of the GDS
   * - parasitics
     - ``DESIGN_ss.spef``, ``DESIGN_tt.spef``, ``DESIGN_ff.spef``
     - extracted from the routed layout; the kit has one set of extraction
       rules, so the three files hold the same parasitics
   * - constraints
     - ``DESIGN_func.sdc``, ``DESIGN_shift.sdc``
     - one per mode, written from the final database; standalone: no file
       is sourced, and each port budget names the register pin that the
       layout gives as its clock reference; the first line names the
       built commit (with ``+modified`` where the checkout differed from
       it, as in the manifest), the constraint file and the commit in
       which that file last changed, the next lines the reference pins'
       clock arrival at SS and FF
   * - manifest
     - ``manifest.tsv``, one for the tree
     - each file's size and sha256, the commit, and the sign-off run that
       covers it: its configuration, its verdict file and the verdict

* The chip needs only the ``kells_fra`` views. The ``kells_slice`` views
  serve the top's own flow and flat timing.
* Each SDC was read back on its final database: at SS and FF the same
  setup and hold WNS and TNS as the constraint file it came from, the same
  slack summed over every endpoint, and, in ``func`` mode, the same
  figures as the final stage's own report, at both levels in both
  revisions (H2).
* The SDC files of M5's hand-off tree (Release 1.0) have an earlier first
  line, which names the constraint file and its last commit alone.
* The written SDC files keep the constraints, not the constraint files'
  comments; the reasons for each exception stand in the constraint files
  that the first line names.
* The views are build outputs and are not kept in the repository.
