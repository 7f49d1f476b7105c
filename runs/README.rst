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

S2: slice signed off
  The whole sign-off of the routed slice at commit 04203ca, with the stale
  pending row removed: SIGNOFF PASS, 29 checks passed (runs/excerpts.rst).

Not run yet: flat timing across the levels, the top's whole sign-off,
IR drop from the top's bump sites, the project's own clock, Vt and idle
power scripts.
