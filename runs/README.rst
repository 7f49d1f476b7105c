Runs
====

One row per run that decided something. Slack is the worst over the stage's
own timing at SS (setup) and FF (hold), in ps. Overflow is global-route edges
over the reduced capacity. DRC is the router's count. Area is standard-cell
area without macros.

=====  ==========  ===========  =========  ========  ========  =========  =====  ===========
Run    Level       Stage        WNS        TNS       Hold      Overflow   DRC    Cells
=====  ==========  ===========  =========  ========  ========  =========  =====  ===========
R1     slice       synthesis    est. -27   ---       ---       ---        ---    61,092
R1     top         synthesis    ---        ---       ---       ---        ---    41,062
R2     slice       placement    -177       -592 ns   ---       0          ---    65,708
R2     top         placement    -0.3       -0.3      ---       2,903      ---    60,355
R3     slice       synthesis    ---        ---       ---       ---        ---    49,403
R3     slice       placement    +14.6      0         -4.7      0          ---    ---
R3     slice       clock tree   +67.8      0         +10.0     ---        ---    ---
R3     slice       global rt.   +61.5      0         +10.0     0          ---    ---
R3     slice       final        +71.7      0         +11.0     0          0      59,117
R3     top         placement    -158.8     -11.3 ns  +15.4     ---        ---    ---
R3     top         clock tree   +27.9      0         +10.0     ---        ---    ---
R3     top         global rt.   -100.2     -0.70 ns  +10.0     740        ---    ---
R3     top         final        +10.8      0         +13.8     ---        0      64,810
R5     slice       synthesis    est. -24   ---       ---       ---        ---    50,573
R5     slice       placement    +11.9      0         -4.9      ---        ---    54,129
R5     slice       clock tree   +31.1      0         +10.1     ---        ---    57,768
R5     slice       global rt.   +71.5      0         +10.0     0          ---    58,972
R5     slice       final        +80.5      0         +11.3     ---        0      60,415
R5     top         synthesis    est. +10   ---       ---       ---        ---    38,493
R5     top         placement    -382.6     -13.2 ns  +15.2     ---        ---    52,024
R5     top         clock tree   +19.5      0         +10.0     ---        ---    52,333
R5     top         global rt.   +27.6      0         +10.0     0          ---    64,865
R5     top         final        +45.9      0         +13.2     ---        0      66,207
R13    top         placement    +27.2      0         +15.2     ---        ---    50,269
R13    top         clock tree   +53.0      0         +10.0     ---        ---    51,477
R13    top         global rt.   +12.4      0         +9.9      0          ---    64,788
R13    top         final        +40.9      0         +13.6     ---        0      66,217
R18    top         placement    -17.3      -22.6     +15.2     ---        ---    51,326
R18    top         clock tree   +52.9      0         +10.0     ---        ---    51,092
R18    top         global rt.   +46.6      0         +10.0     0          ---    64,285
R18    top         final        +17.5      0         +13.7     ---        0      65,809
=====  ==========  ===========  =========  ========  ========  =========  =====  ===========

Records
-------

R1: first synthesis and the slice count
  RTL of commit 22aa3da. The slice mapped to 61,092 cells with 15,717
  registers, the top's own logic to 41,062. The specification estimates
  26,000 and 17,000. Six slices give 407,614 cells, the nearest of 6 to 8 to
  the specification's 225,000, so N was set to 6 (commit 81083d9).
  The flop count is set by storage that the plan keeps in flops.

R2: first placement, slice setup -177 ps
  The slice's ``rst`` input entered at 700 ps and fanned out without a
  register to thousands of synchronous resets::

      startpoint rst (input), endpoints in u_infifo, u_order, u_reader
      slack -176.8 ps at SS, placed, ideal clocks

  Fix: ``rst`` registered at the slice pin (commit ba82249), together with an
  input FIFO cut from 16 to 7 beats sized to the measured credit loop.
  The slice then placed at +14.6 ps (R3).

R3: both levels to GDS
  RTL of commit ba82249, flow of commit eeafd38. The top's placement ran
  with regions for the parsers (west), egress arbiters (midpoint) and
  egress registers (east); the regions were removed after placement since
  they kept clock and repair buffers away from their loads (slews to 300 ps,
  about 30,000 repair cells). The top's -158.8 ps at placement is with
  ideal clocks. Both levels ended with 0 router violations. The top's
  global route had 740 edges over the reduced capacity, all with free
  tracks left. Clock at the final slice: 192 to 226 ps insertion, 33.6 ps
  skew. Top: its registers at 400 to 421 ps, slice clock pins within
  8.8 ps, top registers 10 ps after the slices' mean register arrival.

  Sign-off, ``--only slack,electrical,routing,clocks`` on the final top:
  slack, clocks and routing pass; electrical fails on two pins over the
  320 ps slew limit (``wire33629/A`` 516 ps, ``load_slew33615/A`` 344 ps),
  listed in the pending list.

