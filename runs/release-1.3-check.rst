release-1.3-check: release 1.3 signed off again after the grade's set-up
=========================================================================

The work on the 140 MHz grade changed files that release 1.3's build reads:
the constraints now take core_clk's period from a variable, the stages read
the via resistance from the technology LEF, the bench's programs state
their period and its grant bound is six core cycles, and the stage stamps
carry the period. None of this may change the release, so we ran ``make
signoff`` once more in a clean clone of commit 615b39b with an empty
``build/`` (83 minutes on this machine, beside other jobs). It built release
1.2's layout from commit ea52090, which matched the released checksums,
synthesized this checkout's RTL, made the change in metal only, and ran
sign-off and the project's own checks.

::

   edca.def: OK
   edca.v: OK
   PASS  slack        39 of 39 items passed, 628 s
   PASS  frozen       6 of 6 items passed, 668 s
   PASS  gatesim      24 of 24 items passed, 686 s
   OPEN  mutants      1 of 2 items passed, 1011 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent); ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1555 s
   PASS  lvs          12 of 12 items passed, 1557 s
   PASS  rtl          7 of 7 items passed, 1671 s
   figures: bench_phy_util_pct=100 synth_cells=51109 die_area_um2=3.9997e+06 ... power_mw=11.144
            period_ns=8.333 setup_slack_ns=0.62478 hold_slack_ns=0.077494
   SIGNOFF OPEN edca (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record

================================== ================== ==================
figure                             release-1.3        this run
================================== ================== ==================
verdict                            OPEN on mutants    OPEN on mutants
checks passed                      28                 28
setup, func, slow                  +0.625 ns          +0.625 ns
setup, shift, slow                 +0.859 ns          +0.859 ns
hold, fast                         +0.077 ns          +0.077 ns
ECO'd DEF, sha256                  0fa5daed...        0fa5daed...
synthesized netlist                                   equal to release-1.3's
frozen: cells added, removed,      0, 0, 0, 0, 40     0, 0, 0, 0, 40
resized, moved; nets routed again
mutants caught                     22 of 30           22 of 30
power in the workload              11.144 mW          11.144 mW
static IR drop                     0.075%             0.075%
insertion delay, latest register   2.648 ns           2.648 ns
skew, core_clk and csr_clk         0.458 ns           0.458 ns
hold-fix cells                     1.95%              1.95%
idle / sustained power             11.4%              11.4%
synchronizer stages apart          37.3 um            37.3 um
================================== ================== ==================

Every own check passed and every bad input failed as it should, including
the new case of check-pins (a pin moved on its edge). ``runs/signoff.csv``
came out unchanged. ``lock`` had nothing to compare in the clone's folder,
as before.

The mutation check was tried again with sign-off 1.6d at ``patience = 3``:
every ``proofN.log.cmd`` still has ``--cpu=20``, so its row in
``signoff/pending`` keeps its 'tool:' reason. ``make timing-model-compare``
was not run again, since the hand-off views come from the same final
database.
