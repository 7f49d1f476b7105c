# KELLS-FRA

KELLS-FRA is the tunneled mirror-traffic fragment reassembler of a packet broker.
It takes GRE/ERSPAN and VXLAN mirror tunnels fragmented in their outer IPv4
header from four 128-bit AXI4-Stream ingress ports, rebuilds each datagram,
strips the outer headers and the tunnel, and sends the inner frame to the egress
port of the datagram's first fragment.
The block is a dispatch top (`kells_fra`) over six identical hardened slices
(`kells_slice`, seven SRAM macros each), in ASAP7 at 1.0 GHz.

![Routed top with six slices, layout L13 (this commit's RTL)](runs/kells_fra_final.png)

The congestion maps of the top's placement stand in runs/ (L8: `runs/kells_fra_congestion.png`; L5 to L7 in records R23 and R25).

## State

This commit's RTL is release 1.0's design with these changes since:

- the clock gates of the SRAM macros and of 330 seldom-written storage groups of the slice (*KELLS-FRA specification and plan*, section "Storage and macro clock gates");
- the mends of eight design faults (runs/README.rst, R32): a 16,384-byte fragment that freed the slice's whole buffer, an empty last beat that left with a byte, an eviction that hung behind 128 refused fragments, the reader holding the next-block port while it waited, the last-fragment latency of up to 25 cycles, bypass frames at 0.81 beats a cycle, a ring read word cleared in reset, and the base revision's held blocks of a datagram discarded on completion;
- the last-fragment latency and bypass-rate changes of design review DR-50 to DR-55 (R37): the kept chained egress request and the direct free of a bypass frame's chain, the reader's start-cycle read and push with the writer's second-piece record, completion by a walk ahead of its result write with walk pairs and the hint's egress port, a second offset-0 copy, a third-piece record and walk pairs started on a filling copy (all in M9);
- the changes that close the last three latency shapes (R40, after M9): the walk's stop ahead, the header's issue on an offered walk result and a second-piece record from the stop ahead (DR-63), the paced pieces' start from the third-piece record (DR-67), and a third offset-0 copy (DR-50).

Run M9, `make signoff SIGNOFF_RUN_FLAGS=--record` in the working checkout of commit d7cdec3, gave SIGNOFF PASS at the slice and the top of the base revision, and at the slice and the top of the ECO revision, and the project's own checks passed (flat timing, scan flush, idle power, SLVT share, utilization, four-state control). Its layout stages found their inputs unchanged and kept layout L10 (built from commit 5fdef62, whose RTL, constraints and flow files are d7cdec3's); the ECO stage and every sign-off step ran in M9.
runs/signoff.csv holds its figures.
The RTL of this commit is not in M9. Its layout L13 routes with 0 violations at both levels. On L13 the sign-off's `slack` and `electrical` checks pass at both levels (`signoff run --only slack,electrical`), and the project's flat timing, idle power, SLVT share and utilization checks pass. The slice's whole sign-off run on L13 fails its IR drop goal, 0.649 % against 0.6 % (R43). The top's other checks, the ECO stage and the ECO runs have not run on L13.
CI (`make ci`) on a clean clone of commit 6ba7fce (this commit's RTL and benches; the `orders` case of R42 came later): 13 passed, 0 failed, 51 min beside M9.
Release 1.0 stays commit ab31e54 (run M5); no `make release` ran on later RTL.

Runs named in the table (runs/README.rst keeps the run table and the records):

- M9: `make signoff SIGNOFF_RUN_FLAGS=--record` in the working checkout of commit d7cdec3, on L10, 8 threads.
- L10: both levels of commit 5fdef62 (the RTL of d7cdec3), 8 threads.
- L13: both levels of commit 82bb839 (this commit's RTL), 8 threads; `signoff run --only slack,electrical` on each level and the project's own checks.
- R40: the latency changes and their bench runs (`make bench-misses`, `make eco-benches`).
- R43: `signoff run signoff/kells_slice.toml` on L13's slice (no `--record`).

| Target (specification) | Limit | Measured, M9 (L10) | L13 (this commit's RTL) |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C: slice | 1.000 ns | setup +65.2 ps, hold +11.4 ps (FF); shift setup +796.7 ps | setup +72.7 ps, hold +11.6 ps (FF); shift setup +791.3 ps |
| Core clock: top | 1.000 ns | setup +27.6 ps, hold +12.6 ps (FF); shift setup +842.9 ps | setup +46.9 ps, hold +7.0 ps (FF); shift setup +844.0 ps |
| Core clock: flat | 1.000 ns | setup +23.5 ps, hold +11.9 ps (FF); shift setup +837.3 ps | setup +30.8 ps, hold +11.4 ps (FF); shift setup +831.9 ps |
| Core clock: ECO slice | 1.000 ns | setup +51.2 ps, hold +11.4 ps (FF); shift setup +796.7 ps | not run |
| Core clock: ECO top | 1.000 ns | setup +27.6 ps, hold +12.6 ps (FF); shift setup +842.9 ps | not run |
| Modes | functional and scan shift | both timed at SS, TT and FF at both levels and flat; every mode's constraints pass the constraint check | both timed at SS, TT and FF at both levels and flat (slack check) |
| Clock uncertainty | 30 ps setup, 8 ps hold | on every clock of both levels in both modes | not run (constraint checks) |
| Ring clock | 100 MHz, asynchronous | 10.0 ns in both modes; 63 crossings at the top and 84 in the slice, each through a synchronizer, a held word or a static input | not run (crossing check) |
| Scan shift | 100 MHz | 10.0 ns; setup +796.7 ps (slice), +842.9 ps (top) | 10.0 ns; setup +791.3 ps (slice), +844.0 ps (top) |
| Ingress I/O delay | 400 ps | inputs setup +89.7 ps (SS), hold +14.0 ps (FF); `igP_tready` +280.6 ps, +44.5 ps (flat) | inputs setup +85.6 ps (SS), hold +19.8 ps (FF); `igP_tready` +328.0 ps, +25.4 ps (flat) |
| Egress I/O delay | 500 ps | outputs setup +115.7 ps (SS), hold +27.6 ps (FF); `egP_tready` +23.5 ps, +31.0 ps (flat) | outputs setup +122.1 ps (SS), hold +27.0 ps (FF); `egP_tready` +30.8 ps, +26.6 ps (flat) |
| Ring I/O delay | 4.5 ns | inputs setup +4,716.5 ps (SS), hold +99.6 ps (FF); outputs +5,088.7 ps, +133.2 ps (flat) | inputs setup +4,788.1 ps (SS), hold +70.1 ps (FF); outputs +5,157.4 ps, +102.4 ps (flat) |
| Placed setup, SS, ideal clocks (5 % of the period) | at worst -50 ps | L10: slice -6.2 ps, top +67.0 ps (func, router's report) | slice -24.6 ps, top +41.2 ps (func, router's report) |
| Slice sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF FAIL: 26 checks pass; `goals` fails on the IR drop (0.649 % against 0.6 %), `record` on figures that differ from M9's (R43) |
| Top sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks (levels among them) | `slack` and `electrical` pass; the other checks not run |
| Slice sign-off, ECO revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks (frozen and the ECO goals among them) | not run |
| Top sign-off, ECO revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks (levels among them) | not run |
| ECO cells added, moved | at most 150, 300 | 50 added, 0 moved, 0 removed, 0 resized, no register, 139 nets routed anew, 0 router violations | not run |
| ECO proved equal to the patched RTL | equivalence check exit 0 | equivalent (42 s); its mutant step finds `_48080_` (cone of `ring_out[0]`) NOT-EQUIVALENT in 171 s of 1,500 s | not run |
| Equivalence, placed slice to RTL (CI) | equivalence check exit 0 | a CI step, not in M9 | equivalent (44 s); its mutant step finds `_51319_` (cone of `ring_out[0]`) NOT-EQUIVALENT in 165 s of 600 s (CI trial of 6ba7fce) |
| Ingress throughput, balanced | 4.0 beats per cycle | 4.000 | 4.000 (CI trial of 6ba7fce, bench check) |
| Random keys (known limit) | reported | 2.735 beats per cycle | 2.735 beats per cycle (CI trial of 6ba7fce) |
| Slice throughput, fragments | 1.0 beat per cycle | 1.000 (1.000 with one swapped pair) | 1.000 (1.000 with one swapped pair) (CI trial of 6ba7fce) |
| Slice throughput, bypass frames of 5 to 12 beats | 1.0 beat per cycle | 1.000 (slice); 1.000 a port and 4.000 over four ports (top); frames of 3 and 4 beats 0.750 and 1.000 at the block's ports | the same (CI trial of 6ba7fce) |
| Last fragment to first stripped beat | at most 18 cycles | 18, worst of the listed `latency` run (1,752 datagrams), every slice position; misses up to 24 cycles for three shapes of `latency_multi` (R37) | 18, worst of the listed `latency` run (1,968 datagrams) and of every `latency_multi` shape, every slice position, both revisions (R40) |
| In-order header to context write-back | at most 6 cycles | RTL assertion in the context pipeline, holds in every run | RTL assertion in the context pipeline, holds in every run |
| Cells as placed, whole block | about 225,000 | 383,035 (6 x 52,947 + 65,353) | 397,115 (6 x 55,305 + 65,285) |
| SRAM macros | 56 | 42 (6 slices) | 42 (6 slices) |
| Slice utilization | 52 % | 51.47 % at the floorplan, 54.78 % final | 51.68 % at the floorplan, 54.83 % final |
| Slice outline | 3:2, locked at 34,110 um2 at most | 224.64 x 149.04 um (1.507), 33,480 um2 | 226.368 x 150.66 um (1.503), 34,105 um2 (final DEF) |
| Slice routing layers | M1 to M6 | 0 nets above M6 (routing check) | not run (routing check) |
| Top routing layers | signals to M7, M8 and M9 for power | 0 signal nets above M7, 0 nets above M9 (routing check) | not run (routing check) |
| Top floorplan | two rows facing a spine, channels at most 12 um, ingress west, egress east, ring south | 6 slices, 3 in each row; `make check-floorplan-top` passes (CI trial of 054fbc9) | the same; `make check-floorplan-top` passes (CI trial of 6ba7fce) |
| Top die | no limit; about 800 x 320 um for eight slices in the architecture | 694.656 x 362.88 um | 699.84 x 366.12 um |
| Clock insertion, top pin to any flop | at most 595 ps | 465.8 ps (SS), 308.1 ps (FF) (flat) | 486.7 ps (SS), 315.5 ps (FF) (flat) |
| Clock skew over all flops | at most 100 ps | 31.8 ps (SS), 25.4 ps (FF) (flat) | 46.7 ps (SS), 33.2 ps (FF) (flat) |
| SLVT share | at most 35 % of cells | 8.66 % (33,172 of 383,035) | 7.89 % (31,352 of 397,115) |
| Static IR drop, slice share | 0.6 % of 3 % | 0.245 % (VDD; VSS 0.214 %) at 26.39 mW | 0.649 % (VDD; VSS 0.538 %) at 26.61 mW: over the share (R43) |
| Static IR drop, top share | 2.4 % of 3 % | 1.658 % (VDD) with each slice at 26.39 mW | not run |
| Sum of the levels' IR drops | 3 % | 1.903 % | not run |
| Idle power, standard cells | at most 15 % of full load | 14.22 % (16.49 mW idle, 115.97 mW load) | 14.13 % (16.73 mW idle, 118.40 mW load) |
| Slice power, its power workload, TT | --- | 26.39 mW | 26.61 mW (R43) |
| Block power, workload, TT | --- | 204.22 mW | not run |
| Mutants caught, design's own bench | 85 % of 30, 70 % of 20 | slice 30/30, 20/20; top 29/30, 20/20 (survivor 0); ECO slice 30/30, 20/20; ECO top 28/30, 18/20 (survivors 0, 22, 91, 102) | slice 30/30, 20/20; top 30/30, 20/20 (CI trial of 6ba7fce) |
| Coverage, lines and branches | 90 % | slice 99.63 %, 98.99 %; top 99.78 %, 99.22 % | slice 99.64 %, 98.94 % (R43); top passes (CI trial of 6ba7fce) |
| Scan chains | every chain shifts | slice 2 chains, top 9 chains, four-state and two-state runs pass | not run |
| Control outputs after reset | never unknown | block and slice pass from an unknown start | `make fourstate` passes (R40) |

## Closed

- Base sign-off runs on L10: M9 gives SIGNOFF PASS at the slice (28 checks) and the top (29 checks), and the project's own checks pass (flat timing, scan flush, idle power 14.22 %, SLVT share 8.66 %, utilization, four-state control).
- ECO revision on L10: the ECO stage adds 50 cells and moves none, with no register, its netlist is proved equal to the patched synthesis and to the patched RTL, and M9 gives SIGNOFF PASS at the ECO slice (29 checks, frozen placement, clock tree, ports, pins and outline unchanged) and the ECO top (29 checks). Both mutant steps pass on NOT-EQUIVALENT: the ECO step on `_48080_` in 171 s of 1,500 s (M9), CI's step on `_51319_` in 165 s of 600 s (CI trial of 6ba7fce).
- The eight design faults of R32: each is mended in both revisions, and each has a bench case that fails on the earlier RTL and passes now.
- Bypass rate of short frames (DR-55): `bypass_runt` gives 1.000, 0.759, 1.000 and 1.000 beats a cycle for VXLAN frames of 51 to 64 bytes, GRE frames of 47 and 48 bytes (3 beats, one frame every 4 cycles asked), GRE frames of 63 and 64 bytes and VXLAN frames of 67 to 82 bytes; the block's `workload` run checks the same sizes at the ports (1.000, 0.750, 1.000, 1.000), signed off in M9.
- Last-fragment latency: every shape of the block run `latency_multi` within 18 cycles in every slice position, in both revisions, on this commit's RTL (R40; `make bench-misses` passes). The listed `latency` run sends them all but the three-port shape, 1,968 datagrams at 15 to 18 cycles. signoff/pending has no latency row.
- Both equivalence mutant steps take the first AND2x2 in the input cone of a register that drives a ring output, and pass only on NOT-EQUIVALENT (R34); a swap to AND2x4 (no change of function) gives EQUIVALENT and fails both steps.
- The project's four-state bench checks pass a run only with the simulator's exit 0, so a failed RTL assertion fails the run (R36).
- M6's and M8's surviving mutants, M9's top survivor 0 and its ECO top survivor 102 each have a bench case that fails on the mutant (R35, R38, R41, R42). M9's top survivor 0 (`kells_reader`, `inject_ready` with the filling copy's word count stuck at 1) fails the `orders` run of both benches in both revisions, made by hand in the four-state and two-state simulators; the sign-off's mutant check in the CI trial of 6ba7fce catches 30 of 30 at the top.
- Locked slice outline: 33,480 um2 (M9) and 34,105 um2 (L13) against at most 34,110 um2.
- Resets at the minimum lengths (R22, R24, DR-36 to DR-38): both benches' `reset_release` runs pass in both revisions (M9, CI).

## Open items

- No whole sign-off on this commit's RTL. M9 signed off the RTL of d7cdec3 on L10. This commit adds the latency changes of R40. On its layout L13 the slice's sign-off run passes 26 checks and fails two (R43): its static IR drop is 0.649 % against the slice's share of 0.6 % (worst node an input buffer at the north edge; L10 read 0.245 %), and its figures differ from M9's record. signoff/pending lists the IR miss under the sign-off's key `kells_slice*:goals:ir_drop_pct`, so the slice's runs give SIGNOFF OPEN, not PASS, until it is mended; whether the top's levels check takes OPEN was not run. The top of L13 passes the `slack` and `electrical` checks; its other checks, the ECO stage and the ECO runs have not run on L13.
- The ECO top's mutant draw in M9 left 0, 22, 91 and 102 (28 of 30, 18 of 20, within the bars). 0 and 102 now fail the `orders` and `eco_orders` runs when made by hand (R41, R42); the sign-off's mutant check has not run on 102's case. 91 and 22 keep written reasons, read and not proved (*KELLS-FRA integration notes*, section "Known limits and listed misses"): 22 changes `tail_short` only in cycles where no reader of it looks.
- L13's slice outline is 34,105 um2, 5 um2 under the locked 34,110 um2: the outline sizes from cell area, and any further slice logic would pass the lock.
- No run measures a walk other than a stop ahead behind a head, paced pieces without a live third-piece record, or a head behind three other heads (R40). A fragment at the copy's end and a stop ahead in one cycle lose the record; no listed run sends that case.
- The mutant steps show that the proofs judge the ring outputs. A cell behind the data-path outputs (`_41776_`, cone of `x_port[0]`) gets no answer within 1,500 s, with or without the resets named (R34). Only one slice bench run (`reset_release`) catches the ring mutant.
- No release of this RTL: `make release` has not run on it, no `release-1.1` tag exists, and `make handoff` has not written its views.
- The Murphi pipeline model ran at commit ba63b01 with the header's issue on an offered walk result (258 s of its 300 s). The models leave out the chained egress grant, the kept chained request, the reader's pair starts and start-cycle pushes, the walk's head read ahead and the writer's copies and records.
- The idle power ratio keeps 0.78 points in hand in M9 (14.22 %) and 0.87 on L13 (14.13 %).
- The top's stage global route has gcell edges over the reduced capacity, all with free tracks: 436 on L10, 492 on L13; the goal of none is not met. Detailed routing ends with 0 violations.
- The top's hold buffers stand mostly at the ingress ports, for the cause of R23.
- Cell count: 383,035 cells as placed (M9) and 397,115 (L13) against about 225,000 at N = 6, the smallest allowed count (DR-29, see Slice count).
- SRAM macros: 42 at six slices, against the requirements' 56 at eight.
- The RTL reads an undriven bit, the diagonal of the context unit's same-set matrix (DR-33); the equivalence proof takes open values of the RTL as don't care.
- `make bench-netlist`, `make bench-mutant`, `make bench-misses` and `make step-check` are in no CI or sign-off step.
- The top's design bench runs take 154 s in the sign-off's simulator (M9), over its advice of 40 s.
- The block bench under the clock-gate checks shows unknown values on the clock gates in its first 8 ns in the four-state simulator; its two-state run passes.
- The pipeline model covers 2 sets; 3 sets did not finish (R17, R26).
- Sign-off's drc check samples about a fifth of the top's windows in each run.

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
checks (outside CI; the base levels' runs and own checks took about 110 min in M10, the ECO steps about 100 min in M10E). `make release` took 166 min in M5.
`make model` runs the Murphi models (outside CI).
`make bench-misses` runs the block run `latency_multi` (every latency shape class and a random sweep of legal shapes, per slice position) and the slice's bypass-rate run of short frames, and fails while either fails (it fails on this commit's RTL, on the latency); `make step-check` checks that the slice's done counters step by one in both revisions (both outside CI).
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
