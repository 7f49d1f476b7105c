# KELLS-FRA

KELLS-FRA is the tunneled mirror-traffic fragment reassembler of a packet broker.
It takes GRE/ERSPAN and VXLAN mirror tunnels fragmented in their outer IPv4
header from four 128-bit AXI4-Stream ingress ports, rebuilds each datagram,
strips the outer headers and the tunnel, and sends the inner frame to the egress
port of the datagram's first fragment.
The block is a dispatch top (`kells_fra`) over six identical hardened slices
(`kells_slice`, seven SRAM macros each), in ASAP7 at 1.0 GHz.

![Routed top with six slices](runs/kells_fra_final.png)

## State

The design is not signed off.
Both levels are routed to GDS with no router violation, in the base revision.
The slice is signed off in the base revision: its whole sign-off (S2) gives SIGNOFF PASS.
The top's whole sign-off has not been run; its own run of slack, electrical, routing and clocks fails on two slew pins.
The ECO revision is not started.
Runs named in the table:

- B1: benches, mutants and coverage at commit dd816d7.
- L1: layouts built by `make slice-final top-final` from commit eeafd38 (RTL unchanged since ba82249); figures from the final stage logs.
- S1: `signoff run signoff/kells_slice.toml --record` on L1's slice (failed only on the pending row for the record, which it wrote).
- S2: `signoff run signoff/kells_slice.toml` on L1's slice at commit 04203ca: SIGNOFF PASS.

runs/README.rst keeps the run table and the records; runs/signoff.csv the recorded figures.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.000 ns | slice setup +81.0 ps, hold +9.5 ps (FF) | slice sign-off S1 |
| | | top setup +10.8 ps, hold +13.8 ps (FF) | top final stage log L1 |
| Slice sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | S2 |
| Ingress throughput, balanced | 4.0 beats per cycle | 4.000 | bench B1, workload |
| Random keys (known limit) | reported | 2.735 beats per cycle | bench B1, random |
| Slice throughput | 1.0 beat per cycle | 1.000 (1.000 with one swapped pair) | bench B1, slice throughput |
| Last fragment to first stripped beat | at most 18 cycles | 15 at every slice position | bench B1, latency |
| In-order header to context write-back | at most 6 cycles | RTL assertion in the context pipeline, holds in every run | bench B1 |
| Cells as placed, whole block | about 225,000 | 419,512 (6 x 59,117 + 64,810) | L1 |
| SRAM macros | 56 | 42 (6 slices) | L1 |
| Slice utilization | 52 % | 51.6 % at the floorplan, 54.1 % final | L1, S1 |
| Slice outline | 3:2 | 226.4 x 150.7 um (1.502) | L1 |
| Clock insertion, top pin to any slice flop | at most 595 ps | about 456 ps (estimate from stage logs; flat timing not run) | L1 |
| Clock skew over all flops | at most 100 ps | about 56 ps (estimate from stage logs; flat timing not run) | L1 |
| SLVT share | at most 35 % of cells | 3.6 % (6 x 1,066 + 8,695 of 419,512) | L1 |
| Static IR drop, slice share | 1.8 % of 3 % | 0.39 % | S1 |
| Static IR drop, top share | 1.2 % of 3 % | not run | --- |
| Idle power | at most 15 % of full load | not measured | --- |
| Slice power, workload | --- | 44.6 mW (macros 23.5 mW, typical-only views: estimate) | S1 |
| Mutants caught | 85 % of 30, 70 % of 20 | slice 29/30, 18/20; top 27/30, 15/20 | B1 |
| Coverage, lines and branches | 90 % | slice 99.6 %, 99.1 %; top 99.1 %, 98.5 % | B1 |

## Open items

- Top: two pins over the 320 ps slew limit after the post-route repair (pending list).
- Top: whole sign-off, IR drop from the bump sites, flat timing across the levels: not run.
- Equivalence of the placed slice netlist with the RTL in CI ends with no answer (listed miss `equivalence`); the sign-off's own equiv and rtl checks pass on the final slice.
- Project scripts not written yet: flat clock insertion and skew, SLVT share, idle power ratio, scan flush simulation, four-state control-output check.
- Cell count: the slice is about 1.9 times and the top's own logic about 2.4 times the specification's estimates (see Slice count).
- The reference model and the RTL differ when an MF = 1 fragment covers the whole MF = 0 piece (review table DR-26).
- ECO revision (overlap marks the context for discard): not started.
- Murphi models: not rerun after the header issue order changed (four open walks).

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
| `runs/` | run table, run records, layout pictures, report excerpts |

## Tools

The project needs the installed `signoff` command (sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD
for pictures, Verilator, Python 3 and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

It runs the design and bench checks of both levels, the slice through placement,
equivalence of the placed slice netlist with the RTL, the floorplan and scan
check, the top through placement, and the early sign-off of both levels.
`make model` runs the Murphi models (outside CI).
