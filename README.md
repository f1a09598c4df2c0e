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

Release 1.7 repairs one fault at the ports, a PHY or DMA reset between
the PPDUs of a burst (see Status), and lays both levels out again from
this checkout: the 120 MHz part
(level `edca`) and the 140 MHz speed grade (level `edca140`, core_clk at
7.142 ns and csr_clk at 14.284 ns), on release 1.2's outline and pins, so
the chip can take either part. Both end SIGNOFF OPEN on the mutation check
alone.

![routed edca, run release-1.7](runs/edca_routed.png)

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
| 1.5 | 8164902 | release-1.5 | SIGNOFF OPEN (mutants), both levels | nine port faults repaired; both levels laid out again from this checkout |
| 1.6 | 2d878f7 | release-1.6 | SIGNOFF OPEN (mutants), both levels | grant after a PHY reset, head drop behind a stalled completion port; both levels laid out again, new read clock drivers and trunk cells at 140 MHz |
| 1.7 | 6ecb009 | release-1.7 | SIGNOFF OPEN (mutants), both levels | a reset between the PPDUs of a burst ends the TXOP; both levels laid out again |

Release 1.3's change in metal only is no longer built: `flow/eco_metal.tcl`,
`flow/eco/tx_hold.tcl` and `flow/base.sha256` stay in the tree and run with
`make signoff` at commit 53795af.

## Targets and results

Figures come from run `release-1.7`: `make signoff` and then `make
edca140-signoff` in a clean clone of commit 6ecb009 with an empty
`build/`, which build each level from the committed files, run sign-off
and then the project's own checks (record:
[runs/release-1.7.rst](runs/release-1.7.rst)), unless the row names another
run. Neither level is signed off: sign-off ends OPEN on the mutation check
alone at both. Every own check passes at both levels.

| target | limit | 120 MHz part | 140 MHz grade |
|---|---|---|---|
| setup, func, slow / typical / fast | >= 0 ns | +0.696 / +2.405 / +3.194 ns | +0.052 / +1.658 / +2.325 ns (a payload buffer read) |
| setup, shift, slow | >= 0 ns | +1.751 ns | +2.475 ns |
| hold, func and shift, fast / typical / slow | >= 0 ns | +0.097 / +0.165 / +0.280 ns | +0.098 / +0.166 / +0.276 ns |
| insertion delay, every tree, slow | <= 2.7 ns | 2.641 ns | 2.509 ns |
| skew, core_clk and csr_clk, registers / with the SRAM clock pins | <= 0.6 ns | 0.378 / 0.403 ns | 0.363 / 0.585 ns |
| payload B_CLK lead on the latest register (own bound) | 0.50 to 0.60 ns | not used | 0.574, 0.564, 0.585, 0.519 ns |
| payload buffer read at slow (own bound) | >= 0.05 ns | not used | +0.052 ns |
| hold-fix cells | < 8% of cell area | 2.61% | 2.09% |
| flops behind clock gates | >= 85% | 99.4% | 99.4% |
| idle / sustained standard-cell power | <= 15% | 11.5% (1.08 / 9.38 mW) | 11.6% (1.21 / 10.44 mW) |
| synchronizer stages apart (own limit) | <= 50 um | 36.5 um | 27.2 um |
| slot boundary to `phy_tx_req` at the pin | <= 6 core cycles (50.0 / 42.85 ns) | 29.4 to 41.5 ns over every grant of the bench on the RTL; at the pins release 1.3's gate-level runs read the same span | 26.9 to 39.2 ns on the RTL; the layout adds up to 1.729 ns at the pins (40.87 ns worst), from release 1.4 |
| receive status to the BlockAck's last word | <= 8 core cycles | 8 in all 19 responses of the blockack run on the routed netlist | 8 in all 19 |
| PHY utilization in the workload | 100% | 100% | 100% |
| static IR drop | <= 3% per rail | 0.081% | 0.093% |
| die area | <= 4,000,000 um2 | 3,999,708 um2 (2,367.8 x 1,689.2 um), 58% utilization | same outline, 58% |
| DRC, LVS, router, antennas | clean | 0, 0, 0, 0 (the kit's extra DRC rules not run) | 0, 0, 0, 0 |
| mutants caught | 26 of 30, 14 of 20 | **23 of 30**, 18 of 20 | **23 of 30**, 18 of 20 |
| line and branch coverage | 90%, 90% | 99.2%, 95.0% | 99.2%, 95.0% |
| power in the workload | | 11.6 mW | 13.0 mW |
| cells | about 31,000 at the NUM_VIF nearest it | 51,469 synthesized at NUM_VIF = 6 | 51,582 |

The hand-off views were built again, but the timing models against the
flat block, the insertion-delay tables and the phy-side latency figures of
the integration notes were not made again for releases 1.6 and 1.7; the
integration notes name the release that each of their figures comes from.
Release 1.6 gave the request synchronizer's first flop another reset net,
so the phy-side latency figures must be taken again before the chip uses
release 1.6 or 1.7.

## Status

Release 1.7 is commit 6ecb009 (run release-1.7). Since release 1.6:

- A PHY or DMA reset between the PPDUs of a burst, while the PPDU waits for
  its BlockAck, between the BlockAck's records and its `phy_rx_end`, or
  after that `phy_rx_end`, ends the TXOP with the PPDU's outcome, however
  short the reset: the next MPDU goes in a TXOP of its own after AIFS and
  its backoff (run [repair-burst-reset-1](runs/repair-burst-reset-1.rst),
  case `rst_burst`).
- The bench plays 24 case files in its twelve runs: the rst_phy run plays
  `rst_phy_grant` after its own, the rst_dma run `rst_burst`, and the
  rings run `refusals` and `drop_wait`.
- Both levels are laid out again from this checkout with the flow of
  release 1.6. Synthesis infers 76 clock gates again, as in release 1.5,
  where release 1.6 had 13; the grade's trees came out shallower (latest
  register 2.509 ns) and its workload power fell from 14.4 to 13.0 mW.
