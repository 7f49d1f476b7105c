# KELLS-FRA

KELLS-FRA is the tunneled mirror-traffic fragment reassembler of a packet broker.
It takes GRE/ERSPAN and VXLAN mirror tunnels fragmented in their outer IPv4
header from four 128-bit AXI4-Stream ingress ports, rebuilds each datagram,
strips the outer headers and the tunnel, and sends the inner frame to the egress
port of the datagram's first fragment.
The block is a dispatch top (`kells_fra`) over six identical hardened slices
(`kells_slice`, seven SRAM macros each), in ASAP7 at 1.0 GHz.

![Routed top with six slices, layout L8](runs/kells_fra_final.png)

The congestion maps of the top's placement stand in runs/ (L8: `runs/kells_fra_congestion.png`; L5 to L7 in records R23 and R25).

## State

The RTL of this commit is release 1.0's design with three changes since:
the clock gates of the SRAM macros and of 330 seldom-written storage groups
of the slice (*KELLS-FRA specification and plan*, section "Storage and macro
clock gates"), and the mends of eight design faults (runs/README.rst, R32):
a 16,384-byte fragment that freed the slice's whole buffer, an empty last
beat that left with a byte, an eviction that hung behind 128 refused
fragments, the reader holding the next-block port while it waited, the
last-fragment latency of up to 25 cycles, bypass frames at 0.81 beats a
cycle, a ring read word cleared in reset, and the base revision's held
blocks of a datagram discarded on completion; and, after M6, the
last-fragment latency and bypass-rate changes of design review DR-50 to
DR-55, on which no sign-off has run.

Run M6, `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of
commit 0252a62 (layout L8), gave SIGNOFF PASS at every level of both
revisions, and the project's own checks passed; runs/signoff.csv holds its
figures. Of its 19 steps, 18 passed and `eco-equivalence-mutant` failed: the
ECO proof's mutant netlist gave no answer. Both mutant steps now take their
cell from the ring outputs' cone (commit a6e74f1), and on M6's netlists both
find it (R34); `make signoff` has not run again since.
M6 is not a release: no `make release` ran on this RTL.
Release 1.0 stays commit ab31e54 (run M5), built from its own checkout.
Commits after 0252a62 add bench cases (the chained grant's order in the
`review` run, IHL 15 frames of 49 to 73 bytes in `block_limits`, tests for
M6's surviving mutants in the slice's `orders` run and the block's `tunnels`
and `review` runs, R35), the
out-of-list runs of the open misses (`make bench-misses`), a check of the
done counters (`make step-check`), documents and run records; they change
no RTL, constraint or layout script, but for two. Commits 8e45188 and c907ddf
(DR-55) change the RTL: a frame that starts on its grant keeps its request up
as a chained request (reader, egress arbiter), and a bypass frame's chain goes
straight to the writer's free list (reader, writer). M6 and CI do not cover them.
CI (`make ci`) on a clean clone of commit 17378d5: 13 passed, 0 failed, 46 min beside M6.

Runs named in the table (runs/README.rst keeps the run table and the records):

- M6: `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of commit 0252a62, on L8, 8 threads.
- L8: both levels of commit 0252a62; M6 rebuilt them byte for byte (the same DEFs).
- R31: the equivalence proofs' mutant steps on a cell that reaches the ports.
- R34: both mutant steps with the cell from the ring outputs, on M6's netlists.
- R32: the eight design faults, each test before and after its mend.
- M5: `make release` from a clean checkout of commit ab31e54; Release 1.0.

| Target (specification) | Limit | Measured, M6 (L8) | Release 1.0 (M5) |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C: slice | 1.000 ns | setup +75.8 ps, hold +13.0 ps (FF); shift setup +796.7 ps | +83.5 ps, +4.1 ps; +781.7 ps |
| Core clock: top | 1.000 ns | setup +51.1 ps, hold +10.3 ps (FF); shift setup +786.4 ps | +40.7 ps, +12.5 ps; +775.0 ps |
| Core clock: flat | 1.000 ns | setup +39.4 ps, hold +12.2 ps (FF); shift setup +780.8 ps | +30.8 ps, +5.1 ps; +769.7 ps |
| Core clock: ECO slice | 1.000 ns | setup +76.1 ps, hold +13.0 ps (FF); shift setup +796.7 ps | +66.0 ps, +4.5 ps |
| Core clock: ECO top | 1.000 ns | setup +51.1 ps, hold +10.3 ps (FF); shift setup +786.4 ps | +40.7 ps, +12.5 ps |
| Modes | functional and scan shift | both timed at SS, TT and FF at both levels and flat; every mode's constraints pass the constraint check | same |
| Clock uncertainty | 30 ps setup, 8 ps hold | on every clock of both levels in both modes | same |
| Ring clock | 100 MHz, asynchronous | 10.0 ns in both modes; 63 crossings at the top and 84 in the slice, each through a synchronizer, a held word or a static input | 63, 84 |
| Scan shift | 100 MHz | 10.0 ns; setup +796.7 ps (slice), +786.4 ps (top) | +781.7 ps, +775.0 ps |
| Ingress I/O delay | 400 ps | inputs setup +66.9 ps (SS), hold +14.5 ps (FF); outputs +352.8 ps, +37.4 ps (flat) | +49.8, +24.2; +338.9, +35.1 |
| Egress I/O delay | 500 ps | outputs setup +106.4 ps (SS), hold +24.0 ps (FF); inputs +39.4 ps, +27.0 ps (flat) | +132.0, +16.4; +30.8, +38.2 |
| Ring I/O delay | 4.5 ns | inputs setup +4,828.1 ps (SS), hold +87.9 ps (FF); outputs +5,087.2 ps, +111.1 ps (flat) | +4,749.4, +92.3; +4,997.6, +131.3 |
| Placed setup, SS, ideal clocks (5 % of the period) | at worst -50 ps | slice -26.7 ps, top +16.9 ps (func, router's report) | +33.0, +26.1 |
| Slice sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 28 checks | PASS at release, 29 |
| Top sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks (levels among them) | PASS at release, 30 |
| Slice sign-off, ECO revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks (frozen and the ECO goals among them) | PASS at release, 30 |
| Top sign-off, ECO revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks (levels among them) | PASS at release, 30 |
| ECO cells added, moved | at most 150, 300 | 15 added, 0 moved, 0 removed, 0 resized, 48 nets routed anew; no register added (frozen check passes) | 63, 0 |
| ECO proved equal to the patched RTL | equivalence check exit 0 | equivalent (30 s); its mutant step on `_41776_` (cone of `x_port[0]`) fails: no answer (exit 2) at about 800 s of 1,500 s; with the cell from the ring outputs, `_42498_` NOT-EQUIVALENT in 128 s (R34, M6's ECO netlist) | equivalent; mutant no answer (listed) |
| Equivalence, placed slice to RTL (CI) | equivalence check exit 0 | equivalent; its mutant step finds `_41654_` (cone of `d_credit`) NOT-EQUIVALENT in 151 s (CI trial of 17378d5); with the cell from the ring outputs, `_42498_` in 122 s of 600 s (R34, M6's placed netlist) | equivalent; mutant no answer (listed) |
| Ingress throughput, balanced | 4.0 beats per cycle | 4.000 | 4.000 |
| Random keys (known limit) | reported | 2.735 beats per cycle | 2.735 |
| Slice throughput, fragments | 1.0 beat per cycle | 1.000 (1.000 with one swapped pair) | 1.000 |
| Slice throughput, bypass frames of 5 to 12 beats | 1.0 beat per cycle | 1.000 (slice); 1.000 a port and 4.000 over four ports (top) | 0.745, 0.816, 3.248 (R32, not measured in M5) |
| Last fragment to first stripped beat | at most 18 cycles | 18, worst of two-fragment datagrams of IHL 5 and 15, 12- to 36-byte tunnel headers, every slice position; open misses up to 30 for the shapes of DR-50 to DR-54 (`make bench-misses`) | 15 (one shape) |
| In-order header to context write-back | at most 6 cycles | RTL assertion in the context pipeline, holds in every run | same |
| Cells as placed, whole block | about 225,000 | 353,077 (6 x 48,025 + 64,927) | 406,951 |
| SRAM macros | 56 | 42 (6 slices) | 42 |
| Slice utilization | 52 % | 51.36 % at the floorplan, 54.71 % final | 51.63 %, 53.90 % |
| Slice outline | 3:2, locked at 34,110 um2 at most | 221.184 x 146.34 um (1.511), 32,368 um2 | 226.368 x 150.66 um, 34,105 um2 |
| Slice routing layers | M1 to M6 | 0 nets above M6 (routing check) | same |
| Top routing layers | signals to M7, M8 and M9 for power | 0 signal nets above M7, 0 nets above M9 (routing check) | same |
| Top floorplan | two rows facing a spine, channels at most 12 um, ingress west, egress east, ring south | 6 slices, 3 in each row; channels 10.368 um; `make check-floorplan-top` passes (CI trial of 17378d5) | same |
| Top die | no limit; about 800 x 320 um for eight slices in the architecture | 684.288 x 357.48 um | 699.84 x 366.12 um |
| Clock insertion, top pin to any flop | at most 595 ps | 481.6 ps (SS), 313.0 ps (FF) (flat) | 456.7, 299.6 |
| Clock skew over all flops | at most 100 ps | 41.4 ps (SS), 26.9 ps (FF) (flat) | 27.6, 24.2 |
| SLVT share | at most 35 % of cells | 9.50 % (33,545 of 353,077) | 6.09 % |
| Static IR drop, slice share | 0.6 % of 3 % | 0.361 % (VDD) at 26.25 mW | 0.416 % at 47.10 mW |
| Static IR drop, top share | 2.4 % of 3 % | 1.883 % (VDD) with each slice at 26.25 mW | 2.398 % |
| Sum of the levels' IR drops | 3 % | 2.244 % | 2.81 % |
| Idle power, standard cells | at most 15 % of full load | 14.74 % (17.18 mW idle, 116.52 mW load) | 9.61 % |
| Slice power, its power workload, TT | --- | 26.25 mW | 47.10 mW |
| Block power, workload, TT | --- | 204.56 mW | 329.90 mW |
| Mutants caught, design's own bench | 85 % of 30, 70 % of 20 | slice 30/30, 19/20; top 30/30, 16/20 | slice 29/30, 18/20; top 29/30, 19/20 |
| Coverage, lines and branches | 90 % | slice 99.52 %, 99.14 %; top 99.90 %, 99.28 % | 99.6, 99.1; 99.8, 99.2 |
| Scan chains | every chain shifts | slice 2 chains, top 9 chains (88,222 flops), four-state and two-state runs pass | 86,294 flops, pass |
| Control outputs after reset | never unknown | block and slice pass from an unknown start | pass |

## Closed

- Sign-off runs: M6 gives SIGNOFF PASS at the slice and the top of both revisions, and the project's own checks pass (flat timing, scan flush, idle power, SLVT share, utilization, four-state control, the ECO stage and its proofs), from a clean checkout of commit 0252a62.
- The eight design faults of R32: each is mended in both revisions, and each has a bench case that fails on the earlier RTL and passes now; both levels were laid out again (L8) and the ECO built again on L8's routed slice.
- Both equivalence mutant steps take the first AND2x2 in the input cone of a register that drives a ring output, and pass only on NOT-EQUIVALENT (R34): on M6's netlists CI's step finds `_42498_` in 122 s of 600 s and the ECO step in 128 s of 1,500 s; a swap to AND2x4 (no change of function) gives EQUIVALENT and fails both steps. The slice bench sees the same change at the ports in one run of 12 (`reset_release`) in each revision. signoff/pending has no row for either step.
- The clock power of release 1.1's gates: the slice draws 26.25 mW in its power workload (release 1.0: 47.10 mW) and places 48,025 cells (56,893); the two levels' IR drops sum to 2.244 % (2.81 %).
- Locked slice outline: 32,368 um2 against at most 34,110 um2 (M6).
- Resets at the minimum lengths (R22, R24, DR-36 to DR-38): both benches' `reset_release` runs pass in both revisions (M6, CI).

## Open items

- `make signoff` has not run since the mutant steps changed; M6's record shows `eco-equivalence-mutant` failed.
- The mutant steps show that the proofs judge the ring outputs. A cell behind the data-path outputs (`_41776_`, cone of `x_port[0]`) gets no answer within 1,500 s, with or without the resets named (R34), so neither step shows that the proofs reach a difference on the data path. Only one slice bench run (`reset_release`) catches the ring mutant.
- Last-fragment latency misses (design review DR-50, DR-52, DR-53, DR-63, DR-67, `make bench-misses` at commit 9b76f80, listed in signoff/pending): another datagram's offset-0 fragment between a datagram's head and its last fragment 18 to 22 cycles; five pieces whose first beat needs the fourth 16 to 26; completion by a walk whose last fragment is the offset-0 one 18 to 23; a last fragment right behind its datagram's walking offset-0 fragment 22 to 24; four pieces in offset order at one fragment every 4 cycles whose first beat needs the third piece 23 to 24. The limit is 18. A last fragment whose hint a walk hint's held grant keeps down takes 18 cycles, with no spare cycle (DR-64). Three and four pieces with a short head (16 to 18), an 8- or 16-byte offset-0 piece under a 28- to 36-byte tunnel header at IHL 13 to 15 (17 to 18) and a first placed fragment that is not the offset-0 one (15 to 17) pass (DR-51, DR-53, DR-54). The listed `latency` run sends two-fragment datagrams in offset order, three and four pieces with a short head, short heads under 28- to 36-byte tunnels, and the held walk hint.
- The RTL of DR-50 to DR-55 (the kept chained request and direct free, the reader's start-cycle reads and pushes, the second-piece record, the walk's early completion, walk pair, head read ahead and walk hint, and their merge, commit 84c19cd) has no sign-off, full layout or equivalence run; the slice's placement at commit 3d21886 (`make slice`) is its only timing run: setup WNS +22.8 ps, TNS 0 at SS with ideal clocks (worst path from the reader's `chain_word` to the writer's chain-free engine, `free_cur`), hold WNS -14.8 ps, TNS -367.3 ps at FF before clock tree and hold repair. Its bench runs at commit 3d21886: the listed runs of both benches pass in both revisions; `bypass_runt` and `workload` reach 1.000, 0.759 (0.750 in `workload`), 1.000, 1.000 beats a cycle for the four short bypass frame sizes, against 1.0 and 0.75 for 3-beat frames.
- No release of this RTL: `make release` has not run on it, no `release-1.1` tag exists, and `make handoff` has not written its views.
- The Murphi models pass `make model` at commit 8be864b as they stand (4 runs); they were not run on the merged RTL. They leave out the chained egress grant, the kept chained request (DR-55), the reader's pair starts and start-cycle pushes, and the walk's head read ahead; their walk completes atomically, with its completion ahead of its result write, as the RTL's early completion does.
- The idle power ratio keeps 0.26 points in hand: 14.74 % against 15 % (M6); lower full-load power from the clock gates raised it from 9.61 % (M5).
- The top's stage global route on L8 has 547 gcell edges over the reduced capacity, all with free tracks; the goal of none is not met. Detailed routing ends with 0 violations.
- The top's hold buffers: 4,142 on L8 (L7: 3,960), most at the ingress ports, for the cause of R23.
- Cell count: 353,077 cells as placed (M6) against about 225,000 at N = 6, the smallest allowed count (DR-29, see Slice count).
- SRAM macros: 42 at six slices, against the requirements' 56 at eight.
- The RTL reads an undriven bit, the diagonal of the context unit's same-set matrix (DR-33); the equivalence proof takes open values of the RTL as don't care.
- Surviving mutants without a new test, M6: slice 94 (`u_reader.half_data`); top 90, 96, 101, 108 (`u_order.cur_past`, `u_ctx.scan_pending`, `u_order.write_shift`, `u_reader.half_data`); ECO slice 94; ECO top 90, 91, 96, 108.
- `make bench-netlist`, `make bench-mutant`, `make bench-misses` and `make step-check` are in no CI or sign-off step. The netlist mutant `_049400_` that the slice bench missed on L7 was not tried on L8.
- The top's design bench runs take 138 s in the sign-off's simulator (M6), over its advice of 40 s.
- The pipeline model covers 2 sets; 3 sets did not finish (R17, R26).
- Sign-off's drc check samples about a fifth of the top's windows in each run (497 of 2,484 in M6).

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
the four-state simulator (`make reset-release`), the ring stations' read-word
crossing check on the reset and ring runs of both benches in both revisions
(`make ring-check`), the
slice through placement, equivalence of
the placed slice netlist with the RTL, the same proof on a copy with one gate
changed in the cone of an output register (which must give NOT-EQUIVALENT), the slice's floorplan and scan check, the top through
placement, the top's floorplan check, and the early sign-off of both levels.
`make signoff` rebuilds both levels and the ECO from this checkout to GDS and
runs the sign-off command on each level of both revisions and the project's own
checks (outside CI, about three hours). `make release` took 166 min in M5.
`make model` runs the Murphi models (outside CI).
`make bench-misses` runs the latency run of the open misses and the slice's bypass-rate run of short frames, and fails while either fails; `make step-check` checks that the slice's done counters step by one in both revisions (both outside CI).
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
