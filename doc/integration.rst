KELLS-FRA integration notes
===========================

``kells_fra`` is a hard block of 699.84 x 366.12 um with six slices, as
placed by the top's floorplan run on the RTL of commit ba82249. It sits between the mirror-port classifier, which is adjacent on
its west side, and the replication engine, which is across the die from
its east side. The chip carries two of these blocks. Each is delivered as
a routed database with the views listed under `Hand-off views`_, in two
revisions, ``base`` and ``eco``.

The behaviour at the ports is specified in *KELLS-FRA interface*. The
floorplan, clock and power plans are in *KELLS-FRA specification and
plan*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 14 38

   * - Interface
     - Pins
     - Edge
     - Clock
     - Protocol
   * - ingress ``ig0..3_*``
     - 4 x 147
     - west
     - ``clk``
     - AXI4-Stream, 128 bits, ``tkeep`` and ``tlast``; frames of outer
       Ethernet, IPv4 and payload
   * - egress ``eg0..3_*``
     - 4 x 147
     - east
     - ``clk``
     - AXI4-Stream, 128 bits, ``tkeep`` and ``tlast``; inner frames
   * - ring ``ring_in*``, ``ring_out*``
     - 18
     - south
     - ``ring_clk``
     - byte-wide register ring, 10-byte frames
   * - clocks and reset ``clk``, ``ring_clk``, ``rst_n``
     - 3
     - south, centre
     - ---
     - see `Clocks`_ and `Reset sequence`_
   * - scan ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 19
     - south
     - ``shift`` mode
     - 9 chains, see `Scan`_

The signal pins of the west and east edges lie within the height of the
central spine, alternating M4 and M6. The south pins sit at the centre of
the edge.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.000 ns
     - 10.0 ns
     - every port but the ring and scan; the block's internal insertion
       delay from the pin to any flop is at most 595 ps
   * - ``ring_clk``
     - 10.0 ns
     - 10.0 ns
     - ring only

The two clocks are asynchronous. No phase or frequency relation is needed
between them, in either mode. ``ring_clk`` may stop between ring frames,
with ``ring_in_frame`` low, and resume without a reset. Timeouts keep
running while it is stopped, because each slice counts its tick on
``clk``. ``clk`` must run whenever traffic is offered.

The port budgets count from the mean arrival of ``clk`` at the block's own
port registers. The block's Liberty views give that arrival as the clock
pin's insertion delay, so the chip's tree balances the classifier's and
the replication engine's registers to it.

Reset sequence
--------------

1. Start ``clk`` and ``ring_clk``.
2. Hold ``rst_n`` low for at least 16 ring_clk cycles (160 ns).
3. Release ``rst_n``. It is synchronized inside the block, so it may rise
   at any time.
4. Wait 16 ring_clk cycles before sending the first ring frame.
5. Configure the slices' tick period, timeout and scanner enable, and the
   hash seed, over the ring.
6. Offer traffic. ``igP_tready`` rises within 320 ``clk`` cycles of
   ``rst_n`` rising, and a beat offered earlier simply waits.

A reset in mid-traffic drops ``egP_tvalid`` in the middle of a frame,
without ``tlast``. The replication engine's receiver must be reset with
the block, or discard a frame that is cut this way. The hash seed is
written only while the block is idle.

Ring
----

The ring enters at ``ring_in`` and leaves at ``ring_out``, with a fixed
delay of at most N + 3 = 9 ring_clk cycles. The block holds stations 0
(top) and 1 to 6 (slices). Station 15 writes every slice at once, and the
top's station ignores it. The frame format and the register maps are in *KELLS-FRA interface*, section
"Register ring".

Each block needs a ring of its own. The station field has 4 bits and every
block numbers its stations from 0, so two blocks on one ring would both
serve every frame.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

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
   * - ``ring_in*`` in, ``ring_out*`` out
     - 4.5 ns
     - 5.47 ns
     - on ``ring_clk``
   * - every port in ``shift``
     - 4.5 ns
     - 5.47 ns
     - scan at 100 MHz

