Report excerpts
===============

Short excerpts of the runs named in the run table (runs/README.rst).

S1: whole sign-off of the routed slice
--------------------------------------

``signoff run signoff/kells_slice.toml --record``, on the layout of commit
eeafd38. The one failure is the pending row for the record, which this run
then wrote; the row is removed since.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    6 of 6 items passed, 45 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        11 of 11 items passed, 69 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  placement    4 of 4 items passed, 104 s
    PASS  crossings    7 of 7 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  grid         7 of 7 items passed, 154 s
    PASS  lvs          7 of 7 items passed, 294 s
    PASS  electrical   13 of 13 items passed, 321 s
    PASS  parasitics   3 of 3 items passed, 324 s
    PASS  corners      11 of 11 items passed, 325 s
    PASS  slack        36 of 36 items passed, 326 s
    PASS  rtl          6 of 6 items passed, 392 s
    PASS  macros       11 of 11 items passed, 401 s
    PASS  gatesim      14 of 14 items passed, 498 s
    PASS  mutants      2 of 2 items passed, 499 s
    PASS  power        4 of 4 items passed, 602 s
    PASS  routing      6 of 6 items passed, 629 s
    PASS  drc          3 of 3 items passed, 669 s
    PASS  constrained  19 of 19 items passed, 844 s
    PASS  clocks       16 of 16 items passed, 844 s
    PASS  exceptions   3 of 3 items passed, 844 s
    PASS  sdc          23 of 23 items passed, 844 s
    PASS  ir           2 of 2 items passed, 881 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL kells_slice (not signed off): 28 passed; failed: record

S2, the same run at commit 04203ca with that row removed::

    SIGNOFF PASS kells_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst setup path, func mode, SS (a port path: 700 ps outside budget, hold
buffers in series)::

    Startpoint: d_meta[126] (input port clocked by clk)
    Endpoint: in_meta[126]$_DFF_P_
      0.1997  launch clock at the budget's reference register
      0.8997  input external delay
      1.0455  data arrival (input buffer and four hold buffers)
      1.1265  data required (capture clock 1.1716, uncertainty 30 ps, setup 15 ps)
      0.0810  slack (MET)

Worst hold slack, func mode, FF: 9.5 ps (MET).
Clock at SS: latency 185.6 ps, skew 13.9 ps, clock-pin slew 27.6 ps (TT).
Static IR drop 0.39 % (2.7 mV), power 44.6 mW on the workload.

Congestion
----------

Global route markers over the reduced capacity (5_1_global_route congestion
reports of L1): slice 14, top 861; every marked edge has raw tracks left,
and detailed routing ended with 0 violations at both levels.

Top, final stage (L1)
---------------------

::

    flow: 6_final ss setup WNS 10.8 ps TNS 0.0 ps, hold WNS 38.0 ps TNS 0.0 ps
    flow: 6_final ff setup WNS 211.2 ps TNS 0.0 ps, hold WNS 13.8 ps TNS 0.0 ps
    flow: 6_final clock clk 10279 pins: late arrival least 399.7 mean 410.0 most 421.0 skew 21.3 ps
    flow: 6_final balance: top registers' mean 405.9 ps, slices' register mean 419.3 ps, offset -13.4 ps (budget 15), slice clock pins within 7.3 ps

Electrical, ``--only slack,electrical,routing,clocks`` on the final top:
two pins over the 320 ps slew limit at SS, ``wire33629/A`` 516 ps and
``load_slew33615/A`` 344 ps.

Early sign-off in CI
--------------------

``make ci`` on a clean clone of commit ba6d174 (26 min, 7 passed, 0 failed,
one listed miss: equivalence)::

    ci: early-slice
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 9 s
    PASS  constrained  19 of 19 items passed, 136 s
    PASS  exceptions   3 of 3 items passed, 136 s
    PASS  sdc          23 of 23 items passed, 136 s
    SIGNOFF PARTIAL kells_slice (not signed off): 5 passed; not run: design, bench, coverage, mutants, g
    ci: early-top
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 9 s
    PASS  constrained  19 of 19 items passed, 93 s
    PASS  exceptions   3 of 3 items passed, 93 s
    PASS  sdc          23 of 23 items passed, 94 s
    SIGNOFF PARTIAL kells_fra (not signed off): 5 passed; not run: design, bench, coverage, mutants, gat

S6: whole sign-off of the routed top (layout L3)
-------------------------------------------------

``signoff run signoff/kells_fra.toml --record`` at commit 010545c, 56 min,
run with the ECO slice's run beside it::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  bench        14 of 14 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 111 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  crossings    7 of 7 items passed, 247 s
    PASS  rtl          6 of 6 items passed, 269 s
    PASS  gatesim      20 of 20 items passed, 339 s
    PASS  placement    4 of 4 items passed, 1001 s
    PASS  mutants      2 of 2 items passed, 1068 s
    PASS  power        4 of 4 items passed, 1347 s
    PASS  grid         7 of 7 items passed, 1486 s
    PASS  parasitics   3 of 3 items passed, 1526 s
    PASS  electrical   13 of 13 items passed, 1526 s
    PASS  corners      11 of 11 items passed, 1528 s
    PASS  slack        36 of 36 items passed, 1528 s
    PASS  lvs          7 of 7 items passed, 1690 s
    PASS  macros       7 of 7 items passed, 1844 s
    PASS  drc          3 of 3 items passed, 2571 s
    PASS  clocks       16 of 16 items passed, 2899 s
    PASS  constrained  19 of 19 items passed, 2899 s
    PASS  exceptions   3 of 3 items passed, 2899 s
    PASS  sdc          23 of 23 items passed, 2899 s
    PASS  ir           2 of 2 items passed, 2964 s
    PASS  routing      6 of 6 items passed, 3350 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kells_fra: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst setup path, func mode, SS: an egress port path, eg1_tready (500 ps
outside the block) through the egress credit logic into
``u_egress.out_beat[1][139]``; slack +50.2 ps. Worst hold at FF +12.6 ps.
Top registers: clock latency 410.9 ps, skew 22.9 ps. Static IR drop
2.29 % (16.0 mV) from the 28 bump sites; 279.9 mW on the workload, of
which the six slices 262.8 mW by their own runs.

