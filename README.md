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

![routed edca, run signoff-4](runs/edca_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration, with the hand-off views and every timing exception, are
[doc/integration.rst](doc/integration.rst).

## Targets and results

Figures come from the whole sign-off run `signoff-4` on the layout of commit
7e0d658, tagged `v1.0`, and the project's own checks on that layout (record:
[runs/signoff-4.rst](runs/signoff-4.rst)), unless the row names another run.
The block is not signed off: the sign-off command ends OPEN on mutants, and
the idle power target is missed.

| target | limit | result | from |
|---|---|---|---|
| setup, func and shift, slow, typical, fast | >= 0 ns | +0.980 ns (func, slow); shift +1.168 ns | signoff-4 |
| hold, func and shift, every corner | >= 0 ns | +0.025 ns (fast) | signoff-4 |
| hold-fix cells | < 8% of cell area | 2.08%: macro 1.19, scan 0.32, crossing 0, other 0.57 | `make check-hold-area` |
| insertion delay, every tree, slow | <= 2.7 ns | 2.61 ns | `make check-clock-tree` |
| skew, core_clk and csr_clk as one group | <= 0.6 ns | 0.550 ns (phy 0.062, dma 0.269) | `make check-clock-tree` |
| flops behind clock gates | >= 85% | 99.4% (58 of 10,133 flops run in idle) | `make check-clock-gating` |
| idle / sustained standard-cell power | <= 15% | **17.7%** (1.35 / 7.60 mW), missed | `make check-power-ratio` |
| slot boundary to `phy_tx_req` at the pin | <= 50.0 ns | 29.4 to 41.5 ns over every grant | bench on RTL; also checked in every gate-level run |
| receive status to the BlockAck's last word | <= 8 core cycles | held by an assertion in every RTL run | bench on RTL |
| PHY utilization in the workload | 100% | 100% | signoff-4 bench |
| static IR drop | <= 3% per rail | 0.061% | signoff-4 |
| die area | <= 4,000,000 um2 | 3,986,735 um2 (2,360.2 x 1,689.2 um) | signoff-4 |
| DRC, LVS, router | clean | 0, 0, 0 (the kit's extra DRC rules not run) | signoff-4 |
| mutants caught | 26 of 30, 14 of 20 | **24 of 30**, 17 of 20 | signoff-4 |
| line and branch coverage | 90%, 90% | 97.2%, 92.9% | signoff-4 |
| cells | about 31,000 at the NUM_VIF nearest it | 47,640 at NUM_VIF = 6 | signoff-4 |

## Status

Release 1.0 is tag `v1.0` on commit 7e0d658. Its `make signoff` (run
signoff-4) ran in a clone whose layout stages had been built from a clean
checkout of b9e3458 (run signoff-3); the flow's inputs are the same in both
commits, so make reused every stage and ran the sign-off command and the
project's checks again. `make handoff` builds the views that
[doc/integration.rst](doc/integration.rst) lists. The block is released
unsigned: mutants, idle power and the timing model stay open.

RTL freeze was declared at commit bea1d15. Since then the RTL changed twice,
with run signoff-2's idle power report as the reason: unit clock gates above
the register-bank gates (05ceeb7), and a PHY-side vector register that is
clocked only while work is queued (9fc1760).

Closed: every unit's RTL, the testbench (12 runs) and the reference model,
the Murphi models, constraints for both modes, the flow from synthesis to
GDS with the hand-off views, and the equivalence proof of the placed netlist
against the RTL in CI (about 20 s, record
[runs/equivalence-2.rst](runs/equivalence-2.rst)). In `signoff-4` every
check of the sign-off command passed but mutants.

Open, each in `signoff/pending` with its figure and cause:

- Idle power: 17.7% of sustained against 15% (27.4% in signoff-2). Unit
  gates, the armed vector register and lighter clock trunks took it down;
  what is left is mostly the trunks that reach the unit gates and the 58
  flops that run in idle, which sit all over the die. Clock hubs next to
  the pins were tried at the clock-tree stage and dropped (record
  [runs/idle-power-1.rst](runs/idle-power-1.rst)). A trunk built by our own
  script, which the tree builder does not balance, is the next step.
- Timing model: the slow Liberty view differs from the flat block's port
  timing by 1.2 to 2.5 ns at every interface
  ([runs/timing-model-1.rst](runs/timing-model-1.rst)); the chip must time
  the block from its netlist and SPEF until that is mended.
- Mutants: 24 of 30 caught where 26 are needed (17 of 20 in control logic,
  where 14 are needed). Each survivor has a directed case and changes no
  port behaviour under the interface's rules; `signoff/pending` gives the
  argument for each.

Weaknesses known but not failing a check: the 8-cycle BlockAck latency is
held by an RTL assertion and not measured on the netlist; the summary
latency bound of the interface is checked for one engine at a time, and the
50 cycles that each other waiting engine may add are not tested; the equivalence
step's planted-fault case ends without a verdict on the RTL side (exit 2,
counted as the expected failure) and with a trace on the layout side; the
placer puts some synchronizers' two stages far apart (817 um for the
transmit-done synchronizer, 519 um for `phy_tx_req`'s, 498 um for the core
reset's in signoff-4), which takes wire delay out of the resolution time.
Moving each first stage beside its second after global placement brought
every pair within 34 um, but the tree built on that placement missed the
skew limit (0.726 ns, run signoff-5), so the flow does not do it yet.

