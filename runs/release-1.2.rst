release-1.2: clean sign-off of commit ea52090
==============================================

Release 1.2 is commit ea52090. One ``make signoff`` ran in a
clean clone of that commit with an empty ``build/`` (87 minutes on 8
threads, 17:54 to 19:21): synthesis, every layout stage to GDS with the
spare cells and the ECO stage, the hand-off views, the pictures, the
sign-off command in modes func and shift at the slow, typical and fast
corners, and the project's own checks with their bad inputs. ``make
timing-model-compare`` ran on the same layout's views while the sign-off
command was running (588 s, 3 jobs). The sign-off command ended::

   SIGNOFF OPEN edca (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  placement    3 of 3 items passed, 62 s
   PASS  electrical   19 of 19 items passed, 667 s
   PASS  slack        39 of 39 items passed, 674 s
   OPEN  mutants      1 of 2 items passed, 1250 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent); ... [open: tool: the mutation check's proofs run under prlimit --cpu=20 whatever patience says ...]
   PASS  lvs          12 of 12 items passed, 1763 s
   PASS  drc          3 of 3 items passed, 1774 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_phy_util_pct=100 synth_cells=51440 die_area_um2=3.9997e+06 ... power_mw=11.144 period_ns=8.333 setup_slack_ns=0.62479 hold_slack_ns=0.077494

``lock`` was not applicable because the clone has no locked limits beside
it; CI compares them. The kit's extra DRC rules were left out, as before.
The mutants row of ``signoff/pending`` now begins with 'tool:': the
command stops each survivor's proof at 20 CPU seconds whatever
``patience`` says (run mutants-4).

Earlier tries
-------------

Four clean runs before this one were stopped or failed, each with a cause
that the next commit removed:

* e5fe869 was stopped at repair, once the spare-cells-2 layout had shown
  shift hold at -0.001 ns at fast on the routed wires. The ECO stage now
  runs in every build and repairs shift hold there (da6ea95).
* da6ea95 was stopped after detailed routing at +0.214 ns of setup at slow
  in the flow's own timing, on the path from ``u_txop.active_engine[0]`` to
  ``g_eng[5].u_eng.expire``. On spare-cells-1 sign-off had read 0.23 ns
  less than the flow, so the ECO stage repairs setup to 0.25 ns more margin
  (f6bbd26). On a copy of that routed layout the stage took the path to
  +0.685 ns with one resized driver, and sign-off's slack check read
  +0.288 ns.
* f6bbd26 (run release-1.2-a) failed sign-off's electrical check::

     FAIL  electrical   18 of 19 items passed, 679 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: axil_wvalid

  From the repair stages on, the net of ``axil_wvalid`` drove a gate
  beside the port's buffer. The ECO stage now puts a buffer back at such a
  port (2337448), and leaves ports that nothing reads alone (0e93961). On a
  copy of the same routed layout the electrical, structure and slack checks
  then passed.
* 0e93961 (run release-1.2-b) passed every check but the die-area goal and
  the listed mutants::

     FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 4.0021e+06 (at most 4e+06)
     SIGNOFF FAIL edca (not signed off): 26 passed; failed: goals; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
     figures: ... power_mw=11.17 ... setup_slack_ns=0.28753 hold_slack_ns=0.084391

  The floorplan sizes the core for 53% utilization of the synthesized
  cells, and the summary walk's change (36d5ba4) added 242 cells, which
  took the die from 3,997,276 to 4,002,138 um2. The floorplan now takes
  columns of sites off the core while the die would pass the
  specification's 4.0 mm2. Sign-off also read 0.40 ns less setup at slow
  than the ECO stage on that layout (+0.288 against +0.685 ns), so the
  stage now repairs setup to 0.45 ns more margin (ea52090). Its own checks
  were cut off with the run.

Against release 1.1
-------------------

============================================ =============== ===============
figure                                       release-1.1     release-1.2
============================================ =============== ===============
setup slack, func, slow                      +0.601 ns       +0.625 ns
setup slack, shift, slow                     +0.909 ns       +0.859 ns
hold slack, worst (fast, both modes)         +0.050 ns       +0.077 ns
power, workload, typical                     11.22 mW        11.14 mW
idle / sustained standard-cell power         11.7%           11.4%
                                             (1.04 / 8.90)   (1.03 / 8.98)
static IR drop                               0.064%          0.075%
DRC, LVS, router                             0 / 0 / 0       0 / 0 / 0
die                                          2,366.4 x       2,367.8 x
                                             1,689.2 um      1,689.2 um
die area (limit 4,000,000 um2)               3,997,276 um2   3,999,708 um2
utilization with repair cells                56.6%           57.2%
cells after synthesis / in the layout        51,198 / 47,846 51,440 / 48,145
hold-fix cells                               1.95%           1.95%
core_clk+csr_clk insertion, slow             2.11 to 2.63 ns 2.19 to 2.65 ns
core_clk+csr_clk skew                        0.517 ns        0.459 ns
synchronizer stages apart                    36.9 um         37.3 um
line and branch coverage                     97.2%, 92.9%    97.2%, 93.0%
mutants, all and control                     22 and 16       22 and 17
timing models against the flat block         4 / 2 / 2 ps    5 / 7 / 6 ps
(slow / typical / fast)
============================================ =============== ===============

The spare cells take 18,434 um2, 1.5% of the standard-cell area. The die
grew by 1.44 um across for the summary walk's 242 more cells, with the
floorplan's limit keeping it 292 um2 under 4.0 mm2 (53.04% utilization at
the floorplan). Setup at slow rose from
+0.601 to +0.625 ns and hold at fast from +0.050 to +0.077 ns, since the
ECO stage now repairs hold on the routed wires in both modes. The ECO
stage found no setup path under its margin on this layout (+0.934 ns in
its own timing) and added hold buffers and one port buffer
(``axil_wvalid``). Workload power fell from 11.22 to 11.14 mW and the
static drop rose from 0.064% to 0.075%; we did not trace either to a
cause.