S7: whole sign-off of the ECO slice (E1)
----------------------------------------

``signoff run signoff/kells_slice_eco.toml --record`` at commit 010545c,
the [frozen] start being the base slice's routed DEF::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        11 of 11 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  design       14 of 14 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 203 s
    PASS  electrical   13 of 13 items passed, 204 s
    PASS  placement    4 of 4 items passed, 212 s
    PASS  slack        36 of 36 items passed, 213 s
    PASS  corners      11 of 11 items passed, 215 s
    PASS  frozen       7 of 7 items passed, 229 s
    PASS  mutants      2 of 2 items passed, 229 s
    PASS  grid         7 of 7 items passed, 232 s
    PASS  rtl          6 of 6 items passed, 233 s
    PASS  crossings    7 of 7 items passed, 238 s
    PASS  macros       11 of 11 items passed, 261 s
    PASS  lvs          7 of 7 items passed, 324 s
    PASS  gatesim      14 of 14 items passed, 433 s
    PASS  routing      6 of 6 items passed, 642 s
    PASS  drc          3 of 3 items passed, 713 s
    PASS  constrained  19 of 19 items passed, 736 s
    PASS  clocks       16 of 16 items passed, 736 s
    PASS  exceptions   3 of 3 items passed, 737 s
    PASS  sdc          23 of 23 items passed, 737 s
    PASS  power        4 of 4 items passed, 758 s
    PASS  ir           2 of 2 items passed, 1015 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kells_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen figures: 105 cells added, 0 removed, 0 resized, 0 moved, 373 nets
rerouted. Setup +36.1 ps (SS), hold +8.5 ps (FF), IR drop 0.37 %.
Mutants 28 of 30 and 18 of 20; one survivor lies in the ECO's new
release logic (``u_reader.load_idle`` inverted in ``unsent_free``).

R13: the top's placement with setup repair (layout L4)
------------------------------------------------------

``reports/3_place.timing.rpt``, worst setup path, func mode, SS, ideal
clocks (a parser input: 400 ps outside budget)::

    Startpoint: ig3_tkeep[3] (input port clocked by clk)
    Endpoint: u_parser3.stage[0][130]$_DFFE_PP_
                          400.0  400.0 v input external delay
         2   27.5   16.1   20.5  566.4 v input580/Y (BUFx12f_ASAP7_75t_SL)
         1    0.6   12.8   21.5  920.0 v _55111_/Y (AO21x1_ASAP7_75t_SL)
                                 947.2   data required time
                                  27.2   slack (MET)

    flow: 3_place ss setup WNS 27.2 ps TNS 0.0 ps, hold WNS 40.7 ps TNS 0.0 ps
    flow: 3_place ff setup WNS 175.9 ps TNS 0.0 ps, hold WNS 15.2 ps TNS 0.0 ps

``reports/3_place.shift.timing.rpt`` (shift mode, 10 ns)::

    flow: 3_place shift ss setup WNS 471.4 ps TNS 0.0 ps, hold WNS 40.7 ps TNS 0.0 ps
    slice: flow: 3_place shift ss setup WNS 768.6 ps TNS 0.0 ps, hold WNS 11.0 ps TNS 0.0 ps

Sign-off ``--only slack,electrical`` on the routed top::

    PASS  electrical   13 of 13 items passed, 685 s
    PASS  slack        36 of 36 items passed, 686 s
    figures: period_ns=1 setup_slack_ns=0.036314 hold_slack_ns=0.013283

M1: make signoff from a clean checkout (commit f2e2744)
-------------------------------------------------------

Slice::

    PASS  slack        36 of 36 items passed, 354 s
    PASS  ir           2 of 2 items passed, 789 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.089638 hold_slack_ns=0.008471 power_mw=43.802
    SIGNOFF PASS kells_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  mutants      2 of 2 items passed, 946 s
    PASS  lvs          7 of 7 items passed, 1401 s
    PASS  drc          3 of 3 items passed, 2104 s
    PASS  ir           2 of 2 items passed, 2662 s
    PASS  routing      6 of 6 items passed, 3192 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    figures: ... wire_length_um=1.2507e+06 power_mw=279.88 setup_slack_ns=0.050239 hold_slack_ns=0.012569
    SIGNOFF PASS kells_fra: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing::

    flat: SS PASS func: insertion 452.5 ps (limit 595), skew 40.9 ps (limit 100), setup +37.1 ps, hold +34.5 ps
    flat: FF PASS func: insertion 294.2 ps (limit 595), skew 28.1 ps (limit 100), setup +214.3 ps, hold +6.7 ps
    flat: SS PASS shift: insertion 452.5 ps (limit 595), skew 40.9 ps (limit 100), setup +533.6 ps, hold +34.5 ps
    flat: FF PASS shift: insertion 294.2 ps (limit 595), skew 28.1 ps (limit 100), setup +716.1 ps, hold +6.7 ps

ECO slice::

    cells added 105, cells removed 0, cells moved 0, router violations 0
    PASS  frozen       7 of 7 items passed, 248 s
    SIGNOFF PASS kells_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO top and the end of the run::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kells_fra_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 19 passed, failed: none

The ECO equivalence step proved the ECO slice equal to the patched RTL in
24 s. Its mutant step found the changed gate (exit 1). The log lines stand
in the tools' log excerpts (*Tool log excerpts*, section "M1").

R18: the top on layout L5
-------------------------