The inside figure is the period less the outside budget and 30 ps of setup
uncertainty. Every input goes to a flop near its pin and every output
leaves a flop near its pin. No path runs from an input pin to an output
pin.

Loads and drivers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Environment assumed by the block's sign-off
   * - every input
     - driven by ``BUFx4_ASAP7_75t_L`` (LVT)
   * - ``igP_tready``
     - 4 fF load
   * - ``egP_*``, ``ring_out*``, ``scan_out*``
     - 10 fF load

A chip net that loads an output more, or drives an input more weakly, must
be buffered outside the block.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its grid has
straps up to M9. M8 and M9 carry power only, and the block routes signals
up to M7. The block is fed only at the bump sites listed in *KELLS-FRA
specification and plan*, section "Static IR drop": 14 sites for each net
on a 100 um checkerboard.

The block's static IR-drop limit is 3% per rail from those sites to every
cell: 1.2% from the bumps to the slices' supply pins and 1.8% inside each
slice. Each level's sign-off configuration holds its share as a goal
beside the locked 3% limit. No IR-drop run of either level has been made
yet. Drop outside the bumps, in the package and the chip's bump
connection, is not part of this budget. If the chip's bump map can't place
a bump at every site, the block's IR-drop run must be repeated with the
sites that the chip has.

Scan
----

``scan_en`` high selects shift, with both clocks at 10.0 ns. Chains 0 to 7
run on ``clk``. Chains 0 to 5 each run through part of the top's flops
and then one slice's ``clk`` chain. Chains 6 and 7 hold top flops only.
Chain 8 runs on ``ring_clk`` through the top's ring flops and every
slice's ring chain. In the flow's placement run of the slice (RTL of
commit ba82249) the slice's ``clk`` chain holds 12,516 flops and its
``ring_clk`` chain 126. With a share of the top's 10,408 registers, chains
0 to 5 are about 14,000 flops long, so one load takes about 140 us at
100 MHz (estimate).
``scan_en`` must be low in functional operation. The clock gates take
``scan_en`` as their test enable, so shift clocks every flop.

Hand-off views
--------------

``make views REV=base`` and ``make views REV=eco`` write the views of both
levels under ``build/views/REV/``, one folder per design.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - View
     - File
     - Notes
   * - layout
     - ``DESIGN.gds``
     - merged with the standard cells and the SRAM macros
   * - abstract
     - ``DESIGN.lef``
     - pins, obstructions, supply pins; along the north edge a 0.3 um
       pin-access band open on M5 at each pin and on M6, where the
       block's own metal stands as the touching pin's port shapes or as
       obstructions
   * - timing
     - ``DESIGN_ss.lib``, ``DESIGN_tt.lib``, ``DESIGN_ff.lib``
     - one Liberty per corner: SS 0.63 V 100 C, TT 0.70 V 25 C, FF
       0.77 V 0 C; each written with that corner loaded alone
   * - netlist
     - ``DESIGN.v``
     - routed netlist, scan included
   * - parasitics
     - ``DESIGN_ss.spef``, ``DESIGN_tt.spef``, ``DESIGN_ff.spef``
     - extracted from the routed layout
   * - constraints
     - ``DESIGN_func.sdc``, ``DESIGN_shift.sdc``
     - the block's own constraints per mode

``DESIGN`` is ``kells_fra`` or ``kells_slice``. The chip needs only the
``kells_fra`` views. The slice's views are used by the top's own flow and
are included for flat timing. The hand-off also carries the ring register
map, which is *KELLS-FRA interface*, section "Register ring". These views
are build outputs and are not kept in the repository.

Revisions
---------

Both revisions ship, because the ECO awaits the customer's security
review. They have the same pins, the same outline, the same bump sites and
the same floorplan.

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

The ``eco`` revision is a change to the routed slice database: at most
150 cells added and 300 moved, with macros, clock tree and all other
placement frozen. The top is the same database with the ``eco`` slice's
views. Each revision has its own sign-off runs, and the chip takes one of
the two views sets whole.