The project's own checks in the same run:

============================== ========================================== =======
check                          result                                     limit
============================== ========================================== =======
clock trees, slow corner       core+csr 2.19 to 2.65 ns, skew 0.459 ns;   2.7 /
                               phy 0.067 ns; dma 0.509 ns                 0.6 ns
hold-fix cells by cause        macro 0.92%, crossing 0.17%, scan 0.39%,   8%
                               other 0.47%, 1.95% in all (2,247 cells)
idle / sustained power         11.4% (1.028 / 8.982 mW), read from the    15%
                               VCD copies with renamed codes
flops behind clock gates       99.4% (58 of 10,156 run in idle)           85%
synchronizer stages apart      37.3 um at most                            50 um
spare cells                    80 groups complete, tied and open, a spare pass
                               flop on every gate of 16 or more
                               registers, widest group 40.8 um
bad inputs of the own checks   every case fails as it should, the good    pass
                               spare group passes
============================== ========================================== =======

Registers to the nearest spare group (Manhattan), from ``make
check-spare-cells``::

   unit          registers  within 150 um  median  worst
   u_csr               576          88.4%   88 um  320 um
   u_sb                668          89.8%   85 um  242 um
   u_phy               671          96.0%   73 um  187 um
   u_txop              223          92.8%   78 um  199 um
   u_arb                71          83.1%   87 um  202 um
   every register   10,156          64.0%  119 um  445 um

Pictures of the routed layout: the block (``runs/edca_routed.png``), its
clock nets in red where they toggle on every edge
(``runs/edca_clock.png``), and the spare groups in yellow over the clock
nets (``runs/edca_spares.png``).

Not run: the kit's extra DRC rules, CI on this commit (it runs when the
release lands), and the equivalence cases outside CI.
