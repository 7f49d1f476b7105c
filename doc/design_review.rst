KELLS-FRA design review
=======================

The plan was reviewed twice before design work, by reading, against the
requirements. Each review worked concrete cases through the plan and kept
only the faults it could show. DR-1 to DR-12 come from the first review.
DR-13 to DR-18 are the cases of the second review that held. DR-39 to
DR-49 come from the review of release 1.1's clock gates, which read the
requirements and the changed plan alone. DR-50 to DR-62 come from the
review of the plan's six later changes (chained egress grant, parser
decision at beat 2, four-word offset-0 copy, release of a discarded
datagram's chains in ``base``, eviction and completion waits by flags,
FIFO and ring sizes); their runs are in the four-state simulator unless
a row says otherwise. That review found no fault in changes 2, 5 and 6.
For change 5 it proposed checks that ``wr_done_seq`` and ``oc_done_idx``
step by exactly one, since the waits set their flags on equality:
``make step-check`` binds them to every slice in 9 runs of each revision,
and all 18 pass at commit af052bf. The sign-off's bench check (Verilator)
passes the 12 listed runs of each bench in both revisions at commit
5f38db2, whose benches and cases are those of af052bf. The fixes are
in *KELLS-FRA specification and plan*, *KELLS-FRA interface* and
*KELLS-FRA microarchitecture*. DR-63 to DR-67 come from the review of the
plan's next changes (the kept chained request, the direct free of a bypass
frame's chain, the reader's start-cycle reads and pushes, the second-piece
record, walk completion ahead of the result write, walk pairs, the head
read ahead, the walk hint and the copy's egress port). It found no fault
in the kept chained request, the direct free, the start-cycle reads and
pushes, the second-piece record or walk pairs. Its runs are in the
four-state simulator at commit 7817ed0, where the listed runs of both
benches pass in both revisions; the two changed listed runs, ``latency``
and ``review`` (``eco_review``), pass in Verilator too. DR-70 and DR-71
come from faults seen in mixed traffic, DR-72 from the slice bench's check
of cut frames, DR-75 to DR-77 from evictions beside a paused fragment and
under egress backpressure; their runs are in the four-state simulator. DR-80 to DR-86
come from the ``latency`` and ``latency_multi`` runs over every legal shape
class and a random sweep of legal shapes; the RTL keeps them, but for
DR-84, fixed at commit fe70d35, and the shapes of DR-82, DR-83 and DR-86
that commit 1fbf4d5 takes to 18 or 25 cycles. DR-87 comes
from 256-piece datagrams under a 36-byte tunnel and from the figure's
definition, which left the spacing of a datagram's fragments open.

A row's state is ``pass`` where a run of the named test or check passed,
and names the commit of that run. It is ``open`` where no run shows the
fault fixed, and ``open, not fixed`` where the design keeps the fault and
the documents state it. The bench runs are Verilator runs of
``kells_slice_tb`` (7 runs) and ``kells_fra_tb`` (10 runs) at commit
ba82249, all of which pass.

Severity:

* high: wrong or lost data, a hang, lost capacity, or a target of the
  specification missed in normal operation;
* medium: a target put at risk, or a wrong outcome only under error
  traffic or in a configuration other than the planned one;
