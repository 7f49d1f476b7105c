# KELLS-FRA

KELLS-FRA is the tunneled mirror-traffic fragment reassembler of a packet broker.
It takes GRE/ERSPAN and VXLAN mirror tunnels fragmented in their outer IPv4
header from four 128-bit AXI4-Stream ingress ports, rebuilds each datagram,
strips the outer headers and the tunnel, and sends the inner frame to the egress
port of the datagram's first fragment.
The block is a dispatch top (`kells_fra`) over six identical hardened slices
(`kells_slice`, seven SRAM macros each), in ASAP7 at 1.0 GHz.

![Routed top with six slices, layout L20 (this commit's RTL and flow)](runs/kells_fra_final.png)

The congestion maps of the top's placement stand in runs/ (L8: `runs/kells_fra_congestion.png`; L5 to L7 in records R23 and R25).

## State

This commit's RTL is release 1.0's design with these changes since:

- the clock gates of the SRAM macros and of 330 seldom-written storage groups of the slice (*KELLS-FRA specification and plan*, section "Storage and macro clock gates");
- the mends of eight design faults (runs/README.rst, R32) and the last-fragment latency and bypass-rate changes of design review DR-50 to DR-55 and DR-63 to DR-67 (R37, R40);
- the mends of four slice faults (R45): a cut frame's short mark at its last beat, ahead of any read of the word that beat completes (DR-70 to DR-72); the fetch's next-block request only once its word is written (DR-71); an eviction that waits only for its own datagram's fragment in write, and a parked eviction or set-full drop (DR-75); walks that start without job-queue room, with a 4-entry hold for their completions (DR-76, DR-77);
- a walk pair whose offset-0 head is longer than 64 bytes starts on the writer's copy while the head is still written (R57, DR-84): two pieces with the MF-0 piece first now take 18 cycles, from 20 to 23.

The layout's hold repair takes the kit's delay cells (R48), and no scan chain ends on a synchroniser's first stage reached through an inverter (R52).
The top's clock tree balances its registers to the slices' register mean as the slice's abstract measures it (R54), and flat timing passes.
The last-fragment latency is measured over every legal datagram shape, up to 256 pieces, each fragment sent once the slice has finished with the one before it (R46, R49, R56): it misses its target of 18 cycles, at 291 cycles worst.
The slice's abstract obstructs the slice's metal outside its outline, the supply via landings on its edge rails among it, so the top's wires keep the minimum spacing from them (R58).
`make metal-space` measures the minimum spacing of M1 to M9 at every facing edge over the whole die of the top and the ECO top.

Run M16 built layout L20 on commit dfa06e1: the slice is L19's (the same RTL, netlist and layout), the slice's abstract was written again with its edge metal, the top was laid out again from its netlist, and the ECO stage ran again on the slice.
The four sign-off runs ran with `--record`, each as its own make call.
They gave SIGNOFF PASS at the slice (28 checks) and at the ECO slice (29 checks), and SIGNOFF OPEN at the top and the ECO top (28 checks pass; `goals` fails on the latency, 291 against 18, a listed miss).
The ECO stage added 87 cells and moved none; its netlist proof and both ECO proofs passed.
Flat timing and the project's own checks (scan flush, four-state, idle power, Vt share, utilization, floorplan, metal spacing) passed on L20.
`make bench-misses` and `make latency-walks` were not run again on L20: the RTL is that of L19.
runs/signoff.csv takes the four runs' figures.
CI (`make ci`) on a clean clone of commit b7218ed (later commits change documents, runs/ and the metal spacing check only): 13 passed, 0 failed, 41 min; its mutant checks catch 30 of 30 and 20 of 20 at the slice and at the top.
`make metal-space-test`, the CI step added since, passed on a clean clone of commit dfa06e1 with an empty environment.
Release 1.0 stays commit ab31e54 (run M5); no `make release` ran on later RTL.

Runs named in the table (runs/README.rst keeps the run table and the records):

- M16: layout L20, the four sign-off runs with `--record` and the project's own checks on commit dfa06e1, in separate make calls.
- L20: L19's slice with its edge metal in the abstract, and the top laid out again from L19's netlist, built by M16.
- M15: layout L19 and every step of `make signoff` with `--record` on commit c735dd2, in separate make calls.
- L19: both levels of commit fe70d35's RTL (the same RTL as c735dd2 and dfa06e1), built by M15.
- R58: the top's M3 line ends 14 nm from the slice's edge via landings on L19, and the edge metal in the slice's abstract.
- R57: the walk pair whose offset-0 head is longer than the writer's copy (DR-84).
- R49: the latency runs with completions by a walk over up to 255 successors (`make bench-misses`, the listed `latency` run).
- R56: the walk over every piece under a 36-byte tunnel in both latency runs, and `make latency-walks`, the walk sweep at every arrival position in both revisions.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C: slice | 1.000 ns | setup +46.7 ps, hold +11.6 ps (FF); shift setup +793.3 ps (M16) |
| Core clock: top | 1.000 ns | setup +35.6 ps (`eg3_tready` to `u_egress.fifo_count[3][2]`), hold +13.5 ps (FF); shift setup +821.9 ps (M16) |
| Core clock: flat | 1.000 ns | setup +38.1 ps (SS, `u_top_regs.seed[11]` to `u_parser2.crc_partial[5]`), hold +12.1 ps (FF); shift setup +817.0 ps (M16) |
| Core clock: ECO slice | 1.000 ns | setup +32.7 ps, hold +11.6 ps (FF); shift setup +793.3 ps (M16) |
| Core clock: ECO top | 1.000 ns | setup +35.6 ps, hold +13.5 ps (FF); shift setup +821.9 ps (M16) |
| Modes | functional and scan shift | both timed at SS, TT and FF at both levels and flat; every mode's constraints pass the constraint check (M16) |
| Clock uncertainty | 30 ps setup, 8 ps hold | on every clock of both levels in both modes (M16, constraint check) |
| Ring clock | 100 MHz, asynchronous | 10.0 ns in both modes; every crossing at both levels listed and through a synchronizer, a held word or a static input (M16, crossing check) |
| Scan shift | 100 MHz | 10.0 ns; setup +793.3 ps (slice), +821.9 ps (top) (M16) |
| Ingress I/O delay | 400 ps | inputs setup +54.2 ps (SS), hold +18.3 ps (FF); `igP_tready` +322.6 ps, +58.9 ps (flat, M16) |
| Egress I/O delay | 500 ps | outputs setup +106.1 ps (SS), hold +31.1 ps (FF); `egP_tready` +38.2 ps, +28.7 ps (flat, M16) |
| Ring I/O delay | 4.5 ns | inputs setup +4,828.2 ps (SS), hold +93.3 ps (FF); outputs +4,954.8 ps, +161.8 ps (flat, M16) |
| Placed setup, SS, ideal clocks (5 % of the period) | at worst -50 ps | **missed** at the slice: -86.3 ps (the reader's job queue to `halves_left`; +37.1 ps after the tree, +42.6 ps final); top +26.1 ps (L20, func, router's report) |
| Slice sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 28 checks (M16) |
| Top sign-off, base revision | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass (levels among them); `goals` fails on `bench_max_last_fragment_latency_cycles`, 291 against 18, a listed miss (M16) |
| Slice sign-off, ECO revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks; frozen placement, clock tree, ports, pins, pin order and outline 0 changes (M16) |
| Top sign-off, ECO revision | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass (levels among them); `goals` fails on the latency, 291 against 18, a listed miss (M16) |
| ECO cells added, moved | at most 150, 300 | 87 added, 0 moved, 0 removed, no register, 0 router violations (M16) |
| ECO proved equal to the patched RTL | equivalence check exit 0 | equivalent (105 s); its mutant step finds `_49340_` (cone of `ring_out[0]`) NOT-EQUIVALENT in 387 s (M16) |
| Equivalence, placed slice to RTL (CI) | equivalence check exit 0 | equivalent (31 s); its mutant step NOT-EQUIVALENT in 130 s of 600 s (CI trial of b7218ed) |
| Ingress throughput, balanced | 4.0 beats per cycle | 4.000 (M16) |
| Random keys (known limit) | reported | 2.735 beats per cycle (M16) |
| Slice throughput, fragments | 1.0 beat per cycle | 1.000 (M16) |
| Slice throughput, bypass frames of 5 to 12 beats | 1.0 beat per cycle | 1.000 a port and 4.000 over four ports (top); frames of 3 and 4 beats 0.750 and 1.000 at the block's ports (M16) |
| Last fragment to first stripped beat | at most 18 cycles, each fragment sent once the slice has finished with the one before it | **missed**: 291 cycles worst over every legal shape (256 pieces of 8 bytes under a 36-byte tunnel completed by a walk over the other 255, 1 cycle a piece); `make latency-walks` 291 over 5,376 datagrams at every arrival position, both revisions (commits 4d7e6a7 and 236445b); 40 over the shapes of up to 8 pieces; the listed `latency` run 291 (2,440 datagrams, 314 over 18); 18 for the budget's shapes, two-piece datagrams in offset order and two pieces with the MF-0 piece first (R56, R57, M15, M16) |
| In-order header to context write-back | at most 6 cycles | RTL assertion in the context pipeline, holds in every run |
| Cells as placed, whole block | about 225,000 | 406,390 (6 x 56,978 + 64,522) (L20) |
| SRAM macros | 56 | 42 (6 slices) |
| Slice utilization | 52 % | 52.10 % at the floorplan; 54.92 % final, within the project's band of 52 % +- 3 points (M16) |
| Slice outline | 3:2, locked at 34,110 um2 at most | 226.368 x 150.66 um (1.503), 34,105 um2, frozen (M16) |
| Slice routing layers | M1 to M6 | 0 nets above M6 (M16, routing check) |
| Top routing layers | signals to M7, M8 and M9 for power | 0 signal nets above M7, 0 nets above M9 (M16, routing check) |
| Top floorplan | two rows facing a spine, channels at most 12 um, ingress west, egress east, ring south | 6 slices, 3 in each row; `make check-floorplan-top` passes, chain ends included (CI trial of b7218ed) |
| Top die | no limit; about 800 x 320 um for eight slices in the architecture | 699.84 x 366.12 um |
| Clock insertion, top pin to any flop | at most 595 ps | 461.7 ps (SS), 304.8 ps (FF) (flat, M16) |
| Clock skew over all flops | at most 100 ps | 36.2 ps (SS), 25.0 ps (FF); the top's registers' mean 3.8 ps after the slices' (SS) (flat, M16) |
| SLVT share | at most 35 % of cells | 7.42 % (30,137 of 406,390) (M16) |
| Static IR drop, slice share | 0.6 % of 3 % | 0.222 % (VDD; VSS 0.212 %) at 26.27 mW (M16) |
| Static IR drop, top share | 2.4 % of 3 % | 1.731 % (VDD; VSS 1.580 %) with each slice at 26.27 mW (M16) |
| Sum of the levels' IR drops | 3 % | 1.953 % (M16) |
| Idle power, standard cells | at most 15 % of full load | 13.62 % (16.00 mW idle, 117.45 mW load) (M16) |
| Slice power, its power workload, TT | --- | 26.27 mW (M16) |
| Block power, workload, TT | --- | 204.0 mW (M16) |
| Mutants caught, design's own bench | 85 % of 30, 70 % of 20 | slice 30/30, 20/20; top 30/30, 20/20; ECO slice 30/30, 20/20; ECO top 30/30, 19/20 (survivor 91) (M16) |
| Coverage, lines and branches | 90 % | slice 99.65 %, 99.07 %; top 99.83 %, 99.19 % (M16) |
| Scan chains | every chain shifts | slice 2 chains, top 9 chains, four-state and two-state runs pass (M16) |
| Control outputs after reset | never unknown | block and slice pass from an unknown start (M16) |

## Closed

- Base slice on L19, the slice of L20: M16 gives SIGNOFF PASS (28 checks) on commit dfa06e1, with M15's figures.
- Metal spacing at the slices' edges (R58): on L19 three of the top's M3 line ends stood 14.0 nm from the slices' edge via landings, against 18 nm, and sign-off's drc check did not show them. The slice's abstract now obstructs its metal outside the outline, and `make metal-space` finds 0 gaps under the minimum on M1 to M9 over the whole die of L20's top and ECO top (M16). It fails drawn gaps at short edges and passes the same shapes at the minimum (`make metal-space-test`, in CI).
- ECO revision on L20: the ECO stage adds 87 cells and moves none, with no register, and its netlist is proved equal to the patched synthesis; M16 gives SIGNOFF PASS at the ECO slice (29 checks, frozen placement, clock tree, ports, pins and outline unchanged). The ECO netlist is proved equal to the patched RTL (105 s), and its mutant step finds `_49340_` NOT-EQUIVALENT (387 s).
- Flat timing on L20 (M16): setup +38.1 ps at SS, hold +12.1 ps at FF, insertion 461.7 ps, skew 36.2 ps. The top's clock tree takes the slice's register mean from the slice's abstract, so it no longer delays the slices' clock pins (R54).
- Every step of `make signoff` ran on L20 (M16) as separate make calls: 20 of 20 passed, the two top sign-offs as SIGNOFF OPEN on the listed latency goal alone.
- Two pieces with the MF-0 piece first and an offset-0 piece of 80 to 240 bytes (DR-84): 18 cycles, from 20 to 23; the `latency` run judges the shape against 18 cycles, and fails on the earlier reader (R57).
- A completion copied into the hold in the cycle of a pop: the slice run `block_limits` reaches it with 3 held, and `make reach-check` fails a listed run that doesn't (R55). Four held and a copy can't meet, by reading of the RTL.
- The slice's final utilization: 54.92 % (L19, the slice of L20), within the project's band of 52 % +- 3 points, since hold repair takes the kit's delay cells (R48; L14 55.20 %).
- The top's scan chain ends: no chain ends on a synchroniser's first stage, and the top's floorplan check holds each chain's end (R52).
- The four slice faults of R45 (cut frames, a paused frame, evictions beside a paused fragment, walks under egress backpressure): each is mended in both revisions, and each has a bench case that fails on the earlier RTL and passes now. `make reach-check` shows that the listed runs reach the parked command and fill the completion hold to its four entries (R51).
- The eight design faults of R32: each is mended in both revisions, and each has a bench case that fails on the earlier RTL and passes now.
- Bypass rate of short frames (DR-55): `bypass_runt` gives 1.000, 0.759, 1.000 and 1.000 beats a cycle; the block's `workload` run checks the same sizes at the ports (1.000, 0.750, 1.000, 1.000), signed off in M16.
- The clock gate checks judge no edge after an unknown enable, so the block's four-state run under them passes (R50).
- Both equivalence mutant steps take the first AND2x2 in the input cone of a register that drives a ring output, and pass only on NOT-EQUIVALENT (R34).
- The project's four-state bench checks pass a run only with the simulator's exit 0, so a failed RTL assertion fails the run (R36).
- Resets at the minimum lengths (R22, R24, DR-36 to DR-38): both benches' `reset_release` runs pass in both revisions.
- Locked slice outline: 34,105 um2 against at most 34,110 um2, frozen in the slice's setup.

## Open items

- The top is not signed off. M16 gives SIGNOFF OPEN at the top: its `goals` check fails on the last-fragment latency, 291 cycles in the listed `latency` run against 18. A datagram completed by a walk waits for the walk to pass every contiguous successor, one a cycle, so 256 pieces take up to 291 cycles; under a 36-byte tunnel with 8-byte pieces the first stripped beat then needs the fifth to seventh pieces, reached by the walk from the head (DR-86, DR-87). Fragments sent closer than the definition queue behind their own datagram's walks (2,536 cycles for 256 pieces 32 cycles apart, probe run, R56). Over the other shapes the worst is 40 cycles: datagrams of three or more short pieces, walks that complete inside the list, an offset-0 piece that arrives last, and heads behind three or four other heads (DR-80 to DR-83, DR-85). The budget's shapes, two-piece datagrams in offset order and two pieces with the MF-0 piece first stay within 18. The causes are in *KELLS-FRA specification and plan*, section "Latency budget". The 18 cycles can't hold for a datagram completed by a walk over more than a few successors in an ordering engine that walks its descriptor list, and the RTL is unchanged for DR-80 to DR-83 and DR-85 to DR-87 (DR-84 is fixed, R57). signoff/pending lists the goal, `bench-misses` and `latency-walks`.
- The ECO top is not signed off either: M16 gives SIGNOFF OPEN there on the same latency goal. Its draw leaves mutant 91, which keeps its written reason (*KELLS-FRA integration notes*, section "Known limits and listed misses").
- One command can be parked at a time; an RTL assertion checks that no second one waits, and no run reaches that state. A completion copied into the hold in the cycle of a pop is reached with 3 held, not with 4 (R55); the swap case depends on the walks' timing, within about 40 cycles. A bypass frame paused at ingress holds its egress port, and other slices' frames to that port, for the pause (read from the RTL, in no run).
- No release of this RTL: `make release` has not run on it (its `--release` bars need nothing open), and no `release-1.1` tag exists. `make handoff` wrote the views of L20 in both revisions after M16 (56 files, 5.09 GB; the manifest names commit 8b87534, the slices' runs PASS and the tops' OPEN).
- The Murphi pipeline model is cut to walk results 2 to 4 cycles after the start, and a fourth size counts the wait on the valid bits alone; every model passes within its 300 s (`ctx_pipeline` 2,631,032 states in 70 s), and every mutant switch fails (model/README.rst). Key and version checks with two or more walk places and 5-cycle results are left out. The models leave out the chained egress grant, the kept chained request, the reader's pair starts and start-cycle pushes, the walk's head read ahead, the writer's copies and records, and the hold of four walk completions.
- The top's stage global route has 344 gcell edges over the reduced capacity (L20; 29 on L19), and the slice's 3; the goal of none is not met. Detailed routing ends with 0 violations.
- The top's hold buffers stand mostly at the ingress ports, for the cause of R23. The top's worst setup path (+35.6 ps, M16) runs from `eg3_tready` to `u_egress.fifo_count[3][2]`.
- The slice's placement misses the project's own judge of -50 ps at ideal clocks: -86.3 ps on L19, on the reader's path from its job queue through the copy compare and the piece push to `halves_left`; the tree and repair close it (+37.1 ps, +42.6 ps final).
- Cell count: 406,390 cells as placed (L20) against about 225,000 at N = 6, the smallest allowed count (DR-29, see Slice count).
- SRAM macros: 42 at six slices, against the requirements' 56 at eight.
- The RTL reads an undriven bit, the diagonal of the context unit's same-set matrix (DR-33); the equivalence proof takes open values of the RTL as don't care.
- `make bench-netlist`, `make bench-mutant`, `make bench-misses`, `make latency-walks`, `make step-check`, `make reach-check`, `make ctx-check` and `make model` are in no CI or sign-off step.
- The slice's design bench holds the sign-off's limit of 12 runs. The slice run `forward_evict` (a walk result delayed by an eviction write into the update cycle of a header of its set, then the next header of that set) stands as an extra bench in both slice sign-off configurations, so the sign-off's bench check, the gate-level runs and `make bench-netlist` do not run it. The sign-off's mutant and coverage checks take extra benches on the RTL; no sign-off has run with this one yet. `make ctx-check` runs it in both revisions.
- The top's design bench runs take 222 s in the sign-off's simulator (M16), over its advice of 40 s.
- The pipeline model covers 2 sets; 3 sets did not finish (R17, R26).
- Sign-off's drc check samples about a fifth of the top's windows in each run (518 of 2,590 in M16), and the kit's deck that it runs drops every M1 to M3 spacing gap at an edge of 36 nm or less. `make metal-space` stands in for the minimum spacing over the whole die at every edge (0 gaps on L20, M16); the deck's other rules are judged in the sampled windows alone.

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
placement, the top's floorplan check, the early sign-off of both levels, and
the metal spacing check on drawn layouts, which must fail three gaps at short
edges and pass the same shapes at the minimum (`make metal-space-test`).
`make signoff` rebuilds both levels and the ECO from this checkout to GDS and
runs the sign-off command on each level of both revisions and the project's own
checks (outside CI; M12 took 250 min in one run, the base levels' runs and own checks about 130 min of it). `make release` took 166 min in M5.
`make model` runs the Murphi models (outside CI).
`make bench-misses` runs the block runs `latency_multi` (every latency shape class and a random sweep of legal shapes, per slice position) and `latency_idle` (the shapes over 18 cycles of at most 8 pieces, the last fragment 100 idle cycles after the one before it, with a check that every fragment is taken with every slice idle) and the slice's bypass-rate run of short frames, and fails while any of them fails (it fails on this commit's RTL, on the latency); `make latency-walks` generates the walk sweep (completion by a walk at every arrival position of 256 pieces under every tunnel kind, and 16 pieces with longer offset-0 pieces), runs it in both revisions with a check that every fragment is taken with every slice idle, and fails while a datagram is over 18 cycles (it fails on this commit's RTL, on the latency; 57 min at 5 runs side by side); `make step-check` checks that the slice's done counters step by one in both revisions, `make reach-check` that listed runs reach the ordering engine's parked command, fill its completion hold and copy into it in the cycle of a pop, and `make ctx-check` that the slice run `forward_evict` reaches a walk result delayed by an eviction write into a header's update of its set and way, then the next header of that set, in both revisions (all outside CI).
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