``reports/3_place.timing.rpt``, worst setup path, func mode, SS, ideal
clocks (a parser input: 400 ps outside budget)::

    Startpoint: ig2_tkeep[6] (input port clocked by clk)
    Endpoint: u_parser2.stage[0][129]$_DFFE_PP_
                          400.0  400.0 v input external delay
         3   28.0   16.2   20.7  580.1 v rebuffer14864/Y (BUFx12f_ASAP7_75t_SL)
         1    1.3   29.9  132.9  713.0 v _54645_/Y (OA331x1_ASAP7_75t_SL)
                   13.7    0.0  959.0 ^ u_parser2.stage[0][129]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                941.7   data required time
                                -17.3   slack (VIOLATED)

    flow: 3_place ss setup WNS -17.3 ps TNS -22.6 ps, hold WNS 40.5 ps TNS 0.0 ps
    flow: 3_place ff setup WNS 165.9 ps TNS 0.0 ps, hold WNS 15.2 ps TNS 0.0 ps
    flow: 3_place shift ss setup WNS 805.8 ps TNS 0.0 ps, hold WNS 40.5 ps TNS 0.0 ps
    slice: flow: 3_place ss setup WNS 11.9 ps TNS 0.0 ps, hold WNS 11.0 ps TNS 0.0 ps
    slice: flow: 3_place shift ss setup WNS 768.6 ps TNS 0.0 ps, hold WNS 11.0 ps TNS 0.0 ps

The same report on L3 (R5), for the scan-out chain that the port buffers'
order made::

    Startpoint: u_slice0 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[0] (output port clocked by clk)
         1   43.5  101.7  184.5 1115.2 ^ port_buffer_scan_out_0_/Y (BUFx4f_ASAP7_75t_L)
                  429.7  137.3 1252.6 ^ scan_out[0] (out)
                               -382.6   slack (VIOLATED)

Congestion of placement's global route (``make congestion``), from the
global router's summary (log lines in *Tool log excerpts*, section "R18"):

======  ==============================  ====================  ===============  ==========================
Layout  Demand over detailed routing    Worst, at             Tracks over      Gcell edges short of
        capacity                                              115 %            free tracks
======  ==============================  ====================  ===============  ==========================
L5      2 % of the die                  145 %, (134.5,        25,499           1,194
                                        149.3) um
L3      1 % of the die                  141 %, (135.7,        25,559           3,547
                                        152.8) um
======  ==============================  ====================  ===============  ==========================

Abstract of the slice::

    band_metal: 467 rectangles added to 467 pin ports, 118 obstruction rectangles in the 0.300 um band

Top sign-off (S9), ``signoff run signoff/kells_fra.toml --record``::

    PASS  mutants      2 of 2 items passed, 932 s
    PASS  lvs          7 of 7 items passed, 1119 s
    PASS  slack        36 of 36 items passed, 1484 s
    PASS  ir           2 of 2 items passed, 1754 s
    PASS  drc          3 of 3 items passed, 2444 s
            note: the deck ran on 518 of the die's 2590 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 3450 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: ... wire_length_um=1.2926e+06 power_mw=280.35 setup_slack_ns=0.034864 hold_slack_ns=0.013436
    SIGNOFF PASS kells_fra: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing::

    flat: SS PASS func: insertion 420.6 ps (limit 595), skew 46.9 ps (limit 100), setup +17.5 ps, hold +28.2 ps
    flat: FF PASS func: insertion 277.4 ps (limit 595), skew 34.8 ps (limit 100), setup +241.6 ps, hold +6.7 ps
    flat: SS PASS shift: insertion 420.6 ps (limit 595), skew 46.9 ps (limit 100), setup +816.4 ps, hold +28.2 ps
    flat: FF PASS shift: insertion 277.4 ps (limit 595), skew 34.8 ps (limit 100), setup +908.3 ps, hold +6.7 ps

Slice (S10), ECO slice (S11) and ECO top (S12) on L5::

    SIGNOFF PASS kells_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 441 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kells_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2663 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=280.53 period_ns=1 setup_slack_ns=0.034864 hold_slack_ns=0.013436
    SIGNOFF PASS kells_fra_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

M2: whole sign-off of the top in make signoff (layout L5)
----------------------------------------------------------

``make signoff`` from a clean checkout of commit fc24ecc; the top's step,
``signoff run signoff/kells_fra.toml``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  bench        14 of 14 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 123 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  rtl          6 of 6 items passed, 283 s
    PASS  gatesim      20 of 20 items passed, 348 s
    PASS  mutants      2 of 2 items passed, 848 s
    PASS  lvs          7 of 7 items passed, 1127 s
    PASS  grid         7 of 7 items passed, 1338 s
    PASS  electrical   13 of 13 items passed, 1351 s
    PASS  parasitics   3 of 3 items passed, 1356 s
    PASS  corners      11 of 11 items passed, 1359 s
    PASS  slack        36 of 36 items passed, 1360 s
    PASS  macros       7 of 7 items passed, 1380 s
    PASS  placement    4 of 4 items passed, 1381 s
    PASS  power        4 of 4 items passed, 1532 s
    PASS  drc          3 of 3 items passed, 2363 s
    PASS  constrained  19 of 19 items passed, 2490 s
    PASS  exceptions   3 of 3 items passed, 2490 s
    PASS  clocks       16 of 16 items passed, 2490 s
    PASS  sdc          23 of 23 items passed, 2492 s
    PASS  ir           2 of 2 items passed, 2863 s
    PASS  routing      6 of 6 items passed, 3306 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS kells_fra: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Worst setup path, func mode, SS: a counter of the top's register block,
``u_top_regs.accepted[0][0]`` to ``u_top_regs.accepted[0][30]`` (carry
chain of OR3 and OR4 cells, SLVT); slack +34.9 ps. Worst hold at FF,
func mode: ``u_reset_sync.slice_ring_rst[3]`` to ``slice_ring_rst[4]`` on
ring_clk, +13.4 ps; on clk, ``u_parser3.stage[2][82]`` to
``u_parser3.stage[3][101]``, +14.0 ps. The ECO top's step gives the same
setup and hold slack (SIGNOFF PASS, 30 checks).

M3: whole sign-off of the top in make signoff (layout L6)
----------------------------------------------------------