* low: a counter or a document that misleads, with no effect on data.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 27 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - State
   * - DR-1
     - Fragments [0, 1480), [1480, 2960), [2960, 3460) arrive 0, 2, 1;
       the middle one is appended behind the last, the count stops at
       2,960 B and the datagram times out.
     - high
     - In order means offset equal to the count with no gap open. Every
       other arrival walks the list, carries on over contiguous
       successors and returns count, gap and completion as one context
       write, with the set pending meanwhile.
     - ``kells_fra_tb +test=orders``, ``kells_slice_tb +test=orders``
     - pass at commit ba82249
   * - DR-2
     - An eviction of set 17 writes at cycle 104 after a fragment of that
       context read it at 103; the fragment rewrites the entry valid over
       freed descriptors. Fragments 4 cycles apart put a read and a write
       on one port in one cycle.
     - high
     - Reserved write-back slot 3 cycles after each read; other writes in
       the free slots; every write in flight forwarded by set to the
       compare stage; a set with an open walk is pending.
     - ``kells_slice_tb +test=hazards``; RTL assertions in ``u_ctx`` (one
       requester per macro slot, every read returns the last write to its
       set), compiled into every bench run
     - pass at commit ba82249
   * - DR-3
     - The second fragment of a VXLAN datagram has no UDP header and is
       dropped as non-tunnel; a first fragment with IHL 6 is dropped while
       its later fragments hold blocks.
     - high
     - The parser checks only fields that every fragment carries and takes
       IHL 5 to 15. The reader judges the tunnel at the start of the
       datagram's payload, across pieces.
     - ``kells_fra_tb +test=tunnels``
     - pass at commit ba82249
   * - DR-4
     - Two 9,016 B datagrams in one slice need 294 of 256 blocks; the
       writer stalls, credits stop, and every port stops at its next
       fragment for that slice.
     - high
     - Blocks chained in a next-block table. The writer reserves every
       block and a descriptor at the header or refuses the fragment,
       consumes it at line rate and never stalls on allocation.
     - ``kells_fra_tb +test=exhaust``: the other ports keep 3.000 beats a
       cycle (``other_port_beats_per_cycle``); free blocks and descriptors
       read against the reference model after the drain
     - pass at commit ba82249
   * - DR-5
     - A tick edge evicts a context while the writer still writes its
       fragment's 93 beats; its blocks are handed out again under the
       writer. A datagram held by egress backpressure is evicted under the
       reader.
     - high
     - An eviction is a command queued behind every accepted fragment of
       the context and frees only after they are written. A completed
       datagram leaves the table and belongs to the reader.
     - ``kells_fra_tb +test=timeout``, ``kells_slice_tb +test=evict``;
       the block run also evicts a context while the writer still writes
       a fragment that arrives over two ticks and whose header passed an
       older one, and reads the free counts before and after its end
     - pass at commit ba82249; the slow-fragment case passes in R19
   * - DR-6
     - A 7-bit timestamp with a 128-tick sweep sees every orphan at the
       same age and never expires it. A tick sent over the ring stops when
       the ring clock stops.
     - high
     - Each slice counts its own tick on ``clk``; one sweep of 256 sets per
       tick; timeout at most 126 ticks.
     - ``kells_fra_tb +test=timeout`` and ``kells_slice_tb +test=evict``
       (wrap case, ``ring_clk`` stopped after configuration); the idle
       window with an orphan present, for which no idle-power script
       exists
     - pass at commit ba82249 for the timeout runs; the idle
       window is open
   * - DR-7
     - A last fragment to the west-most slice reaches egress after 23 to
       25 cycles with the egress arbiters at the east end.
     - high
     - Egress arbiters at the spine's midpoint, one cycle each way;
       request at the compare stage of the completing fragment; at most
       one spine register between any slice and either end.
     - ``kells_fra_tb +test=latency``: 15 cycles at every slice
       position; a count of spine registers per column in the placed
       netlist, for which no check exists
     - pass at commit ba82249 for the
       latency; the register count is open
   * - DR-8
     - ``u_pool`` faced a 2 to 4 um back-to-back gap with 139 pins: 96 to
       194 tracks for 139 nets and their hold buffers.
     - medium
     - The band is reordered so that every pin edge faces a channel of at
       least 10 um.
     - the floorplan check of the slice flow, which fails on a pin edge
       facing less than 10 um: narrowest 17.95 um in the slice's
       floorplan run (RTL of commit ba82249); the global-route overflow
       map at ``u_pool``, not examined
     - pass for the channel check; the
       overflow map is open
   * - DR-9
     - In-order 4-beat fragments every 4 cycles with the reader draining
       fill 4 of 4 pool accesses; a free list in the pool makes 6 of 4.
     - high
     - Descriptor free list as a 256-bit map in flops; an append takes
       three pool accesses and the fourth serves reader, walks and
       evictions.
     - ``kells_slice_tb +test=throughput``: ``slice_beats_per_cycle``
       1.000, and 1.000 with one swapped pair
     - pass at commit ba82249
   * - DR-10
     - A tree balanced to the slice ``clk`` pins clocks the top's
       registers about 250 ps before the slices' registers.
     - high
     - The top's registers are balanced to the slices' mean register
       arrival, as the slice's abstract measures it; skew split 60 + 25
       + 15 ps.
     - ``make flat-timing`` over every flop of the top and its slices, at
       SS and FF: the top's registers' mean minus the slices' mean, skew,
       and hold on the paths across the slice boundary
     - pass on layout L20: +3.8 ps, skew 36.2 ps (SS); hold +12.1 ps (FF)
   * - DR-11
     - Ports 0 and 1 start 95-beat fragments to one slice in one cycle;
       port 1 stops for 95 cycles. Random keys saturate at about 3.3 beats
       a cycle.
     - medium
     - Not fixed. A second dispatch input per slice exceeds the slice's
       one-beat input, and per-port buffers of one largest fragment exceed
       the top's cell estimate. The balanced figure is the target, and the
       random-key figure is reported beside it.
     - ``kells_fra_tb +test=workload`` (4.000), ``kells_fra_tb
       +test=random`` (2.735)
     - open, not fixed; the balanced target
       passes at commit ba82249
   * - DR-12
     - With 7 slices and a 3-bit slice field, one slice takes 2/8 of the
       fragments.
     - medium
     - slice = floor(h x N / 256) from 8 hash bits apart from the set
       bits.
     - a hash spread run over 10^6 random keys at N = 6, 7 and 8, largest
       share at most 1/N + 0.5%, for which no test exists
     - open
   * - DR-13
     - A stale piece [1600, 2400) stays linked behind the MF-clear piece
       of a datagram that reuses its ID; the reader stops at MF clear and
       one descriptor and 13 blocks leak each time.
     - high
     - After the MF-clear piece the reader follows the list to its tail
       and frees every descriptor and every chain without sending.
     - ``kells_fra_tb +test=review`` (stale fragment beyond the final
       one); 256 blocks and 256 descriptors free after the drain
     - pass at commit ba82249
   * - DR-14
     - A final fragment says 1,500 B but ends after 64 B; the reader waits
       for bytes that never come and holds its egress port. An earlier
       short fragment sends up to 1,450 stale bytes.
     - high
     - The writer marks a chain short when its frame ends early. The
       reader frees the datagram unsent, or cuts the frame at the short
       piece, and counts a drop.
     - ``kells_fra_tb +test=review`` (short earlier fragment, short
       final fragment)
     - pass at commit ba82249
   * - DR-15
     - A granted port waits for a frame that the reader, finding no known
       tunnel, never sends. Slices A and B each hold one port and wait for
       the other's.
     - high
     - A slice requests only for the frame that its reader sends next and
       answers every grant with a frame or ``x_release``.
     - ``kells_fra_tb +test=review`` (grant then no frame, crossed
       requests)
     - pass at commit ba82249
   * - DR-16
     - Reset leaves valid contexts in the way macros; the scanner later
       evicts one and frees descriptors and blocks that a new datagram
       uses.
     - high
     - After every reset each slice writes both ways invalid in all 256
       sets, and gives no credit until then; ``igP_tready`` stays low until
       every slice has given its first credit.
     - ``kells_fra_tb +test=review``, ``kells_fra_tb +test=reset``,
       ``kells_slice_tb +test=reset`` (stale contexts across a reset);
       ``kells_fra_tb`` and ``kells_slice_tb +test=reset_min`` start
       every flop and memory word at random (Verilator's random reset,
       named in the run's plusargs), reset at the minimum length,
       and reassemble traffic to free counts of 256 and 256
     - pass at commit ba82249 in Verilator; the random start passes in
       R22 (Verilator, and the four-state simulator from X and from
       three two-state random starts)
   * - DR-17
     - In ``base``, [256, 512) arrives inside [0, 1024); one descriptor per
       fragment and trimming lose bytes 512 to 1023 or repeat bytes.
     - high
     - The older piece is split into two pieces on one chain, with a
       second descriptor and a skip into the chain; only the owning piece
       frees the chain. With no descriptor free the datagram is discarded.
     - ``kells_slice_tb +test=overlap`` (split, and split with no
       descriptor left), ``kells_fra_tb +test=review``
     - pass at commit ba82249
   * - DR-18
     - Slice and top each sign off at 3% IR drop; a cell can see 4 to 6%.
     - medium
     - Shares of 1.8% in the slice and 1.2% from the bumps to the slice
       supply pins, set as each level's sign-off limit.
     - the IR-drop checks of both levels' sign-off runs, with the shares
       held as goals; no IR-drop run yet
     - open

Points found while writing the specification
--------------------------------------------

These came from working the plan's sizes and the interface's cases through
by hand, before any run.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - State
   * - DR-19
     - The contracts imply about 12,200 flops per slice, about 5,600 um2
       of cells against the first estimate of 3,400 um2; at 52% the
       outline of 190 x 127 um would be too small.
     - medium
     - The outline follows the first synthesis by the plan's rule; the top
       die follows the slice.
     - the slice's floorplan run (RTL of commit ba82249): 8,347 um2 of
       cells, outline 226.368 x 150.66 um at 51.6%
     - pass at the RTL of commit ba82249
   * - DR-20
     - With the input FIFO's storage ungated, 19% of the slice's flops
       clock at idle, and idle power is 16.9% of full load (layout L1).
     - medium
     - A fourth root gate, ``u_cg_in``, on the FIFO's storage, enabled by
       the registered ``d_valid``.
     - the idle and load windows of ``kells_fra_tb +test=workload``
       through ``make idle-power``
     - pass: 9.9% on layout L2 (16.9% on L1, before the gate)
   * - DR-21
     - A frame cut at a short piece leaves the egress port looking whole:
       the ports carry no error flag.
     - medium
     - Not fixed. The ports have no error signal in the requirements. The
       frame is a true prefix and counts a drop.
     - ``kells_fra_tb +test=review`` (short final fragment, cut frame
       checked as a prefix)
     - open, not fixed; the stated behaviour
       passes at commit ba82249
   * - DR-22
     - A ring reset or a core reset alone in mid-handshake leaves a toggle
       in a synchronizer without reset; the other side then sees a
       request or an answer that was never made.
     - high
     - Each side, while in reset, takes the other side's synchronized
       toggle as its reference. A station serves no frame while its
       ``clk`` domain is in reset. A write in flight is applied once or not
       at all.
     - ``kells_fra_tb +test=reset`` (reset in each cycle of a ring
       read), ``kells_slice_tb +test=reset`` (each reset alone and
       together, in each ring cycle of a read); ``kells_fra_tb`` and
       ``kells_slice_tb +test=reset_min`` (each reset at its minimum
       length, beginning in each clk cycle of a read or a write of a RW
       register, at two or three ring_clk phases; the register read back
       after it); ``+test=reset_release`` of both benches (frames at the
       station's release, DR-36 and DR-37)
     - pass at commit ba82249 for the handshake; reset_min passes in
       R22; a station passes frames unserved in its ``clk`` domain's
       reset from commit 5cff02d (DR-37, R24)
   * - DR-23
     - The chip carries two blocks. On one ring both would serve every
       frame, because the 4-bit station field has no room for 18 stations.
     - medium
     - Not fixed in the block. Each block gets a ring of its own
       (integration notes).
     - none in the block
     - open, not fixed
   * - DR-24
     - Backpressure on one egress port fills a slice's queue of 8 frames,
       the slice stops taking fragments, and every ingress port that sends
       to it waits.
     - medium
     - Not fixed. It follows from one reader per slice and whole-fragment
       dispatch. The interface states it.
     - ``kells_fra_tb +test=timeout``, ``kells_slice_tb +test=evict``
       (egress backpressure longer than the timeout)
     - open, not fixed; the
       stated behaviour passes at commit ba82249
   * - DR-25
     - A set-full refusal counts a drop per fragment, and a fragment after
       completion opens a datagram that times out; the drop counter then
       overstates lost datagrams.
     - low
     - Not fixed. The interface states the counting.
     - none
     - open, not fixed

Points found after the first runs
---------------------------------

These came from reading the RTL against the specification and from the
synthesis and bench runs at commits 81083d9 and ba82249.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - State
   * - DR-26
     - In ``base``, a fragment with MF set covers the MF-clear piece whole.
       The walk keeps the covered piece at length 0, and a piece of length
       0 ends no datagram, so the RTL never completes the datagram. The
       reference model completes it at the covered piece's end.
     - medium
     - The interface specifies the RTL's outcome: the covered piece ends
       nothing, and the datagram waits for another MF-clear fragment or
       times out. The reference model follows the same rule.
     - top testbench, ``review`` run (an MF-set fragment over the MF-clear
       piece, in both revisions)
     - closed
   * - DR-27
     - A header with MF set passes an older header of another set and
       completes its datagram by a walk; its completion can reach the
       reader before the older datagram's. Two datagrams of one slice then
       leave out of completion order.
     - low
     - The interface makes the order of frames of different datagrams
       free. The issue rules keep commands of one context in arrival order.
     - ``kells_slice_tb +test=orders`` holds interleaved datagrams to no
       completion order; no run shows the overtaking itself
     - open
   * - DR-28
     - A bypass frame enters the reader's queue at its header and can
       overtake a fragmented datagram that completes at about the same
       time.
     - low
     - The same rule: the order of frames of different datagrams is free.
     - none
     - open
   * - DR-29
     - The slice synthesizes to 48,906 cells at commit ba82249 against an
       estimate of 26,000. The top's own logic is 41,062 cells at the first
       synthesis and 38,496 in the flow's synthesis at ba82249, against an
       estimate of 17,000 and a ceiling of 34,000. At N = 6 the block is
       about 334,900 cells against about 225,000.
     - high
     - Not fixed. N = 6 is the smallest allowed count. The slice is inside
       its ceiling of 52,000, the top is not.
     - the synthesis runs at commits 81083d9 and ba82249
     - open
   * - DR-30
     - The counterexample traces of the context protocol models have no
       slice bench case of their own, so the bench does not replay them.
     - low
     - None yet. Each model fails without its rule.
     - none
     - open
   * - DR-31
     - In ``base``, a datagram marked for discard has no final record, so
       the chains of its unsent pieces wait on the reader's deferred list
       until a later delivered datagram releases them. After a drain with
       a discarded datagram last, 5 blocks were still held (the free-count
       read gave 0x010000fb against 0x01000100).
     - medium
     - Both revisions release them with one flop (``release_owed``) in
       the reader, after the first piece that is not sent.
     - the slice bench's ``discard_held`` run (140 datagrams discarded on
       completion, then ordinary ones, free counts read) and the ECO
       revision's overlap run
     - fixed
   * - DR-32
     - The top's power grid with 1.6 um M8 and M9 straps on a 20 um pitch
       dropped 8.05% (VSS) from the bump sites to the slices' pins, against
       1.2% for the top's share.
     - high
     - M8 and M9 carry power only and are now covered with 2 um straps at
       a 6 um pitch for each net, and each bump feeds the three straps of
       its net under its pad: 2.29% at the top. The shares are split
       again from the measured structure: slice 0.6% (measured 0.37%),
       top 2.4%. The specification states the reasons for the split and
       each grid's sizing; the top's M7 straps went from 10.8 to 5.4 um for
       each net, where the drop's largest share accrued (the vias onto the
       M6 straps).
     - the top's sign-off ir check
     - pass at 2.29% in the top's whole sign-off on the new grid (run
       S6); 1.83% with the M7 straps doubled, each slice at 43.8 mW
       (run R23); 2.398% on layout L7, each slice at 47.10 mW and the
       top's workload counted to the end of its load (run M4)
   * - DR-33
     - ``u_ctx`` reads ``same_set[i][i]``, the diagonal of its same-set
       matrix, which nothing drives. Synthesis warns of the undriven bit
       and takes it as a free value, and the equivalence proof against
       the RTL had no answer while the reference's open values had to
       match for every value.
     - low
     - Not changed in ``base``, whose RTL is frozen. The proof takes open
       values of the RTL as don't care; the read can be guarded by
       ``i != j`` at the next RTL change.
     - CI's equivalence step (placed slice against the RTL, 16 s), and
       its mutant step, which must find one changed gate
     - open in the RTL, the proof passes
   * - DR-34
     - The slice's abstract leaves a 0.3 um band along its north edge
       open on M5 and M6, where the slice's own M5 straps end and its pin
       wires run. On a top layout with setup repair at placement (L4) the
       top's router used the band and made 3 shorts between slice pins
       and 2 M5 spacing markers.
     - high
     - The abstract now carries the slice's own metal in the band, read
       from the slice's GDS: each piece on M5 that touches a pin joins
       that pin's port (467 rectangles), every other piece is an
       obstruction (118). The parent's router connects to a pin's stub
       and keeps other nets off it. Written as obstructions, the pins'
       own stubs had broken end-of-line rules at 7,767 pins (R14).
     - sign-off's lvs and drc checks of the top on L5, whose placement
       is repaired for setup (drc samples a fifth of the windows)
     - closed: lvs and drc pass on L5 (R18)
   * - DR-35
     - The top's south port buffers were moved into the spine after the
       timing-driven placement, which had already buffered each scan-out
       chain towards its pin under the middle slice: slice 0's chain ran
       down a channel to the south edge and back up to its buffer (13
       buffers, -382.6 ps placed).
     - medium
     - The buffers stand legal and fixed in the spine above their pins
       before the timing-driven placement; setup repair follows
       legalisation, without gate copies or cell moves.
     - the top's placed timing report (``reports/3_place.timing.rpt``)
     - closed: top placed -17.3 ps func, +805.8 ps shift (R18)

