# KELLS-FRA

KELLS-FRA is the tunneled mirror-traffic fragment reassembler of a packet broker.
It takes GRE/ERSPAN and VXLAN mirror tunnels fragmented in their outer IPv4
header from four 128-bit AXI4-Stream ingress ports, rebuilds each datagram,
strips the outer headers and the tunnel, and sends the inner frame to the egress
port of the datagram's first fragment.
The block is a dispatch top (`kells_fra`) over six identical hardened slices
(`kells_slice`, seven SRAM macros each), in ASAP7 at 1.0 GHz.

![Routed top with six slices, layout L14 (this commit's RTL)](runs/kells_fra_final.png)

The congestion maps of the top's placement stand in runs/ (L8: `runs/kells_fra_congestion.png`; L5 to L7 in records R23 and R25).

## State

This commit's RTL is release 1.0's design with these changes since:

- the clock gates of the SRAM macros and of 330 seldom-written storage groups of the slice (*KELLS-FRA specification and plan*, section "Storage and macro clock gates");
- the mends of eight design faults (runs/README.rst, R32) and the last-fragment latency and bypass-rate changes of design review DR-50 to DR-55 and DR-63 to DR-67 (R37, R40);
- the mends of four slice faults (R45): a cut frame's short mark at its last beat, ahead of any read of the word that beat completes (DR-70 to DR-72); the fetch's next-block request only once its word is written (DR-71); an eviction that waits only for its own datagram's fragment in write, and a parked eviction or set-full drop (DR-75); walks that start without job-queue room, with a 4-entry hold for their completions (DR-76, DR-77).

The slice's layout pads each input port buffer and keeps the frozen outline (R44).
The last-fragment latency is now measured over every legal datagram shape (R46): it misses its target of 18 cycles, at 40 cycles worst.

Run M10, `make signoff SIGNOFF_RUN_FLAGS=--record` in the working checkout of commit e1cf1e5 on layout L14, gave SIGNOFF PASS at the slice (28 checks) and SIGNOFF OPEN at the top (28 checks pass; `goals` fails on the latency, a listed miss).
Its own checks passed, except the final slice utilization (55.20 % against the band of 52 % +- 3 points).
Its ECO stage failed on L14 (a changed function read a register outside its old cone) and M10 was stopped there.
The ECO steps then ran on the ECO stage's fix (commit 08b78f8), one after another in the same checkout with `--record` (M10E): the ECO stage added 62 cells and moved none, its netlist proof and both ECO proofs passed, the ECO slice gave SIGNOFF PASS (29 checks) and the ECO top SIGNOFF OPEN (28 checks pass; `goals` fails on the same latency miss).
runs/signoff.csv holds M10's and M10E's figures.
The bench cases of R47 and the pipeline model's cut came after M10 and M10E. CI (`make ci`) on a clean clone of commit 6036fda (later commits change this README only): 13 passed, 0 failed, 32 min; its mutant checks catch 30 of 30 and 20 of 20 at the slice and at the top. The trial of 4d6fa2a gave the same.
Release 1.0 stays commit ab31e54 (run M5); no `make release` ran on later RTL.

Runs named in the table (runs/README.rst keeps the run table and the records):

- M10: `make signoff SIGNOFF_RUN_FLAGS=--record` in the working checkout of commit e1cf1e5 (the RTL of 87050fa), 8 threads, up to the ECO stage.
- M10E: the ECO steps of `make signoff` at commit 08b78f8, `make eco-layout` and then `eco-netlist-proof` to `eco-equivalence-mutant` with `SIGNOFF_RUN_FLAGS=--record`, in the same checkout and build.
- L14: both levels of commit 87050fa, 8 threads (built ahead of M10, which kept them by content).
- R46: the latency runs over every legal shape (`make bench-misses`, the listed `latency` run).

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C: slice | 1.000 ns | setup +67.7 ps, hold +11.4 ps (FF); shift setup +801.9 ps (M10) |
| Core clock: top | 1.000 ns | setup +47.2 ps, hold +12.3 ps (FF); shift setup +831.1 ps (M10) |
| Core clock: flat | 1.000 ns | setup +35.5 ps, hold +12.0 ps (FF); shift setup +828.3 ps (M10) |
| Core clock: ECO slice | 1.000 ns | setup +67.2 ps, hold +11.4 ps (FF); shift setup +801.9 ps (M10E) |
| Core clock: ECO top | 1.000 ns | setup +47.2 ps, hold +12.3 ps (FF); shift setup +831.1 ps (M10E) |
| Modes | functional and scan shift | both timed at SS, TT and FF at both levels and flat; every mode's constraints pass the constraint check (M10) |
| Clock uncertainty | 30 ps setup, 8 ps hold | on every clock of both levels in both modes (M10, constraint check) |
| Ring clock | 100 MHz, asynchronous | 10.0 ns in both modes; every crossing at both levels listed and through a synchronizer, a held word or a static input (M10, crossing check) |
| Scan shift | 100 MHz | 10.0 ns; setup +801.9 ps (slice), +831.1 ps (top) (M10) |
| Ingress I/O delay | 400 ps | inputs setup +48.6 ps (SS), hold +17.7 ps (FF); `igP_tready` +316.7 ps, +39.3 ps (flat, M10) |
| Egress I/O delay | 500 ps | outputs setup +91.6 ps (SS), hold +30.3 ps (FF); `egP_tready` +35.5 ps, +25.9 ps (flat, M10) |
| Ring I/O delay | 4.5 ns | inputs setup +4,820.8 ps (SS), hold +92.3 ps (FF); outputs +5,039.7 ps, +135.5 ps (flat, M10) |
| Placed setup, SS, ideal clocks (5 % of the period) | at worst -50 ps | slice -37.3 ps, top +74.7 ps (L14, func, router's report) |
| Slice sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 28 checks (M10) |
| Top sign-off, base revision | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass (levels among them); `goals` fails on `bench_max_last_fragment_latency_cycles`, 38 against 18, a listed miss (M10) |
| Slice sign-off, ECO revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks; frozen placement, clock tree, ports, pins, pin order and outline 0 changes (M10E) |
| Top sign-off, ECO revision | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass (levels among them); `goals` fails on the latency, 38 against 18, a listed miss (M10E) |
| ECO cells added, moved | at most 150, 300 | 62 added, 0 moved, 0 removed, 0 resized, no register, 168 nets routed anew, 0 router violations (M10E) |
| ECO proved equal to the patched RTL | equivalence check exit 0 | equivalent (19 s); its mutant step finds `_51488_` (cone of `ring_out[0]`) NOT-EQUIVALENT in 86 s of 1,500 s (M10E) |
| Equivalence, placed slice to RTL (CI) | equivalence check exit 0 | equivalent (24 s); its mutant step finds `_51488_` (cone of `ring_out[0]`) NOT-EQUIVALENT in 111 s of 600 s (CI trial of 4d6fa2a) |
| Ingress throughput, balanced | 4.0 beats per cycle | 4.000 (M10) |
| Random keys (known limit) | reported | 2.735 beats per cycle (M10) |
| Slice throughput, fragments | 1.0 beat per cycle | 1.000 (M10) |
| Slice throughput, bypass frames of 5 to 12 beats | 1.0 beat per cycle | 1.000 a port and 4.000 over four ports (top); frames of 3 and 4 beats 0.750 and 1.000 at the block's ports (M10) |
| Last fragment to first stripped beat | at most 18 cycles | **missed**: 40 cycles worst over every legal shape (`latency_multi`, random sweep); the listed `latency` run 38 (2,412 datagrams, 362 over 18); 18 for the budget's shapes and two-piece datagrams in offset order (R46, M10) |
| In-order header to context write-back | at most 6 cycles | RTL assertion in the context pipeline, holds in every run |
| Cells as placed, whole block | about 225,000 | 399,974 (6 x 56,210 + 62,714) (L14) |
| SRAM macros | 56 | 42 (6 slices) |
| Slice utilization | 52 % | 52.00 % at the floorplan; 55.20 % final, over the project's band of 52 % +- 3 points (M10) |
| Slice outline | 3:2, locked at 34,110 um2 at most | 226.368 x 150.66 um (1.503), 34,105 um2, frozen (M10) |
| Slice routing layers | M1 to M6 | 0 nets above M6 (M10, routing check) |
| Top routing layers | signals to M7, M8 and M9 for power | 0 signal nets above M7, 0 nets above M9 (M10, routing check) |
| Top floorplan | two rows facing a spine, channels at most 12 um, ingress west, egress east, ring south | 6 slices, 3 in each row; `make check-floorplan-top` passes (CI trial of e1cf1e5) |
| Top die | no limit; about 800 x 320 um for eight slices in the architecture | 699.84 x 366.12 um |
| Clock insertion, top pin to any flop | at most 595 ps | 503.5 ps (SS), 326.3 ps (FF) (flat, M10) |
| Clock skew over all flops | at most 100 ps | 49.7 ps (SS), 27.5 ps (FF) (flat, M10) |
| SLVT share | at most 35 % of cells | 7.72 % (30,883 of 399,974) (M10) |
| Static IR drop, slice share | 0.6 % of 3 % | 0.320 % (VDD; VSS 0.297 %) at 26.70 mW (M10) |
| Static IR drop, top share | 2.4 % of 3 % | 1.750 % (VDD; VSS 1.670 %) with each slice at 26.70 mW (M10) |
| Sum of the levels' IR drops | 3 % | 2.070 % (M10) |
| Idle power, standard cells | at most 15 % of full load | 13.78 % (16.55 mW idle, 120.07 mW load) (M10) |
| Slice power, its power workload, TT | --- | 26.70 mW (M10) |
| Block power, workload, TT | --- | 208.08 mW (M10) |
| Mutants caught, design's own bench | 85 % of 30, 70 % of 20 | slice 29/30, 18/20 (survivors 19, 92, 106); top 29/30, 20/20 (survivor 0) (M10); ECO slice 29/30, 18/20 (19, 92, 106); ECO top 29/30, 19/20 (0, 91) (M10E); slice 30/30, 20/20 and top 30/30, 20/20 with R47's cases (CI trial of 4d6fa2a) |
| Coverage, lines and branches | 90 % | slice 98.15 %, 97.57 %; top 99.83 %, 99.19 % (M10) |
| Scan chains | every chain shifts | slice 2 chains, top 9 chains, four-state and two-state runs pass (M10) |
| Control outputs after reset | never unknown | block and slice pass from an unknown start (M10) |

## Closed

- Base slice on L14: M10 gives SIGNOFF PASS (28 checks), with the static IR drop at 0.320 % against the slice's share of 0.6 % (R44).
- ECO revision on L14: the ECO stage adds 62 cells and moves none, with no register, and its netlist is proved equal to the patched synthesis; M10E gives SIGNOFF PASS at the ECO slice (29 checks, frozen placement, clock tree, ports, pins and outline unchanged). The ECO netlist is proved equal to the patched RTL (19 s), and its mutant step finds `_51488_` NOT-EQUIVALENT (86 s).
- The four slice faults of R45 (cut frames, a paused frame, evictions beside a paused fragment, walks under egress backpressure): each is mended in both revisions, and each has a bench case that fails on the earlier RTL and passes now.
- The eight design faults of R32: each is mended in both revisions, and each has a bench case that fails on the earlier RTL and passes now.
- Bypass rate of short frames (DR-55): `bypass_runt` gives 1.000, 0.759, 1.000 and 1.000 beats a cycle; the block's `workload` run checks the same sizes at the ports (1.000, 0.750, 1.000, 1.000), signed off in M10.
- The project's own checks of M10 pass: flat timing, scan flush, idle power 13.78 %, SLVT share 7.72 %, four-state control, and the floorplan utilization of 52.00 %.
- Both equivalence mutant steps take the first AND2x2 in the input cone of a register that drives a ring output, and pass only on NOT-EQUIVALENT (R34).
- The project's four-state bench checks pass a run only with the simulator's exit 0, so a failed RTL assertion fails the run (R36).
- Resets at the minimum lengths (R22, R24, DR-36 to DR-38): both benches' `reset_release` runs pass in both revisions.
- Locked slice outline: 34,105 um2 against at most 34,110 um2, frozen in the slice's setup.

## Open items

- The top is not signed off. M10 gives SIGNOFF OPEN at the top: its `goals` check fails on the last-fragment latency, 38 cycles in the listed `latency` run against 18. Over every legal shape the worst is 40 cycles (R46, `make bench-misses`). The budget's shapes and two-piece datagrams in offset order stay within 18. Datagrams of three or more short pieces, walks that complete inside the list, an offset-0 piece that arrives last, and heads behind three or four other heads take 20 to 40 cycles. The causes are in *KELLS-FRA specification and plan*, section "Latency budget", and design review DR-80 to DR-85; no RTL change for them has been made. signoff/pending lists the goal and `bench-misses`.
- The slice's final utilization is 55.20 %, over the project's band of 52 % +- 3 points (M10). The outline is frozen at the locked area, and R45's mends added 214 flops and 657 cells a slice. signoff/pending lists it as `utilization`. At 52 % the sizing rule would give 228.096 x 151.2 um (34,488 um2), over the locked 34,110 um2.
- M10 is not one whole `make signoff`: its ECO stage failed on a flow fault, and the ECO steps ran apart, after the fix, as M10E.
- Mutant survivors of M10's draws: slice 19, 92 and 106, top 0, and ECO slice 19, 92 and 106, ECO top 0 and 91 (M10E). The slice's three and the top's 0 fail new cases of the slice runs `block_limits` and `evict` and the block run `timeout` when made by hand in both simulators (R47), and the sign-off's mutant check in the CI trial of 4d6fa2a, on the same draws, catches 30 of 30 and 20 of 20 at both levels. The ECO draws did not run again on those cases. The ECO top's 91 keeps its written reason (*KELLS-FRA integration notes*, section "Known limits and listed misses"). The design's own RTL assertions catch top 0 in 11 of the 12 block runs; the sign-off's mutant check does not count them.
- The completion hold and the parked command are reached in the cases only as the mutants show; no bench check states that a run reaches them.
- One command can be parked at a time; an RTL assertion checks that no second one waits, and no run reaches that state. A bypass frame paused at ingress holds its egress port, and other slices' frames to that port, for the pause (read from the RTL, in no run).
- No release of this RTL: `make release` has not run on it, no `release-1.1` tag exists, and `make handoff` has not written its views.
- The Murphi pipeline model is cut to walk results 2 to 4 cycles after the start, and a fourth size counts the wait on the valid bits alone; every model passes within its 300 s (`ctx_pipeline` 2,631,032 states in 70 s), and every mutant switch fails (model/README.rst). Key and version checks with two or more walk places and 5-cycle results are left out. The models leave out the chained egress grant, the kept chained request, the reader's pair starts and start-cycle pushes, the walk's head read ahead, the writer's copies and records, and the hold of four walk completions.
- The idle power ratio keeps 1.22 points in hand (13.78 %, M10).
- The top's stage global route has 229 gcell edges over the reduced capacity (L14); the goal of none is not met. Detailed routing ends with 0 violations.
- The top's hold buffers stand mostly at the ingress ports, for the cause of R23.
- Cell count: 399,974 cells as placed (L14) against about 225,000 at N = 6, the smallest allowed count (DR-29, see Slice count).
- SRAM macros: 42 at six slices, against the requirements' 56 at eight.
- The RTL reads an undriven bit, the diagonal of the context unit's same-set matrix (DR-33); the equivalence proof takes open values of the RTL as don't care.
- `make bench-netlist`, `make bench-mutant`, `make bench-misses`, `make step-check` and `make model` are in no CI or sign-off step.
- The top's design bench runs take 168 s in the sign-off's simulator (M10), over its advice of 40 s.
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
checks (outside CI; the base levels' runs and own checks took about 110 min in M10, the ECO steps 80 min in M10E). `make release` took 166 min in M5.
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
