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

## Release 1.1, in progress

Release 1.1 recovers the clock power that release 1.0 spends on macros and storage that do not change (*KELLS-FRA specification and plan*, sections "Power and area census" and "Storage and macro clock gates").
The RTL on this branch gates each SRAM macro's clock with its `ce` and clocks 330 seldom-written storage groups of the slice through gates of their own, in place of their feedback multiplexers.
The clock tree keeps each gated SRAM on its gate, and the scan chains are put in order of falling clock arrival after the tree is built.
Release 1.1 is not signed off: no `make signoff` has run on this RTL.
The figures below come from trials T1 to T3 (runs/README.rst, R29) and the census C1, in a scratch checkout of the same RTL and flow, before the clock gate checks of the extra benches were extended.

| Figure | Release 1.0 (M5) | Trial T3 | Limit |
|---|---|---|---|
| Slice cells as placed | 56,893 | 46,049 | 52,000 (release 1.1 goal) |
| Slice power, its power workload, TT | 47.10 mW | 28.25 mW | 38 mW (release 1.1 goal) |
| Slice setup, SS / hold, FF (sign-off slack check) | +83.5 ps / +4.1 ps | +64.6 ps / +12.1 ps | 0 |
| Slice static IR drop | 0.416 % | 0.378 % | 0.6 % share |
| Slice outline | 226.368 x 150.66 um | 219.456 x 145.26 um (31,878 um2) | at most 34,110 um2 |
| Top cells as placed | 65,593 | 62,938 | --- |
| Top setup, SS / hold, FF (sign-off slack check) | +40.7 ps / +12.5 ps | +32.0 ps / +12.7 ps | 0 |
| Block power, workload, TT | 329.90 mW | 215.85 mW | --- |
| Top static IR drop (VDD) | 2.398 % | 1.833 % (VSS 1.670 %) | 2.4 % share |
| Sum of the levels' IR drops | 2.81 % | 2.21 % | 2.25 % (release 1.1 goal) |
| Top die | 699.84 x 366.12 um | 679.104 x 355.32 um | --- |
| Idle power ratio | 9.61 % | 14.64 % (16.84 mW idle, 115.08 mW load) | 15 % |
| ECO stage | 63 cells added, 0 moved | 69 cells added, 0 moved, 1 register; netlist equal to the patched synthesis; frozen check passes | 150, 300 |
| ECO slice setup, SS / hold, FF (sign-off slack check) | +66.0 ps / +4.5 ps | +28.2 ps / +12.1 ps | 0 |

On T3 the sign-off runs of every check but the benches, coverage, mutants, levels, goals and the record pass at both levels (22 checks each, `signoff run --only`, R30); the ECO slice's run adds frozen, which passes, and goals, which fails only on the bench's throughput figure that a run without the bench cannot measure (R30).
CI (`make ci`) on a clean clone of commit 5ce8fce, whose tree the later commits change in documents, run records and signoff/pending's wording only: 11 passed, 0 failed, one listed miss (`equivalence-mutant`), 38 min beside other runs.
The idle ratio keeps 0.36 points in hand (DR-39).
Mutants on this RTL (sign-off's coverage and mutant checks, slice at commit cd6e0f2, top at commit 4216433): slice 29 of 30 and 20 of 20 (survivor 26, `u_order.split_end[10]` stuck at 0); top 30 of 30 and 19 of 20 (survivor 100, `u_order.write_shift`'s `~rst` inverted in slice 0). The same change written into the RTL of slice 0 fails the top bench's `orders` run in the simulator, while the sign-off's mutant run passes it; the cause is not found.
The top's own seldom-written storage (egress FIFO, parser registers) stays on multiplexers: converted in a trial synthesis, it cut the top from 38,769 to 34,127 cells but left the latest path 70 to 84 ps short by the synthesis estimate, since the nested gates deepen the top's balanced tree.
The top's design bench runs take 108 s in the sign-off's simulator at commit 4216433 against about 10 s in release 1.0 (about 2,000 gated clock domains), over the sign-off's advice of 40 s.
The release 1.1 review (DR-39 to DR-49) leaves open: an equivalence proof of the gated slice against the base slice (DR-41), the census on the final set of groups (DR-47), and the chain rules on the final netlist (DR-46).
Still to run: `make signoff SIGNOFF_RUN_FLAGS=--record` on the candidate commit, then `make release` from a clean checkout of it, tagged `release-1.1`.