``make signoff SIGNOFF_RUN_FLAGS=--record`` from a clean checkout of commit
6d74ec5; the top's step, ``signoff run signoff/kells_fra.toml --record``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    6 of 6 items passed, 47 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  bench        15 of 15 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 102 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 135 s
    PASS  crossings    7 of 7 items passed, 155 s
    PASS  rtl          6 of 6 items passed, 239 s
    PASS  gatesim      22 of 22 items passed, 328 s
    PASS  grid         7 of 7 items passed, 499 s
    PASS  placement    4 of 4 items passed, 514 s
    PASS  macros       7 of 7 items passed, 522 s
    PASS  mutants      2 of 2 items passed, 770 s
    PASS  lvs          7 of 7 items passed, 1122 s
    PASS  electrical   13 of 13 items passed, 2034 s
    PASS  parasitics   3 of 3 items passed, 2034 s
    PASS  slack        36 of 36 items passed, 2036 s
    PASS  corners      11 of 11 items passed, 2036 s
    PASS  drc          3 of 3 items passed, 2225 s
    PASS  clocks       16 of 16 items passed, 3672 s
    PASS  exceptions   3 of 3 items passed, 3672 s
    PASS  constrained  19 of 19 items passed, 3672 s
    PASS  sdc          23 of 23 items passed, 3673 s
    PASS  power        4 of 4 items passed, 3839 s
    PASS  ir           2 of 2 items passed, 4257 s
    PASS  routing      6 of 6 items passed, 4540 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: bench_load_start_ns=970.5 bench_ingress_beats_per_cycle=4 bench_load_end_ns=3370.5 bench_idle_start_ns=4176.5 bench_idle_end_ns=6176.5 bench_random_key_beats_per_cycle=2.735 bench_last_fr
    SIGNOFF PASS kells_fra: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst setup path, func mode, SS: an ingress port path, ``ig0_tkeep[3]`` to
``u_parser0.skid[131]`` (400 ps input budget), +18.9 ps. Worst hold at FF,
func mode: into a scan input, ``u_parser0.skid[50]`` to ``u_parser0.skid[55]/SI``,
+10.9 ps. Shift mode setup at SS +840.1 ps. IR drop 1.28 % (8.98 mV) and
power 166.59 mW with each slice counted at its own M3 run's 24.42 mW.

Flat timing::

    flat: SS PASS func: insertion 464.0 ps (limit 595), skew 28.3 ps (limit 100), setup +11.1 ps, hold +34.5 ps
    flat: FF PASS func: insertion 301.5 ps (limit 595), skew 20.9 ps (limit 100), setup +216.6 ps, hold +11.3 ps
    flat: SS PASS shift: insertion 464.0 ps (limit 595), skew 28.3 ps (limit 100), setup +828.5 ps, hold +34.5 ps
    flat: FF PASS shift: insertion 301.5 ps (limit 595), skew 20.9 ps (limit 100), setup +895.1 ps, hold +11.3 ps


M4: make signoff on L7 (commit 909870e, ECO steps at 843537c)
-------------------------------------------------------------

Verdict lines of the four runs, with ``--record``::

    SIGNOFF PASS kells_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kells_fra: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL kells_slice_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kells_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kells_fra_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The failing ECO slice run, before the ECO stage's threshold voltage round::

    FAIL  slack        35 of 36 items passed, 305 s
            fail setup/func/SS: -0.000431 ns (at least 0), u_order.u_pool.u_macro/rd_out[16] to u_reader.free_count[1]$_DFF_P_/D; 1 of 26200 endpoints miss, by 0.000431 ns in all

Worst paths, func mode (slack items of the reports)::

    kells_slice setup/func/SS 0.083466 ns, u_bufwr.tail_flush$_DFFE_PP_/QN to u_bufwr.return_count[8]$_DFF_P_/D
    kells_slice hold/func/FF  0.004123 ns, u_bufwr.write_data[66]$_DFFE_PP_/QN to u_bufwr.u_bank1.u_macro/wd_in[66]
    kells_fra   setup/func/SS 0.040726 ns, u_top_regs.seed[8]$_DFFE_PP_/QN to u_parser1.crc_partial[6]$_DFF_P_/D
    kells_fra   hold/func/FF  0.012548 ns, u_parser0.skid[70]$_DFFE_PP_/QN to u_parser0.skid[69]$_DFFE_PP_/SI
    kells_slice_eco setup/func/SS 0.065969 ns; hold/func/FF 0.004489 ns

The top's worst setup path runs from the hash seed register through the
parser's CRC, 21 cells, most of them XOR and XNOR; the seed register's
clock arrives at 435.7 ps at SS.

IR drop and power::

    kells_slice ir drop/VDD pass 0.41614 % (at most 3), 2.91 mV at input53 (105.435, 150.39)
    kells_fra   ir drop/VDD pass 2.3981 % (at most 3), 16.8 mV at clkbuf_leaf_0__11399_ (2.538, 173.07)
    kells_fra   ir drop/VSS pass 2.2024 % (at most 3), 15.4 mV at clkbuf_leaf_0__11398_ (2.808, 186.84)
    kells_fra   power: activity is counted from 0 to 3370.5 ns of the run's 11666.5; each kells_slice counts with the 47.1 mW of its own run

Congestion of the top, from the global router's summaries in the layout
logs (log lines in *Tool log excerpts*, section "M4"): at placement
(3_place), 352 gcell edges over the reduced capacity by 353 tracks in all;
at the stage global route (5_1_global_route), 900 edges by 959 tracks. Every
one of these edges has free tracks left. ``make runs-congestion``::

    congestion_map: runs/kells_fra_congestion.png, 700 x 366 px, 6 blocks, 661 entries: 368 of 1 track (yellow), 191 of 2 to 3 (orange), 102 of 4 and more (red)

Flat timing::

    flat: SS PASS func: insertion 456.7 ps (limit 595), skew 27.6 ps (limit 100), setup +30.8 ps, hold +24.2 ps
    flat: FF PASS func: insertion 299.6 ps (limit 595), skew 24.2 ps (limit 100), setup +201.7 ps, hold +5.1 ps
    flat: SS PASS shift: insertion 456.7 ps (limit 595), skew 27.6 ps (limit 100), setup +769.7 ps, hold +24.2 ps
    flat: FF PASS shift: insertion 299.6 ps (limit 595), skew 24.2 ps (limit 100), setup +871.4 ps, hold +5.1 ps


M5: make release from a clean checkout of commit ab31e54 (Release 1.0)
------------------------------------------------------------------------