R4: benches, mutants and coverage
  Commit dd816d7. Slice bench 7 of 7 runs, block bench 10 of 10.
  Mutants: slice 29 of 30 and 18 of 20 in control; block 27 of 30 and 15
  of 20. Coverage: slice lines 99.6 %, branches 99.1 %; block lines
  99.1 %, branches 98.5 %.

  ==============================  ===========
  Figure                          Value
  ==============================  ===========
  ingress_beats_per_cycle         4.000
  random_key_beats_per_cycle      2.735
  slice_beats_per_cycle           1.000
  slice, one swapped pair         1.000
  last_fragment_latency_cycles    15 (every slice position)
  ==============================  ===========

R5: both levels to GDS after the FIFO clock gate and the south port buffers
  RTL of commit bf028d3, flow of commit b169424 (layout L2). The slice
  gained ``u_cg_in`` on the input FIFO's storage; the egress outputs hold
  keep and last low without valid. At the top, each south port's buffer
  now stands in the spine's first row straight above its pin, with the
  port net kept from repair. In L1 two of these nets ran along the south
  edge to a buffer in a channel::

      wire33629/A     ring_in[0]  320 ps limit  512.7 ps  (L1, 5_2_route limits report)
      load_slew33615/A scan_en    320 ps limit  338.7 ps

  In L2 the route stage's limits report lists no pin over a slew or load
  limit. The top's placed WNS of -382.6 ps is an estimate with ideal
  clocks on the scan-out ports, whose 150 um port nets over the middle
  slice are not repaired; the clock tree stage meets at +19.5 ps and the
  final stage at +45.9 ps.
  Each layout stage takes under a minute at 8 threads; the slice from
  synthesis to its abstract took 2 min 5 s.

  ==========================  ==============  ==============
  Figure (final stage)        Slice           Top
  ==========================  ==============  ==============
  Setup WNS, SS               +80.5 ps        +45.9 ps
  Hold WNS, FF                +11.3 ps        +13.2 ps
  Clock, late arrival         201 to 242 ps   395 to 429 ps
  Skew, own registers         41.1 ps         33.3 ps
  Cells                       60,415          66,207
  SLVT cells                  1,149           7,836
  Router violations           0               0
  ==========================  ==============  ==============

S2: slice signed off
  The whole sign-off of the routed slice at commit 04203ca, with the stale
  pending row removed: SIGNOFF PASS, 29 checks passed (runs/excerpts.rst).

S3: slice signed off on L2
  ``signoff run signoff/kells_slice.toml --record`` on L2's slice
  (27 min): SIGNOFF PASS, 28 checks passed, the record written to
  runs/signoff.csv. Setup +89.6 ps (SS), hold +8.5 ps (FF), clock
  latency 199.5 ps, skew 17.8 ps, IR drop 0.37 %, power 43.8 mW
  (macros 23.5 mW, estimate from typical-only views).

R6: the top's slack, electrical, routing and clocks on L2
  ``signoff run signoff/kells_fra.toml --only slack,electrical,routing,clocks``:
  slack 36 of 36 items, electrical 13 of 14, where the one failure is the
  pending row of L1's two slew pins, with nothing left under it. The row
  was removed.

R7: flat timing on L2
  ``make flat-timing``: the top's netlist with the six slice netlists,
  each level's SPEF from its final database, one corner a session.

  ==================================  ==========  ==========
  Figure                              SS          FF
  ==================================  ==========  ==========
  Setup WNS                           +35.2 ps    +222.7 ps
  Hold WNS                            +34.5 ps    +6.2 ps
  Insertion, top clk pin to any flop  442.1 ps    287.5 ps
  Skew over all flops                 46.7 ps     31.2 ps
  ==================================  ==========  ==========

  Limits 595 ps and 100 ps (specification). Hold at FF is 7 ps lower
  flat than in the top's own run, since the port budgets count from the
  mean register arrival of every flop of the flat design.

R8: the slice's sign-off after the bench and stream changes
  The top's first whole run failed its gate-level check on the slices'
  RTL assertions from a random start, and its layout-to-GDS check on the
  mirrored slices (rows R9 and R10). Both fixes touched the slice's
  inputs to sign-off (the bench, and the GDS bytes, which carried a time
  stamp), so the slice ran again.

S4: slice signed off on L2
  ``signoff run signoff/kells_slice.toml`` at commit ac277fc (29 min):
  SIGNOFF PASS, 29 checks passed, the record within its bounds.

R9: the top's gate-level runs from a random start
  All 20 runs failed at the first clock edges::

      %Error: kells_tscan.v:92: Assertion failed in kells_fra_tb.dut.u_u_slice0.u_tscan:
      scanner sweep not finished within one tick

  The slices' reset passes the top's synchronizers and the slices' pin
  registers, so it is itself random for the first cycles, and the RTL
  assertions judged random state. The benches now switch assertions off
  at time 0 and on at the first reset release (commit 3044fd4). Both
  benches then pass every run from random starts (Verilator with random
  reset, three seeds for the slice, two for the block), and the top's
  gate-level check passes 20 of 20 runs.

R10: mirrored slices in the top's GDS
  Sign-off's lvs found the three top-row slices one slice height low in
  the GDS::

      fail gds/cells: 6 cells differ between the GDS and the database:
      u_slice3 (kells_slice) is not at its place in the GDS, ...
      only the GDS has a kells_slice at 473.472 215.460 um

  KLayout's DEF reader mirrored each slice about its DEF location. The
  stream now moves each block instance so that its outline starts at its
  DEF location, and stops if any block outline differs from the DEF's
  (commit bff0c26). The stream also stopped writing time stamps.