- Release 1.3's change in metal only stays outside the build, as above.

Open, in `signoff/pending` with its figure and cause: the mutation check
at both levels (23 of 30 where 26 are needed; a 'tool:' row, since every
proof of a survivor still stops at 20 CPU seconds with sign-off 1.6d). The
grade meets its payload read bounds with little to spare: the read of
u_pbuf3 has +0.052 ns at slow, 2 ps over the own bound of 0.05 ns and the
grade's worst setup path, and u_pbuf3's B_CLK lead of 0.519 ns and
u_pbuf2's of 0.585 ns sit 19 and 15 ps inside their window; its register
skew with the SRAM clock pins is 0.585 ns of 0.6 ns.

Weaknesses known but not failing a check: the ECO stage resizes clock
buffers that other registers share, at both grades, with only the stop on a
hold miss behind it (H2). The number of clock gates that synthesis infers
moved from 76 (release 1.5) to 13 (release 1.6) and back to 76 (release
1.7) with small RTL changes elsewhere, for a cause not found; the gated
share of 99.4% does not show it, and the grade's trees and power follow it.
`make ba-latency` catches a missing probed
net only because the probe then sees no words, since the simulator makes
the net without a warning. The bench's check that `SB_CMD` is idle after a
command allows 48 csr_clk cycles and the read, not the interface's 40 (a
fault of 90 extra core cycles passed), and the txop run's configuration
write that is meant to meet a summary walk finds the walk idle, at both
clocks (run bench140-1). The bench matches completions by engine, so it
checks a drop's completion before the next MPDU's of its engine but not
against the refusals (run repair-drop-1). Nine survivors of the mutation
check (0, 3, 11, 15, 16, 23, 27, 106, 108) are argued and not proved (run
mutants-6). A stream of rejected descriptors still delays the summary
walks, and 300 of them made a summary 9 cycles late in a scratch case
outside the bench; the interface does not bound latency while descriptors
are rejected. No summary watch has a slot boundary or a TXOP in it. The
flow's extraction reads 1.8% more capacitance than sign-off's, as the
hand-off SPEFs do, and its estimates before routing read worse than the
routed wires at slow (run flow-rc-1). The spare flops are clocked up to
about 0.3 ns ahead of their unit's registers, and a fix that needs clock
edges that its unit gate does not give must change that gate's enable. Of
the wake terms of the core gate's enable, `phy_wake` and the slot timer's
CCA compare repeat the TXOP controller's terms, so dropping either alone
fails no run, and no legal run raises a payload buffer's busy bit on an
idle core, so the four `pbuf_wake` terms are argued and not shown. The core
gate's idle duty (at most 2.5% of core_clk edges in the quiet spans of the
idle run, 1.67% measured) and the closed gate before each wake event are
checked only by a probe bound from `tb/bind` in our own runs (run
core-idle-1). The BlockAck word-1 check at the pins keeps a margin of
1.2 ns that comes from clock phase. The stronger trunk cells that the core
gate needed apply to every tree, so the csr_clk, phy_clk and dma_clk trunks
cost 0.17 mW more in idle than in release 1.0.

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
miss. In a clean clone of commit 597ab4c with an empty `HOME` it took
13.5 minutes:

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
| `make sim` | the top-level testbench, 12 runs playing 24 case files (about 33 s in Verilator); `EDCA_DESIGN=designs/edca140.json tb/run.sh` runs the 140 MHz grade's |
| `make model` | the two Murphi models of the block-ack protocol (about 3 minutes) |
| `make scan_stitch` | synthesis, floorplan, power grid, scan swap, placement, chain stitching |
| `make final gds` | every layer from this checkout: clock trees, repair, routing, the ECO stage, fill, final netlist and DEF, GDS (17 minutes on 8 threads) |
| `make handoff` | GDS, LEF, netlist, SDC by mode, Liberty and SPEF per corner |
| `make timing-model-compare` | each corner's timing model against the flat block (about 10 minutes a corner) |
| `make check-own-final` | the own checks of the routed layout: clock trees (on the sign-off run's parasitics), hold-fix cells, idle power, synchronizer distance, spare cells, BlockAck latency on the routed netlist (`make ba-latency`) with its bad inputs |
| `make mutant-proofs` | our own proof of each survivor of the mutation check, 30 CPU minutes each (outside CI) |
| `make signoff` | everything from a clean checkout to GDS, then sign-off and the own checks |
| `make edca140` | the 140 MHz grade with every layer from this checkout in `build/edca140`, GDS and picture (16 minutes on 8 threads) |
| `make edca140-signoff` | the grade built, signed off and checked as `make signoff` does the 120 MHz part |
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