Points found by the minimum-length reset runs
---------------------------------------------

These came from the slice and block benches' runs of each reset at exactly
its minimum length (*KELLS-FRA interface*, sections "Reset" and "Slice
resets"), run R22. The failing ``reset_release`` runs were the reason for
the RTL changes of R24, which fix all three in the base RTL, and so in the
ECO revision built from it. The ``reset_release`` runs now stand in the
design descriptions with the other runs, and CI's step ``reset-release``
runs them in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - State
   * - DR-36
     - ``rst_n`` low for 160 ns (160 clk and 16 ring_clk cycles). Three
       reads follow each other with no gap, the first beginning at
       ``ring_in`` 8.9, 18.9 or 28.9 ns after ``rst_n`` rises (8, 18 or
       28 ns with ring_clk's edges on clk's). The ring domain leaves
       reset with the first read at its byte 3, 2 or 1, and each station
       takes the byte it meets first as byte 0: stations set done in data
       bytes and write read data over bytes of the following reads; all
       three come back changed, the third beginning 209 ns after the
       rise. In one case slice 2's tick period became 0x0000A5C3, which
       no frame wrote. Slice ``ring_rst`` for 4 ring_clk cycles, beginning 2
       bytes before to 1 byte after byte 0 of a tick period write: the
       station takes the write's bytes 2 to 5 as a frame; timeout became
       5, scanner enable 0, or done was set in byte 5.
     - medium
     - Cause: ``kells_ring`` cleared ``position`` in reset and took the
       first byte with ``ring_in_frame`` high as byte 0. Fix: a new flop,
       ``frame_skip``, takes ``ring_in_frame`` in ring reset and clears in
       the first cycle with ``ring_in_frame`` low; while it is set the
       station serves nothing and passes every byte. At the top a second
       cause: all stations left ring reset in the same cycle, so a slice
       saw its neighbour's idle output in reset as the gap before a
       frame. ``kells_reset_sync`` now ends each slice's ring reset 2
       ring_clk cycles after that of the station before it
       (``slice_ring_delay``, one flop and one OR per slice); the
       resets still begin together. The interface now states that
       frames which follow such a frame with no gap pass unserved, also
       16 ring_clk cycles or more after the rise.
     - ``kells_fra_tb +test=reset_release``, ``kells_slice_tb
       +test=reset_release`` (design descriptions, both revisions)
     - pass at commit 5cff02d (R24); on the RTL and on both netlists of
       layout L7 (run M4)
   * - DR-37
     - Slice ``rst`` high for 32 clk cycles. A read whose byte 0 reaches
       the station after 30.9 or 31.9 ns of the slice's core reset
       (30, 31 or 32 ns with the edges met) comes back with done set and
       the identifier read. The interface asks a station whose ``clk``
       domain has been in reset for 3 ring_clk cycles to pass the frame
       unserved. With a reset of 80 clk cycles (a scratch run) such a
       read comes back with done set and data zero.
     - medium
     - Cause: the station's ring side had no copy of its ``clk``
       domain's reset; it set done at byte 0 and the ``clk`` side
       answered a request in reset with zero. Fix: ``kells_ring``
       registers the ``clk`` reset (``core_reset_seen``) and takes it to
       ``ring_clk`` through ``kells_sync`` (``u_core_reset_sync``, 2
       stages); the byte 0 match is low while it is high. The crossing
       is listed in the four sign-off configurations (scheme
       ``reset``). The synchronizer also holds the reset up to 3 ring_clk
       cycles past its end, so a frame that begins at a reset's release
       passes unserved, as the interface allows; the slice evict run
       wrote its configuration with such frames and now waits 16
       ring_clk cycles after its first reset.
     - ``kells_slice_tb +test=reset_release`` (design descriptions,
       both revisions)
     - pass at commit 5cff02d (R24); on the RTL and on both netlists of
       layout L7 (run M4)
   * - DR-38
     - Slice ``rst`` high for 32 clk cycles, then dispatch beats with
       ``d_valid`` high in the 200 cycles after it falls, inside the
       256-cycle clearing. The input FIFO takes every beat from the one
       that the slice samples two clk edges after ``rst`` falls:
       ``d_credit`` pulses from 3 cycles after the fall, and the FIFO's
       assertion reports a metadata overflow 22 cycles after it. The
       interface says that such a beat is ignored and that the first
       credit comes after the clearing. A beat while ``rst`` is high or
       in the cycle after it falls is ignored.
     - low
     - Cause: the ``d_valid`` pin register took every beat once the
       reset had passed it, without ``init_done``. Fix: ``kells_slice``
       takes ``d_valid`` into ``in_valid`` only with ``init_done`` and
       ``buffer_ready`` high, the condition of the first credit, so a
       beat in the clearing reaches neither the FIFO nor its clock gate.
       In the block no beat reaches a slice in its clearing: the top's
       dispatch resets with the slice and sends only against credits.
     - ``kells_slice_tb +test=reset_release`` (design descriptions,
       both revisions)
     - pass at commit 5cff02d (R24); on the RTL and on both netlists of
       layout L7 (run M4)
   * - DR-39
     - Release 1.1 review. The storage gates take clock power out of the
       full-load window only; idle power keeps its cause. At the census's
       rate of root-gate opening the ratio is about 13.9 % on L2's
       figures, and it reaches 15 % if the root gates are open in 90 % of
       the full-load window.
     - medium
     - No design change. The ratio is measured on the layout. The next
       step, should it pass 15 %, is a gate on the slice's dispatch pin
       registers (plan, section "Storage and macro clock gates").
     - ``make idle-power`` on trial T3
     - pass on T3: 14.64 % (16.84 mW idle, 115.08 mW load) (R29)
   * - DR-40
     - A gated macro holds its read data where the model showed unknown
       data. The eviction group's enable (``expired0 | expired1``) would
       stay high on held data after a scanner visit and reload the group
       at every open edge.
     - medium
     - No fault in the RTL: ``expired0`` and ``expired1`` are qualified by
       ``c_visit``, the compare cycle of a scanner visit, so held data
       never enables the group. The microarchitecture's table now states
       the qualifier.
     - ``kells_slice_tb`` runs ``timeout`` and ``evict``, design
       descriptions; sign-off bench of both levels
     - open until the release 1.1 sign-off runs
   * - DR-41
     - The 2,010 new gates of the block have no rule and no check, and
       nothing shows that the gated storage holds exactly what it held
       with its multiplexers (a pop and a push of the ordering engine's
       write queue in one cycle).
     - medium
     - The root clock gate checks learn every macro gate and a storage
       gate of each group: a pulse only in a cycle with the group's
       write condition. No equivalence proof of the release 1.1 slice
       against the base slice was run.
     - the extra benches' clock gate checks; the benches of both levels
       and revisions
     - open: the proof against the base slice is not run
   * - DR-42
     - The context ways' ``ce``, late in its cycle, now meets the clock
       gate's setup at the gate's own clock, earlier than the macro's.
       No budget row covers it.
     - medium
     - Measured: on T3 the macro gates' enables have 113.7 ps to 202.8 ps
       of setup slack at SS (the ways 139.7 ps and 202.8 ps), the storage
       gates 89.2 ps at worst, on extracted wires. The plan gives them.
     - sign-off's slack check, which times every clock gate's enable
     - pass on T2's slice (setup +60.0 ps over all paths) (R29)
   * - DR-43
     - The expected 46,370 cells leave out the hold repair that the new
       shift order still needs (2,893 scan inputs under the margin).
     - medium
     - Measured: T3 places 46,049 slice cells with its hold repair done.
     - trial T3
     - pass on T3 (R29)
   * - DR-44
     - A new flop of the ECO on a storage gate's leaf would miss its
       updates (``release_owed`` under the ``job_*`` gate never sets),
       and one on a net above the storage gates would clock early.
     - medium
     - No design change: the ECO stage joins each new flop to the
       nearest leaf of the clock root that the patched synthesis gives
       it (its unit's root gate) and fails where there is none. On T3,
       ``release_owed`` joined a ``u_cg_rd`` leaf.
     - ``make eco-layout eco-netlist-proof`` on T3: 69 cells added, 1
       register, setup +18.8 ps, the netlist proved equal to the patched
       synthesis
     - open until the ECO revision's sign-off runs
   * - DR-45
     - The clock tree section shows one gate level and gives T3 at SS
       only.
     - low
     - The plan's clock tree section gives the second level and T3's
       arrivals at SS and FF.
     - trial T3
     - pass (R29)
   * - DR-46
     - The shift order names no corner; a reordered chain could end on a
       synchronizer's first stage; the floorplan check reads the chains
       before the reorder.
     - low
     - The order is the fast corner's early arrival; each chain's first
       and last flops keep their places. The chains of the final
       netlists are flushed by ``make scan-flush``; the floorplan check
       still reads the placed chains.
     - ``make scan-flush`` on T3
     - pass on T3 (R29); the chain rules on the final netlist are not
       checked
   * - DR-47
     - The census prices 15 groups (327 gates, 8,093 flops); the
       microarchitecture gates 25 (328 gates, 8,989 flops).
     - low
     - The plan marks the census's figures as estimates for its own set
       and gives T2's and T3's measured figures beside them.
     - census run C1, trials T2 and T3
     - open, not fixed: the census is not rerun on the final set
   * - DR-48
     - The top's expected IR drop scales 2.398 % with block power; the
       worst node sits among the top's own cells, which do not change.
     - low
     - The plan keeps 2.398 % as the bound until a run on the new layout.
     - sign-off's ir check on the release 1.1 top
     - open until the release 1.1 sign-off runs
   * - DR-49
     - The ungated flop count is about 890 in one section and about
       1,010 in another; the conventions say that every core register
       resets, and the storage groups have no reset.
     - low
     - One count (about 1,010); the conventions exempt storage.
     - reading of the documents
     - pass
   * - DR-50
     - Datagram A's offset-0 fragment [0,48) under a 36-byte tunnel, then
       another datagram's offset-0 fragment into the same slice, then A's
       last fragment. The writer's copy holds the other head, so the
       reader reads A's head descriptor and its words from the banks.
     - high
     - The writer keeps an older copy: a new offset-0 fragment of another
       key that replaces a whole copy moves it to a second entry (563 flops
       a slice, on a clock gate), and the reader takes a head from either
       copy. A stored fragment of the older copy's set below its end, or
       one that takes its descriptor, drops it. 15 to 17 cycles, 0 of 144
       datagrams over 18 (18 to 22, 132 of 144, at commit 3d21886). The
       listed ``latency`` run sends the shape too, and the slice's
       ``overlap`` run the older copy with and without a fragment over its
       piece. Two other datagrams' offset-0 fragments between: the copies
       held the other two heads, and the reader read A's head descriptor
       in the start cycle (cycle 10), asked for word 0 in cycle 12 and
       lost a cycle to each bank clash with the writer's words of the last
       fragment: 18 to 22 cycles, 54 of 72 over 18 (commit d7cdec3). A
       descriptor read from the compare stage leaves the first beat in
       cycle 19 under a 36-byte tunnel (estimate); a replacement that
       keeps the oldest open head moves the miss to the middle datagram
       (reasoning; not run).
       The writer keeps a third copy: a shift that finds the older copy
       valid moves it to a third entry (554 flops a slice on a clock
       gate, 2 more on the writer's and reader's gated clocks), with the
       older copy's drops by its own set, end and descriptor: 15 to 17
       cycles, 0 of 72 over 18, no other datagram of the run changed. The
       listed ``latency`` run sends the shape too (1,824 datagrams, 15 to
       18), and the slice's ``overlap`` run the third copy with and
       without a fragment over its piece, and held against a shift while
       the reader injects it. The placed slice (``make slice``, ideal
       clocks, RTL of commit 9281285) has setup WNS -1.0 ps at SS, one
       path (``u_reader.frame_beats`` to ``x_data[29]``, no register of
       the third copy in its cone); the third copy's hit compare lies in
       the side cones of the next paths, to ``u_reader.chain_block``
       (+40.0 ps) and ``u_reader.halves_left`` (+49.0 ps). No placement
       of commit d7cdec3 ran beside it. A head behind three or more other
       heads, or whose older or third copy a fragment of its set dropped,
       comes from the banks; no run measures it.
     - ``kells_fra_tb +test=latency_multi`` (``make bench-misses``);
       ``kells_fra_tb +test=latency``; ``kells_slice_tb +test=overlap``
     - one other head: pass, ``latency_multi`` shape (commit 2292b59),
       ``latency`` and ``overlap`` in both revisions (commit 2292b59); two
       other heads: pass, ``latency_multi`` shape, ``latency`` and
       ``overlap`` in both revisions (commit 093c183)
   * - DR-51
     - An offset-0 piece [0,8) or [0,16) under a 28- to 36-byte tunnel,
       last fragment at IHL 13 to 15: the first beat needs the last
       fragment's word 2, in ingress beat 7.
     - high
     - The reader reads a word of the last fragment in the cycle the
       writer's realigner produces it, and under a 36-byte tunnel sends
       the first beat with datagram word 2 and the packer's half word:
       17 to 18 cycles, 0 of 108 datagrams over 18. The listed ``latency``
       run sends the shape too.
     - ``kells_fra_tb +test=latency_multi`` (``make bench-misses``);
       ``kells_fra_tb +test=latency``
     - pass: ``latency_multi`` shape (commit 3d21886); ``latency`` in
       both revisions (commit 3d21886)
   * - DR-52
     - Completion by a walk: [24,88) MF 0 first, [0,24) MF 1 last, tunnel
       of 12 bytes. The walk's result and completion come 4 or more
       cycles after an in-order completion's.
     - high
     - A walk completes to the reader when it finds the completion,
       before its result write; an idle ordering engine reads a walking
       header's list head in the header's update cycle, and a
       one-descriptor walk completes in its start cycle; the reader takes
       a walk pair (the new fragment, one older piece) without descriptor
       reads, and pushes its last piece in the job's start cycle when the
       copy holds the whole head; an offset-0 header that finds its key
       raises a walk hint for the egress port. A walk pair whose head the
       writer is still taking starts on the copy as it fills: each copied
       word enters once written and whole, the fetch of the older piece
       follows the copy's last half from the cycle the writer produces it,
       and a short head cuts the frame. Under a 36-byte tunnel the first
       beat takes word 3's first bytes from the copy. 18 cycles, 0 of 72
       datagrams over 18, with no cycle spare (tunnels of 12, 16, 36
       bytes; 18 to 23, 54 of 72, at commit 3d21886). The listed
       ``latency`` run sends the shape too, and the slice's ``overlap``
       run short walk-pair heads under the copy.
     - ``kells_fra_tb +test=latency_multi`` (``make bench-misses``);
       ``kells_fra_tb +test=latency``; ``kells_slice_tb +test=overlap``
     - pass: ``latency_multi`` shape (commit 2292b59); ``latency`` and
       ``overlap`` in both revisions (commit 2292b59)
   * - DR-53
     - Three fragments in order under a 12-byte tunnel, [0,16), [16,32),
       last at 32: the second piece ends past the first stripped beat,
       and the plan's statement of the miss did not cover it.
     - medium
     - The writer records the fragment stored after the copied offset-0
       fragment; the reader pushes it as the second piece in the job's
       start cycle, reads the old tail's descriptor then when the record
       does not name it, and frees the pieces before the old tail by a
       walk from the head. Three pieces, second of 24 and 48 bytes: 16
       cycles, 0 of 72 over 18; of 8 and 16 bytes: 16 to 17, 0 of 72.
       Four pieces: 16 to 18, 0 of 36. The writer also records the third
       piece, which the reader pushes in the cycle after the start, with
       the old tail's descriptor held behind it. Five pieces, second to
       fourth of 8 bytes: 16 to 18, 0 of 36 (16 to 26, 24 of 36, at commit
       3d21886). Six pieces, second to fifth of 8 bytes, whose old tail
       does not follow the third: 16 to 18, 0 of 36. The listed
       ``latency`` run sends the three- to six-piece shapes, and the
       slice's ``overlap`` run pieces of length 0 before the old tail, an
       old tail that does not follow the recorded pieces, a fourth piece
       before the third, and recorded pieces trimmed later. No run
       measures a first beat that needs a piece after the third.
     - ``kells_fra_tb +test=latency_multi`` (``make bench-misses``);
       ``kells_fra_tb +test=latency``; ``kells_slice_tb +test=overlap``
     - pass: ``latency_multi`` shapes (commit 2292b59), ``latency`` and
       ``overlap`` in both revisions (commit 2292b59)
   * - DR-54
     - [0,64) on ``ig0`` placed first, [64,128) MF 0 on ``ig1``; and
       [64,128) MF 1 placed first on one port, [0,64) on another, the
       last on a third. The hint, its port, its withdrawal and its next
       rise were unspecified.
     - medium
     - The interface specifies the hint as the RTL raises it: only with
       the reader idle, ``x_req`` at the pins 2 cycles after the writer
       takes the header, ``x_port`` from the copy of the same key or the
       fragment's own port, withdrawal after 16 cycles or on another
       port, 8 cycles before the next request, ``x_release`` for a
       crossing grant. The microarchitecture defines ``lh_valid`` and
       ``lh_port``. Two-port datagrams, offset-0 first: 15 to 17 cycles,
       pass. The copy's port follows the egress port of its datagram once
       the copied fragment is placed, so the hint names the egress port.
       Three ports, first placed not the offset-0 one: 15 to 17 cycles,
       0 of 24 over 18 (27 cycles, 24 of 24, at commit 4a02a71).
     - ``kells_fra_tb +test=latency`` (two ports, listed);
       ``kells_fra_tb +test=latency_multi`` (three ports)
     - ``latency``: pass in both revisions (commit 3d21886); three ports:
       pass, every datagram of the shape within 18 in ``latency_multi``
       (commit 3d21886; 15 to 16 at commit 2292b59), a run that fails on
       another shape and stays unlisted
   * - DR-55
     - Back-to-back VXLAN bypass frames of 51 to 64 bytes (one egress
       beat each) into one slice: every frame asks for a new grant. The
       plan's "B - 3" is wrong for GRE with a 12-byte tunnel (46 bytes of
       headers, B - 2).
     - medium
     - The plan gives 46 bytes and B - 2. A frame that starts on its grant
       keeps ``x_req`` up as a chained request when the next frame is for
       the same port, and the egress arbiter takes the owner's request as
       chained from the second cycle after the grant at the pins on
       (interface, "Egress protocol"); one port then takes a frame of one
       or two egress beats every 4 cycles. A bypass frame's chain goes
       straight to the free list with no release, so the writer's
       chain-free engine keeps up with a 3-beat frame every 4 cycles. Pass
       mark: 1.0 beat a cycle, 0.75 for the 3-beat frames. Before (commit
       4a02a71): 0.584 (VXLAN, 51 to 64 bytes), 0.434 (GRE, 47 and 48
       bytes), 0.814 (GRE, 63 and 64 bytes), 1.000 (VXLAN, 67 to 82
       bytes). After (commit d40fb89, the same at commit 3d21886):
       ``bypass_runt`` 1.000, 0.759, 1.000, 1.000; ``workload`` 1.000,
       0.750, 1.000, 1.000.
     - ``kells_slice_tb +test=bypass_runt`` (``make bench-misses``, not in
       the sign-off's lists); ``kells_fra_tb +test=workload`` (listed),
       the same four sizes on one port into one slice
     - pass in both revisions (commit 3d21886)
   * - DR-56
     - Slice A sends a long frame on port 0 and raises a chained request
       for its next frame; slice B asks for port 0 after that; A sends
       both frames before B's. The interface promised the chained grant
       only while no other slice asks.
     - medium
     - The interface states what the arbiter does: the chained grant is
       decided in the first cycle that sees the owner's request with no
       other slice asking, and stands; at most one grant is ahead of the
       current frame. No fairness bound between slices is in the
       requirements; the integration notes list the wait.
     - ``kells_fra_tb +test=review``, ``+test=eco_review``: the case with
       slice 1 asking after slice 0's chained request (order checked) and
       the case with slice 1 asking first
     - pass in both revisions (commit af052bf)
   * - DR-57
     - A new grant at the pins in E + 2 seen in E + 3, inside a window
       read as "3 cycles after the slice sends the beat", would be taken
       as chained and keep credits that the top reclaimed.
     - low
     - No fault in the RTL: the reader's window ends with internal cycle
       E + 2, so a chained ``x_grant`` is at the pins by E + 1 and a grant
       at E + 2 is new. The interface states the window in pin cycles;
       the microarchitecture points to it.
     - the slice bench's credit check (``x_valid without a credit``) in
       ``kells_slice_tb +test=block_limits``, whose random-ready frames
       get new grants at E + 2 after a refused chained request; a copy of
       the reader that keeps counting credits past the window fails it
       with 8 errors
     - pass (commit 4a02a71)
   * - DR-58
     - Base: A = [0,64) MF 1, B = [16,24) splits A, C = [0,32) covers
       A's front and B and trims A's back, D = [64,80) MF 0. The
       microarchitecture's trigger "an owned piece that it does not send"
       would release A's chain before A's back piece is read.
     - high as written
     - No fault in the RTL: a piece is not sent by position
       (``push_send``), so the zero-length front piece counts as sent.
       The microarchitecture states the trigger by position, once.
     - ``kells_slice_tb +test=overlap``, ``+test=eco_overlap``
     - pass (eco-benches, commit 4a02a71)
   * - DR-59
     - The microarchitecture gave two release triggers ("first piece that
       is not sent", "owned and not sent"); the plan's ECO section named
       ``kells_ctx`` as changed.
     - low
     - One trigger, in the release paragraph, that the frees section
       points to. The plan's ECO section: the patch changes
       ``kells_order`` only, as the patch and the microarchitecture do.
     - reading of ``eco/overlap_discard.patch`` and ``kells_reader``
     - pass
   * - DR-60
     - The plan gives 328 storage gates; the microarchitecture's table
       sums to 330.
     - low
     - The plan and the README give 330, the table's sum; the table's
       instances were read against the RTL's ``kells_icg`` instances.
     - reading of the RTL
     - pass
   * - DR-61
     - The microarchitecture's reader parsed the tunnel from the offset-0
       fragment; a bypass frame over 48 bytes that ends inside its
       options had no stated ``0x14`` outcome; no slice case had the
       last beat before the payload start.
     - low
     - Step 9 parses the datagram's first 32 bytes across pieces. The
       interface: such a frame counts in ``0x14``, ``0x15`` and ``0x12``.
       ``block_limits`` sends frames of 49, 60 and 73 bytes at IHL 15
       cut inside the options: bypass frames, offset-0 fragments (no
       frame) and last fragments (frame cut after the first piece), with
       every counter read.
     - ``kells_slice_tb +test=block_limits``
     - pass in both revisions (commit 4a02a71)
   * - DR-62
     - ``rq_space`` falls at 6 queued jobs, and the context pipeline then
       issues no header, so the slice stops placing fragments at 10
       frames held, not 12.
     - low
     - The interface: no fragment is placed and no bypass frame started
       once the reader's job queue holds 6 jobs; at most 12 frames are
       held.
     - reading of ``kells_reader`` and ``kells_ctx``
     - pass
   * - DR-63
     - A datagram under a 12-byte tunnel: [16,24) MF 1 first, then [0,16)
       MF 1, which opens a walk, then the last fragment [24,...) MF 0 on
       the same port with no idle cycle, and no other traffic. The writer
       takes the last header 4 cycles after the offset-0 header, in the
       walk's update cycle. The walk starts a cycle later, its pool writes
       are done 4 cycles after that, and its result is written in the next
       cycle. The last header issues in the cycle after the result write,
       5 cycles late, and the first beat leaves in 23 to 24 cycles. The
       plan's budget covered this datagram: it completes in order, with
       its head in the copy and three pieces.
     - high
     - The ordering engine offers a walk result that completes no
       datagram in the cycle after the walk stops, and names it in the
       stop cycle (``or_next``). A walk whose new offset-0 fragment
       heads the list, with the list's last piece alone behind it and
       starting where the fragment ends, stops ahead as it emits the
       fragment, and a walk finishes in the cycle of its last pool
       write. The oldest header slot of the walk's set issues with
       ``or_next`` or while the result is offered, and the compare stage
       forwards the result, as it forwards an eviction; a header with MF
       clear whose one older walk left is that walk issues too. The last
       header issues one cycle after the writer takes it, as with no
       walk, and its completion reaches the reader after the walk has
       finished. The writer stored the second piece before the offset-0
       fragment, so no record held it, and the reader read its
       descriptor in the job's start cycle; under IHL 15 with 12- and
       36-byte tunnels that piece's first word also met the writer's
       write of the last fragment's first word in its bank. The stop
       ahead now names the piece behind the new fragment, with no skip
       and its own chain, and the writer records it as the second piece
       of its copied offset-0 fragment (``sp_link``), in the record's
       own fields: no flop is added. A fragment that the writer would
       take as the second piece in that cycle is not taken. A walk that
       trims, covers or splits the recorded piece drops the record
       (``sp_changed``), for a fragment of the key taken before the stop
       ahead. The reader pushes the piece in the job's start cycle, its
       first word is read in cycle 11, and the last fragment's first
       word in cycle 12 from the writer's write data.
     - ``kells_fra_tb +test=latency_multi`` (``make bench-misses``), not
       in the sign-off's lists: 16 to 17 cycles, 0 of 36 datagrams over
       18 (tunnels of 12, 16 and 36 bytes), every other shape as at
       commit 96ef28a; 17 to 19, 12 of 36, at commits 39cee67 and
       96ef28a, 19 to 21 at commit 9212932, 22 to 24 at commit 5f3ab73.
       The listed ``latency`` run sends the shape; the listed slice runs
       ``overlap`` and ``eco_overlap`` send a fragment taken before the
       stop ahead that trims the recorded piece, and one clear of it.
       ``overlap`` fails (8 errors) on a copy of the RTL without the
       drop on a walk's change. The clock-gate checks of the sign-off's
       extra benches expect the record's gate at ``sp_link`` and the
       walk result's gate at a stop ahead too. With them, ``overlap``
       fails at commit 96ef28a (2 errors, the result's gate) and passes
       in the four-state simulator; it fails (4 errors, one per
       ``sp_link``) with the record's gate expected at ``sp_take``
       alone. The listed runs of both benches pass in both revisions
       (``make eco-benches``). A probe run (not committed) of the base
       revision's listed runs counts records taken from a stop ahead,
       and starts on them: slice runs ``orders`` (35, none) and
       ``overlap`` (4, 2; 2 dropped on a walk's change), block runs
       ``latency`` (108, 108) and ``orders`` (28, 2), none in the other
       listed runs; no listed run has a fragment that a stop ahead keeps
       from being taken. An earlier probe run (not committed) counts
       walks that stop ahead in the listed slice runs ``orders`` and
       ``overlap`` and block runs ``latency`` and ``orders``, and
       headers issued on an offered result in the slice runs
       ``throughput``, ``hazards`` and ``orders`` and the block runs
       ``orders`` and ``review``.
     - pass: ``latency_multi`` shapes (commit 82bb839); listed runs in
       both revisions (commit 82bb839)
   * - DR-64
     - [64,128) MF 1 first, then [0,64) MF 1 on the same port, which
       raises the walk hint, then the last fragment 12 idle cycles behind
       it. The hinted grant is held with no frame when the writer takes
       the last header, 19 cycles after the offset-0 header, so the
       last-fragment hint raises nothing. Two cycles later the walk hint's
       16 cycles run out (``x_release``), and the frame asks for the port
       at its job's start: 18 cycles, against 15 with the last header 2
       cycles later. The interface said that the last-fragment hint
       raises ``x_req`` whenever the reader holds no job, frame or beat.
     - medium
     - The interface: a hint rises only while the slice holds no hinted
       request or grant, and a hint during one does not restart its 16
       cycles; the microarchitecture the same for ``u_reader``; the plan
       states the 3-cycle loss. None in the RTL: restarting the held
       request's 16 cycles on a hint for its port would keep the margin.
     - ``kells_fra_tb +test=latency`` (listed) and
       ``+test=latency_multi``: 11 to 13 idle cycles, 18 cycles in every
       slice position, 0 of 72 datagrams over 18
     - open, not fixed: passes with no spare cycle, ``latency`` in both
       revisions (commit 7817ed0)
   * - DR-65
     - [8,16) MF 1 on ``ig1`` first (egress port 1), then [0,8) MF 1 at
       IHL 5 (3 beats) on ``ig0``, then the last fragment on ``ig0`` with
       no idle cycle. The writer takes the last header 3 cycles after the
       offset-0 header, so both hints rise in one cycle. The request goes
       for port 0, the copy's port, since the offset-0 fragment is placed
       2 cycles later; the walk hint names port 1. The hinted grant of
       port 0 is held 5 cycles with no frame. The interface gave the walk
       hint the egress port with no exception.
     - low
     - The interface: ``x_port`` is the last-fragment hint's when both
       hints rise in one cycle; the microarchitecture: ``lh_port`` wins.
       The case's latency is set by DR-63's wait, 24 to 25 cycles with
       either port.
     - a run of the block bench in a copy of the tree with a probe bound
       to ``kells_reader`` (not committed): the request for port 0 with
       ``lh_port`` 0 and ``wh_port`` 1 in one cycle; no listed run
     - open, not fixed: documented
   * - DR-66
     - The plan's table "Shapes of the ``latency_multi`` run" had a row
       of four cells in a table of three columns (the walk row kept its
       old "Over 18" cell). The reStructuredText reader rejects the table
       and drops it from the plan. The text under it put every shape
       without a miss in the listed ``latency`` run; the three-port
       datagrams are not in it (``LATENCY_PASSING_SENDERS``).
     - low
     - The stray cell is removed. The plan names the three-port
       datagrams as the passing shape that the ``latency`` run leaves out.
     - the documentation reader's parse of the plan (docutils
       ``publish_doctree``); reading of ``model/gen_cases.py``
     - pass: no error
   * - DR-67
     - Four fragments of one datagram in offset order at the slice's rate
       of one fragment every 4 cycles, no other traffic: [0,16) under a
       12-byte tunnel, [16,24) and [24,32) (3 beats and an idle cycle
       each), then the last fragment. The third piece's append command
       reaches the ordering engine 3 cycles before the in-order completion
       reaches the reader, and the last of its three pool accesses is in
       the completion's cycle. The start cycle reads the old tail only
       when the prior commands have run, so the reader walks from the
       head, one descriptor in 2 cycles beside the sequencer; the first
       beat needs the third piece and leaves in 23 to 24 cycles. The
       plan's budget covered four pieces.
     - high
     - The reader pushes the recorded third piece in the cycle after the
       start also when the record names the old tail: the last piece
       follows it, and the job reads no descriptor before the walk from
       the head, so the start needs no prior command to have run. A
       recorded third piece that is not the old tail goes in the cycle
       after the start too; with no old-tail read in the start cycle the
       walk from the head follows it. No flop is added. Under a 12-byte
       tunnel the first fetch is in cycle 11 and the first beat leaves in
       17 cycles. The listed ``latency`` run sends the shape and five
       pieces at the same rate.
     - ``kells_fra_tb +test=latency_multi`` (``make bench-misses``): 16
       to 18 cycles, 0 of 72 datagrams over 18 (16 to 24, 24 of 72, at
       commit 9b76f80); five pieces at the same rate, 16 to 18, 0 of 36
       (16 to 24, 24 of 36, with the reader of commit d7cdec3);
       ``kells_fra_tb +test=latency``
     - pass: ``latency_multi`` shapes (commit b42a504); ``latency`` in
       both revisions (commit b42a504)
   * - DR-70
     - From a reset, all idle, egress ready: ``ig0`` sends a bypass frame
       to a slice, VXLAN, IHL 5, total length 194 (16 tunnel and 158
       inner bytes), whose Ethernet frame ends after 107 bytes (57 inner
       bytes); its 7 beats are taken in 7 consecutive cycles. The writer
       counts the word that a last beat completes in ``wr_words`` from the
       tail cycle and makes the flush word in the tail cycle, but set the
       chain's short mark only at the tail cycle's end. The reader follows
       the writer and read the flush word early in the tail cycle, before
       ``short_hit`` rose: ``eg0`` sent 64 bytes and an empty last beat,
       bytes 57 to 63 stale. The same for a bypass frame cut after 10 of
       its 20 inner bytes (16 bytes sent), a last fragment [40,43) 2 bytes
       short under a 36-byte tunnel (7 bytes sent, 5 received) and an
       offset-0 fragment [0,512) that arrives last and ends after 250
       inner bytes (256 bytes sent).
     - high
     - The writer sets the short mark at the fragment's last beat, so
       ``short_hit`` is high from the tail cycle on, and ``wr_word_new``
       is low at a short fragment's last beat, so the word that the beat
       completes is not read early. Other early reads stay. No flop.
     - ``kells_slice_tb +test=block_limits`` (the short frames from a
       reset): at commit 999365f it fails with four unexpected frames, the
       first "port 0: unexpected frame of 5 beats"; the listed ``latency``
       run and ``latency_multi`` (``make bench-misses``): worst 18 cycles
       before and after
     - pass in both revisions (eco-benches, commit 309723c)
   * - DR-71
     - Tick period 4,096 and timeout 1. Eight datagrams to a slice, each
       a single fragment [0,512) with MF 1 (8 blocks), in eight sets on
       ``ig1`` to ``ig3``. Once they are in (cycle t), ``ig0`` sends a
       bypass frame of 1,050 bytes (1,000 inner bytes, 16 blocks) and drops
       ``tvalid`` for 16,000 cycles after its sixth beat. The reader
       follows the frame and waits at chain word 3, a block's last word,
       for the writer. ``nx_req`` left the written test out, so the wait
       held the next-block port, and the writer's chain-free engine, which
       steps only while ``nx_req`` is low, stopped at the first evicted
       chain. From t + 3 x 4,096 + 164 on, register ``0x16`` read
       ``0x00FA00B0`` until the frame went on. A pause after the tenth
       beat (chain word 7) gave the same.
     - high
     - ``nx_req`` includes the written test: at a block's last word the
       fetch asks for the next-block port only in a cycle in which that
       word is written or produced, with output and free room. No flop.
       The other shared ports were read for the same cause: the
       descriptor port, the bank read ports and the chain-free queue ask
       only in a cycle in which they can go on: ``pr_req`` once the prior commands have run, the walk's pool
       writes are done and the piece queue has room; ``rd_req`` once the
       word is written, with no short mark and with output, free and copy
       room; ``fc_valid`` once the writer has left the chain. The
       chain-free engine waits only for ``nx_req`` and the chain end's
       table write.
     - ``kells_slice_tb +test=evict`` (eight orphans beside a bypass frame
       paused after 6 and after 10 beats): at commit 999365f it fails
       with "ring read station 6 address 16: 00fa00b0, expected 010000f0"
       twice
     - pass in both revisions (eco-benches, commit 309723c)
   * - DR-72
     - The slice bench's cut frames expected any prefix of the whole inner
       frame, so a byte past the last byte received passed when the buffer
       held that byte of the whole frame.
     - low
     - A cut frame's expected frame ends at its last inner byte received;
       a byte past it fails. ``overlap`` and ``eco_overlap`` judge their
       cut frames so too.
     - ``kells_slice_tb +test=block_limits``, ``+test=overlap``,
       ``+test=eco_overlap``
     - pass (eco-benches, commit 309723c)
   * - DR-75
     - Tick period 4,096, timeout 1. Eight datagrams of one fragment each,
       [0,512) with MF 1, in eight sets of slice 1 from ``ig1`` to
       ``ig3``, stamped in tick 0. Then a fragment of another datagram on
       ``ig0`` (offset 0, MF 1, 1,008 payload bytes) with ``tvalid`` low
       for 16,000 cycles after its sixth beat. Every eviction carried the
       newest ``seq`` that ``u_ctx`` had taken, the paused fragment's, and
       ``u_order`` runs its commands in order. The first eviction of the
       sweep of tick 2 waited for the writer, six queued behind it,
       ``oc_ready`` fell, the eviction register held the next, and the
       scanner waited for the register. The interface asks an eviction to
       wait only for its own datagram's accepted fragments.
     - high
     - ``u_ctx`` keeps a record of the one stored fragment whose header
       has passed update and that the writer has not finished (set, way,
       ``seq``). An eviction waits only when the record names its way;
       otherwise it carries ``wr_done_seq``. ``last_seq`` is removed.
     - ``kells_fra_tb +test=timeout``, case
       ``evictions_beside_paused_fragment`` with the paused datagram in the
       slice's highest set: 0x13 and 0x16 read 9,800 cycles after the
       paused fragment starts. At commit 999365f with the case, 0x13 reads
       7 of 9 and the sweep assertion fires.
     - pass: both revisions (commit 7e57843)
   * - DR-76
     - The same cause in the ordering engine's queue: a command whose wait
       holds the commands behind it. In DR-75's case with the paused
       fragment in the slice's lowest set, its own datagram's eviction is
       the sweep's first and waits for the fragment, which is right, and
       the other evictions queued behind it wait as in DR-75. So does a
       set-full drop of the paused fragment (both ways of its set taken
       first), and in the slow-fragment case the eviction of another
       context behind the slow fragment's own.
     - high
     - ``u_order`` parks an eviction or drop that waits for the writer
       once a command waits behind it (one register), counts it finished
       and runs it ahead of the queue once the writer has reached its
       ``seq``. The writer finishes fragments in order, so every waiting
       command waits for the fragment in write; a second one while the
       register is full waits in the sequencer.
     - ``kells_fra_tb +test=timeout``, cases
       ``evictions_beside_paused_fragment`` in the lowest set (0x13 9 of
       9; 7 of 9 at commit 999365f, the first eviction waiting for seq 8
       with the writer at 7, six commands queued, ``oc_ready`` low and the
       scanner at set 203), its ``set_full`` form (0x13 10 of 10; 6 of 10
       at commit 999365f) and
       ``slow_fragment_evicted`` (0x16 with the other context freed before
       the slow fragment's end); ``make model``, ``fragments``, with the
       parked command
     - pass: both revisions (commit 7e57843)
   * - DR-77
     - Tick period 4,096, timeout 1. Four datagrams of one 128-byte
       fragment each (offset 0, MF 1) in four high sets of slice 1 from
       ``ig1`` to ``ig3``, stamped in tick 0. In tick 1, with
       ``eg0_tready`` low, ``ig0`` sends sixteen pieces of work to low
       sets of the slice: every third a bypass frame of 150 to 400 inner
       bytes, the others datagrams of four fragments in random order. The
       job queue fills, ``rq_space`` falls with a walk queued, and the
       ordering engine's start needs ``rq_space`` for a walk. The walk's
       set stays pending, ``u_ctx`` takes no scanner visit to a pending
       set, and the scanner visits the sets in order: no later set is
       visited and no datagram of the slice is evicted while egress holds
       the slice's frames. Commands behind the walk wait too.
     - high
     - A walk starts without room in the job queue. A walk completion
       found while ``rq_space`` is low, or while one is held, waits in a
       hold of 4 entries and goes as a walk completion that reads its list
       once ``rq_space`` is high. ``u_ctx`` issues no header while one is
       held (``wc_held``), so every held completion is of a walk open when
       the first was held. A slice holds up to 16 frames, 4 more than
       before.
     - ``kells_fra_tb +test=timeout``, case
       ``evictions_under_egress_hold``, six repetitions: 0x13 read 5,600
       cycles after the hold starts, with egress held. At commit 999365f
       with the case, 0x13 reads 0 of 4 in one repetition, with the walk of
       set 29 held at the ordering engine's start and the scanner at set 29.
       ``kells_slice_tb +test=block_limits``, case
       ``walks_fill_completion_hold``: a walk over 95 successors with 2 or 3
       walks queued behind it while bypass frames fill the job queue to 6;
       3, then 4 completions held. ``make reach-check`` (``depth=4``) reads
       8 held, at most 4 at once, in both revisions (commit 35db30c). A
       probe of ``hold_head`` and ``hold_tail`` in one run, not kept, shows
       the 4 in entries 3, 0, 1 and 2, with ``rq_space`` low at each copy.
     - pass: both revisions (commit 7e57843)
   * - DR-80
     - Datagram A's offset-0 fragment with 64 inner bytes, then three or
       four other datagrams' offset-0 fragments into the same slice on
       the next port, then A's last fragment, one fragment at a time, no
       other traffic. A's head is in none of the writer's three copies and
       is read from the banks: 18 cycles under 12- and 16-byte tunnels at
       IHL 5, 19 at IHL 15, 20 under a 36-byte tunnel at IHL 5, 21 at IHL
       15.
     - high
     - None this round: the RTL is unchanged. The plan lists the shape
       under "Legal shapes over 18 cycles". At commit 1fbf4d5 the shape
       takes the same cycles: the in-order completion reaches the reader
       in cycle 10, the head's descriptor is read then, the fetch asks
       for word 0 in cycle 12 and meets the writer's write of the last
       fragment in that bank, and words 0 to 3 are read in cycles 13 to
       16 (36-byte tunnel, IHL 15).
     - ``kells_fra_tb +test=latency`` (listed, reported, not judged);
       ``kells_fra_tb +test=latency_multi`` (``make bench-misses``): 18
       to 21 cycles, 48 of 72 datagrams over 18 (also at commit 1fbf4d5)
     - open, not fixed: documented (commit 2443ea9, both revisions)
   * - DR-81
     - Seven pieces of 8 bytes in offset order from offset 0, then the
       rest, no other traffic. The first stripped beat needs pieces after
       the third, which the walk from the head reaches at one descriptor
       in 2 cycles: 27 to 28 cycles under 12- and 16-byte tunnels, 33
       under a 36-byte tunnel.
     - high
     - Shorter at commit 1275b99: the reader's walk reads the next
       descriptor from the link of the one that returns while its piece
       FIFO is empty, one a cycle. It still reads the head and the
       recorded pieces again, and the sequencer's append takes the port
       in two of its first cycles. The plan lists the shape under "Legal
       shapes over 18 cycles".
     - ``kells_fra_tb +test=latency``; ``kells_fra_tb
       +test=latency_multi`` (``make bench-misses``): 27 to 33 cycles, 36
       of 36 datagrams over 18; at commit 1fbf4d5 25 to 26 cycles (12-
       and 16-byte tunnels), 28 to 30 (36-byte tunnel), 36 of 36 over 18
     - open, not fixed: documented (commit 2443ea9, both revisions)
   * - DR-82
     - [0,a) with 64 inner bytes, [a+64,a+128), the MF-0 piece, then
       [a,a+64), whose walk completes the datagram inside the list, no
       other traffic. The walk does not stop ahead and finishes after its
       pool writes: 25 cycles; with 8 inner bytes in [0,a), where the
       first stripped beat also needs the completing fragment's payload,
       28 cycles. Tunnels of 12, 16 and 36 bytes, IHL 5 and 15.
     - high
     - The walk hint also rises for a fragment with MF set that joins the
       run from offset 0 across the gap (commit 5a36fbb). The ordering
       engine's run record completes the walk in its start cycle, as
       [a+64,a+128) and the MF-0 piece came in offset order behind the
       run [0,a); the reader reads the list once the walk has written the
       fragment and the link before it (commit 1fbf4d5). With 64 inner
       bytes the shape takes 18 cycles, and the ``latency`` run judges it
       against 18 cycles; with 8 inner bytes,
       24 cycles, listed under "Legal shapes over 18 cycles".
     - ``kells_fra_tb +test=latency``; ``kells_fra_tb
       +test=latency_multi`` (``make bench-misses``): 25 and 28 cycles,
       72 of 72 datagrams over 18; at commit 1fbf4d5 18 and 24 cycles, 36
       of 72 over 18; the ``latency`` run's judged shape fails on commit
       57b96cd's RTL (36 datagrams at 25 cycles)
     - 64 inner bytes: pass at commit 1fbf4d5; 8 inner bytes: open, not
       fixed (both revisions)
   * - DR-83
     - Four pieces whose offset-0 piece arrives last, the other three in
       offset order, no other traffic. The offset-0 piece's walk does not
       stop ahead, since three pieces lie behind it: [0,64) and two
       64-byte pieces take 21 to 22 cycles; an offset-0 piece one byte
       past the tunnel and two 8-byte pieces, where the first stripped
       beat needs the pieces behind the head, 27 to 29.
     - high
     - The ordering engine keeps a run record of the three pieces that
       came in offset order into an empty list; the offset-0 piece's walk
       completes the datagram in its start cycle, and the reader starts
       the completion on the copy that the writer is still taking
       (commit 6b26882). [0,64) and two 64-byte pieces take 18 cycles.
       With 8-byte pieces the first beat needs the pieces behind the
       head, read once the walk has written the offset-0 piece (commit
       1fbf4d5): 23 to 24 cycles, listed under "Legal shapes over 18
       cycles".
     - ``kells_fra_tb +test=latency``; ``kells_fra_tb
       +test=latency_multi`` (``make bench-misses``): 21 to 29 cycles, 72
       of 72 datagrams over 18; at commit 1fbf4d5 18 cycles (64-byte
       pieces) and 23 to 24 (8-byte pieces), 36 of 72 over 18
     - 64-byte pieces: pass at commit 1fbf4d5, not judged by a listed run;
       8-byte pieces: open, not fixed (both revisions)
   * - DR-84
     - Two pieces, the MF-0 piece first, then an offset-0 piece of 80 to
       104 bytes (64 inner bytes) or 216 to 240 bytes (200 inner bytes),
       whose walk completes the datagram, no other traffic. The head does
       not lie wholly in the writer's copy of four words, and the reader
       takes a walk pair without descriptor reads only when it does: 20
       to 21 cycles under 12- and 16-byte tunnels, 22 to 23 under a
       36-byte tunnel. The walk-completion shape of ``latency_multi``
       sends offset-0 pieces of at most 64 bytes and meets 18 cycles.
     - high
     - A walk pair whose head is the fragment that the copy is still
       taking starts on the copy whatever the head's length. A head longer
       than the copy's 64 bytes is pushed in the next cycle as a piece
       that starts after the copy, fetched behind the writer, and the last
       piece follows it.
     - ``kells_fra_tb +test=latency`` and ``+test=latency_multi``: 18
       cycles, 0 of 72 datagrams over 18 in each; ``kells_slice_tb
       +test=overlap`` (both revisions): walk pairs with offset-0 pieces of
       104 and 208 bytes cut short inside the copy, at its end and after
       it
     - pass at commit fe70d35 (both revisions)
   * - DR-85
     - Random legal datagrams, one at a time with no other traffic: 2 to 8
       pieces cut on the 8-byte grid, random arrival order and ports, IHL
       5 or 15, 0 to 4 other datagrams' offset-0 fragments into the same
       slice before the completing fragment, every tunnel kind. Up to 40
       cycles: a 24-byte tunnel, 58 bytes in seven pieces of 8 bytes and
       one of 2 bytes, completed by [32,40). Many 8-byte pieces out of
       offset order meet the causes of DR-81 and DR-82 in one datagram;
       not probed apart.
     - high
     - None for the causes of DR-80 to DR-83; DR-84's fix takes 10
       datagrams of the sweep to 18 cycles or less. The plan lists the
       sweep under "Legal shapes over 18 cycles".
     - ``kells_fra_tb +test=latency``: 15 to 38 cycles, 58 of 72
       datagrams over 18; ``kells_fra_tb +test=latency_multi`` (``make
       bench-misses``): 15 to 40 cycles, 206 of 240 over 18 (commit
       fe70d35); at commit 1fbf4d5 15 to 34 cycles, 54 of 72 and 200 of
       240 over 18
     - open, not fixed: documented (commit 2443ea9, both revisions)
   * - DR-86
     - A datagram of n pieces under a 16-byte tunnel, no other traffic:
       the n - 1 pieces of 8 bytes first in offset order, each a walk
       while the gap at offset 0 is open, then the offset-0 piece of 24
       bytes. Its walk links it ahead of the list's head and carries on
       over every contiguous successor, one descriptor a cycle, to the
       MF-0 piece; the completion reaches the reader at the walk's end.
       n + 24 cycles: 32 for 8 pieces, 88 for 64, 280 for 256, the most
       that a slice holds (256 descriptors, 256 blocks, one of each per
       piece).
     - high
     - None: in an ordering engine that walks its descriptor list the
       completion is known only once the walk has passed every successor,
       at one descriptor a cycle at best. 18 cycles over more than a few
       successors need the completion known without the walk, a change of
       the context entry and of the ordering engine; the RTL is
       unchanged. The plan states the bound under "Latency budget" and
       lists the shape under "Legal shapes over 18 cycles".
     - ``kells_fra_tb +test=latency`` (32 pieces in every slice position,
       256 in slice position 5; reported, not judged): 56 and 280 cycles,
       7 of 7 datagrams over 18; ``kells_fra_tb +test=latency_multi``
       (``make bench-misses``, 8 to 256 pieces in every slice position):
       32 to 280 cycles, 36 of 36 over 18; 1.00 cycle per successor. At
       commit 1fbf4d5, whose run record (DR-83) knows the completion
       when the walk starts: 25 cycles for every n in both runs, 43 of 43
       over 18; the first beat needs the second and third pieces, read
       from their descriptors
     - open, not fixed: documented (commit 54a5f52, both revisions); this
       shape 25 cycles at commit 1fbf4d5, a completing piece with pieces
       out of offset order before it still walks
   * - DR-87
     - The listed worst of 280 cycles came from the long-walk shape under
       a 16-byte tunnel alone. Under a 36-byte tunnel, with 256 pieces of
       8 bytes from offset 0 (an 8-byte offset-0 piece of tunnel bytes
       only), a datagram completed by [8,16), by [0,8) or by the last but
       one piece takes 290 to 291 cycles: the completing walk passes the
       other 255 pieces, and the first stripped beat then needs the fifth
       to seventh pieces, which the walk from the head reaches at one
       descriptor in 2 cycles. The figure's definition left the spacing of
       a datagram's own fragments open: 256 pieces each sent 32 cycles
       after the one before it is taken queue their walks, and the last
       fragment's first beat leaves after 2,536 cycles (probe run, R56).
     - high
     - None in the RTL (as DR-86). The plan's definition of
       ``last_fragment_latency_cycles`` sends each fragment once the
       slice has finished with the one before it, and ``make
       latency-walks`` checks that spacing for every fragment of its
       sweep. Both latency runs send the 36-byte shape; the walk sweep
       measures every arrival position of the completing piece among 256
       under each tunnel kind, and the other pieces out of offset order.
       The plan lists the worst under "Legal shapes over 18 cycles": 284
       cycles for a datagram without overlapping fragments, and in
       ``base``, where fragments overlap, 800, the bound (785 measured).
     - ``kells_fra_tb +test=latency`` and ``+test=latency_multi``: 291
       cycles (commit 8126b53); ``make latency-walks`` (commits 4d7e6a7 and 236445b,
       both revisions alike): 5,376 datagrams, 15 to 291 cycles, 291 at
       arrival positions 1 to 251 of 256 under the 36-byte tunnel, IHL 5
       and 15; quiet check 761,856 fragments a revision, none taken while
       a slice was busy; at commit 1fbf4d5 in ``latency`` and ``latency_multi``: 35 to 36
       cycles for [8,16) and [0,8), and for the last but one piece 282 (n
       = 256) and 58 (n = 32): the run record completes it as the walk
       starts, but the list is read only once the walk has written the
       completing piece and the link before it, after passing the 254
       pieces before it. ``make latency-walks`` on commit 9cd8089 (the
       RTL of 1941540): 15 to 282 cycles, 5,212 of 5,376 datagrams over
       18, both revisions alike
     - open, not fixed: documented (commit 8126b53)
