# SARAYA-EDCA

`edca` is the EDCA transmit scheduler of a 2x2 802.11n access-point MAC
with six virtual interfaces. Its 24 backoff engines count down on idle slot
boundaries, an arbiter grants the highest-priority expired engine in one
cycle, and the TXOP controller asks the PHY to transmit within 50 ns of the
boundary. A queue manager keeps one descriptor ring per engine, the A-MPDU
assembler frames the payload that the host DMA delivers into the PHY FIFO at
one word per core cycle, and a block-ack scoreboard answers received
aggregates with compressed BlockAcks. The block is one flat layout on IHP
SG13G2 with eight SRAMs and four clocks, built for 120 MHz at the slow
corner (1.08 V, 125 C).

![routed edca, run release-1.2](runs/edca_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration, with the hand-off views and every timing exception, are
[doc/integration.rst](doc/integration.rst).

## Targets and results

Figures come from run `release-1.2`: one `make signoff` in a clean clone of
commit ea52090, tagged `v1.2`, with the project's own checks on that layout
(record: [runs/release-1.2.rst](runs/release-1.2.rst)), unless the row names
another run. The block is not signed off: the sign-off command ends OPEN on mutants alone.

| target | limit | result | from |
|---|---|---|---|
| setup, func and shift, slow, typical, fast | >= 0 ns | +0.625 ns (func, slow); shift +0.859 ns; typical +2.432 ns, fast +3.212 ns | release-1.2 |
| hold, func and shift, every corner | >= 0 ns | +0.077 ns (func and shift, fast); typical +0.162 ns, slow +0.322 ns | release-1.2 |
| hold-fix cells | < 8% of cell area | 1.95%: macro 0.92, crossing 0.17, scan 0.39, other 0.47 | `make check-hold-area` |
| insertion delay, every tree, slow | <= 2.7 ns | 2.65 ns (core_clk and csr_clk 2.19 to 2.65 ns) | `make check-clock-tree` |
| skew, core_clk and csr_clk as one group | <= 0.6 ns | 0.459 ns (phy 0.067, dma 0.509) | `make check-clock-tree` |
| flops behind clock gates | >= 85% | 99.4% (58 of 10,156 flops run in idle) | `make check-clock-gating` |
| idle / sustained standard-cell power | <= 15% | 11.4% (1.03 / 8.98 mW) | `make check-power-ratio` |
| synchronizer stages apart | <= 50 um (own limit) | 37.3 um at most | `make check-sync-distance` |
| spare cells | groups complete, tied, open, kept (own check) | 80 groups, 1,440 cells, 1.5% of cell area; 83 to 96% of the registers of csr_regs, ba_scoreboard, phy_if, txop_ctrl and contention_arbiter within 150 um of a group, every register within 445 um | `make check-spare-cells` |
| slot boundary to `phy_tx_req` at the pin | <= 50.0 ns | 29.4 to 41.5 ns over every grant; rises on the second phy_clk edge after the request register | every RTL and gate-level run |
| change to valid summary, other engines waiting | 64 core cycles + 50 per other waiting engine | 1,117 of 1,214 core cycles at worst with all 24 engines waiting, and within its bound in each of six cases on the RTL and the synthesized netlist; the latency run with these watches passed on the routed netlist of release-1.2 in sign-off's gate-level check | summary-latency-1 |
| receive status to the BlockAck's last word | <= 8 core cycles | 8 in all 7 responses, RTL and routed netlist of release 1.0; word 1 at the PHY pins 55.7 to 78.0 ns (limit 79.2 ns) in every gate-level run | blockack-latency-1 |
| PHY utilization in the workload | 100% | 100% | release-1.2 bench |
| static IR drop | <= 3% per rail | 0.075% | release-1.2 |
| die area | <= 4,000,000 um2 | 3,999,708 um2 (2,367.8 x 1,689.2 um), 57.2% utilization | release-1.2 |
| DRC, LVS, router | clean | 0, 0, 0 (the kit's extra DRC rules not run) | release-1.2 |
| mutants caught | 26 of 30, 14 of 20 | **22 of 30**, 17 of 20 | release-1.2 |
| line and branch coverage | 90%, 90% | 97.2%, 93.0% | release-1.2 |
| timing models against the flat block | within 10 ps | within 5 ps at slow, 7 ps at typical and 6 ps at fast, on every interface of the release-1.2 views, each corner with its own wire RC | `make timing-model-compare` |
| cells | about 31,000 at the NUM_VIF nearest it | 48,145 (51,440 after synthesis) at NUM_VIF = 6 | release-1.2 |

## Status

Release 1.2 is tag `v1.2` on commit ea52090. Its `make signoff` ran in a
clean clone with an empty `build/` (run release-1.2), and `make handoff`
and `make timing-model-compare` ran on the same layout. Releases 1.1 (tag
`v1.1`, commit e3b360b) and 1.0 (tag `v1.0`, commit 7e0d658) stand as
earlier unsigned releases; runs/release-1.2.rst compares 1.2 with 1.1.

RTL freeze was declared at commit bea1d15. The RTL changed since, each time
with a run as the reason: unit clock gates (05ceeb7) and the armed PHY vector
register (9fc1760) after signoff-2's idle power, the core gate above the
unit gates (3629bc1, bf75258) after signoff-4's (record
[runs/idle-power-2.rst](runs/idle-power-2.rst)), and the summary walk's
earlier ring reads (36d5ba4), after a summary came one cycle late with all
24 engines waiting (run summary-latency-1).

Closed since release 1.1:

- Spare cells: 80 groups of 18 kit cells for fixes in metal only, on a grid
  over the core and among the units that late fixes touch, with their
  inputs tied, their outputs open and a flop behind every sizeable unit
  gate. The design was reviewed before the release layout (findings P1 to
  P7 in the design review) and is checked by `make check-spare-cells`
  ([runs/spare-cells-1.rst](runs/spare-cells-1.rst), picture
  [runs/edca_spares.png](runs/edca_spares.png)). Their cost against
  release 1.1 is in [runs/release-1.2.rst](runs/release-1.2.rst).
- The ECO stage now runs in every build. It repairs shift-mode hold on the
  routed wires, which the first spare layout had left at 0.4 ps in
  sign-off, repairs setup to 0.45 ns more margin, since its extraction
  reads more setup than sign-off's slow corner (0.23 and 0.40 ns more on
  the two layouts measured), and puts a buffer back on
  an input port whose net reaches logic beside its buffer, which the first
  sign-off of this release failed on (run release-1.2-a).
