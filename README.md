# KELLS-FRA

KELLS-FRA is the tunneled mirror-traffic fragment reassembler of a packet broker.
It takes GRE/ERSPAN and VXLAN mirror tunnels fragmented in their outer IPv4
header from four 128-bit AXI4-Stream ingress ports, rebuilds each datagram,
strips the outer headers and the tunnel, and sends the inner frame to the egress
port of the datagram's first fragment.
The block is a dispatch top (`kells_fra`) over six identical hardened slices
(`kells_slice`, seven SRAM macros each), in ASAP7 at 1.0 GHz.

![Routed top with six slices, layout L6](runs/kells_fra_final.png)

The congestion maps of the top's placement, L5 and L6, stand in runs/README.rst (record R23).

## State

Layout L6 (top of commit 6d74ec5, slice of L3) is the release candidate; it replaces L5.
M3, `make signoff` from a clean checkout of commit 6d74ec5 with `--record`, rebuilt the top byte for byte as the L6 trial and the slice byte for byte as L3, and gave SIGNOFF PASS for the slice (28 checks), the top (29 checks), the ECO slice (29 checks) and the ECO top (29 checks), 19 of 19 steps in 204 min; the project's own checks and the ECO stage's equivalence proof pass in the same run, and runs/signoff.csv holds M3's recorded figures.
L6 changes only the top against L5: each parser has a band of its own at the spine's west end, the taps that drive each slice's dispatch inputs stand in a strip over those pins, the west column's slices are flipped in x, placement repairs on a global route of the placement, crosstalk cures are off, the top's scan chains run through one clock gate's flops at a time, and the M7 straps are twice as dense (record R23).
The project's own checks pass on L6 in M3: flat timing in both modes with clock insertion and skew, scan flush, idle power, SLVT share, utilization, four-state control outputs.
Placed timing at SS with ideal clocks is within 50 ps of the clock at both levels in both modes: slice +11.9 ps (func) and +768.6 ps (shift), L3; top +77.7 ps (func) and +813.2 ps (shift), L6.
The power and IR figures of M3 count each slice at 24.42 mW: the slice's power workload, the throughput run, now ends with a 17.4 us idle window for the clock gate checks (R21), which halves its mean power against M2's 43.8 mW. At 43.8 mW a slice, the L6 trial measured the top at 282.88 mW and 1.83 % IR drop (R23). This is an open item.
CI (`make ci`) on a clean clone of commit 6d74ec5: 10 passed, 0 failed, one listed miss (`reset-release`), 27 min.

RTL freeze: the RTL of commit bf028d3 is frozen for the base revision.
Later RTL changes need a reason from a report, a review or a failing test, and go into the ECO revision as patches in `eco/`.
The slice's measured standard-cell area is 9,228.5 um2 after layout (8,361.3 um2 at synthesis), with 131.3 um2 of taps and 9,129.1 um2 of macros.
At 52 % these give a core of 35,556 um2, a 3:2 outline of about 230.9 x 153.9 um; the synthesized area gives 33,888 um2, the 226.368 x 150.66 um outline that the flow builds.

Runs named in the table (runs/README.rst keeps the run table and the records; runs/signoff.csv the recorded figures):

