# KELLS-FRA

KELLS-FRA is the tunneled mirror-traffic fragment reassembler of a packet broker.
It takes GRE/ERSPAN and VXLAN mirror tunnels fragmented in their outer IPv4
header from four 128-bit AXI4-Stream ingress ports, rebuilds each datagram,
strips the outer headers and the tunnel, and sends the inner frame to the egress
port of the datagram's first fragment.
The block is a dispatch top (`kells_fra`) over six identical hardened slices
(`kells_slice`, seven SRAM macros each), in ASAP7 at 1.0 GHz.

![Routed top with six slices, layout L7](runs/kells_fra_final.png)

The congestion maps of the top's placement (L5, L6, L7) stand in runs/README.rst (records R23 and R25).

## State

Layout L7 (both levels of commit 909870e) is the release candidate.
It is the first layout of the RTL with the reset fixes of DR-36 to DR-38 (commit 5cff02d, R24), and of the power workloads that end at the end of their traffic (R25).
M4 ran `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of commit 909870e (after a `make release` that built the layouts and stopped at sign-off, which refuses `--record` with `--release`): SIGNOFF PASS for the slice (28 checks) and the top (29 checks), and the project's own checks pass.
In M4 the ECO slice missed setup by 0.43 ps (SIGNOFF FAIL, slack) on L7's slice: the ECO's new logic lies on a path from the order pool's SRAM to the reader's free count.
The ECO stage now swaps the cells of such paths to SLVT in place (commit eaba62f).
The ECO steps of `make signoff` then ran again in the same checkout, pulled to commit 843537c, whose other changes are documents, pictures and signoff/pending: the ECO stage added 63 cells, moved none and swapped 12 cells to SLVT; SIGNOFF PASS for the ECO slice (29 checks) and the ECO top (29 checks); the ECO netlist is proved equivalent to the patched RTL; the proof of its mutant netlist ends with no answer, now the listed miss `eco-equivalence-mutant` (8 of 9 steps, 90 min).
runs/signoff.csv holds M4's recorded figures.
A whole `make signoff` of one commit from a clean checkout on L7 has not been run; `make release` is to be that run.
Release 1.0 is not made.
CI (`make ci`) on a clean clone of commit ec1a1da: 10 passed, 0 failed, one listed miss (`equivalence-mutant`), 25 min.

RTL freeze: the RTL of commit bf028d3 was frozen for the base revision.
The reset fixes of DR-36 to DR-38 (commit 5cff02d) changed the base RTL after the freeze, with the failing `reset_release` runs of R22 as the reason; both levels were laid out again (L7).
Other RTL changes go into the ECO revision as patches in `eco/`.
The slice's measured standard-cell area is 9,120.7 um2 after layout (8,348.5 um2 at synthesis), with 131.3 um2 of taps and 9,129.1 um2 of macros (M4).
The outline that the flow builds, 226.368 x 150.66 um, is the locked one; the slice fills it to 51.63 % at the floorplan and 53.90 % after layout (M4).

Runs named in the table (runs/README.rst keeps the run table and the records; runs/signoff.csv the recorded figures):

- L7: both levels of commit 909870e (8 threads), RTL of commit 5cff02d; the release candidate.
- M4: `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of commit 909870e, on L7, and its ECO steps again at commit 843537c in the same checkout.
- R25: layout L7, its repair load and congestion, and the power workloads' windows.
- R24: the RTL fixes of DR-36 to DR-38; the benches, coverage and mutants of both levels, and a synthesis of both, on them.
- R26: the equivalence check's mutant netlist on L7, and the pipeline model at 3 sets.
- H2: `make handoff` on M4's build: the views of both levels and revisions, and the figures that the integration notes quote.
- M3, L6, R23: the previous candidate, its `make signoff` from a clean checkout of commit 6d74ec5, and the trials that led to it.
- R17: `make model`, the Murphi models of the context protocol.
- R19, R21: the surviving mutants and the root clock gate checks.
- R20: `signoff run signoff/kells_fra.toml --only drc --seed 2` on L5.
- R22: the benches' runs of each reset at its minimum length.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.000 ns | slice setup +83.5 ps, hold +4.1 ps (FF); shift mode setup +781.7 ps | M4 |
| | | top setup +40.7 ps, hold +12.5 ps (FF); shift mode setup +775.0 ps | M4 |
| | | flat: setup +30.8 ps, hold +5.1 ps (FF); shift mode setup +769.7 ps | M4, flat |
| | | ECO slice setup +66.0 ps, hold +4.5 ps (FF) | M4 |
| | | ECO top setup +40.7 ps, hold +12.5 ps (FF) | M4 |
| Placed setup, SS, ideal clocks (5 % of the period) | at worst -50 ps | slice +33.0 ps, top +26.1 ps (func) | L7 |
| Slice sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (record written) | M4 |
| Top sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (levels among them; record written) | M4 |
| Slice sign-off, ECO revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (frozen, the outline and ECO goals among them; record written) | M4 |
| Top sign-off, ECO revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (levels among them; record written) | M4 |
| ECO cells added, moved | at most 150, 300 | 63, 0 (frozen check passes); 1 held cell resized, 12 cells to SLVT in place | M4 |
| ECO proved equal to the patched RTL | eqcheck exit 0 | equivalent; the mutant netlist gives no answer (listed miss `eco-equivalence-mutant`) | M4 |
| Ingress throughput, balanced | 4.0 beats per cycle | 4.000 | M4, workload |
| Random keys (known limit) | reported | 2.735 beats per cycle | M4, random |
| Slice throughput | 1.0 beat per cycle | 1.000 (1.000 with one swapped pair) | M4, slice throughput |
| Last fragment to first stripped beat | at most 18 cycles | 15 at every slice position | M4, latency |
| In-order header to context write-back | at most 6 cycles | RTL assertion in the context pipeline, holds in every run | M4 |
| Cells as placed, whole block | about 225,000 | 406,951 (6 x 56,893 + 65,593) | M4 |
| SRAM macros | 56 | 42 (6 slices) | M4 |
| Slice utilization | 52 % | 51.63 % at the floorplan, 53.90 % final | M4 |
| Slice outline | 3:2, locked at 34,110 um2 at most | 226.368 x 150.66 um (1.502), 34,105 um2 | M4 |
| Top die | about 800 x 320 um | 699.84 x 366.12 um | L7 |
| Clock insertion, top pin to any flop | at most 595 ps | 456.7 ps (SS), 299.6 ps (FF) | M4, flat |
| Clock skew over all flops | at most 100 ps | 27.6 ps (SS), 24.2 ps (FF) | M4, flat |
| SLVT share | at most 35 % of cells | 6.09 % (24,802 of 406,951) | M4 |
| Static IR drop, slice share | 0.6 % of 3 % | 0.42 % (VDD; VSS 0.39 %) at 47.10 mW | M4 |
| Static IR drop, top share | 2.4 % of 3 % | 2.40 % (2.398 %, 16.8 mV, VDD; VSS 2.20 %) with each slice at 47.10 mW | M4 |
| Idle power, standard cells | at most 15 % of full load | 9.61 % (16.90 mW idle, 175.86 mW load) | M4 |
| Block power, workload | --- | 329.90 mW at TT, each slice at its own run's 47.10 mW | M4 |
| Mutants caught | 85 % of 30, 70 % of 20 | slice 30/30, 20/20; top 30/30, 19/20; ECO slice 30/30, 20/20; ECO top 29/30, 18/20; with the extra benches' clock gate checks (design's own bench alone, which binds at a release: slice 29/30, 18/20; top 29/30, 19/20; ECO slice 28/30, 18/20; ECO top 28/30, 18/20) | M4 |
| Coverage, lines and branches | 90 % | slice 99.6 %, 99.1 %; top 99.8 %, 99.2 % | M4 |
| Scan chains | every chain shifts | slice 2 chains, top 9 chains (86,294 flops), four-state and two-state runs pass | M4 |
| Control outputs after reset | never unknown | block and slice pass from an unknown start | M4 |
| Equivalence, placed slice to RTL | eqcheck exit 0 | equivalent (16 s); the mutant netlist gives no answer (listed miss `equivalence-mutant`) | CI |