Verdict lines of the four runs, with ``--release``::

    SIGNOFF PASS kells_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kells_fra: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kells_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kells_fra_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Worst paths, func mode (slack items of the reports)::

    kells_slice     setup/func/SS 0.083466 ns, u_bufwr.tail_flush$_DFFE_PP_/QN to u_bufwr.return_count[8]$_DFF_P_/D
    kells_slice     hold/func/FF  0.004123 ns, u_bufwr.write_data[66]$_DFFE_PP_/QN to u_bufwr.u_bank1.u_macro/wd_in[66]
    kells_fra       setup/func/SS 0.040726 ns, u_top_regs.seed[8]$_DFFE_PP_/QN to u_parser1.crc_partial[6]$_DFF_P_/D
    kells_fra       hold/func/FF  0.012548 ns, u_parser0.skid[70]$_DFFE_PP_/QN to u_parser0.skid[69]$_DFFE_PP_/SI
    kells_slice_eco setup/func/SS 0.065969 ns, u_order.u_pool.u_macro/rd_out[14] to u_reader.free_count[1]$_DFF_P_/D
    kells_slice_eco hold/func/FF  0.004489 ns, u_bufwr.write_data[66]$_DFFE_PP_/QN to u_bufwr.u_bank1.u_macro/wd_in[66]
    kells_fra_eco   setup/func/SS 0.040726 ns; hold/func/FF 0.012548 ns (the same paths as kells_fra)