- L6: the top of commit 6d74ec5 (8 threads), with the slice of L3; the release candidate.
- M3: `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of commit 6d74ec5, on L6: every sign-off and own check below that names M3.
- R23: the trials that led to L6, their figures, the repair load by class and the grid's IR breakdown.
- L3: the slice of commit b169424 (RTL of bf028d3), byte for byte the slice of L5; the top of commit 010545c.
- M1: `make signoff` at commit f2e2744 from a clean checkout, on L3: slice (29 checks), top (30 checks), ECO slice, ECO top, and the project's own checks.
- M2: `make signoff` at commit fc24ecc from a clean checkout, on L5: every sign-off and own check below that names M2.
- L5: the top of commit fadd739 (`make slice-final top-final`, 8 threads), with the slice of L3; the ECO stage on it (`make eco`, run R18).
- S9: `signoff run signoff/kells_fra.toml --record` on L5 (58 min).
- R18: the project's own checks on L5 (`make flat-timing scan-flush idle-power vt-share utilization fourstate`).
- R19: `signoff run signoff/kells_fra.toml --only lock,design,bench,coverage,mutants` on the new orders and timeout cases, and the same for the ECO top without coverage; the surviving mutants and their reasons.
- R20: `signoff run signoff/kells_fra.toml --only drc --seed 2` on L5.
- R21: `signoff run CONFIG --only lock,design,bench,mutants` for all four configurations (slice and top with coverage) at commit 2eb0a6b, and for the slice, top and ECO slice at commit e17dbc3 before it: the root clock gate checks of the sign-off's extra benches.
- R17: `make model`, the Murphi models of the context protocol.
- R22: the benches' runs of each reset at its minimum length (`reset_min`, `reset_release`), and `signoff run ... --only lock,design,bench,coverage,mutants -j 4` of both levels on them.
- R24: the RTL fixes of DR-36 to DR-38; the benches, coverage and mutants of both levels, and a synthesis of both, on them.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.000 ns | slice setup +89.6 ps, hold +8.5 ps (FF) | M3 |
| | | top setup +18.9 ps, hold +10.9 ps (FF); shift mode setup +840.1 ps | M3 |
| | | flat: setup +11.1 ps, hold +11.3 ps (FF); shift mode setup +828.5 ps | M3, flat |
| | | ECO slice setup +36.1 ps, hold +8.5 ps (FF) | M3 |
| | | ECO top setup +18.9 ps, hold +10.9 ps (FF) | M3 |
| Placed setup, SS, ideal clocks (5 % of the period) | at worst -50 ps | slice +11.9 ps func, +768.6 ps shift (L3); top +77.7 ps func, +813.2 ps shift (L6) | L3, L6 |
| Slice sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (record written) | M3 |
| Top sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (levels among them; record written) | M3 |
| Slice sign-off, ECO revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (frozen and the outline goal among them; record written) | M3 |
| Top sign-off, ECO revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (levels among them; record written) | M3 |
| ECO cells added, moved | at most 150, 300 | 105, 0 (frozen check passes) | M3 |
| ECO proved equal to the patched RTL | eqcheck exit 0 | equivalent; a netlist with one gate changed fails (exit 1) | M3 |
| Ingress throughput, balanced | 4.0 beats per cycle | 4.000 | M3, workload |
| Random keys (known limit) | reported | 2.735 beats per cycle | M3, random |
| Slice throughput | 1.0 beat per cycle | 1.000 (1.000 with one swapped pair) | M3, slice throughput |
| Last fragment to first stripped beat | at most 18 cycles | 15 at every slice position | M3, latency |
| In-order header to context write-back | at most 6 cycles | RTL assertion in the context pipeline, holds in every run | M1 |
| Cells as placed, whole block | about 225,000 | 427,380 (6 x 60,415 + 64,890) | M3 |
| SRAM macros | 56 | 42 (6 slices) | M3 |
| Slice utilization | 52 % | 51.7 % at the floorplan, 54.2 % final | M3 |
| Slice outline | 3:2 | 226.368 x 150.66 um (1.502) | L3 |
| Top die | about 800 x 320 um | 699.84 x 366.12 um | L6 |
| Clock insertion, top pin to any flop | at most 595 ps | 464.0 ps (SS), 301.5 ps (FF) | M3, flat |
| Clock skew over all flops | at most 100 ps | 28.3 ps (SS), 20.9 ps (FF) | M3, flat |
| SLVT share | at most 35 % of cells | 5.30 % (22,663 of 427,380) | M3 |
| Static IR drop, slice share | 0.6 % of 3 % | 0.40 % at the slice's M3 power of 24.42 mW; 0.37 % at 43.8 mW (M2) | M3, M2 |
| Static IR drop, top share | 2.4 % of 3 % | 1.83 % (12.8 mV, VDD; VSS 1.82 %) with each slice at 43.8 mW (R23); 1.28 % with each slice at 24.42 mW (M3) | R23, M3 |
| Idle power, standard cells | at most 15 % of full load | 9.77 % (17.26 mW idle) | M3 |
| Block power, workload | --- | 282.88 mW at TT with each slice at 43.8 mW (R23); 166.59 mW with each slice at 24.42 mW (M3) | R23, M3 |
| Mutants caught | 85 % of 30, 70 % of 20 | slice 30/30, 20/20; top 30/30, 19/20; ECO slice 30/30, 20/20; ECO top 29/30, 18/20, with the extra benches' clock gate checks (design's own bench alone, which binds at a release: slice 29/30, 18/20; top 29/30, 19/20; ECO slice 28/30, 18/20; ECO top 28/30, 18/20, R21) | M3, R21 |
| Coverage, lines and branches | 90 % | slice 99.6 %, 99.1 %; top 99.8 %, 99.3 % | M3 |
| Scan chains | every chain shifts | slice 2 chains, top 9 chains (86,260 flops), four-state and two-state runs pass | M3 |
| Control outputs after reset | never unknown | block and slice pass from an unknown start | M2 |
| Equivalence, placed slice to RTL | eqcheck exit 0 | equivalent; a netlist with one gate changed fails | CI |

## Open items

- Cell count: 427,380 cells as placed (M3) against about 225,000 at N = 6, the smallest allowed count; the slice is about 2.3 times and the top's own logic about 3.9 times the specification's estimates (DR-29, see Slice count).
- SRAM macros: 42 at six slices, against the requirements' 56 at eight.
- IR shares: the split was changed after measurement from 1.8 % slice and 1.2 % top to 0.6 % and 2.4 % (DR-32); the specification now gives the reasons and each grid's sizing (section "Static IR drop"). At full slice load the top measures 1.83 % (R23) and the slice 0.37 % (M2), 2.2 % together against 3 %.
- Slice power window: the slice's power workload (the throughput run) ends with the 17.4 us idle window of the clock gate checks (R21), so M3 counts each slice at 24.42 mW instead of 43.8 mW, and the top's M3 power (166.59 mW) and IR drop (1.28 %) are not full-load figures. The window is to be moved out of the power workload.
- Base revision: a discarded datagram's chains wait on the reader's deferred list until a later datagram is delivered (DR-31); the ECO revision fixes it, the frozen base does not.
- The RTL reads an undriven bit, the diagonal of the context unit's same-set matrix (DR-33); the equivalence proof takes open values of the RTL as don't care.
- Surviving mutants without a test (R19 gives each one's reason): top 93 (a reset that every header overrides); ECO top 22, 91, 93. Each is read as changing no output of its revision; no proof has shown it.
- The clock gate survivors of R19 (slice 9, 90, 94; top 14; ECO slice 9, 28, 90, 94; ECO top 14) are caught by the root clock gate checks (R21). The checks read the gates inside the design, so they stand in the sign-off's extra benches, which do not count at a release; there these mutants still survive.
- The pipeline model covers 2 sets; 3 sets, which two full walk places need, did not finish in 300 s (R17).
- Sign-off's drc check samples about a fifth of the top's windows in each run (518 of 2,590 in S9); another draw of 518 (`--seed 2`, R20) passes too, with an unknown overlap.
- The top's stage global route on L6 has 220 gcell edges over the reduced capacity, each by 1 to 3 tracks, all with free tracks, along the dispatch region's east edge (L5: 3,701); the goal of none is not met. Detailed routing ends with 0 violations (R23).
- The top's hold buffers: 5,711 on L6 (L5: 3,306), about 3,100 of them at the ingress ports, whose minimum input delay of 0 meets the parsers' clocks up to 20 ps after the registers' mean arrival over paths of about 20 ps now that the parsers stand at their pins (R23). The cause is not fixed.
- Resets at the minimum lengths (R22, R24, *KELLS-FRA interface*, sections "Reset" and "Slice resets"): the three faults that the `reset_release` runs showed are fixed in the RTL after its freeze, with those runs as the reason (R24, commit 5cff02d): a ring station that leaves reset inside a frame skips it, and the slices' ring resets end in ring order (DR-36); a slice station passes frames unserved in its core reset, through a new synchronizer (DR-37); the slice ignores dispatch beats in its clearing (DR-38). Both benches' `reset_release` runs pass in both revisions and stand in the design descriptions; signoff/pending lists nothing.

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
changed (which must fail), the floorplan and scan check, the top through
placement, and the early sign-off of both levels.
`make signoff` rebuilds both levels and the ECO from this checkout to GDS and
runs the sign-off command on each level of both revisions and the project's own
checks (outside CI, about three hours; M1 took 168 min).
`make model` runs the Murphi models (outside CI).
`make handoff` writes the hand-off views of both levels in both revisions from the built stages; after `make signoff` it adds only the views (*KELLS-FRA integration notes*, section "Hand-off views").
`make release` runs `make signoff` with `--release` on each of its four sign-off runs, then `make handoff`, whose manifest then needs each covering run to have passed at release.

The hand-off tree, a build output that is never committed:

    build/handoff/manifest.tsv                  each file's size, sha256, commit and covering sign-off run
    build/handoff/REVISION/DESIGN/              REVISION base or eco, DESIGN kells_fra or kells_slice
        DESIGN.odb, DESIGN.def                  routed database
        DESIGN.gds, DESIGN.lef                  layout and abstract
        DESIGN_ss.lib, _tt.lib, _ff.lib         timing views, one session per corner
        DESIGN.v, DESIGN.pwr.v                  final netlist, and with supply connections
        DESIGN_ss.spef, _tt.spef, _ff.spef      parasitics
        DESIGN_func.sdc, DESIGN_shift.sdc       standalone constraints per mode
