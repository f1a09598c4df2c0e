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

![routed edca](runs/edca_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the full sign-off run `signoff-1` on commit 8567ee1 (its
record is [runs/signoff-1.rst](runs/signoff-1.rst)), unless the row names
another run. The block is not signed off: see Status.

| target | limit | result | from |
|---|---|---|---|
| setup, func and shift, every corner | >= 0 ns | +0.658 ns (func, slow) | signoff-1 |
| hold, func and shift, every corner | >= 0 ns | +0.059 ns (fast) | signoff-1 |
| hold-fix cells | < 8% of cell area | 1.10% (macro 0.95, scan 0.07, crossing 0.00, other 0.08) | `make check-hold-area`, signoff-1 layout |
| insertion delay, every tree | <= 2.7 ns | 2.07 ns | `make check-clock-tree`, signoff-1 layout |
| skew, core_clk and csr_clk as one group | <= 0.6 ns | 0.448 ns (phy 0.058, dma 0.154) | `make check-clock-tree`, signoff-1 layout |
| flops behind clock gates | >= 85% | 99.4% | `make check-clock-gating` |
| idle power / sustained power | <= 15% | not measured yet | `make check-power-ratio` |
| slot boundary to `phy_tx_req` at the pin | <= 50.0 ns | 29.2 to 41.5 ns over every grant | bench, RTL |
| receive status to the BlockAck's last word | <= 8 core cycles | 8, by an assertion in the scoreboard | bench, RTL |
| PHY utilization in the workload | 100% | 100% | signoff-1 bench |
| static IR drop | <= 3% per rail | 0.055% | signoff-1 |
| utilization at the floorplan | 53% | 53.00% (netlist at scan size) | place-1 |
| DRC and LVS | clean | 0 markers, 0 faults (extra rules not run) | signoff-1 |
| cells | about 31,000, NUM_VIF 6 to 10 | 47,554 at NUM_VIF = 6 | signoff-1 |

## Status

Closed: the RTL of every unit, the testbench (12 runs) and the reference
model, the Murphi models, constraints for both modes, the flow from
synthesis to GDS and the hand-off views. In the first full sign-off,
timing, clocks, electrical, routing, antenna, power, IR drop, DRC, LVS and
both equivalence checks passed.

Open, each listed in `signoff/pending` with its figure and cause:
mutants (23 of 30 caught, 26 needed), the sign-off record, and the idle
power ratio, which has not been measured. The crossings, structure and
gate-level items of the first run have been fixed in the RTL and the
configuration since; the next full run confirms them.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's unit tests, sign-off of the function group (design,
bench, coverage and mutants), the flow through global placement with the
placed-design checks and their bad inputs, the project's own checks with
their bad inputs, early sign-off on the placed DEF and the equivalence proof
of the placed netlist against the RTL. It takes about 45 minutes, longer
than the 20 we aim for, because the mutation check alone takes 15.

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
