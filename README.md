# SARAYA-EDCA

`edca` is the EDCA transmit scheduler of a 2x2 802.11n access-point MAC
with six virtual interfaces. Its 24 backoff engines count down on idle slot
boundaries, an arbiter grants the highest-priority expired engine in one
cycle, and the TXOP controller asks the PHY to transmit within 50 ns of the
boundary. A queue manager keeps one descriptor ring per engine, the A-MPDU
assembler frames the payload that the host DMA delivers into the PHY FIFO at
one word per core cycle, and a block-ack scoreboard answers received
aggregates with compressed BlockAcks. The block is one flat layout on IHP
SG13G2 with eight SRAMs and four clocks, signed off at 120 MHz at the slow
corner (1.08 V, 125 C).

![routed edca, run signoff-2](runs/edca_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the whole sign-off run `signoff-2` on the layout of commit
bea1d15 and the project's own checks on that layout (record:
[runs/signoff-2.rst](runs/signoff-2.rst)), unless the row names another run.
The block is not signed off: the sign-off command ends OPEN on mutants, and
the idle power target is missed.

| target | limit | result | from |
|---|---|---|---|
| setup, func and shift, slow, typical, fast | >= 0 ns | +0.685 ns (func, slow); shift +1.160 ns | signoff-2 |
| hold, func and shift, every corner | >= 0 ns | +0.063 ns (fast) | signoff-2 |
| hold-fix cells | < 8% of cell area | 1.38%: macro 1.21, scan 0.10, crossing 0, other 0.07 | `make check-hold-area` |
| insertion delay, every tree, slow | <= 2.7 ns | 2.11 ns | `make check-clock-tree` |
| skew, core_clk and csr_clk as one group | <= 0.6 ns | 0.461 ns (phy 0.066, dma 0.182) | `make check-clock-tree` |
| flops behind clock gates | >= 85% | 99.4% | `make check-clock-gating` |
| idle / sustained standard-cell power | <= 15% | **27.4%** (2.47 / 9.01 mW), missed | `make check-power-ratio` |
| slot boundary to `phy_tx_req` at the pin | <= 50.0 ns | 29.2 to 41.5 ns over every grant | bench on RTL; also checked in every gate-level run |
| receive status to the BlockAck's last word | <= 8 core cycles | held by an assertion in every RTL run | bench on RTL |
| PHY utilization in the workload | 100% | 100% | signoff-2 bench |
| static IR drop | <= 3% per rail | 0.053% | signoff-2 |
| utilization at the floorplan | 53% | 53.00% with scan flops | `make check` |
| DRC, LVS, router | clean | 0, 0, 0 (the kit's extra DRC rules not run) | signoff-2 |
| mutants caught | 26 of 30, 14 of 20 | **23 of 30**, 17 of 20 | signoff-2 |
| line and branch coverage | 90%, 90% | 96.8%, 92.6% | signoff-2 |
| cells | about 31,000 at the NUM_VIF nearest it | 47,564 at NUM_VIF = 6 | signoff-2 |

## Status

RTL freeze is declared at commit bea1d15; later RTL changes need a reason
from a report, a review or a failing test.

Closed: every unit's RTL, the testbench (12 runs) and the reference model,
the Murphi models, constraints for both modes, the flow from synthesis to
GDS with the hand-off views, and the equivalence proof of the placed
netlist against the RTL. In `signoff-2` every check of the sign-off command
passed but mutants: timing in both modes at all three corners, clocks,
electrical, crossings, structure, gate-level simulation, both equivalence
checks, routing, antenna, power, IR drop, DRC and LVS.

Open, each in `signoff/pending` with its figure and cause:

- Mutants: 23 of 30 caught where 26 are needed. Five survivors change no
  output under the specification's rules and two change only the summary
  latency, which the specification does not bound.
- Equivalence of the placed netlist in CI: the equivalence tool leaves 89
  points of the assembler's CRC datapath undecided within its budget, where
  earlier netlists proved in 30 s. Sign-off's own equivalence checks pass on
  the routed layout.
- Idle power: 27.4% of sustained against 15%. The clock trees run from the
  roots to 169 register-bank gates every cycle in idle (1.96 mW of the
  2.47 mW). Unit gates in the first levels of each tree, as the plan
  intends, are the next change.

Weaknesses known but not failing a check: the 8-cycle BlockAck latency is
held by an RTL assertion and not measured on the netlist; the idle run
counts a microsecond in 12 core cycles, which wakes the engines ten times
as often as in use; CI takes about 65 minutes.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's unit tests, sign-off of the function group (design,
bench, coverage and mutants), the flow through global placement with the
placed-design checks and their bad inputs, the project's own checks with
their bad inputs, early sign-off on the placed DEF and the equivalence proof
of the placed netlist against the RTL. A failing step whose key stands in
`signoff/pending` is reported as a listed miss. It takes about 65 minutes,
longer than the 20 we aim for: the mutation check takes 15 and the
equivalence step uses its whole 25-minute budget before it gives up.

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
| `doc/` | plan, interface, design review |