## Open items

- Release 1.0 is not made: `make release` from a clean checkout has not been run on L7.
- The whole `make signoff` of one commit from a clean checkout has not been run on L7: M4's base steps ran at commit 909870e and its ECO steps at commit 843537c, in one checkout.
- The top's IR drop is 2.398 % against its 2.4 % share (M4), with each slice counted at its own run's 47.10 mW; in the top's workload the slices' standard cells draw 18.0 to 25.1 mW each (M4, idle power). The worst node is a clock leaf buffer at the die's west edge.
- The top's stage global route on L7 has 900 gcell edges over the reduced capacity by 959 tracks, all with free tracks (L6: 220); the goal of none is not met. Detailed routing ends with 0 violations (R25).
- The top's hold buffers: 3,960 on L7 (L6: 5,711); the ingress ports' share has the cause of R23 (0 ps minimum input delay against the registers' mean clock arrival, parsers at their pins), not fixed.
- Cell count: 406,951 cells as placed (M4) against about 225,000 at N = 6, the smallest allowed count; the slice is about 2.2 times and the top's own logic about 3.9 times the specification's estimates (DR-29, see Slice count).
- SRAM macros: 42 at six slices, against the requirements' 56 at eight.
- Listed misses `equivalence-mutant` (CI) and `eco-equivalence-mutant` (`make signoff`), in signoff/pending: the proof of the placed slice netlist, and of the ECO slice netlist, with one AND2 changed to OR2 ends with no answer on L7's slice (R26). The proofs of the unchanged netlists pass.
- Base revision: a discarded datagram's chains wait on the reader's deferred list until a later datagram is delivered (DR-31); the ECO revision fixes it.
- The RTL reads an undriven bit, the diagonal of the context unit's same-set matrix (DR-33); the equivalence proof takes open values of the RTL as don't care.
- Surviving mutants without a test (R19 gives each one's reason): top 93 (a reset that every header overrides); ECO top 22, 91, 93. Each is read as changing no output of its revision; no proof has shown it.
- The clock gate survivors of R19 (slice 9, 90, 94; top 14; ECO slice 9, 28, 90, 94; ECO top 14) are caught by the root clock gate checks (R21). The checks read the gates inside the design, so they stand in the sign-off's extra benches, which do not count at a release; there these mutants still survive.
- The pipeline model covers 2 sets; 3 sets did not finish: stopped at 300 s (R17), and in a run of 9,042 s that exited with status 1 and no message after 201.3 million states, 3.9 million queued (R26).
- Sign-off's drc check samples about a fifth of the top's windows in each run (518 of 2,590 in M4); another draw of 518 (`--seed 2`, R20, on L5) passes too, with an unknown overlap.

Closed since M3:

- Resets at the minimum lengths (R22, R24, *KELLS-FRA interface*, sections "Reset" and "Slice resets"): the three faults that the `reset_release` runs showed are fixed in the RTL, with those runs as the reason (commit 5cff02d): a ring station that leaves reset inside a frame skips it, and the slices' ring resets end in ring order (DR-36); a slice station passes frames unserved in its core reset, through a new synchronizer (DR-37); the slice ignores dispatch beats in its clearing (DR-38). Both benches' `reset_release` runs pass in both revisions and on both netlists (M4, gatesim).
- Slice power window: the power workloads end at the end of their traffic; each slice counts at 47.10 mW, the top at 329.90 mW (M4; M3: 24.42 mW and 166.59 mW).

## Slice count

The slice count N is set from the first synthesis (RTL of commit 22aa3da):

| N | Slices (61,092 cells each) | Top's own logic | Total |
|---|---|---|---|
| 6 | 366,552 | 41,062 | 407,614 |
| 7 | 427,644 | 41,062 | 468,706 |
| 8 | 488,736 | 41,062 | 529,798 |

The specification's total is about 225,000 cells, so N = 6 comes nearest.
The count stays far above the total at N = 6.
The slice holds 15,717 registers, most of them storage that the plan puts in
flops (input FIFO, next-block table, free maps, queues).
The slice's estimate in the specification is about 26,000 cells, the top's 17,000.
With six slices the block holds 42 macros, not 56, and 3,072 contexts.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog: `common/` (wrappers, ring station), `slice/`, `top/` |
| `tb/` | slice and block benches, simulation models of the macros and the clock gate |
| `model/` | reference model, case generator, Murphi models of the context protocol |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library: shared procedures and per-level setup, floorplan, clock and ECO scripts |
| `tools/` | everything that names the design tools; see `tools/README.rst` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification and plan, microarchitecture, interface, integration notes, review table |
| `runs/` | run table, run records, layout pictures, congestion maps of the placed levels, report excerpts |

## Tools

The project needs the installed `signoff` command (sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD
for pictures, Verilator, Python 3 and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

It runs the design, bench, coverage and mutant checks of both levels, the ECO
revision's design and bench checks, the reset release runs of both benches in
the four-state simulator (`make reset-release`), the
slice through placement, equivalence of
the placed slice netlist with the RTL, the same proof on a copy with one gate
changed (which must fail; a listed miss on L7, see Open items), the floorplan and scan check, the top through
placement, and the early sign-off of both levels.
`make signoff` rebuilds both levels and the ECO from this checkout to GDS and
runs the sign-off command on each level of both revisions and the project's own
checks (outside CI, about three hours; M3 took 204 min).
`make model` runs the Murphi models (outside CI).
`make handoff` writes the hand-off views of both levels in both revisions from the built stages; after `make signoff` it adds only the views (*KELLS-FRA integration notes*, section "Hand-off views").
`make release` runs `make signoff` with `--release` on each of its four sign-off runs, then `make handoff`, whose manifest then needs each covering run to have passed at release. A release run compares its figures with runs/signoff.csv; sign-off refuses `--record` with `--release`, so a change that moves the figures is recorded first by `make signoff SIGNOFF_RUN_FLAGS=--record`.

The hand-off tree, a build output that is never committed:

    build/handoff/manifest.tsv                  each file's size, sha256, commit and covering sign-off run
    build/handoff/REVISION/DESIGN/              REVISION base or eco, DESIGN kells_fra or kells_slice
        DESIGN.odb, DESIGN.def                  routed database
        DESIGN.gds, DESIGN.lef                  layout and abstract
        DESIGN_ss.lib, _tt.lib, _ff.lib         timing views, one session per corner
        DESIGN.v, DESIGN.pwr.v                  final netlist, and with supply connections
        DESIGN_ss.spef, _tt.spef, _ff.spef      parasitics
        DESIGN_func.sdc, DESIGN_shift.sdc       standalone constraints per mode
