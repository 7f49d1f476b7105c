# KELLS-FRA

KELLS-FRA is the tunneled mirror-traffic fragment reassembler of a packet broker.
It takes GRE/ERSPAN and VXLAN mirror tunnels fragmented in their outer IPv4
header from four 128-bit AXI4-Stream ingress ports, rebuilds each datagram,
strips the outer headers and the tunnel, and sends the inner frame to the egress
port of the datagram's first fragment.
The block is a dispatch top (`kells_fra`) over six identical hardened slices
(`kells_slice`, seven SRAM macros each), in ASAP7 at 1.0 GHz.

![Routed top with six slices, layout L10](runs/kells_fra_final.png)

The congestion maps of the top's placement stand in runs/ (L8: `runs/kells_fra_congestion.png`; L5 to L7 in records R23 and R25).

## State

The RTL of this commit is release 1.0's design with these changes since:

- the clock gates of the SRAM macros and of 330 seldom-written storage groups of the slice (*KELLS-FRA specification and plan*, section "Storage and macro clock gates");
- the mends of eight design faults (runs/README.rst, R32): a 16,384-byte fragment that freed the slice's whole buffer, an empty last beat that left with a byte, an eviction that hung behind 128 refused fragments, the reader holding the next-block port while it waited, the last-fragment latency of up to 25 cycles, bypass frames at 0.81 beats a cycle, a ring read word cleared in reset, and the base revision's held blocks of a datagram discarded on completion;
- the last-fragment latency and bypass-rate changes of design review DR-50 to DR-55 (R37): the kept chained egress request and the direct free of a bypass frame's chain, the reader's start-cycle read and push with the writer's second-piece record, completion by a walk ahead of its result write with walk pairs and the hint's egress port (all in M8), and a second offset-0 copy, a third-piece record and walk pairs started on a filling copy (commit 5fdef62, after M8).