The idle run (`+test=idle`) uses the registers of ordinary use: 120 core
cycles a microsecond, 9 us slots, SIFS 16 us, the default AIFSN and CW of
each access category, and every engine enabled with empty rings and an idle
medium. It runs 320 us, in which the engines count their backoff down over
30 slot boundaries and then wait at zero. Run signoff-2's record says that
it counted a microsecond in 12 core cycles, which was wrong: the run left
`US_DIV` at its reset value of 119.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's unit tests, sign-off of the function group (design,
bench, coverage and mutants) beside the flow through global placement, the
placed-design checks and their bad inputs, the project's own checks with
their bad inputs, early sign-off on the placed DEF, and the equivalence
proof of the placed netlist against the RTL with its planted-fault case. A
failing step whose key stands in `signoff/pending` is reported as a listed
miss. In a clean clone of commit 7e0d658 on this machine, beside a whole
sign-off run at low priority, it took 18.3 minutes:

| step | time |
|---|---|
| model tests | 1 s |
| flow through placement and scan stitching (8 threads) | 88 s |
| placed-design check and its bad inputs | 9 s, 41 s |
| own checks and their bad inputs | 38 s, 16 s |
| early sign-off | 729 s |
| equivalence and its planted fault | 20 s, 155 s |
| function sign-off, beside the steps above (4 jobs) | ended at 984 s |
| all | 1,097 s |

| command | what it does |
|---|---|
| `make sim` | the top-level testbench, 12 runs (about 25 s in Verilator) |
| `make model` | the two Murphi models of the block-ack protocol (about 3 minutes) |
| `make scan_stitch` | synthesis, floorplan, power grid, scan swap, placement, chain stitching |
| `make final gds` | clock trees, repair, routing, fill, final netlist and DEF, GDS |
| `make handoff` | GDS, LEF, netlist, SDC by mode, Liberty and SPEF per corner |
| `make signoff` | everything from a clean checkout to GDS, then sign-off and the own checks |

Each stage writes `build/edca/STAGE/` and is redone only when the content
of its inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools described with
their versions in [tools/README.rst](tools/README.rst). OpenROAD draws the
pictures, KLayout merges the GDS, Verilator and the simulator run the
testbench, `rumur` runs the Murphi models, and Python 3 with `pytest` runs
the model tests and the project's own checks. The kit is IHP SG13G2 from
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
