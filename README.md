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

Release 1.3 adds `CTRL.TX_HOLD`, which stops new grants for a quiet period
or a channel switch while the engines go on counting, and a revision field
in `STATUS[31:24]`. It is a change in metal only on release 1.2's layout:
twelve spare cells wired, every base layer as released.

Release 1.4 is the 140 MHz speed grade of the same block (level `edca140`,
core_clk at 7.142 ns and csr_clk at 14.284 ns), with every layer built from
this checkout on release 1.2's outline and pins, so the chip can take
either part. Its payload buffers' SRAMs are clocked 0.50 to 0.60 ns ahead of
the latest register so that their one-cycle reads fit the shorter period.
Both releases end SIGNOFF OPEN on the mutation check alone.

![routed edca, run release-1.3](runs/edca_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration, with the hand-off views and every timing exception, are
[doc/integration.rst](doc/integration.rst).

## Releases

The repository carries no tags, so releases are named by commit.

| release | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | 7e0d658 | signoff-4 | SIGNOFF OPEN (mutants) | first complete layout, unit clock gates |
| 1.1 | e3b360b | release-1.1 | SIGNOFF OPEN (mutants) | core gate above the unit gates and the idle clock hub, shift-mode timing between the trees, synchronizer fences |
| 1.2 | ea52090 | release-1.2 | SIGNOFF OPEN (mutants) | 80 groups of spare cells, the ECO stage in every build, die kept within 4.0 mm2 |
| 1.3 | 53795af | release-1.3 | SIGNOFF OPEN (mutants) | `CTRL.TX_HOLD` and the revision in metal only on release 1.2's base layers |
| 1.4 | 9a17d12 | release-1.4 | SIGNOFF OPEN (mutants) | the 140 MHz grade (`edca140`): payload SRAM read clocks advanced, PHY side fenced at its pins; release 1.3 rebuilt unchanged |

## Targets and results

Figures come from run `release-1.3`: one `make signoff` in a clean clone of
commit 53795af with an empty `build/`, which builds release 1.2's layout
from commit ea52090, checks it against the released layout's checksums,
wires the change in metal only and runs sign-off and the project's own
checks on the result (record: [runs/release-1.3.rst](runs/release-1.3.rst)),
unless the row names another run. The block is not signed off: the
sign-off command ends OPEN on mutants alone.

| target | limit | result | from |
|---|---|---|---|
| setup, func and shift, slow, typical, fast | >= 0 ns | +0.625 ns (func, slow); shift +0.859 ns; typical +2.432 ns, fast +3.212 ns | release-1.3 |
| hold, func and shift, every corner | >= 0 ns | +0.077 ns (func and shift, fast); typical +0.162 ns, slow +0.322 ns | release-1.3 |
| paths through the change | >= 0 ns | setup +1.327 ns (slow, a `STATUS` read from `axil_araddr`), hold +0.239 ns (fast, the hold flop's own loop), in both modes | the ECO stage of release-1.3 |
| change in metal only | base layers, ports, pins, pin order, outline and trees as released | kept: 0 cells added, removed, resized or moved, 40 nets routed again, no entry under `except` | release-1.3 (frozen) |
| hold-fix cells | < 8% of cell area | 1.95%: macro 0.92, crossing 0.17, scan 0.39, other 0.47 | `make check-hold-area` |
| insertion delay, every tree, slow | <= 2.7 ns | 2.65 ns (core_clk and csr_clk 2.19 to 2.65 ns) | `make check-clock-tree` |
| skew, core_clk and csr_clk as one group | <= 0.6 ns | 0.458 ns (phy 0.067, dma 0.509) | `make check-clock-tree` |
| flops behind clock gates | >= 85% | 99.4% (58 of 10,157 flops run in idle) | `make check-clock-gating` |
| idle / sustained standard-cell power | <= 15% | 11.4% (1.03 / 8.98 mW) | `make check-power-ratio` |
| synchronizer stages apart | <= 50 um (own limit) | 37.3 um at most | `make check-sync-distance` |
| spare cells | groups complete, tied, open, kept (own check) | 80 groups; 12 cells used by release 1.3 as its edits list them, the other 1,428 tied and open; no unit gate lost its last spare flop | `make check-spare-cells` |
| slot boundary to `phy_tx_req` at the pin | <= 6 core cycles, 50.0 ns | 29.4 to 41.5 ns over every grant; rises on the second phy_clk edge after the request register; a grant after `TX_HOLD` is cleared keeps this timing | every RTL and gate-level run |
| change to valid summary, other engines waiting | 64 core cycles + 50 per other waiting engine | 1,117 of 1,214 core cycles at worst with all 24 engines waiting, and within its bound in each of six cases on the RTL and the synthesized netlist; the latency run passed on the routed netlist in sign-off's gate-level check | summary-latency-1, release-1.3 |
| receive status to the BlockAck's last word | <= 8 core cycles | 8 in all 7 responses, RTL and routed netlist of release 1.0; word 1 at the PHY pins 55.7 to 78.0 ns (limit 79.2 ns) in every gate-level run | blockack-latency-1, release-1.3 |
| PHY utilization in the workload | 100% | 100% | release-1.3 bench |
| static IR drop | <= 3% per rail | 0.075% | release-1.3 |
| die area | <= 4,000,000 um2 | 3,999,708 um2 (2,367.8 x 1,689.2 um), 57.2% utilization | release-1.3 |
| DRC, LVS, router, antennas | clean | 0, 0, 0, 0 (the kit's extra DRC rules not run) | release-1.3 |
| mutants caught | 26 of 30, 14 of 20 | **22 of 30**, 17 of 20 | release-1.3 |
| line and branch coverage | 90%, 90% | 97.3%, 93.0% | release-1.3 |
| timing models against the flat block | within 10 ps | within 9 ps at slow, 8 ps at typical and 5 ps at fast, on every interface of the release-1.3 views, each corner with its own wire RC | `make timing-model-compare` |
| cells | about 31,000 at the NUM_VIF nearest it | 48,145 in release 1.2's synthesized netlist, which the layout carries; the revision 1 RTL synthesizes to 47,699 (51,109 with buffers and ties) at NUM_VIF = 6 | release-1.2, release-1.3 |

## The 140 MHz grade

Figures of release 1.4's layout from run `release-1.4`: `make
edca140-signoff` in a clean clone of commit 9a17d12 with an empty `build/`,
which builds the grade (`make edca140`), signs it off and runs the
project's own checks (record: [runs/release-1.4.rst](runs/release-1.4.rst)),
unless the row names another run. Sign-off ends OPEN on the mutation check
alone, whose row starts with 'tool:'.

![routed edca140, run release-1.4](runs/edca140_routed.png)

| target | limit | result | from |
|---|---|---|---|
| setup, func and shift, slow, typical, fast | >= 0 ns | +0.079 ns (func, slow, a payload buffer read); typical +1.674, fast +2.343 ns; shift +2.249 ns | release-1.4 |
| hold, func and shift, every corner | >= 0 ns | +0.089 ns (fast, both modes); +0.049 ns over every endpoint with the input ports (a scan input, `scan_en` at 0), receive status +0.067 ns | release-1.4, `make edca140-path-classes` |
| payload buffer read at slow (own bound) | >= 0.05 ns | +0.079 ns | `make edca140-path-classes` |
| insertion delay, every tree, slow | <= 2.7 ns | 2.685 ns (core_clk and csr_clk 2.333 to 2.685 ns, on sign-off's parasitics) | `make edca140-check-clock-tree` |
| skew, core_clk and csr_clk as one group | <= 0.6 ns | 0.351 ns; 0.589 ns with the SRAM clock pins (phy 0.146, dma 0.286) | `make edca140-check-clock-tree` |
| payload B_CLK lead on the latest register (own bound) | 0.50 to 0.60 ns | 0.545, 0.510, 0.563, 0.589 ns | `make edca140-check-clock-tree` |
| hold-fix cells | < 8% of cell area | 1.95%: macro 0.90, crossing 0.14, scan 0.57, other 0.34 | `make edca140-check-hold-area` |
| flops behind clock gates | >= 85% | 99.4% | `make edca140-check-clock-gating` |
| idle / sustained standard-cell power | <= 15% | 11.5% (1.16 / 10.04 mW) | `make edca140-check-power-ratio` |
| slot boundary to `phy_tx_req` at the pin | <= 6 core cycles, 42.85 ns | 26.9 to 39.1 ns over every grant at gate level; the layout adds 1.729 ns (budget 3.57 ns), 40.87 ns worst case | release-1.4, `make edca140-phy-latency` |
| receive status to the BlockAck's last word | <= 8 core cycles | 8 in all 7 responses on the RTL and the routed netlist; word 1 at the PHY port 52.6 to 75.9 ns at gate level, and the layout adds 1.495 ns | `make edca140-ba-latency`, `make edca140-phy-latency` |
| PHY utilization in the workload | 100% | 100% | release-1.4 |
| static IR drop | <= 3% per rail | 0.14% | release-1.4 |
| DRC, LVS, router, antennas | clean | 0, 0, 0, 0 (the kit's extra DRC rules not run) | release-1.4 |
| mutants caught | 26 of 30, 14 of 20 | **22 of 30**, 17 of 20 (the 120 MHz part's survivors) | release-1.4 |
| line and branch coverage | 90%, 90% | 97.3%, 93.1% | release-1.4 |
| outline and pins | as the 120 MHz part | equal: 451 pins, outline, layers, shapes and places | `make edca140-check-pins` |
| timing models against the flat block | within 10 ps | within 4 ps at slow and typical, 2 ps at fast | `make edca140-timing-model-compare` |
| die area | <= 4,000,000 um2 | 3,999,708 um2, 57.6% utilization | release-1.4 |
| power in the workload | | 12.5 mW (11.1 mW at 120 MHz) | release-1.4 |
| cells | | 51,364 synthesized | release-1.4 |

The thin margins are the trees': the latest register is 15 ps under 2.7 ns,
u_pbuf1's B_CLK lead 10 ps over 0.50 ns and the skew with the SRAM clock
pins 11 ps under 0.6 ns, all on sign-off's parasitics, which read the
latest register 9 ps later than the flow's extraction. csr_clk's root
padding sets the latest register, and one pad less would take two B_CLK
leads out of their window (run [eco-140-2](runs/eco-140-2.rst)).

## Status

Release 1.4, the 140 MHz grade, is commit 9a17d12 (run release-1.4). One
clean clone with an empty `build/` ran `make signoff` (release 1.3) and
`make edca140-signoff` side by side on 8 threads each: SIGNOFF OPEN on
mutants alone for both levels, every own check passing and each bad input
failing as it should. Since release 1.3:

- The bench passes all twelve runs at 8.333 and 7.142 ns. The case
  generator writes each grade's programs for its core period, with the
  registers of ordinary use (`US_DIV` 119 or 139) and waits that follow
  the cycles they stand for, and each program states its period. Bounds
  that the interface gives in core cycles follow the period, the grant's
  among them, and the plan lists every ns constant that the bench keeps.
  Each changed check failed on a planted fault at 7.142 ns, and the
  120 MHz runs print the same figures as before (run
  [bench140-1](runs/bench140-1.rst)). CI runs sign-off's bench of the grade.
- The constraints take core_clk's period from `CORE_PERIOD_NS`, and
  `signoff/edca140.toml` signs off the grade with its locked limits; at
  8.333 ns the constraints and the synthesized netlist are exactly as
  before. The stages read the via resistance from the technology LEF.
- `make edca140` builds the grade with every layer from this checkout on
  release 1.2's outline (16 minutes on 8 threads). Its trial with only the
  period changed (run [grade140-trial-1](runs/grade140-trial-1.rst))
  missed setup on the 128 payload buffer reads by 0.375 ns and the
  insertion limit by 0.154 ns. The plan's section *The 140 MHz grade*
  gives each miss's cause and the closure, and a review of it broke six
  points (findings G1 to G6 in the design review).
- The closure: the request register, its synchronizer and the phy_clk side
  are fenced at the PHY pins (`make edca140-phy-latency`); the tree stage
  takes layer RC fitted from the extraction (run
  [estimate-rc-1](runs/estimate-rc-1.rst)) and hangs each payload buffer's
  SRAM read clock on the first tree buffer below its unit gate; the ECO
  stage sets those clocks and the read's capture clocks on the extraction
  by the read's own slack, against the latest register outside the capture
  flops (runs [eco-140-1](runs/eco-140-1.rst) and
  [eco-140-2](runs/eco-140-2.rst)). Setup at slow went from -0.375 to
  +0.079 ns and the latest register from 2.854 to 2.685 ns.
- A review of the closed layout (findings H1 to H9) led to the tree check
  on sign-off's parasitics, path classes for every port, an ECO stage that
  stops on a hold miss it leaves, and `make ba-latency`, which runs the
  BlockAck latency probe on the routed netlist (8 core cycles in all 7
  responses on both grades).
- Release 1.3 is unchanged by this work: the same clean run rebuilt it
  with the same ECO'd DEF (sha256 0fa5daed...) and SIGNOFF OPEN on
  mutants alone with 28 checks passing.

Release 1.3 is commit 53795af (run release-1.3). Its `make signoff` ran in
a clean clone with an empty `build/`, followed by `make
timing-model-compare` on the same layout; the hand-off views are part of
`make signoff`. The first clean run, of 1cb831c (run release-1.3-a),
failed the gate-level, size and equivalence checks because `make all` did
not build this checkout's synthesized netlist in a release in metal only;
53795af builds it. The commits after it up to 7e982e8 change documents,
run records and the text of the pending list only. The 140 MHz grade's
work since then changes files that the release's build reads (the
constraints' period variable, the via resistance, the bench and its
programs), and run release-1.3-check shows the release's result unchanged.

Closed since release 1.2:

- `CTRL.TX_HOLD` and `STATUS[31:24]`: specified in the interface and the
  plan first, then made in the RTL, the bench (the contention run, each new
  check seen to fail on the release 1.2 RTL, run tx-hold-bench-1) and the
  model. A review broke the change and its plan in metal only before the
  release layout (findings T1 to T7 in the design review).
- The change in metal only: `flow/eco/tx_hold.tcl` wires 12 spares of four
  groups and moves three pins of existing cells; `flow/eco_metal.tcl` routes
  only the nets whose pins changed. Sign-off's frozen check keeps the base
  layers, ports, pins, pin order, outline and clock trees, equivalence
  proves the ECO'd netlist equal to the resynthesized RTL, and the extended
  bench passes on it at gate level (runs [eco-1](runs/eco-1.rst) and
  release-1.3). The spare-cell check reads the edits and fails on any other
  spare off its tie. The release's base is rebuilt from commit ea52090 in
  every clean build and must match the released layout's checksums
  (`flow/base.sha256`); four builds on this machine did.
- The flow's timing from the clock tree on reads sign-off's wire RC at each
  corner (the technology LEF's via resistance, capacitance at 1.12, 1 and
  0.88 times nominal). On release 1.2 it read within 63 ps of sign-off at
  every corner and mode, always on the cautious side, and at most 0.05 ns
  above it at any endpoint near the worst; the ECO stage repairs setup to
  that residual, with the specification's uncertainty in the constraints
  ([runs/flow-rc-1.rst](runs/flow-rc-1.rst)).
- The outline is fixed at release 1.2's die in the layout settings for
  later builds of every layer, with utilization a measured figure.

Release 1.3 still builds and signs off as it did: a clean `make signoff`
of commit 615b39b, after the changes above, gave the same ECO'd DEF
(sha256 0fa5daed...) and synthesized netlist, SIGNOFF OPEN on mutants
alone with 28 checks passing and the same figures, and every own check
and bad input as before (run [release-1.3-check](runs/release-1.3-check.rst)),
and so did the clean run of release 1.4 (run
[release-1.4](runs/release-1.4.rst)).

Open, in `signoff/pending` with its figure and cause: mutants, at both
levels, 22 of 30
caught where 26 are needed (17 of 20 in control logic, where 14 are
needed). The row starts with 'tool:', since the sign-off command stops
every proof of a survivor at 20 CPU seconds whatever `patience` says, so no
survivor gets a verdict from it. Tried again with sign-off 1.6d in release-1.3
(`patience = 3`), run mutants-5 (`patience = 30`) and run
release-1.3-check (`patience = 3`): every proof still ran under
`--cpu=20`. Our own proof (`make mutant-proofs`, outside CI) stands
in and leaves eleven survivors undecided after 30 CPU minutes each (run
mutants-4). The arguments for each survivor stand in `signoff/pending`.

Weaknesses known but not failing a check: the 140 MHz grade's trees keep
10 to 15 ps of margin (above), and its ECO stage resizes clock buffers that
other registers share, with only the stop on a hold miss behind it (H2).
`make ba-latency` catches a missing probed net only because the probe then
sees no words, since the simulator makes the net without a warning. the bench's check that
`SB_CMD` is idle after a command allows 48 csr_clk cycles and the read,
not the interface's 40 (a fault of 90 extra core cycles passed), and the
txop run's configuration write that is meant to meet a summary walk finds
the walk idle, at both clocks (run bench140-1). Eleven survivors of the mutation
check (0, 3, 11, 15, 16, 22, 24, 28, 95, 106, 108) are argued and not
proved. A stream of rejected descriptors still delays the summary walks,
and 300 of them made a summary 9 cycles late in a scratch case outside the
bench; the interface does not bound latency while descriptors are
rejected. No summary watch has a slot boundary or a TXOP in it. A BlockAck
response is timed from the earlier `phy_rx_end` when `phy_cca` stays high
from a peer's BlockAck straight into a received aggregate, which the
interface's SIFS rule does not allow; the bench drops the carrier between
the two (run tx-hold-bench-1), and release 1.2 behaves the same. The
`TX_HOLD` flop is a spare off the scan chains that drives the arbiter's
grant gate, so a test program must hold `rst_csr_n` low in capture (T6).
The flow's extraction reads 1.8% more capacitance than sign-off's, as the
hand-off SPEFs do, and its estimates before routing read worse than the
routed wires at slow; later builds of every layer have run with them only
in a trial from release 1.2's stitched placement (run flow-rc-1). The
spare flops are clocked up to about 0.3 ns ahead of their unit's registers,
and a fix that needs clock edges that its unit gate does not give must
change that gate's enable. Of the wake terms of the core gate's enable,
`phy_wake` and the slot timer's CCA compare repeat the TXOP controller's
terms, so dropping either alone fails no run, and no legal run raises a
payload buffer's busy bit on an idle core, so the four `pbuf_wake` terms
are argued and not shown. The core gate's idle duty (at most 2.5% of
core_clk edges in the quiet spans of the idle run, 1.67% measured) and the
closed gate before each wake event are checked only by a probe bound from
`tb/bind` in our own runs (run core-idle-1). The BlockAck word-1 check at
the pins keeps a margin of 1.2 ns that comes from clock phase. The stronger
trunk cells that the core gate needed apply to every tree, so the csr_clk,
phy_clk and dma_clk trunks cost 0.17 mW more in idle than in release 1.0.
The bench's twelve runs take about 45 s in Verilator, over the 40 s that
sign-off's bench check notes.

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
bench, coverage and mutants) and sign-off of the 140 MHz grade's bench
beside the flow through global placement, the
placed-design checks and their bad inputs, the project's own checks with
their bad inputs, early sign-off on the placed DEF, and the equivalence
proof of the placed netlist against the RTL with its planted-fault case. A
failing step whose key stands in `signoff/pending` is reported as a listed
miss. CI runs `BASE_COMMIT` empty, so it checks this checkout's own flow
through placement, not the release built on release 1.2's layout. In a
clean clone of commit 597ab4c with an empty `HOME` it took 13.5 minutes:

| step | time |
|---|---|
| model tests | 2 s |
| flow through placement and scan stitching (8 threads) | 58 s |
| placed-design check and its bad inputs | 4 s, 28 s |
| own checks and their bad inputs | 25 s, 17 s |
| early sign-off | 461 s |
| equivalence and its planted fault | 22 s, 74 s |
| function sign-off, beside the steps above (4 jobs) | ended at 804 s |
| bench sign-off of the 140 MHz grade, beside them (2 jobs) | ended at 72 s |
| all | 804 s |

| command | what it does |
|---|---|
| `make sim` | the top-level testbench, 12 runs (about 35 s in Verilator); `EDCA_DESIGN=designs/edca140.json tb/run.sh` runs the 140 MHz grade's |
| `make model` | the two Murphi models of the block-ack protocol (about 3 minutes) |
| `make scan_stitch` | synthesis, floorplan, power grid, scan swap, placement, chain stitching |
| `make base` | release 1.2's layout, built from commit ea52090 in `build/base` and checked against its checksums (about 30 minutes on 8 threads) |
| `make final gds` | the release: the change in metal only on the base, final netlist and DEF, GDS; with `BASE_COMMIT=` every layer from this checkout (clock trees, repair, routing, the ECO stage, fill) |
| `make handoff` | GDS, LEF, netlist, SDC by mode, Liberty and SPEF per corner |
| `make timing-model-compare` | each corner's timing model against the flat block (about 10 minutes a corner) |
| `make check-own-final` | the own checks of the routed layout: clock trees (on the sign-off run's parasitics), hold-fix cells, idle power, synchronizer distance, spare cells, BlockAck latency on the routed netlist (`make ba-latency`) with its bad inputs |
| `make mutant-proofs` | our own proof of each survivor of the mutation check, 30 CPU minutes each (outside CI) |
| `make signoff` | everything from a clean checkout to GDS, then sign-off and the own checks |
| `make edca140` | the 140 MHz grade with every layer from this checkout in `build/edca140`, GDS and picture (16 minutes on 8 threads) |
| `make edca140-signoff` | the grade built, signed off and checked as `make signoff` does release 1.3 |
| `make edca140-TARGET` | any other target for the grade, such as `check-pins`, `check-clock-tree`, `check-hold-area`, `check-power-ratio` or `path-classes SIGNOFF_OUT=...` |
| `make path-classes` | the worst path and failing endpoints of each path class on a sign-off run's parasitics |
| `make estimate-rc ESTIMATE_RC_DB=...` | a routed layout's wire estimates against its extraction, by layer and on the worst paths |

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
