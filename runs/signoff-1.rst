signoff-1: first full sign-off of the routed block
==================================================

The layout of commit f2812c6 (the flow of run pd-full-2 rebuilt in the
project's own build) went through every stage to GDS and then through one
whole ``signoff run`` in modes func and shift at the slow, typical and fast
corners. The kit's extra DRC rules were not run (``[decks] extra_rules =
false``, as at a release of over 10,000 cells). It took 29 minutes.

Twenty-five checks passed, among them slack, clocks, electrical, sdc,
constrained, exceptions, equiv, rtl, routing, antenna, grid, power, ir,
drc and lvs. Five failed::

   FAIL  structure    4 constant outputs not listed ... axil_bresp[0], axil_bresp[1], axil_rresp[0], axil_rresp[1]
                      12 unread inputs not listed ... axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1], axil_wstrb[0] and 7 more
   FAIL  crossings    32025 crossings with no [[crossing]] entry: g_cfg[9].u_cfg.cfg[23] (csr_clk) to u_txop.txop_ok (core_clk) ...
   FAIL  gatesim      fails from ones: BENCH FAIL 1 errors in workload, after: ERROR 1279663.145 ns [workload]: unexpected completion 0xffffffff
   FAIL  mutants      76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   ERROR record       runs/signoff.csv has no row for edca

================ ======================================================
cause            fix that followed
================ ======================================================
structure        The constant responses and the ignored address, strobe,
                 last-beat and reserved status bits are what the
                 interface specifies; they are listed under ``[[allow]]``
                 with that reason.
crossings        Most were core_clk against csr_clk, which are one clock
                 family: ``related_clocks``. The draft also showed the
                 request synchronizer's first stage feeding the TXVECTOR
                 load, a raw reset reaching a clock-gate enable through a
                 folded bypass mux, and ``phy_rx_end`` entering a gate
                 enable. The RTL was changed for all three (commit
                 bea1d15) and the rest listed by scheme.
gatesim          From an all-ones start every run on the synthesized
                 netlist saw a completion record of all ones, a word of
                 never-written storage. Fixed at its cause in the RTL.
mutants          Eight survivors got new checks; seven still survive, see
                 ``signoff/pending``.
record           Recorded with the next full run.
================ ======================================================

Main figures of this run:

====================================== ===============================
setup slack, slow, func / shift        +0.658 ns / +1.169 ns
hold slack, fast (worst of all)        +0.059 ns
clock latency and skew (sign-off)      1.998 ns csr_clk mean, port skew at most 0.088 ns
clock slew at typical                  102 ps (limit 150)
power, workload, typical               10.93 mW
static IR drop                         0.055% of VDD and of VSS
DRC, LVS                               0 markers, 0 faults
die, utilization                       2,363.5 x 1,685.4 um, 56.3% with repair cells
line / branch coverage                 96.8% / 92.6%
====================================== ===============================