R11: the top's sign-off configuration
  The same run failed its crossings check on the top's ring station,
  which had no entries (the slice's four were copied), and its equiv and
  rtl checks on the twelve slice scan inputs, which the RTL ties low and
  the layout joins to the top's chains. equiv now holds them low, as it
  holds scan_en (commit ac277fc): crossings 7 of 7 and equiv 6 of 6 in
  runs of their own.
  A second whole run was killed by the kernel's out-of-memory handler
  (14.7 GB) while the slice's run and other jobs shared the machine; it
  had passed size, design, structure, equiv, bench, coverage, crossings,
  rtl and gatesim.

P2, C2, V2: the project's own checks on L2

  ==============================  ===================================
  Check                           Result
  ==============================  ===================================
  ``make idle-power``             PASS, 9.88 % (16.59 of 167.92 mW)
  ``make scan-flush``             PASS, slice 2 chains, top 9 chains
  ``make vt-share``               PASS, 3.44 % SLVT
  ``make utilization``            PASS, 51.67 % floorplan, 54.21 % final
  ``make fourstate``              PASS (RTL of commit bf028d3)
  ==============================  ===================================

  Idle power by level, standard cells at TT, mW:

  ==========  ==========  ==========
  Level       Full load   Idle
  ==========  ==========  ==========
  Top         44.15       4.98
  Slice       18.0-25.1   1.93 each
  Block       167.92      16.59
  ==========  ==========  ==========

  Before the FIFO's clock gate (L1) the ratio was 16.91 %. At idle the
  slice's 437 pin registers and its register file still clock; at the
  top the ingress logic before the first registers draws 2.8 mW, since
  the bench drives random data with tvalid low.

S5: the top's first whole sign-off, on L2
  ``signoff run signoff/kells_fra.toml --record`` at commit 64253d0
  (55 min, run alone): SIGNOFF FAIL, 27 checks passed, failed ir and
  goals::

      FAIL  ir     fail drop/VDD: 7.9721 % (at most 3), 55.8 mV at u_slice0 (153.64, 86.862)
                   fail drop/VSS: 8.0541 % (at most 3), 56.4 mV at u_slice5 (152.197, 281.627)
      PASS  levels 1 of 1 items passed
      FAIL  goals  fail ir_drop_pct: 8.0541 (at most 1.2)

  Every other check passed, lvs and drc of the top with the slices' GDS
  among them. Top power on the workload: 279.9 mW with the six slices.

R12: the top's power grid (layout L3)
  The drop in S5 was 30 mV even next to the bumps and up to 52 mV in the
  spine's west end. Each bump fed three points on one 1.6 um M9 strap,
  and the current spread over 1.6 um M8 and M9 straps 20 um apart (a
  twelfth of each layer for each net). M8 and M9 carry power only, so
  they now hold 2 um straps (the kit's widest there; 8.64 um was refused
  with PDN-0107) at a 6 um pitch for each net, and each bump's pad feeds
  the three straps of its net under it at nine points (commit 010545c).
  The slice's layout is unchanged (same DEF and GDS bytes).

  ``--only ir`` on the new grid::

      PASS  ir  2 of 2 items passed
      ir_drop_pct 2.29 % (16.0 mV); worst at the slices' supply nodes and
      in the spine's west end

  The slice measured 0.37 %, so the 3 % is now shared 0.6 % slice and
  2.4 % top.

E1: the ECO stage on the routed slice
  ``make eco-layout eco-netlist-proof eco-gds eco-abstract eco-top-gds``
  on L2's slice (the base of L3):

  ============================  ==============
  Figure                        Value
  ============================  ==============
  Registers whose input changed 11
  Registers added               1 (``u_reader.release_owed``)
  Cells added                   105 (limit 150)
  Cells moved                   0 (limit 300)
  Cells removed                 0; 10 dead gates cut and left placed
  Nets routed anew              200
  Router violations             0
  Setup WNS, SS                 +16.6 ps
  Hold WNS, FF                  +11.3 ps
  ECO netlist against the
  patched synthesis (eqcheck)   equivalent
  ============================  ==============

  The ECO costs 64 ps of setup slack: the new overlap test sits in the
  ordering engine's compare path.

S6: the top signed off on L3
  ``signoff run signoff/kells_fra.toml --record`` at commit 010545c
  (56 min): SIGNOFF PASS, 29 checks passed, levels among them (the
  slice's run S4 on the same GDS and RTL). Setup +50.2 ps (SS), hold
  +12.6 ps (FF), IR drop 2.29 %. Excerpts in runs/excerpts.rst.

S7: the ECO slice signed off
  ``signoff run signoff/kells_slice_eco.toml --record`` on E1 at commit
  010545c (17 min): SIGNOFF PASS, 29 checks passed, frozen among them
  (105 cells added, 0 moved). A first run of the ECO top beside the base
  top's S6 was killed by the out-of-memory handler; it is run alone
  (S8).

S8: the ECO top
  ``signoff run signoff/kells_fra_eco.toml --record`` on L3's top with
  E1's slice at commit ab44438 (55 min, alone): SIGNOFF FAIL, 28 checks
  passed (levels, lvs, drc, slack, ir among them); mutants failed::

      FAIL  mutants  fail control: 65 % (at least 70), 13 of 20 caught
      survivors: kells_reader word_first, kells_order piece_passes,
      kells_bufwr ec_valid, a clock gate's test enable

  The draw follows each expression's text, so the patched sources draw
  other mutants than the base, whose top catches 15 of 20. The row stands
  in the pending list until the ECO revision's benches catch them.

R13: setup repair in the top's placement (layout L4)
  The top's placement stage ran electrical repair only, so its placed
  WNS was -382.6 ps with ideal clocks (R5). The worst paths were the
  scan-out chains from the slices to the south port buffers and the
  ``eg*_tready`` fan-out to the egress registers::

      u_slice0/scan_out[0] -> scan_out[0]   -382.6 ps  (L3, 3_place, SS)
      eg2_tready -> u_egress.out_beat[2][103] -122.9 ps

  The stage now legalises, runs setup repair on the legal placement and
  legalises again (commit 0be4044). A first trial that repaired before
  the first legalisation met at +84.8 ps inside the repair and ended at
  -88.4 ps after legalisation moved cells up to 245.6 um in the spine's
  west end. The worst placed path of L4 is now a parser input
  (``ig1_tkeep[3]`` into ``u_parser1.stage[0]``), +27.2 ps.
  Placed timing in shift mode is written by a session of its own
  (``reports/3_place.shift.timing.rpt``): slice +768.6 ps, top +471.4 ps
  at SS.

  The global route of L4 has 6,876 gcell edges over the reduced capacity
  (216 in L3), all with free tracks, almost all at x 100 to 150 um
  over the spine's west end, where the repair upsized the parsers' cells.
  Detailed routing ended with 0 violations. The slice's layout is
  unchanged.

  ``signoff run signoff/kells_fra.toml --only slack,electrical`` on L4
  (11 min): slack 36 of 36 and electrical 13 of 13 items pass, setup
  +36.3 ps SS, hold +13.3 ps FF.


R14: the slices' pin-access band on L4, and the way back to L3
  ``make signoff`` from a clean checkout of commit d6e81e5 (L4) gave the
  slice SIGNOFF PASS and the top two failures::

      FAIL  lvs  fail shorts: 3 shorts: _10433_ to _10546_, _10802_ to _10872_,
                 net2944 to net32135
      FAIL  drc  fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm'
                 at (108.49, 150.45) in kells_fra, (108.49, 150.41)

  Each short joins two pins of one slice (``u_slice5`` ``x_data[18]`` and
  ``x_keep[3]``, for one). The slice's abstract leaves a 0.3 um band along
  its north edge open on M5 and M6, where the slice's M5 straps end
  (y 150.413) and its own pin wires and via landings run. L4's repaired
  parser cells crowded the spine's west end (6,876 gcell edges over the
  reduced capacity), and the top's router then ran wires through the band.

  Two fixes were tried:

  =======================================  ================================
  Fix                                      Result
  =======================================  ================================
  Band metal as obstructions in the        lvs, drc, slack, electrical pass;
  abstract LEF (585 rectangles on M5)      routing fails, 7,767 M5
                                           end-of-line keep-out faults at
                                           the pins' own wiring (run
                                           fra_rec)
  Band closed by the top's blockages,      893 router violations (M5
  only each pin's track open               spacing to the blockages, west
                                           spine); also with a west region
                                           of 26 % of the die
  =======================================  ================================

  The top's placement is back to L3's (commit 07db9e0); its DEF and GDS
  are byte for byte L3's, which passed lvs and drc in S6. The placed WNS
  with ideal clocks is again -382.6 ps (DR-34 in the review table).