- The floorplan keeps the die within the specification's 4.0 mm2 when the
  netlist grows, which the second sign-off of this release failed on at
  4,002,138 um2 (run release-1.2-b).
- The summary latency with many engines waiting is tested in the latency
  run on the RTL and, through sign-off's gate-level check, on the routed
  netlist ([runs/summary-latency-1.rst](runs/summary-latency-1.rst)). The
  interface now says which engines count as waiting.
- The equivalence step's planted-fault case plants an inverter at the port
  `axil_bvalid` and passes only when both steps refute it there (exit 1,
  waves and every difference at that point); the layout step also proves
  the placed netlist equal with spare cells added
  ([runs/equivalence-3.rst](runs/equivalence-3.rst)).
- The power check reads a copy of each VCD in which the identifier codes
  that the timer's reader misreads are renamed; a case with such codes
  must read to its table ([runs/power-vcd-1.rst](runs/power-vcd-1.rst)).
- The hand-off SPEFs carry sign-off's wire RC at each corner (the technology
  LEF's via resistance, capacitance at 1.12, 1 and 0.88 times nominal), so
  the fast model no longer reads hold better than sign-off
  ([runs/timing-model-3.rst](runs/timing-model-3.rst)).
- Mutant 102 differed at an output in our own proof and the rings run now
  catches it ([runs/mutants-4.rst](runs/mutants-4.rst)).

Open, in `signoff/pending` with its figure and cause: mutants, 22 of 30 caught where 26 are needed (17 of 20 in control logic, where 14 are needed).
The row starts with 'tool:', since the sign-off command stops every proof
of a survivor at 20 CPU seconds whatever `patience` says, so no survivor
gets a verdict from it; our own proof (`make mutant-proofs`, outside CI)
stands in and leaves eleven survivors undecided after 30 CPU minutes each
(run mutants-4). The arguments for each survivor stand in
`signoff/pending`. CI and `make signoff` run the mutation check the same
way, with `patience = 3`.

