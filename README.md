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

![routed edca, run release-1.1](runs/edca_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration, with the hand-off views and every timing exception, are
[doc/integration.rst](doc/integration.rst).

## Targets and results

Figures come from run `release-1.1`: one `make signoff` in a clean clone of
commit e3b360b, tagged `v1.1`, with the project's own checks on that layout
(record: [runs/release-1.1.rst](runs/release-1.1.rst)), unless the row names
another run. The block is not signed off: the sign-off command ends OPEN on
mutants alone.

| target | limit | result | from |
|---|---|---|---|
| setup, func and shift, slow, typical, fast | >= 0 ns | +0.601 ns (func, slow); shift +0.909 ns | release-1.1 |
| hold, func and shift, every corner | >= 0 ns | +0.050 ns (shift, fast); func +0.054 ns (fast) | release-1.1 |
| hold-fix cells | < 8% of cell area | 1.95%: macro 0.96, crossing 0.15, scan 0.26, other 0.58 | `make check-hold-area` |
| insertion delay, every tree, slow | <= 2.7 ns | 2.63 ns (core_clk and csr_clk 2.11 to 2.63 ns) | `make check-clock-tree` |
| skew, core_clk and csr_clk as one group | <= 0.6 ns | 0.517 ns (phy 0.123, dma 0.431) | `make check-clock-tree` |
| flops behind clock gates | >= 85% | 99.4% (58 of 10,156 flops run in idle) | `make check-clock-gating` |
| idle / sustained standard-cell power | <= 15% | 11.7% (1.04 / 8.90 mW) | `make check-power-ratio` |
| synchronizer stages apart | <= 50 um (own limit) | 36.9 um at most | `make check-sync-distance` |
| slot boundary to `phy_tx_req` at the pin | <= 50.0 ns | 29.4 to 41.5 ns over every grant; rises on the second phy_clk edge after the request register | every RTL and gate-level run |
| receive status to the BlockAck's last word | <= 8 core cycles | 8 in all 7 responses, RTL and routed netlist of release 1.0; word 1 at the PHY pins 55.7 to 78.0 ns (limit 79.2 ns) in every gate-level run | blockack-latency-1 |
| PHY utilization in the workload | 100% | 100% | release-1.1 bench |
| static IR drop | <= 3% per rail | 0.064% | release-1.1 |
| die area | <= 4,000,000 um2 | 3,997,276 um2 (2,366.4 x 1,689.2 um) | release-1.1 |
| DRC, LVS, router | clean | 0, 0, 0 (the kit's extra DRC rules not run) | release-1.1 |
| mutants caught | 26 of 30, 14 of 20 | **22 of 30**, 16 of 20 | release-1.1 |
| line and branch coverage | 90%, 90% | 97.2%, 92.9% | release-1.1 |
| timing models against the flat block | within 10 ps | within 4 ps at slow, 2 ps at typical and fast, on every interface of the release-1.1 views | `make timing-model-compare` |
| cells | about 31,000 at the NUM_VIF nearest it | 47,846 at NUM_VIF = 6 | release-1.1 |

## Status

Release 1.1 is tag `v1.1` on commit e3b360b. Its `make signoff` ran in a clean
clone with an empty `build/` (run release-1.1), and `make handoff` and `make
timing-model-compare` ran on the same layout. Release 1.0 (tag `v1.0`,
commit 7e0d658) stands as the first, unsigned release.

RTL freeze was declared at commit bea1d15. The RTL changed since, each time
with a run as the reason: unit clock gates (05ceeb7) and the armed PHY vector
register (9fc1760) after signoff-2's idle power, and the core gate above the
unit gates (3629bc1, bf75258) after signoff-4's (record
[runs/idle-power-2.rst](runs/idle-power-2.rst)).

Closed since release 1.0:

- Idle power: 11.5% of sustained in signoff-6 (was 17.7%), 11.7% in
  release 1.1. A core gate above every core unit gate stops the core_clk
  trunk in idle, and only a hub of 31 flops in the middle of the core, with
  its own delay, runs on every edge
  ([runs/idle-power-2.rst](runs/idle-power-2.rst), picture
  [runs/edca_clock.png](runs/edca_clock.png)). The design was reviewed
  before it was built (findings C1 to C12 in the design review).
- Synchronizer stages: fenced from placement onward, at most 36.9 um
  apart (839 um in release 1.0), with at least 7.24 ns of resolution time
  left at slow on core_clk in signoff-6.
- Shift mode times every path between the four trees, since the tester
  drives one clock on all four pins; release 1.0's layout missed that hold
  by up to 0.597 ns, and the repair stage now repairs it
  ([runs/shift-timing-1.rst](runs/shift-timing-1.rst)).
- Timing models: the Liberty views of all three corners match the flat
  block's port timing within 2 ps once the budgets are counted from the
  block's mean register arrival, which the chip's interface registers must
  see after the block's clock pins
  ([runs/timing-model-2.rst](runs/timing-model-2.rst));
  [doc/integration.rst](doc/integration.rst) gives the arrivals and the five
  asynchronous pins that the chip must not time through the model.
- The BlockAck latency is measured on the routed netlist
  ([runs/blockack-latency-1.rst](runs/blockack-latency-1.rst)).

Open, in `signoff/pending` with its figure and cause: mutants, 22 of 30
caught where 26 are needed (16 of 20 in control logic, where 14 are needed).
Directed cases, random starts and assertions bound into the units were
tried ([runs/mutants-3.rst](runs/mutants-3.rst),
[runs/core-idle-1.rst](runs/core-idle-1.rst)); what survives changes no
port behaviour, and `signoff/pending` gives the argument for each. Three
survivors (11, 15 and 16) hold a clock gate or clock request open, which
only power shows.

Weaknesses known but not failing a check: the summary latency bound of the
interface is checked for one engine at a time, and the 50 cycles that each
other waiting engine may add are not tested; the equivalence step's
planted-fault case ends without a verdict on the RTL side (exit 2, counted
as the expected failure) and with a trace on the layout side. Of the wake
terms of the core gate's enable, `phy_wake` and the slot timer's CCA compare
repeat the TXOP controller's terms, so dropping either alone fails no run,
and no legal run raises a payload buffer's busy bit on an idle core, so the
four `pbuf_wake` terms are argued and not shown. The core gate's idle duty
(at most 2.5% of core_clk edges in the quiet spans of the idle run, 1.67%
measured) and the closed gate before each wake event are checked only by a
probe bound from `tb/bind` in our own runs (run core-idle-1). The BlockAck
word-1 check at the pins keeps a margin of 1.2 ns that comes from clock
phase. The hand-off SPEFs of all three corners come from the kit's one
extraction rule set, so the models of the typical and fast corners carry
the slow corner's wire RC. The stronger trunk cells that the core gate
needed apply to every tree, so the csr_clk, phy_clk and dma_clk trunks cost
0.17 mW more in idle than in release 1.0. The power check can stop before
its figures when the simulator gives a vector or real variable an
identifier that begins with `#`, which the timer's VCD reader takes for a
time stamp; that happened on the layout of 1ef5366 (run release-1.1-a) and
is not mended in the flow.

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
miss. In a clean clone of commit 1ef5366 on this machine, beside a whole
sign-off run, it took 12.2 minutes (the commits after it change no step of
CI):

| step | time |
|---|---|
| model tests | 1 s |
| flow through placement and scan stitching (8 threads) | 52 s |
| placed-design check and its bad inputs | 5 s, 24 s |
| own checks and their bad inputs | 23 s, 11 s |
| early sign-off | 445 s |
| equivalence and its planted fault | 21 s, 151 s |
| function sign-off, beside the steps above (4 jobs) | ended at 698 s |
| all | 733 s |

| command | what it does |
|---|---|
| `make sim` | the top-level testbench, 12 runs (about 25 s in Verilator) |
| `make model` | the two Murphi models of the block-ack protocol (about 3 minutes) |
| `make scan_stitch` | synthesis, floorplan, power grid, scan swap, placement, chain stitching |
| `make final gds` | clock trees, repair, routing, fill, final netlist and DEF, GDS |
| `make handoff` | GDS, LEF, netlist, SDC by mode, Liberty and SPEF per corner |
| `make timing-model-compare` | each corner's timing model against the flat block (about 10 minutes a corner) |
| `make check-own-final` | the own checks of the routed layout: clock trees, hold-fix cells, idle power, synchronizer distance |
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