R15: equivalence by eqcheck decides
  The proof of the placed slice against the RTL had no answer because
  the reference holds one undriven bit (``u_ctx.same_set[i][i]``, DR-33)
  and the job asked the netlist to match it for every value. With
  ``golden_x: dont_care`` the proof passes (16 s, 6 threads); the ECO
  slice against the patched RTL passes too (21 s). A copy of each netlist
  with one AND2 made an OR2 ends NOT-EQUIVALENT (exit 1, 148 s and
  100 s). The pending rows ``equivalence`` and ``eco-equivalence`` were
  removed.

R16: the ECO top's mutants
  New review cases, in both revisions, reach five of the seven control
  survivors of S8 by hand-applied mutation. ``signoff run
  signoff/kells_fra_eco.toml --only lock,design,bench,mutants`` at commit
  6de5cfe (run fra_eco_mut): bench 14 of 14, mutants 80 % control (16 of
  20) and 93.3 % in all (28 of 30). Survivors without a test: 91 (the
  reader's odd start, which in ``eco`` only a discarded datagram has), 93
  (a reset condition that every header overrides), 99 (one walk slot's
  compare), 109 (a sequence count bit). The pending row was removed.

R17: the context pipeline model on the RTL's issue order
  ``make model``: the message model 6,201,477 states in 84 s, the
  pipeline model in three sizes 6,202,792, 3,725,240 and 1,600,344
  states in 139, 82 and 33 s, no error found (4 threads). ``make
  model-mutants``: each of the six rule switches fails.

R18: the top's south port buffers and the slice's band metal (layout L5)
  Flow of commit fadd739; the slice's DEF and GDS, base and ECO, are byte
  for byte L3's and E1's (slice floorplan and placement rerun and
  compared too).

  The top's placed WNS of -382.6 ps (R5) was a flow fault: the south port
  buffers were put into the spine after the timing-driven placement,
  which had buffered each scan-out chain towards its pin under the middle
  slice. Slice 0's chain then ran from its pins east along the spine,
  down the channel at x 464 um to the south edge and back up to its port
  buffer at x 406 um: 13 buffers, 1,262 um of wire over 485 um of
  distance. The port buffers now stand legal and FIRM in the spine's row
  above their pins before that placement (37 buffers). Setup repair after
  legalisation follows, with no gate copies and no cell moves.

  Placed, ideal clocks, SS: func -17.3 ps (TNS -22.6 ps, two parser
  inputs), shift +805.8 ps. Placement's global route (``make
  congestion``): 1,194 gcell edges short of free tracks, against 3,547 for
  L3's placement (rerun on the same tool: L3's committed figure of 2,903
  was older). The stage's global route ends with 3,701 edges over the
  reduced capacity, all with free tracks (L3: 363); detailed routing ends
  with 0 router violations. ``make runs-congestion`` draws the placement's
  congestion maps (``runs/kells_slice_congestion.png``: 4 gcell edges of 1
  track; ``runs/kells_fra_congestion.png``: 10,012 edges, 7,798 of them 4
  tracks or more over, all in the spine's west end between x 85 and 145 um,
  where the parsers stand).

  The slice's abstract now carries its own metal in the pin-access band
  (``flow/band_metal.py``, from the slice's GDS): 467 rectangles on M5
  join the pins they touch, as port shapes, and 118 (strap ends, other
  nets' via landings) are obstructions. Global routing of L3's placement
  gave the same figures with and without them. The top's lvs and drc pass
  on L5 (DR-34).

  Runs on L5, in build/flow:

  ==========================  ==========================================
  Step                        Result
  ==========================  ==========================================
  top sign-off (S9)           ``signoff run signoff/kells_fra.toml
                              --record``: SIGNOFF PASS, 29 checks (record
                              written); setup +34.9 ps, hold +13.4 ps,
                              IR 2.29 %, power 280.35 mW, mutants 28/30
                              and 18/20, drc on 518 of 2,590 windows;
                              58 min
  flat timing                 PASS in func and shift at SS and FF:
                              insertion 420.6 ps, skew 46.9 ps (SS);
                              setup +17.5 ps (SS), hold +6.7 ps (FF);
                              shift setup +816.4 ps
  scan flush                  PASS, 2 slice and 9 top chains, four-state
                              and two-state
  idle power                  PASS, 10.15 % (17.11 of 168.62 mW)
  SLVT share                  PASS, 4.33 % (18,563 of 428,299 cells)
  utilization                 PASS, 51.67 % floorplan, 54.21 % final
  four-state control          PASS
  ECO stage (``make eco``)    DEF and GDS of the ECO slice byte for byte
                              E1's; netlist equal to the patched
                              synthesis; eqcheck equivalent in 20 s;
                              ``make eco-equivalence-mutant``: the copy
                              with one gate changed is not equivalent
                              (exit 1, 102 s)
  slice sign-off (S10)        ``signoff run signoff/kells_slice.toml`` at
                              commit 3eeb45c: SIGNOFF PASS, 29 checks
                              (record compared); setup +89.6 ps, hold
                              +8.5 ps, IR 0.37 %, mutants 29/30 and
                              18/20; 20 min. A first start beside the
                              ECO slice's run and CI's trial was killed
                              for memory (47 GB) and is not counted.
  ECO slice sign-off (S11)    ``signoff run signoff/kells_slice_eco.toml``
                              at commit 3eeb45c: SIGNOFF PASS, 30 checks
                              (frozen: 0 placement changes; record
                              compared); setup +36.1 ps, hold +8.5 ps,
                              IR 0.37 %, mutants 28/30 and 18/20; 26 min
  ECO top sign-off (S12)      ``signoff run signoff/kells_fra_eco.toml
                              --record``: SIGNOFF PASS, 29 checks (record
                              written; levels reads S11); setup +34.9 ps,
                              hold +13.4 ps, IR 2.29 %, power 280.53 mW,
                              mutants 28/30 and 17/20; 60 min
  ==========================  ==========================================

M1: make signoff in one piece
  ``make signoff`` from a clean checkout of commit f2e2744, alone on the
  machine but for CI's trial run in its first 22 minutes (168 min).
  The layouts of both levels came out byte for byte as L3's.

  ==========================  ==========================================
  Step                        Result
  ==========================  ==========================================
  slice sign-off              SIGNOFF PASS, 29 checks; setup +89.6 ps,
                              hold +8.5 ps, IR 0.37 %, mutants 29/30
                              and 18/20
  top sign-off                SIGNOFF PASS, 30 checks (levels, record);
                              setup +50.2 ps, hold +12.6 ps, IR 2.29 %,
                              mutants 28/30 and 18/20
  flat timing                 PASS in func and shift at SS and FF:
                              insertion 452.5 ps, skew 40.9 ps (SS);
                              hold +6.7 ps (FF); shift setup +533.6 ps
  scan flush                  PASS, 2 slice and 9 top chains, four-state
                              and two-state
  idle power                  PASS, 9.89 % (16.61 of 168.05 mW)
  SLVT share                  PASS, 3.44 % of 428,749 cells
  utilization                 PASS, 51.67 % floorplan, 54.21 % final
  four-state control          PASS
  ECO stage                   105 cells added, 0 moved, 0 removed,
                              0 router violations; netlist equal to the
                              patched synthesis
  ECO slice sign-off          SIGNOFF PASS, 30 checks (frozen); setup
                              +36.1 ps, hold +8.5 ps, IR 0.37 %,
                              mutants 28/30 and 18/20
  ECO top sign-off            SIGNOFF PASS, 30 checks; setup +50.2 ps, hold +12.6 ps, power 280.1 mW, mutants pass
  ECO equivalence             equivalent in 24 s; a netlist with one gate changed fails
  ==========================  ==========================================

R19: the sign-off's surviving mutants
  Survivors of the mutant draws of S9 (top), S10 (slice), S11 (ECO slice)
  and S12 (ECO top). Two of them got a test; each other one is listed
  with the reason it has none. "By reading" means the RTL was read and no
  run or proof shows it; the sign-off's own proof did not decide any of
  them within its time.

  Mutant 22 of the top (S9 and S12) drops the first step of the fetch
  queue's shift for ``queue_front_len`` in slice 4's ordering engine:
  after a shift from two queued pieces, the head keeps the emitted
  piece's front length. Before the new fragment is placed, the queue
  holds two pieces only when a walk's first compare waits on the previous
  walk's result, and that result waits only while the context port serves
  a write-back and a header read in a row. The orders run now sends, in
  each slice and twice, 24 datagrams whose newer fragment trims the second
  of three pieces, among fragments of 24 new datagrams from the next port
  (``front_overlaps_behind_headers`` in the case generator).

  Mutant 108 of the top (109 of the ECO top) holds bit 5 of the writer's
  ``seq_count`` at 1 in every cycle without a header, in slice 2: the
  count skips 32 values after the 32nd header from reset. A header that
  passes an older one of another set across the skip leaves the context
  unit's eviction sequence (``last_seq``) at the older header's value, so
  a timeout eviction then waits only for the older fragment. The timeout
  run now builds that case in slice 2 (``slow_fragment_evicted``): after a
  reset, the first fragment of datagram C, 31 fragments of datagram S that
  each walk S's list, and C's second fragment, which passes the last of
  them and arrives over 11,310 cycles. The sweep evicts C and S while the
  writer still writes that fragment; the free counts are read before its
  end and after it. With the mutant, the eviction walks the unfinished
  chain into the free list: both reads differ (0x00e201cc against
  0x00df00c7, then 0x010001e1 against 0x01000100).

  ``signoff run signoff/kells_fra.toml --only
  lock,design,bench,coverage,mutants`` on the new cases: bench 14 of 14,
  coverage passes, mutants 29 of 30 and 19 of 20 (survivors 14 and 93).
  The same run of ``signoff/kells_fra_eco.toml`` (without coverage): 28
  of 30 and 18 of 20 (survivors 14, 22, 91 and 93). Before the new cases
  (S9, S12): 28 of 30 and 18 of 20; 28 of 30 and 17 of 20.

  ====  ============  ====================================================
  No.   Draw          Reason
  ====  ============  ====================================================
  9     slice, all    The writer's clock gate enable held at 1. By
                      reading: every register behind the gate keeps its
                      value in a cycle where the enable is low, so only
                      the clock's activity changes.
  90    slice,        ``bp_valid`` held at 1 in the reader gate's enable.
        control       By reading: the same, for the reader's gate.
  94    slice,        ``ff_eof`` held at 1 where it clears ``in_frame``.
        control       By reading: ``in_frame`` drives only the writer's
                      busy flag, which only holds the writer's gate open;
                      a beat that arrives later opens it by ``ff_valid``.
  14    top, all      The test enable at slice 0's writer gate held at 1.
                      By reading: as mutant 9.
  93    top,          ``frame_shift`` loads during reset. By reading:
        control       ``in_frame`` is 0 after reset, and the next header
                      loads ``frame_shift`` before any beat reads it.
  22    ECO top, all  Mutant 22 above. In the ECO revision every
                      overlapping fragment discards its datagram, whose
                      pieces are freed unread, so the trimmed length is
                      never read.
  91    ECO top,      ``word_first`` inverted in the reader's ``word_hi``.
        control       It changes only a piece whose chain skip is odd.
                      Only the back piece of an overlap has a skip, and
                      in the ECO revision its datagram is discarded and
                      never read. The base top catches it (orders run).
  28    ECO slice,    ``load_idle`` inverted in ``unsent_free``. By
        all           reading: the mutated term sets ``release_owed`` in
                      any cycle in which an unsent owned piece waits at
                      the head, or the piece queue is empty while the
                      discarded job is still loaded. A discarded job's
                      last descriptor is followed by a cycle in the walk's
                      final state before the next job loads, and in it or
                      before it the piece waits or the queue is empty.
                      A release therefore follows the job's last piece in
                      both designs; the mutant's may come some cycles
                      later, which no figure or output of the bench
                      sees.
  ====  ============  ====================================================

R20: the top's drc on another draw of windows
  Sign-off's drc check runs the deck on 518 of the top's 2,590 windows of
  10 um, drawn by the seed. ``signoff run signoff/kells_fra.toml --only
  drc --seed 2 -j 4`` on L5 (81 min): PASS, 3 of 3 items, on another draw
  of 518 windows; 527,202 markers in 13 rules that stock blocks break too,
  not judged. The run draws its windows anew and does not report which;
  the overlap with the default draw of S9 is not known.

M2: make signoff in one piece on L5
  ``make signoff`` from a clean checkout of commit fc24ecc (165 min; CI's
  trial ran beside it in its first 55 minutes): 19 of 19 steps passed.
  Both levels came out byte for byte as L5 (DEF and GDS of the slice and
  the top).

  ==========================  ==========================================
  Step                        Result
  ==========================  ==========================================
  slice sign-off              SIGNOFF PASS, 29 checks; setup +89.6 ps,
                              hold +8.5 ps, IR 0.37 %, power 43.8 mW,
                              mutants 29/30 and 18/20, coverage 99.6 %
                              of lines and 99.1 % of branches
  top sign-off                SIGNOFF PASS, 30 checks (levels, record);
                              setup +34.9 ps, hold +13.4 ps, IR 2.29 %,
                              power 280.35 mW, mutants 29/30 and 19/20,
                              coverage 99.2 % of lines and 98.6 % of
                              branches, drc on 518 of 2,590 windows
  flat timing                 PASS in func and shift at SS and FF:
                              insertion 420.6 ps, skew 46.9 ps (SS);
                              setup +17.5 ps (SS), hold +6.7 ps (FF);
                              shift setup +816.4 ps
  scan flush                  PASS, 2 slice and 9 top chains (86,260
                              flops), four-state and two-state
  idle power                  PASS, 10.15 % (17.11 mW idle)
  SLVT share                  PASS, 4.33 % (18,563 of 428,299 cells)
  utilization                 PASS, 51.67 % floorplan, 54.21 % final
  four-state control          PASS
  ECO stage                   105 cells added, 0 removed, 0 moved,
                              0 router violations; netlist equivalent to
                              the patched synthesis (eqcheck)
  ECO slice sign-off          SIGNOFF PASS, 30 checks (frozen); setup
                              +36.1 ps, hold +8.5 ps, IR 0.37 %,
                              mutants 28/30 and 18/20
  ECO top sign-off            SIGNOFF PASS, 30 checks (levels, record);
                              setup +34.9 ps, hold +13.4 ps, IR 2.29 %,
                              power 280.53 mW, mutants 28/30 and 18/20
  ECO equivalence             equivalent in 17 s; the netlist with one
                              gate changed is not equivalent (exit 1,
                              75 s)
  ==========================  ==========================================

R21: resets at the minimum lengths
  Benches of commit 2879d43, cases of commits ecbfcac and 0d693df (case
  generator), RTL of bf028d3. Each reset at exactly the interface's
  minimum, which the benches measure and check: ``rst_n`` low 160 clk and
  16 ring_clk edges, slice ``rst`` high 32 clk edges, ``ring_rst`` high 4
  ring_clk edges. ring_clk phases against clk: 0.13 ns ahead of clk's
  edges ("leads"), on them ("meets"), 0.5 ns after them ("half"). By
  reasoning, in a simulator without delays the first and third give the
  same order of events.

  ========================  ===================================================
  Run                       Covers
  ========================  ===================================================
  kells_fra_tb reset_min    random start (every flop and memory word); mid-
                            traffic (RW registers written, frames at all four
                            ports, datagrams buffered, frames leaving and one
                            held at egress, a read and a write in flight);
                            beats offered during the reset and in the first
                            cycle after it; ``rst_n`` falling in each of 110
                            clk cycles of a read or write of each RW register,
                            leads and meets (220 resets); then counters, RW
                            registers, free counts and traffic against the
                            reference model
  kells_slice_tb reset_min  random start; ``rst`` alone, ``ring_rst`` alone,
                            both at once and ``ring_rst`` inside ``rst`` in
                            mid-traffic; ``rst`` alone and both at once in
                            each of 110 clk cycles of a read or write, leads
                            and meets (440 resets); ``ring_rst`` alone at each
                            byte of the frame, all three phases (30);
                            ``ring_rst`` from 45 cycles before to 35 after
                            ``rst`` (81); dispatch beats with ``d_valid`` high
                            while ``rst`` is high and in the cycle after it
                            falls
  kells_fra_tb              three reads with no gap, the first beginning at
  reset_release             each ring_clk edge from 2 before to 8 after
                            ``rst_n`` rises, leads and meets (22 resets)
  kells_slice_tb            a read whose byte 0 reaches the station 28 to
  reset_release             36 ns after the core reset begins; a tick
                            period write whose bytes 2 to 5
                            form a frame for the station, with ``ring_rst``
                            beginning 2 bytes before to 9 after its byte 0;
                            leads and meets; dispatch beats in the clearing
  ========================  ===================================================

  ==========================  ==========================================
  Run                         Result
  ==========================  ==========================================
  kells_fra_tb reset_min      BENCH PASS, 217,305 cycles, 3.3 s
                              (Verilator, the sign-off's bench check);
                              every port takes its first beat 268
                              cycles after ``rst_n`` rises, offered from
                              the first cycle after the rise; of the
                              ring frames a reset could cut, 123 cut
                              and 99 lost; 111 writes in flight read
                              back at the reset value (a scratch count)
  kells_slice_tb reset_min    BENCH PASS, 369,746 cycles, 0.9 s; first
                              credit 260 clk edges after ``rst`` falls,
                              7 in a row, at every reset; 243 frames
                              back whole and served, 1 whole and
                              unserved, 313 cut; of 278 writes in flight
                              45 applied, 233 not (a scratch count)
  reset_min, other starts     BENCH PASS in the four-state simulator
                              from X, and from two-state random starts
                              1, 2 and 3, both benches
  kells_fra_tb reset_release  BENCH FAIL (run with
                              +error_limit=100000): 29 errors in 6 of
                              22 resets:
                              the first read beginning 8.9, 18.9 and
                              28.9 ns after the rise (leads), 8, 18 and
                              28 ns (meets); DR-36
  kells_slice_tb              BENCH FAIL: ``rst`` with byte 0 at 30.9
  reset_release               and 31.9 ns (leads), 30, 31 and 32 ns
                              (meets), DR-37; ``ring_rst`` beginning 2
                              bytes before to 1 after byte 0, both
                              phases, DR-36; ``d_credit`` high in 14
                              cycles from 3 after ``rst`` falls, then the
                              input FIFO's metadata overflow assertion,
                              DR-38
  ==========================  ==========================================

  ``signoff run signoff/kells_slice.toml`` and ``kells_fra.toml --only
  lock,design,bench,coverage,mutants -j 4``: slice bench 8 of 8 runs,
  lines 99.6 %, branches 99.1 %, mutants 29 of 30 and 18 of 20
  (survivors 9, 90, 94); top bench 11 of 11 runs, lines 99.8 % (1,972 of
  1,976), branches 99.3 % (939 of 946), mutants 29 of 30 and 19 of 20
  (survivors 14, 93). ``make signoff-design-eco``: bench 8 of 8 and 11 of
  11 runs.

  Time of CI's steps on 4 cores, before (commit e17dbc3, in a copy) and
  after: ``signoff-design-slice`` 168.6 s and 179.0 s (188.4 s in a
  second run), ``signoff-design-top`` 673.5 s and 680.4 s,
  ``signoff-design-eco`` 34.4 s and 34.6 s, ``reset-release`` 0.4 s:
  about 18 to 28 s added.

  Each new check failed once, in a scratch copy (a change of the RTL, the
  bench or the generator, never committed):

  ==========================================  ===========================================
  Change                                      Check that failed
  ==========================================  ===========================================
  ``rst_n`` 159 cycles, ``rst`` 31 cycles,    reset length: "not the minimum"
  ``ring_rst`` request 30 cycles (3 edges)
  egress ``out_valid`` without reset          egP_tvalid 9 cycles after ``rst_n`` fell
  bench: accept by 267, ready from 270        port not taken by 267; took a beat at 268
  input FIFO with 6 initial credits           "6 credits in a row after reset, not 7"
  ``ring_out_frame`` kept in ``ring_rst``     ring_out_frame high while ring_rst is high;
                                              bytes changed
  top ``ring_out_frame`` high in reset        "where no frame byte was sent"
  slice timeout register without reset        RW register read after the reset
  top hash seed without reset                 RW register read after the reset
  slice sent counter without reset            counter against the reference model
  ``in_valid`` taken in ``rst``               credits within 256 cycles, more than 7
  wrong value and reset value of in-flight    "in flight at a reset: ..., expected"
  reads
  wrong values of a read after a write in     "expected ... or ..."
  flight
  bench: in-flight frames not lossable        "came back with 0 of 10 bytes"
  bench: no loss window                       "lost outside a reset"
  ``u_ctx.clear_set`` without reset           fails from the random start (the context
                                              unit's stale-entry assertion), passes from
                                              zeros: the random start is needed
  ==========================================  ===========================================

  The byte checks, the unserved rule and the credit checks also fail on
  the unchanged RTL (the reset_release runs, DR-36 to DR-38).

  Shorter resets, scratch runs of reset_min with the bench's minimum set
  to match: ``rst_n`` of 140, 120, 100, 80, 40 and 20 ns fail as in DR-36,
  with a frame still at ``ring_in`` as the ring domain leaves reset (at
  140 ns the mid-traffic write, which begins in the reset); at 160 ns no
  frame of the run is. Slice ``rst``
  of 16, 8 and 2 cycles passes every other check; ``ring_rst`` of 3 cycles
  passes, of 2 and 1 cycles fails as in DR-36.