Run M8, `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of commit 79fbbb3 (layout L9), gave SIGNOFF PASS at the slice and the top of the base revision, and the project's own checks passed (flat timing, scan flush, idle power, SLVT share, utilization, four-state control). Its ECO stage failed (`eco-layout`, see Open items), so the ECO revision was neither built on L9 nor signed off.
runs/signoff.csv holds its figures.
Commit 5fdef62 changes the slice's reader and writer after M8. Its layout L10 (`make slice-final top-final` in the working build) routes clean at both levels, and the listed benches pass in both revisions. With the ECO change finder mended (commit d286c61, R39), the ECO steps on L10 pass: 50 cells added, 0 moved, no register, the netlist and RTL proofs and the mutant proof (R39). The sign-off on L10's slice (`signoff run signoff/kells_slice.toml`, without `--record`) passes all 28 of its design checks (setup +65.2 ps, hold +11.4 ps, IR 0.245 %, 26.39 mW, mutants 30/30 and 20/20, die 33,480 um2) and fails only its record check: its figures differ from M8's recorded ones by more than the allowed 2 % (40,829 synthesized cells against 38,794), which a `--record` run on this RTL renews. The top of L10, the ECO slice and the ECO top have no complete sign-off run.
The other commits after 79fbbb3 add bench cases and shapes (the design review's DR-63 to DR-67 shapes, a wait for open contexts' eviction in the block's `orders` run), documents and run records.
Release 1.0 stays commit ab31e54 (run M5), built from its own checkout; no `make release` ran on this RTL.
CI (`make ci`) on a clean clone of commit 054fbc9: 13 passed, 0 failed, 69 min beside M8.

Runs named in the table (runs/README.rst keeps the run table and the records):

- M8: `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of commit 79fbbb3, on L9, 8 threads.
- L9: both levels of commit 79fbbb3, built by M8.
- L10: both levels of commit 5fdef62 in the working build, 8 threads; sign-off's `--only slack,electrical` on the slice.
- M6: `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of commit 0252a62, on L8.
- R34: both mutant steps with the cell from the ring outputs.
- R37: last-fragment latency and bypass rate at commit 5fdef62 (`make bench-misses`).
- R39: the ECO change finder's gate, and the ECO steps on L10.

| Target (specification) | Limit | Measured, M8 (L9) | M6 (L8) |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C: slice | 1.000 ns | setup +75.2 ps, hold +11.7 ps (FF); shift setup +786.0 ps | setup +75.8 ps, hold +13.0 ps (FF); shift setup +796.7 ps |
| Core clock: top | 1.000 ns | setup +70.5 ps, hold +9.0 ps (FF); shift setup +834.1 ps | setup +51.1 ps, hold +10.3 ps (FF); shift setup +786.4 ps |
| Core clock: flat | 1.000 ns | setup +46.1 ps, hold +12.0 ps (FF); shift setup +825.2 ps | setup +39.4 ps, hold +12.2 ps (FF); shift setup +780.8 ps |
| Core clock: ECO slice | 1.000 ns | not run: the ECO stage failed (Open items) | setup +76.1 ps, hold +13.0 ps (FF); shift setup +796.7 ps |
| Core clock: ECO top | 1.000 ns | not run: the ECO stage failed (Open items) | setup +51.1 ps, hold +10.3 ps (FF); shift setup +786.4 ps |
| Modes | functional and scan shift | both timed at SS, TT and FF at both levels and flat; every mode's constraints pass the constraint check | both timed at SS, TT and FF at both levels and flat; every mode's constraints pass the constraint check |
| Clock uncertainty | 30 ps setup, 8 ps hold | on every clock of both levels in both modes | on every clock of both levels in both modes |
| Ring clock | 100 MHz, asynchronous | 10.0 ns in both modes; 63 crossings at the top and 84 in the slice, each through a synchronizer, a held word or a static input | 10.0 ns in both modes; 63 crossings at the top and 84 in the slice, each through a synchronizer, a held word or a static input |
| Scan shift | 100 MHz | 10.0 ns; setup +786.0 ps (slice), +834.1 ps (top) | 10.0 ns; setup +796.7 ps (slice), +786.4 ps (top) |
| Ingress I/O delay | 400 ps | inputs setup +52.9 ps (SS), hold +21.0 ps (FF); outputs +336.0 ps, +41.6 ps (flat) | inputs setup +66.9 ps (SS), hold +14.5 ps (FF); outputs +352.8 ps, +37.4 ps (flat) |
| Egress I/O delay | 500 ps | outputs setup +137.6 ps (SS), hold +18.6 ps (FF); inputs +46.1 ps, +34.4 ps (flat) | outputs setup +106.4 ps (SS), hold +24.0 ps (FF); inputs +39.4 ps, +27.0 ps (flat) |
| Ring I/O delay | 4.5 ns | inputs setup +4,746.2 ps (SS), hold +102.3 ps (FF); outputs +5,006.4 ps, +143.9 ps (flat) | inputs setup +4,828.1 ps (SS), hold +87.9 ps (FF); outputs +5,087.2 ps, +111.1 ps (flat) |
| Placed setup, SS, ideal clocks (5 % of the period) | at worst -50 ps | slice +22.8 ps, top +102.4 ps (func, router's report); L10 slice -6.2 ps | slice -26.7 ps, top +16.9 ps (func, router's report) |
| Slice sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |
| Top sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks (levels among them) | SIGNOFF PASS, 29 checks (levels among them) |
| Slice sign-off, ECO revision | SIGNOFF PASS | not signed off: no ECO database (eco-layout failed); the RTL checks ran | SIGNOFF PASS, 29 checks (frozen and the ECO goals among them) |
| Top sign-off, ECO revision | SIGNOFF PASS | not signed off: no ECO database; the RTL checks ran | SIGNOFF PASS, 29 checks (levels among them) |
| ECO cells added, moved | at most 150, 300 | not built on L9 (the change finder's gate, R39); on L10: 50 added, 0 moved, 0 removed, 0 resized, no register, 139 nets routed anew | 15 added, 0 moved, 0 removed, 0 resized, 48 nets routed anew; no register added (frozen check passes) |
| ECO proved equal to the patched RTL | equivalence check exit 0 | not run on L9 (no ECO netlist); on L10: equivalent (38 s); its mutant step finds `_48080_` (cone of `ring_out[0]`) NOT-EQUIVALENT in 168 s of 1,500 s (R39) | equivalent (30 s); its mutant step on `_41776_` (cone of `x_port[0]`) fails: no answer (exit 2) at about 800 s of 1,500 s; with the cell from the ring outputs, `_42498_` NOT-EQUIVALENT in 128 s (R34, M6's ECO netlist) |
| Equivalence, placed slice to RTL (CI) | equivalence check exit 0 | equivalent; its mutant step finds `_46008_` (cone of `ring_out[0]`) NOT-EQUIVALENT in 251 s of 600 s (CI trial of 79fbbb3) | equivalent; its mutant step finds `_41654_` (cone of `d_credit`) NOT-EQUIVALENT in 151 s (CI trial of 17378d5); with the cell from the ring outputs, `_42498_` in 122 s of 600 s (R34, M6's placed netlist) |
| Ingress throughput, balanced | 4.0 beats per cycle | 4.000 | 4.000 |
| Random keys (known limit) | reported | 2.735 beats per cycle | 2.735 beats per cycle |
| Slice throughput, fragments | 1.0 beat per cycle | 1.000 (1.000 with one swapped pair) | 1.000 (1.000 with one swapped pair) |
| Slice throughput, bypass frames of 5 to 12 beats | 1.0 beat per cycle | 1.000 (slice); 1.000 a port and 4.000 over four ports (top); frames of 3 and 4 beats 0.750 and 1.000 at the block's ports | 1.000 (slice); 1.000 a port and 4.000 over four ports (top) |
| Last fragment to first stripped beat | at most 18 cycles | 18, worst of the listed `latency` run, every slice position; open misses up to 24 cycles for three shapes of `latency_multi` (R37) | 18, worst of two-fragment datagrams of IHL 5 and 15, 12- to 36-byte tunnel headers, every slice position; open misses up to 30 for the shapes of DR-50 to DR-54 (`make bench-misses`) |
| In-order header to context write-back | at most 6 cycles | RTL assertion in the context pipeline, holds in every run | RTL assertion in the context pipeline, holds in every run |
| Cells as placed, whole block | about 225,000 | 364,459 (6 x 50,001 + 64,453) | 353,077 (6 x 48,025 + 64,927) |
| SRAM macros | 56 | 42 (6 slices) | 42 (6 slices) |
| Slice utilization | 52 % | 51.63 % at the floorplan, 54.82 % final | 51.36 % at the floorplan, 54.71 % final |
| Slice outline | 3:2, locked at 34,110 um2 at most | 221.184 x 147.42 um (1.500), 32,607 um2 | 221.184 x 146.34 um (1.511), 32,368 um2 |
| Slice routing layers | M1 to M6 | 0 nets above M6 (routing check) | 0 nets above M6 (routing check) |
| Top routing layers | signals to M7, M8 and M9 for power | 0 signal nets above M7, 0 nets above M9 (routing check) | 0 signal nets above M7, 0 nets above M9 (routing check) |
| Top floorplan | two rows facing a spine, channels at most 12 um, ingress west, egress east, ring south | 6 slices, 3 in each row; channels 10.368 um; `make check-floorplan-top` passes (CI trial of 054fbc9) | 6 slices, 3 in each row; channels 10.368 um; `make check-floorplan-top` passes (CI trial of 17378d5) |
| Top die | no limit; about 800 x 320 um for eight slices in the architecture | 684.288 x 359.64 um | 684.288 x 357.48 um |
| Clock insertion, top pin to any flop | at most 595 ps | 497.9 ps (SS), 322.9 ps (FF) (flat) | 481.6 ps (SS), 313.0 ps (FF) (flat) |
| Clock skew over all flops | at most 100 ps | 45.8 ps (SS), 30.1 ps (FF) (flat) | 41.4 ps (SS), 26.9 ps (FF) (flat) |
| SLVT share | at most 35 % of cells | 8.08 % (29,460 of 364,459) | 9.50 % (33,545 of 353,077) |
| Static IR drop, slice share | 0.6 % of 3 % | 0.236 % (VSS; VDD 0.212 %) at 26.34 mW | 0.361 % (VDD) at 26.25 mW |
| Static IR drop, top share | 2.4 % of 3 % | 1.781 % (VDD) with each slice at 26.34 mW | 1.883 % (VDD) with each slice at 26.25 mW |
| Sum of the levels' IR drops | 3 % | 2.017 % | 2.244 % |
| Idle power, standard cells | at most 15 % of full load | 14.20 % (16.57 mW idle, 116.68 mW load) | 14.74 % (17.18 mW idle, 116.52 mW load) |
| Slice power, its power workload, TT | --- | 26.34 mW | 26.25 mW |
| Block power, workload, TT | --- | 204.80 mW | 204.56 mW |
| Mutants caught, design's own bench | 85 % of 30, 70 % of 20 | slice 30/30, 20/20; top 29/30, 17/20 | slice 30/30, 19/20; top 30/30, 16/20 |
| Coverage, lines and branches | 90 % | slice 99.61 %, 99.04 %; top 99.91 %, 99.36 % | slice 99.52 %, 99.14 %; top 99.90 %, 99.28 % |
| Scan chains | every chain shifts | slice 2 chains, top 9 chains (89,090 flops), four-state and two-state runs pass | slice 2 chains, top 9 chains (88,222 flops), four-state and two-state runs pass |
| Control outputs after reset | never unknown | block and slice pass from an unknown start | block and slice pass from an unknown start |

## Closed

- Base sign-off runs: M8 gives SIGNOFF PASS at the slice (28 checks) and the top (29 checks), and the project's own checks pass (flat timing, scan flush, idle power 14.20 %, SLVT share 8.08 %, utilization, four-state control), from a clean checkout of commit 79fbbb3.
- The eight design faults of R32: each is mended in both revisions, and each has a bench case that fails on the earlier RTL and passes now.
- Bypass rate of short frames (DR-55): a frame that starts on its grant keeps its request up as a chained request, and a bypass frame's chain goes straight to the free list. `bypass_runt` gives 1.000, 0.759, 1.000 and 1.000 beats a cycle for VXLAN frames of 51 to 64 bytes, GRE frames of 47 and 48 bytes (3 beats, one frame every 4 cycles asked), GRE frames of 63 and 64 bytes and VXLAN frames of 67 to 82 bytes; the block's `workload` run checks the same sizes at the ports (1.000, 0.750, 1.000, 1.000), signed off in M8.
- Last-fragment latency within 18 cycles for three and four pieces with a short head, short heads under 28- to 36-byte tunnels at IHL 13 to 15, and a first placed fragment that is not the offset-0 one (DR-51, DR-53, DR-54, M8's RTL); and, at commit 5fdef62 (not signed off), for another datagram's head between (DR-50), completion by a walk (DR-52), and five and six pieces (R37).
- Both equivalence mutant steps take the first AND2x2 in the input cone of a register that drives a ring output, and pass only on NOT-EQUIVALENT (R34): on M6's netlists CI's step finds `_42498_` in 122 s of 600 s and the ECO step in 128 s of 1,500 s; on 79fbbb3's placed netlist CI's step finds `_46008_` in 251 s; a swap to AND2x4 (no change of function) gives EQUIVALENT and fails both steps. signoff/pending has no row for either step.
- The project's four-state bench checks pass a run only with the simulator's exit 0, so a failed RTL assertion fails the run (R36).
- M6's surviving mutants 90, 94, 96, 101 and 108 each have a bench case that fails on the mutant (R35).
- M8's surviving top mutants 25, 97, 107 and 110 each fail a listed block run when made by hand (R38): 97 and 110 fail the `latency` run, whose walk shapes came after 79fbbb3; 25 and 107 fail new cases in `random` and `orders`.
- Locked slice outline: 32,607 um2 against at most 34,110 um2 (M8).
- Resets at the minimum lengths (R22, R24, DR-36 to DR-38): both benches' `reset_release` runs pass in both revisions (M8, CI).

## Open items

- No `make signoff` has run on the RTL of this commit (5fdef62's RTL): the top of L10, the ECO slice and the ECO top have no complete sign-off run. M8's ECO stage failed at its change finder's gate, which read a diagnosis count instead of the proof's open points (156 against 0); the gate is mended (R39) and the ECO steps pass on L10, but not inside a `make signoff`. The table's ECO rows hold M6's figures (L8).
- Last-fragment latency misses (`make bench-misses`, R37, listed in signoff/pending): a last fragment right behind its datagram's walking offset-0 fragment 22 to 24 cycles (DR-63); four pieces in offset order at one fragment every 4 cycles whose first beat needs the third piece 16 to 24 (DR-67); two other datagrams' offset-0 fragments between a datagram's head and its last fragment 18 to 22 (DR-50). The limit is 18. A last fragment whose hint a walk hint's held grant keeps down takes 18 cycles, with no spare cycle (DR-64).
- The sign-off's mutant check has not run on the cases added after M8 (R38).
- The mutant steps show that the proofs judge the ring outputs. A cell behind the data-path outputs (`_41776_`, cone of `x_port[0]`) gets no answer within 1,500 s, with or without the resets named (R34), so neither step shows that the proofs reach a difference on the data path. Only one slice bench run (`reset_release`) catches the ring mutant.
- No release of this RTL: `make release` has not run on it, no `release-1.1` tag exists, and `make handoff` has not written its views.
- The Murphi models were not run on the merged RTL. They leave out the chained egress grant, the kept chained request, the reader's pair starts and start-cycle pushes, and the walk's head read ahead; their walk completes atomically, with its completion ahead of its result write, as the RTL's early completion does.
- The idle power ratio keeps 0.80 points in hand: 14.20 % against 15 % (M8).
- The top's stage global route on L9 has 586 gcell edges over the reduced capacity, all with free tracks; the goal of none is not met. Detailed routing ends with 0 violations.
- The top's hold buffers: 4,057 on L9 (L8: 4,142), most at the ingress ports, for the cause of R23.
- Cell count: 364,459 cells as placed (M8) against about 225,000 at N = 6, the smallest allowed count (DR-29, see Slice count).
- SRAM macros: 42 at six slices, against the requirements' 56 at eight.
- The RTL reads an undriven bit, the diagonal of the context unit's same-set matrix (DR-33); the equivalence proof takes open values of the RTL as don't care.
- `make bench-netlist`, `make bench-mutant`, `make bench-misses` and `make step-check` are in no CI or sign-off step.
- The top's design bench runs take 171 s in the sign-off's simulator (M8), over its advice of 40 s.
- The pipeline model covers 2 sets; 3 sets did not finish (R17, R26).
- Sign-off's drc check samples about a fifth of the top's windows in each run (497 of 2,484 in M8).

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