## Release 1.0

Release 1.0 is commit ab31e54.
Its figures come from run M5: `make release` from a clean checkout of commit ab31e54.
M5 built both levels and the ECO from that checkout; its layouts are layout L7, byte for byte (the DEFs and GDSs of both levels, the ECO slice's DEF and GDS and the ECO top's GDS have the same checksums as in M4's checkout).
Each of the four sign-off runs ran with `--release` (the release bars: nothing open, mutants scored on the design's own bench alone, figures compared with runs/signoff.csv):

- slice, base revision: SIGNOFF PASS, 29 checks.
- top, base revision: SIGNOFF PASS, 30 checks.
- slice, ECO revision: SIGNOFF PASS, 30 checks.
- top, ECO revision: SIGNOFF PASS, 30 checks.

`make signoff` inside it: 18 of 19 steps passed, none failed, one listed miss.
The project's own checks passed in M5: flat timing, scan flush, idle power, SLVT share, utilization, four-state control, the ECO stage, the ECO netlist's proofs against the patched synthesis and the patched RTL.
The ECO equivalence proof's mutant netlist gave no answer, the listed miss `eco-equivalence-mutant` (signoff/pending).
`make handoff` then wrote the hand-off views, with each covering run's release verdict in the manifest (M5).
M5 took 166 min (9,930 s), sign-off and hand-off together.
CI (`make ci`) on a clean clone of commit ab31e54: 10 passed, 0 failed, one listed miss (`equivalence-mutant`), 27 min.
Commits after ab31e54 change documents and run records, move the design tools' own commands, options and message matches into `tools/`, add the built commit to the hand-off SDC's first line, add the top's floorplan check and the flat timing's port groups, and carry the work of release 1.1 below; M5's figures and the targets table come from ab31e54.

RTL freeze: the RTL of commit bf028d3 was frozen for the base revision.
The reset fixes of DR-36 to DR-38 (commit 5cff02d) changed the base RTL after the freeze, with the failing `reset_release` runs of R22 as the reason; both levels were laid out again (L7).
Other RTL changes go into the ECO revision as patches in `eco/`.
The slice's measured standard-cell area is 9,120.7 um2 after layout (8,348.5 um2 at synthesis), with 131.3 um2 of taps and 9,129.1 um2 of macros (M5).
The outline that the flow builds, 226.368 x 150.66 um, is the locked one; the slice fills it to 51.63 % at the floorplan and 53.90 % after layout (M5).

Runs named in the table (runs/README.rst keeps the run table and the records; runs/signoff.csv the recorded figures):

- M5: `make release` from a clean checkout of commit ab31e54; Release 1.0.
- R27: the equivalence check's mutant netlist in the slice bench, on L7 and on the ECO slice.
- R28: the top's floorplan check and the flat timing's port groups, on L7 (M5's build).
- L7: both levels of commit 909870e (8 threads), RTL of commit 5cff02d; M5 rebuilt it byte for byte.
- M4: `make signoff SIGNOFF_RUN_FLAGS=--record` from a clean checkout of commit 909870e, on L7, and its ECO steps again at commit 843537c; runs/signoff.csv holds its figures, which M5's release runs compared with.
- R25: layout L7, its repair load and congestion, and the power workloads' windows.
- R24: the RTL fixes of DR-36 to DR-38; the benches, coverage and mutants of both levels, and a synthesis of both, on them.
- R26: the equivalence check's mutant netlist on L7, and the pipeline model at 3 sets.
- H2: `make handoff` on M4's build: the views of both levels and revisions, and the figures that the integration notes quote; M5 wrote the same 56 files, byte for byte (the same sha256 in both manifests).
- M3, L6, R23: the previous candidate, its `make signoff` from a clean checkout of commit 6d74ec5, and the trials that led to it.
- R17: `make model`, the Murphi models of the context protocol.
- R19, R21: the surviving mutants and the root clock gate checks.
- R20: `signoff run signoff/kells_fra.toml --only drc --seed 2` on L5.
- R22: the benches' runs of each reset at its minimum length.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.000 ns | slice setup +83.5 ps, hold +4.1 ps (FF); shift mode setup +781.7 ps | M5 |
| | | top setup +40.7 ps, hold +12.5 ps (FF); shift mode setup +775.0 ps | M5 |
| | | flat: setup +30.8 ps, hold +5.1 ps (FF); shift mode setup +769.7 ps | M5, flat |
| | | ECO slice setup +66.0 ps, hold +4.5 ps (FF) | M5 |
| | | ECO top setup +40.7 ps, hold +12.5 ps (FF) | M5 |
| Modes | functional and scan shift | both timed at SS, TT and FF at both levels and flat; every mode's constraints pass sign-off's constraint check | M5 |
| Clock uncertainty | 30 ps setup, 8 ps hold | on every clock of both levels in both modes; sign-off's constraint check holds it at 3 corners | M5 |
| Ring clock | 100 MHz, asynchronous to the core clock | 10.0 ns in both modes and in the benches' runs; 63 crossings at the top and 84 in the slice, each through a synchronizer, a held word or a static input (crossings check) | M5 |
| Scan shift | 100 MHz | 10.0 ns; setup +781.7 ps (slice), +775.0 ps (top) | M5 |
| Ingress I/O delay | 400 ps, input and output | worst at the ingress ports: inputs setup +49.8 ps (SS), hold +24.2 ps (FF); outputs setup +338.9 ps, hold +35.1 ps | R28, flat |
| Egress I/O delay | 500 ps, input and output | worst at the egress ports: outputs setup +132.0 ps (SS), hold +16.4 ps (FF); inputs setup +30.8 ps, hold +38.2 ps | R28, flat |
| Ring I/O delay | 4.5 ns, input and output | worst at the ring ports: inputs setup +4,749.4 ps (SS), hold +92.3 ps (FF); outputs setup +4,997.6 ps, hold +131.3 ps | R28, flat |
| Placed setup, SS, ideal clocks (5 % of the period) | at worst -50 ps | slice +33.0 ps, top +26.1 ps (func) | L7 |
| Slice sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS at release, 29 checks | M5 |
| Top sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS at release, 30 checks (levels among them) | M5 |
| Slice sign-off, ECO revision | SIGNOFF PASS | SIGNOFF PASS at release, 30 checks (frozen, the outline and ECO goals among them) | M5 |
| Top sign-off, ECO revision | SIGNOFF PASS | SIGNOFF PASS at release, 30 checks (levels among them) | M5 |
| ECO cells added, moved | at most 150, 300 | 63, 0 (frozen check passes); 1 held cell resized, 12 cells to SLVT in place | M5 |
| ECO proved equal to the patched RTL | equivalence check exit 0 | equivalent (17 s); the mutant netlist gives no answer (listed miss `eco-equivalence-mutant`); the ECO bench fails 5 of 9 runs on the same mutant netlist | M5, R27 |
| Ingress throughput, balanced | 4.0 beats per cycle | 4.000 | M5, workload |
| Random keys (known limit) | reported | 2.735 beats per cycle | M5, random |
| Slice throughput | 1.0 beat per cycle | 1.000 (1.000 with one swapped pair) | M5, slice throughput |
| Last fragment to first stripped beat | at most 18 cycles | 15 at every slice position (M5); 15 to 18 over 1,104 datagrams at commit 4a02a71; open misses up to 30 for the shapes of DR-50 to DR-54 | M5, latency; latency_multi (`make bench-misses`) |
| In-order header to context write-back | at most 6 cycles | RTL assertion in the context pipeline, holds in every run | M5 |
| Cells as placed, whole block | about 225,000 | 406,951 (6 x 56,893 + 65,593) | M5 |
| SRAM macros | 56 | 42 (6 slices) | M5 |
| Slice utilization | 52 % | 51.63 % at the floorplan, 53.90 % final | M5 |
| Slice outline | 3:2, locked at 34,110 um2 at most | 226.368 x 150.66 um (1.502), 34,105 um2 | M5 |
| Slice routing layers | M1 to M6 | 0 nets above M6, supply included (routing check) | M5 |
| Top routing layers | signals to M7, M8 and M9 for power | 0 signal nets above M7, 0 nets above M9 (routing check); no signal pin above M7; straps on M8 (61 VDD, 61 VSS) and M9 (116 VDD, 117 VSS) | M5, R28 |
| Top floorplan: rows | two rows of slices, flipped so that their crossbar and ring pins face the spine | 6 slices, 3 in each row (N = 6); each slice's 467 signal pins on its side facing the 64.8 um spine, none away; MY, R0, R0 (south), MX, MX, R180 (north) | R28 |
| Top floorplan: channels | plain channels at most 12 um | 10.368 um in both rows | R28 |
| Top floorplan: pin sides | ingress west, egress east, ring south | 588 ingress pins on the west edge, 588 egress pins on the east edge, 19 ring pins on the south edge; none off its edge | R28 |
| Top die | no limit in the specification; the architecture's floorplan gives about 800 x 320 um for eight slices | 699.84 x 366.12 um: three slices and two channels wide, two slices and the spine high | L7 |
| Clock insertion, top pin to any flop | at most 595 ps | 456.7 ps (SS), 299.6 ps (FF) | M5, flat |
| Clock skew over all flops | at most 100 ps | 27.6 ps (SS), 24.2 ps (FF) | M5, flat |
| SLVT share | at most 35 % of cells | 6.09 % (24,802 of 406,951) | M5 |
| Static IR drop, slice share | 0.6 % of 3 % | 0.42 % (0.416 %, VDD; VSS 0.39 %) at 47.10 mW | M5 |
| Static IR drop, top share | 2.4 % of 3 % | 2.40 % (2.398 %, 16.8 mV, VDD; VSS 2.20 %) with each slice at 47.10 mW | M5 |
| Idle power, standard cells | at most 15 % of full load | 9.61 % (16.90 mW idle, 175.86 mW load) | M5 |
| Block power, workload | --- | 329.90 mW at TT, each slice at its own run's 47.10 mW | M5 |
| Mutants caught, design's own bench (the release bar) | 85 % of 30, 70 % of 20 | slice 29/30, 18/20; top 29/30, 19/20; ECO slice 28/30, 18/20; ECO top 28/30, 18/20 | M5 |
| Mutants caught with the extra benches' clock gate checks (plain runs) | 85 % of 30, 70 % of 20 | slice 30/30, 20/20; top 30/30, 19/20; ECO slice 30/30, 20/20; ECO top 29/30, 18/20 | M4 |
| Coverage, lines and branches | 90 % | slice 99.6 %, 99.1 %; top 99.8 %, 99.2 % | M5 |
| Scan chains | every chain shifts | slice 2 chains, top 9 chains (86,294 flops), four-state and two-state runs pass | M5 |
| Control outputs after reset | never unknown | block and slice pass from an unknown start | M5 |
| Equivalence, placed slice to RTL | equivalence check exit 0 | equivalent; the mutant netlist gives no answer (listed miss `equivalence-mutant`); the slice bench fails 5 of 9 runs on the same mutant netlist | CI trial of ab31e54, R27 |

## Closed

- Release 1.0: `make release` from a clean checkout of commit ab31e54 passes all four sign-off runs at release and the project's own checks; the hand-off views are written (M5).
- The whole `make signoff` of one commit from a clean checkout on L7: M5 is that run, with `--release`.
- Locked slice outline: 34,105 um2 against at most 34,110 um2, in the slice's runs of both revisions (M5).
- Resets at the minimum lengths (R22, R24, *KELLS-FRA interface*, sections "Reset" and "Slice resets"): the three faults that the `reset_release` runs showed are fixed in the RTL, with those runs as the reason (commit 5cff02d): a ring station that leaves reset inside a frame skips it, and the slices' ring resets end in ring order (DR-36); a slice station passes frames unserved in its core reset, through a new synchronizer (DR-37); the slice ignores dispatch beats in its clearing (DR-38). Both benches' `reset_release` runs pass in both revisions and on both netlists (M5, gatesim).
- Hand-off SDC header: the first line names the built commit and the commit in which the constraint file last changed (*KELLS-FRA integration notes*, section "Hand-off views"). M5's hand-off tree has the earlier header, which names the constraint file's commit alone.
- Slice power window: the power workloads end at the end of their traffic; each slice counts at 47.10 mW, the top at 329.90 mW (M5; M3: 24.42 mW and 166.59 mW).

## Open items

The release is signed off with the items below open; none is a failing sign-off check.

- The top's IR drop is 2.398 % against its 2.4 % share (M5), with each slice counted at its own run's 47.10 mW; in the top's workload the slices' standard cells draw 18.0 to 25.1 mW each (M4, idle power). The worst node is a clock leaf buffer at the die's west edge.
- The top's stage global route on L7 has 900 gcell edges over the reduced capacity by 959 tracks, all with free tracks (L6: 220); the goal of none is not met. Detailed routing ends with 0 violations (R25).
- The top's hold buffers: 3,960 on L7 (L6: 5,711); the ingress ports' share has the cause of R23 (0 ps minimum input delay against the registers' mean clock arrival, parsers at their pins), not fixed.
- Cell count: 406,951 cells as placed (M5) against about 225,000 at N = 6, the smallest allowed count; the slice is about 2.2 times and the top's own logic about 3.9 times the specification's estimates (DR-29, see Slice count).
- SRAM macros: 42 at six slices, against the requirements' 56 at eight.
- Listed misses `equivalence-mutant` (CI) and `eco-equivalence-mutant` (`make signoff`), in signoff/pending: the proof of the placed slice netlist, and of the ECO slice netlist, with the first AND2x2 (`_049121_`, a carry of the context unit's walk counter) changed to OR2x2 ends with no answer (R26; M5: 609 s). The change reaches the ports: the slice bench fails 5 of 9 runs on each mutant netlist, first "ingress queues not drained within the idle limit", more than 256 cycles after reset, beyond the 40 cycles that the proof searches from reset. The missing answer is the equivalence check's limit (R27). The proofs of the unchanged netlists pass.
- A netlist mutant that the slice bench does not catch: `_049400_` (`rq_space & ~bp_valid`, in the cone of `d_credit`) changed to OR2x2 passes all 9 runs on L7 and on the ECO slice; the equivalence check finds it NOT-EQUIVALENT (exit 1, 86 s) from a start state of its choosing. No run from reset shows the difference (R27).
- `make bench-netlist` and `make bench-mutant` (the slice bench on a netlist, R27) are in no CI or sign-off step.
- The RTL reads an undriven bit, the diagonal of the context unit's same-set matrix (DR-33); the equivalence proof takes open values of the RTL as don't care.
- Surviving mutants without a test (R19 gives each one's reason): top 93 (a reset that every header overrides); ECO top 22, 91, 93. Each is read as changing no output of its revision; no proof has shown it.
- The clock gate survivors of R19 (slice 9, 90, 94; top 14; ECO slice 9, 28, 90, 94; ECO top 14) are caught by the root clock gate checks (R21). The checks read the gates inside the design, so they stand in the sign-off's extra benches, which do not count at a release; in M5's release runs these mutants survive, within the bars.
- The pipeline model covers 2 sets; 3 sets did not finish: stopped at 300 s (R17), and in a run of 9,042 s that exited with status 1 and no message after 201.3 million states, 3.9 million queued (R26).
- Last-fragment latency misses, open (DR-50 to DR-54): three or more pieces with a short offset-0 piece 21 to 23 cycles, a head that the writer's copy does not hold 19 to 23, an 8- or 16-byte head under a 28- to 36-byte tunnel 18 to 20, completion by a walk 27 to 30, a first placed fragment that is not the offset-0 one 27 (`latency_multi`, `make bench-misses` at commit 4a02a71; out of the sign-off's lists).
- Bypass rate of short frames, open (DR-55): 0.584 beats per cycle for 51- to 64-byte VXLAN frames, 0.434 for 47- and 48-byte GRE frames, 0.814 for 63- and 64-byte GRE frames (`bypass_runt`, `make bench-misses` at commit 4a02a71; out of the sign-off's lists).
- Sign-off's drc check samples about a fifth of the top's windows in each run (518 of 2,590 in M5); another draw of 518 (`--seed 2`, R20, on L5) passes too, with an unknown overlap.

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
changed (which must fail; a listed miss on L7, see Open items), the slice's floorplan and scan check, the top through
placement, the top's floorplan check, and the early sign-off of both levels.
`make signoff` rebuilds both levels and the ECO from this checkout to GDS and
runs the sign-off command on each level of both revisions and the project's own
checks (outside CI, about three hours; M3 took 204 min). `make release` took 166 min in M5.
`make model` runs the Murphi models (outside CI).
`make bench-misses` runs the latency and bypass-rate runs of the open misses and fails while they fail; `make step-check` checks that the slice's done counters step by one in both revisions (both outside CI).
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