Weaknesses known but not failing a check: eleven survivors of the mutation
check (0, 3, 11, 15, 16, 22, 24, 28, 95, 106, 108) are argued and not
proved. A stream of rejected descriptors still delays the summary walks,
and 300 of them made a summary 9 cycles late in a scratch case outside the
bench; the interface does not bound latency while descriptors are
rejected. No summary watch has a slot boundary or a TXOP in it. The flow's
own timing extracts with the platform's via resistance, a tenth of the
technology LEF's, and nominal capacitance, so it reads about 0.2 to 0.4 ns
more setup at slow than sign-off; the ECO stage repairs to a margin that
covers the gaps measured on runs spare-cells-1 and release-1.2-b, which
is a measurement and not a derivation.
The hand-off SPEFs read 1.8% more capacitance than sign-off's, nearly all
on short nets. The spare flops are clocked up to about 0.3 ns ahead of
their unit's registers, and a fix that needs clock edges that its unit
gate does not give must change that gate's enable. Of the wake terms of the
core gate's enable, `phy_wake` and the slot timer's CCA compare repeat the
TXOP controller's terms, so dropping either alone fails no run, and no
legal run raises a payload buffer's busy bit on an idle core, so the four
`pbuf_wake` terms are argued and not shown. The core gate's idle duty (at
most 2.5% of core_clk edges in the quiet spans of the idle run, 1.67%
measured) and the closed gate before each wake event are checked only by a
probe bound from `tb/bind` in our own runs (run core-idle-1). The BlockAck
word-1 check at the pins keeps a margin of 1.2 ns that comes from clock
phase. The stronger trunk cells that the core gate needed apply to every
tree, so the csr_clk, phy_clk and dma_clk trunks cost 0.17 mW more in idle
than in release 1.0. The bench's twelve runs take about 43 s in Verilator,
over the 40 s that sign-off's bench check notes.

The idle run (`+test=idle`) uses the registers of ordinary use: 120 core
cycles a microsecond, 9 us slots, SIFS 16 us, the default AIFSN and CW of
each access category, and every engine enabled with empty rings and an idle
medium. It runs 320 us, in which the engines count their backoff down over
30 slot boundaries and then wait at zero. With `+core_idle` the bench then
brings wake events to the idle core (run core-idle-1); the power check's
activity is taken without them.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's unit tests, sign-off of the function group (design,
bench, coverage and mutants) beside the flow through global placement, the
placed-design checks and their bad inputs, the project's own checks with
their bad inputs, early sign-off on the placed DEF, and the equivalence
proof of the placed netlist against the RTL with its planted-fault case. A
failing step whose key stands in `signoff/pending` is reported as a listed
miss. In a clean clone of commit 2988529 on this machine it took 25
minutes, beside two layout runs, a sign-off run and four proofs (a load of
about 20 on 15 cores); release 1.1's CI took 12.2 minutes beside one
sign-off run. The commits after 2988529 change what CI runs by the
latency run's watches, one step of the rings run, the summary walk's RTL
change and the floorplan's die limit. Early sign-off, which waits on the
timer at six corners and modes, took most of the extra time:

| step | time |
|---|---|
| model tests | 3 s |
| flow through placement and scan stitching (8 threads) | 166 s |
| placed-design check and its bad inputs | 9 s, 51 s |
| own checks and their bad inputs | 50 s, 36 s |
| early sign-off | 1,038 s |
| equivalence and its planted fault | 33 s, 105 s |
| function sign-off, beside the steps above (4 jobs) | ended at 1,412 s |
| all | 1,491 s |

| command | what it does |
|---|---|
| `make sim` | the top-level testbench, 12 runs (about 43 s in Verilator) |
| `make model` | the two Murphi models of the block-ack protocol (about 3 minutes) |
| `make scan_stitch` | synthesis, floorplan, power grid, scan swap, placement, chain stitching |
| `make final gds` | clock trees, repair, routing, the ECO stage, fill, final netlist and DEF, GDS |
| `make handoff` | GDS, LEF, netlist, SDC by mode, Liberty and SPEF per corner |
| `make timing-model-compare` | each corner's timing model against the flat block (about 10 minutes a corner) |
| `make check-own-final` | the own checks of the routed layout: clock trees, hold-fix cells, idle power, synchronizer distance, spare cells |
| `make mutant-proofs` | our own proof of each survivor of the mutation check, 30 CPU minutes each (outside CI) |
| `make signoff` | everything from a clean checkout to GDS, then sign-off and the own checks |

Each stage writes `build/edca/STAGE/` and is redone only when the content
of its inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools described with
their versions in [tools/README.rst](tools/README.rst). OpenROAD draws the
layout pictures, KLayout merges the GDS, Verilator and the simulator run the
testbench, `rumur` runs the Murphi models, and Python 3 with NumPy and
`pytest` runs the model tests, the project's own checks and the clock-net
picture. The kit is IHP SG13G2 from
`$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `files.f` lists them |
| `tb/` | top-level testbench and the simulation models of two kit cells |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | model tests, own-check benches, `cases/` written by the project |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| `scripts/` | the project's own checks and CI |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records, layout pictures |
| `tools/` | everything that names the tools, with their notes |
| `doc/` | plan, interface, design review, integration notes |