Mutants at the release (the design's own bench alone)::

    kells_slice     all 29 of 30 caught (3 others proved equivalent); control 18 of 20 caught (2 others proved equivalent)
    kells_fra       all 29 of 30 caught (1 others proved equivalent); control 19 of 20 caught (1 others proved equivalent)
    kells_slice_eco all 28 of 30 caught (2 others proved equivalent); control 18 of 20 caught (2 others proved equivalent)
    kells_fra_eco   all 28 of 30 caught (1 others proved equivalent); control 18 of 20 caught (1 others proved equivalent)

IR drop::

    kells_slice   drop/VDD 0.41614 % (at most 3), 2.91 mV at input53 (105.435, 150.39)
    kells_fra     drop/VDD 2.3981 % (at most 3), 16.8 mV at clkbuf_leaf_0__11399_ (2.538, 173.07)
    kells_fra     drop/VSS 2.2024 % (at most 3), 15.4 mV at clkbuf_leaf_0__11398_ (2.808, 186.84)
    kells_fra_eco drop/VDD 2.3987 % (at most 3), 16.8 mV at clkbuf_leaf_0__11399_ (2.538, 173.07)

The ECO equivalence mutant step found no difference: the check gave no
answer (exit 2; log line in *Tool log excerpts*, section "M5"). The end of
``make signoff`` and of ``make handoff``::

    signoff: eco-equivalence-mutant OPEN (a listed miss, see signoff/pending)
    signoff: 18 passed, failed: none, listed misses: eco-equivalence-mutant
    handoff manifest: build/handoff/manifest.tsv: 56 files, 5.08 GB
    handoff manifest: signoff/kells_fra.toml: build/signoff/kells_fra/report.json: PASS, release
    handoff manifest: signoff/kells_fra_eco.toml: build/signoff/kells_fra_eco/report.json: PASS, release
    handoff manifest: signoff/kells_slice.toml: build/signoff/kells_slice/report.json: PASS, release
    handoff manifest: signoff/kells_slice_eco.toml: build/signoff/kells_slice_eco/report.json: PASS, release

M17: the four sign-off runs and the own checks on L21 (commits 2f4501c and 5eb6e9e)
-------------------------------------------------------------------------------------

Verdicts::

    SIGNOFF PASS kells_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kells_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN kells_fra (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    kells_fra_eco: no verdict (the run was stopped before its end)

Worst paths::

    kells_slice     setup/func/SS 0.054905 ns (at least 0), d_data[21] to in_data[21]$_DFF_P_/D
    kells_slice     hold/func/FF 0.007007 ns (at least 0), scan_in[1] to u_ring.hold_wdata[1]$_DFFE_PP_/SI
    kells_slice_eco setup/func/SS 0.041461 ns (at least 0), u_ctx.oc_offset[0]$_DFF_P_/QN to u_order.wc_discard$_DFF_P_/D
    kells_fra       setup/func/SS 0.03228 ns (at least 0), eg3_tready to u_egress.fifo_count[3][2]$_DFF_P_/D
    kells_fra       hold/func/FF 0.013886 ns (at least 0), u_parser2.skid[60]$_DFFE_PP_/QN to u_parser2.stage[1][17]$_DFFE_PP_/SI

Goals, IR drop and mutants::

    kells_fra goals bench_max_last_fragment_latency_cycles fail 282 (at most 18)
    kells_slice drop/VDD 0.32557 % (at most 3), 2.28 mV at in_data[64]$_DFF_P_ (143.775, 149.85)
    kells_fra   drop/VDD 1.6369 % (at most 3), 11.5 mV at clkbuf_2_0__f__11436_ (8.586, 162.81)
    kells_slice_eco mutants control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    104,control,survived,,"kells_order.v:1124: 'rr_pending & (state == ST_WALK)' inverted ..., in the logic of u_order.rr_open"

ECO stage and frozen check of the slice::

    eco-changes: 2 points differ
    eco: cells added 97, cells moved 0, registers added 0
    placement 0 changes, clock_tree 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes

Slice placement, func mode, SS, ideal clocks (the flow's ``3_place``
report)::

    flow: 3_place ss setup WNS -45.0 ps TNS -386.1 ps, hold WNS 13.3 ps TNS 0.0 ps
    Startpoint: u_order.read_ptr[1]$_DFFE_PP_   Endpoint: u_order.run_end[1]$_DFFE_PP_   -45.0 slack (VIOLATED)

Flat timing (``make flat-timing``)::

    flat: SS PASS func: insertion 460.2 ps (limit 595), skew 32.6 ps (limit 100), setup +30.3 ps, hold +26.5 ps
    flat: FF PASS func: insertion 302.1 ps (limit 595), skew 23.5 ps (limit 100), setup +213.1 ps, hold +8.5 ps
    top flops' mean late arrival minus the slices' mean: +3.1 ps

Own checks::

    idle_power: PASS idle power 13.84 % of full load
    vt-share: PASS SLVT 31,000 of 392,195 cells = 7.90 %, limit 35 %
    utilization: PASS final 54.85 %, target 52 % +- 3 points
    metal-space: PASS, 0 gaps under the minimum spacing on 9 layers
    scan_flush: PASS both levels
    FOURSTATE PASS: no unknown control output after reset

Global route: 438 entries in the top's congestion report (L20 344, L19
29) and 1 in the slice's; detailed routing ended with 0 violations at
both levels.

M16: the four sign-off runs and the own checks on L20 (commit dfa06e1)
-----------------------------------------------------------------------

Verdicts::

    SIGNOFF PASS kells_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kells_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN kells_fra (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN kells_fra_eco (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths::

    kells_fra       setup/func/SS 0.035557 ns (at least 0), eg3_tready to u_egress.fifo_count[3][2]$_DFF_P_/D
    kells_fra       hold/func/FF 0.013473 ns (at least 0), u_parser0.stage[1][35]$_DFFE_PP_/QN to u_parser0.stage[2][35]$_DFFE_PP_/SI
    kells_fra       setup/shift/SS 0.82194 ns (at least 0), u_ring.hold_wdata[12]$_DFFE_PP_/QN to u_ring.reg_wdata[12]$_DFFE_PP_/D
    kells_slice_eco setup/func/SS 0.032747 ns (at least 0), in_meta[116]$_DFF_P_/QN to u_order.u_cg_complete.u_cell/ENA

IR drop and drc windows of the top::

    kells_fra   drop/VDD 1.731 % (at most 3), 12.1 mV at clkbuf_leaf_0__11435_ (3.294, 173.61)
    kells_fra   drop/VSS 1.5797 % (at most 3), 11.1 mV at _56146_ (1.782, 197.64)
    kells_fra   the deck ran on 518 of the die's 2590 windows; --seed draws others

Metal spacing of the top (``make metal-space``; the ECO top's report is
the same)::

    metal-space: build/flow/kells_fra/6_final.gds, top cell kells_fra
    M3: 0 gaps under 18 nm (narrowest none)
    M4: 0 gaps under 24 nm (narrowest none)
    metal-space: PASS, 0 gaps under the minimum spacing on 9 layers

Flat timing and own checks::

    flat: SS PASS func: insertion 461.7 ps (limit 595), skew 36.2 ps (limit 100), setup +38.1 ps, hold +30.2 ps
    flat: FF PASS func: insertion 304.8 ps (limit 595), skew 25.0 ps (limit 100), setup +214.9 ps, hold +12.1 ps
    vt-share: PASS SLVT 30,137 of 406,390 cells = 7.42 %, limit 35 %
    utilization: PASS final 54.92 %, target 52 % +- 3 points

Global route: 344 entries in the top's congestion report (L19 29);
detailed routing ended with 0 violations.

M15: the four sign-off runs and the own checks on L19 (commit c735dd2)
-----------------------------------------------------------------------

Verdicts::

    SIGNOFF PASS kells_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kells_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN kells_fra (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN kells_fra_eco (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths::

    kells_slice     setup/func/SS 0.046688 ns (at least 0), d_meta[15] to in_meta[15]$_DFF_P_/D
    kells_slice     hold/func/FF 0.011553 ns (at least 0), ring_in[4] to u_ring.write_bytes[20]$_DFFE_PP_/D
    kells_fra       setup/func/SS 0.042905 ns (at least 0), ig3_tvalid to u_parser3.skid[75]$_DFFE_PP_/D
    kells_fra       hold/func/FF 0.01379 ns (at least 0), u_parser3.stage[1][76]$_DFFE_PP_/QN to u_parser3.stage[1][49]$_DFFE_PP_/SI
    kells_slice_eco setup/func/SS 0.032747 ns (at least 0), in_meta[116]$_DFF_P_/QN to u_order.u_cg_complete.u_cell/ENA

Goals, IR drop and mutants::

    kells_fra goals bench_max_last_fragment_latency_cycles fail 291 (at most 18)
    kells_slice drop/VDD 0.22186 % (at most 3), 1.55 mV at input70 (105.84, 150.39)
    kells_fra   drop/VDD 1.6584 % (at most 3), 11.6 mV at clkbuf_leaf_0__11436_ (2.43, 163.89)
    kells_fra_eco mutants control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    91,control,survived,,"rtl/slice/kells_reader.v:970: u_slice0.u_reader.word_first inverted in 'word_first & skip_odd', in the logic of u_slice0.u_reader.word_hi"

ECO slice, frozen check and counts::

    placement 0 changes, clock_tree 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    cells_added 87 (at most 150), cells_moved 0 (at most 300)

Slice placement, func mode, SS, ideal clocks (a session of the flow's
``report_mode.tcl`` on ``3_place.odb``, not kept): worst -86.3 ps, from
the reader's job queue through the copy compare and the piece push to
``halves_left``::

    u_reader.queue_read[1]$_DFFE_PP_/QN       76.9
    rebuffer1550, fanout3705, rebuffer1806    404.8
    OA331, OA332, OA332, AO32, AO332          680.2
    rebuffer2946, fanout4004                  955.7
    u_reader.halves_left[7]$_DFFE_PP_/D       1032.1 arrival, 945.8 required, -86.3 slack

Flat timing (``make flat-timing``)::

    flat: SS PASS func: insertion 461.9 ps (limit 595), skew 31.6 ps (limit 100), setup +45.6 ps, hold +34.7 ps
    flat: FF PASS func: insertion 304.7 ps (limit 595), skew 24.6 ps (limit 100), setup +222.8 ps, hold +12.1 ps
    top flops' mean late arrival minus the slices' mean: +7.4 ps

Global route: 29 entries in the top's congestion report and 3 in the
slice's; detailed routing ended with 0 violations at both levels.

M13: every step of make signoff on L18 (commits 61cb519 and 1a78dbc)
----------------------------------------------------------------------

Verdicts::

    SIGNOFF PASS kells_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN kells_fra (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kells_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN kells_fra_eco (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    flat: SS PASS func: insertion 462.6 ps (limit 595), skew 37.9 ps (limit 100), setup +20.4 ps, hold +37.0 ps
    flat: FF PASS func: insertion 303.4 ps (limit 595), skew 25.4 ps (limit 100), setup +214.0 ps, hold +13.3 ps
    idle_power: PASS idle power 13.63 % of full load
    vt-share: PASS SLVT 30,204 of 402,312 cells = 7.51 %, limit 35 %
    utilization: PASS final 54.89 %, target 52 % +- 3 points

The top's open goal::

    OPEN  goals        2 of 3 items passed
            fail bench_max_last_fragment_latency_cycles: 280 (at most 18) [open: 280 cycles worst over every legal shape ...]

Worst paths::

    kells_slice     setup/func/SS 0.052409 ns, d_data[8] to in_data[8]$_DFF_P_/D
    kells_slice     hold/func/FF  0.012085 ns, u_order.or_fields[28]$_DFF_P_/QN to u_ctx.u_way0.u_macro/wd_in[123]
    kells_fra       setup/func/SS 0.020127 ns, eg1_tready to u_egress.fifo_count[1][2]$_DFF_P_/D
    kells_fra       hold/func/FF  0.01348 ns, u_parser3.source[9]$_DFFE_PP_/QN to u_parser3.source[10]$_DFFE_PP_/SI
    kells_slice_eco setup/func/SS 0.053093 ns, d_data[8] to in_data[8]$_DFF_P_/D
    flat            setup/func/SS +20.4 ps; egress inputs +20.4 ps, ingress inputs +91.6 ps, egress outputs +104.3 ps

Clock balance of the flat layout (SS, late arrival)::

      kells_fra late           10316    445.4    450.2    461.8    16.4
      u_slice0 late            14432    434.1    448.8    462.6    28.6
      all flops late           96908    427.6    446.1    462.6    35.1
      top flops' mean late arrival minus the slices' mean: +4.6 ps

IR drop and mutants::

    kells_slice drop/VDD 0.32757 % (at most 3), 2.29 mV at clkbuf_leaf_5__15394_ (142.668, 65.07)
    kells_fra   drop/VDD 1.646 % (at most 3), 11.5 mV at input88 (1.782, 167.13)
    kells_slice     30 of 30 caught, 20 of 20
    kells_fra       30 of 30 caught, 20 of 20
    kells_slice_eco 30 of 30 caught, 20 of 20
    kells_fra_eco   30 of 30 caught, 19 of 20; survivor 91

ECO frozen check of the slice::

    placement 0 changes, clock_tree 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    cells_added 62 (at most 150), cells_moved 0 (at most 300)

Global route of the top (L18): 236 gcell edges over the reduced capacity
(congestion report markers); detailed routing ended with 0 violations.

M12: make signoff on L16 (commit a6cb525)
-----------------------------------------

Verdicts::

    SIGNOFF PASS kells_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN kells_fra (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kells_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN kells_fra_eco (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    flat: SS FAIL func: insertion 493.8 ps (limit 595), skew 49.4 ps (limit 100), setup -0.8 ps, hold +37.0 ps; 1 faults: setup slack -0.8 ps
    utilization: PASS final 54.89 %, target 52 % +- 3 points
    signoff: 18 passed, failed: flat-timing, listed misses: none

The top's open goal::

    OPEN  goals        2 of 3 items passed
            fail bench_max_last_fragment_latency_cycles: 280 (at most 18) [open: 280 cycles worst over every legal shape ...]

Worst paths::

    kells_slice     setup/func/SS 0.052409 ns, d_data[8] to in_data[8]$_DFF_P_/D
    kells_slice     hold/func/FF  0.012085 ns, u_order.or_fields[28]$_DFF_P_/QN to u_ctx.u_way0.u_macro/wd_in[123]
    kells_fra       setup/func/SS 0.026453 ns, eg0_tready to u_egress.fifo_count[0][2]$_DFF_P_/D
    kells_fra       hold/func/FF  0.013489 ns, u_parser3.source[9]$_DFFE_PP_/QN to u_parser3.source[10]$_DFFE_PP_/SI
    kells_slice_eco setup/func/SS 0.053093 ns, d_data[8] to in_data[8]$_DFF_P_/D
    flat            setup/func/SS -0.8 ps, eg0_tready to u_egress.fifo_count[0][2]$_DFF_P_/D

IR drop and mutants::

    kells_slice drop/VDD 0.32757 % (at most 3), 2.29 mV at clkbuf_leaf_5__15394_ (142.668, 65.07)
    kells_fra   drop/VDD 1.6439 % (at most 3), 11.5 mV at input88 (1.782, 167.13)
    kells_slice     30 of 30 caught, 20 of 20
    kells_fra       30 of 30 caught, 20 of 20
    kells_slice_eco 30 of 30 caught, 20 of 20
    kells_fra_eco   30 of 30 caught, 19 of 20; survivor 91

ECO frozen check of the slice::

    placement 0 changes, clock_tree 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    cells_added 62 (at most 150), cells_moved 0 (at most 300)

Global route of the top (L16): 133 gcell edges over the reduced capacity
(congestion report markers); detailed routing ended with 0 violations.

M10 and M10E: make signoff on L14 (commits e1cf1e5 and 08b78f8)
----------------------------------------------------------------

Verdicts::

    SIGNOFF PASS kells_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN kells_fra (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kells_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN kells_fra_eco (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    utilization: FAIL final 55.20 %, target 52 % +- 3 points
    eco: no layout net carries the output QN of u_order.g_hold[2].word[0]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L)   (M10, before 08b78f8)

The top's open goal::

    OPEN  goals        2 of 3 items passed
            fail bench_max_last_fragment_latency_cycles: 38 (at most 18) [open: 40 cycles worst over every legal shape ...]

Worst paths::

    kells_slice     setup/func/SS 0.067675 ns, in_keep[15]$_DFF_P_/QN to u_bufwr.free_cur[2]$_DFFE_PP_/D
    kells_slice     hold/func/FF  0.011364 ns, ring_in[7] to u_ring.write_bytes[23]$_DFFE_PP_/D
    kells_fra       setup/func/SS 0.047171 ns, u_top_regs.seed[14]$_DFFE_PP_/QN to u_parser3.crc_partial[5]$_DFF_P_/D
    kells_fra       hold/func/FF  0.012302 ns, u_parser3.skid[73]$_DFFE_PP_/QN to u_parser3.skid[75]$_DFFE_PP_/SI
    kells_slice_eco setup/func/SS 0.067229 ns, d_meta[51] to in_meta[51]$_DFF_P_/D

IR drop and mutants::

    kells_slice drop/VDD 0.32043 % (at most 3), 2.24 mV at clkbuf_leaf_5__15394_ (142.668, 65.07)
    kells_fra   drop/VDD 1.7504 % (at most 3), 12.3 mV at clkbuf_leaf_0__11435_ (2.97, 178.47)
    kells_slice     29 of 30 caught, 18 of 20; survivors 19, 92, 106
    kells_fra       29 of 30 caught, 20 of 20; survivor 0
    kells_slice_eco 29 of 30 caught, 18 of 20; survivors 19, 92, 106
    kells_fra_eco   29 of 30 caught, 19 of 20; survivors 0, 91

ECO frozen check of the slice::

    placement 0 changes, clock_tree 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    cells_added 62 (at most 150), cells_moved 0 (at most 300)

Global route of the top (L14): 229 gcell edges over the reduced capacity
(congestion report markers); detailed routing ended with 0 violations.

M9: make signoff on L10 (commit d7cdec3)
-----------------------------------------

Verdicts::

    SIGNOFF PASS kells_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kells_fra: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kells_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kells_fra_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 19 passed, failed: none, listed misses: none

Worst paths::

    kells_slice     setup/func/SS 0.065206 ns, d_data[110] to in_data[110]$_DFF_P_/D
    kells_slice     hold/func/FF  0.011391 ns, u_ctx.u_hdr[6]$_DFF_P_/QN to u_ctx.w_data[6]$_DFF_P_/SI
    kells_fra       setup/func/SS 0.027607 ns, eg0_tready to u_egress.out_beat[0][27]$_DFFE_PP_/D
    kells_fra       hold/func/FF  0.012562 ns, u_parser3.skid[49]$_DFFE_PP_/QN to u_parser3.skid[64]$_DFFE_PP_/SI
    kells_slice_eco setup/func/SS 0.05117 ns, u_infifo.meta_read_sel[0]$_DFFE_PP_/QN to u_order.u_cg_complete.u_cell/ENA
    kells_fra_eco   setup/func/SS 0.027607 ns, eg0_tready to u_egress.out_beat[0][27]$_DFFE_PP_/D
    kells_fra_eco   mutants 28 of 30 and 18 of 20 caught; survivors 0, 22, 91, 102

IR drop and mutants::

    kells_slice drop/VDD 0.24514 % (at most 3), 1.72 mV at clkbuf_leaf_0__14620_ (142.776, 67.77)
    kells_fra   drop/VDD 1.6576 % (at most 3), 11.6 mV at clkbuf_leaf_1__11435_ (3.348, 178.47)
    kells_slice all 100 % (at least 85), 30 of 30 caught; control 100 % (at least 70), 20 of 20 caught
    kells_fra   all 96.667 % (at least 85), 29 of 30 caught; control 100 % (at least 70), 20 of 20 caught
    kells_fra   survivor 0: rtl/slice/kells_reader.v:1140: 'sn_fill_ok & (wr_words > {9'd0, inject_index})' stuck at 1

ECO frozen check of the slice::

    placement 0 changes, clock_tree 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    cells_added 50 (at most 150), cells_moved 0 (at most 300)

Global route of the top (L10): 436 gcell edges over the reduced capacity
(congestion report markers); detailed routing ended with 0 violations.

M8: make signoff on L9 (commit 79fbbb3)
---------------------------------------

Verdicts of the base revision::

    SIGNOFF PASS kells_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kells_fra: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths::

    kells_slice setup/func/SS 0.075208 ns, d_meta[33] to in_meta[33]$_DFF_P_/D
    kells_slice hold/func/FF  0.011676 ns, u_infifo.g_beat[5].entry[75]$_DFF_P_/QN to u_infifo.g_beat[5].entry[119]$_DFF_P_/SI
    kells_fra   setup/func/SS 0.070502 ns, u_top_regs.seed[15]$_DFFE_PP_/QN to u_parser0.crc_partial[12]$_DFF_P_/D
    kells_fra   hold/func/FF  0.00903 ns, ig1_tdata[34] to u_parser1.offset[10]$_DFFE_PP_/D

IR drop and mutants::

    kells_slice drop/VDD 0.21229 % (at most 3), 1.49 mV at in_data[37]$_DFF_P_ (106.677, 143.91)
    kells_slice drop/VSS 0.23629 % (at most 3), 1.65 mV at hold4515 (106.245, 144.18)
    kells_fra   drop/VDD 1.7814 % (at most 3), 12.5 mV at clkbuf_leaf_1__11435_ (2.808, 170.91)
    kells_fra   drop/VSS 1.6453 % (at most 3), 11.5 mV at clkbuf_leaf_0__11437_ (2.484, 199.26)
    kells_slice all 100 % (at least 85), 30 of 30 caught; control 100 % (at least 70), 20 of 20 caught
    kells_fra   all 96.667 % (at least 85), 29 of 30 caught; control 85 % (at least 70), 17 of 20 caught

Global route of the top (L9): 586 gcell edges over the reduced capacity,
all with free tracks (the router's line in *Tool log excerpts*, section
"M8").

The ECO stage's change finder (its verdict line in *Tool log excerpts*,
section "M8"; its report names the failing points
``u_order.wc_discard`` and ``u_order.discard_add`` and counts 156
undecided)::

    eco-changes: build/flow/eco/kells_slice/changes/points.txt
    eco-changes: points left open
