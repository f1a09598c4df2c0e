timing-model-2: the timing models against the flat block, at every corner
=========================================================================

Run timing-model-1 found the slow model 1.2 to 2.5 ns away from the flat
block at every interface. The cause is the clock reference, not the model.
The block's SDC counts each budget from the clock arrival at a reference
register, the one nearest the mean arrival of that clock's registers. In
the top around the model there are no registers, so the same SDC counts
the budgets from the model's clock pin, while the model's arcs hold the
block's insertion delay. Input setup and output hold therefore came out
optimistic by the insertion delay, and input hold and output setup
pessimistic by it. Each difference in the before columns below equals the
reference register's late arrival (setup) or early arrival (hold) to the
picosecond.

We tested this with the views that ``make handoff`` writes from the routed
layout of run signoff-4 (release 1.0, commit 7e0d658), the same files as that run's.
The flat block now reads its parasitics before the SDC, as sign-off does,
so that the reference registers are chosen with the wires counted. It then
writes the constraints as the timer holds them, with each budget moved
from its reference register to the clock pin: the register's late arrival
is added to a ``-max`` input delay and its early arrival to a ``-min`` one,
and taken from output delays alike. The model of the same corner is timed
against that file. The flat block's line for each clock gives the figures,
for example at the slow corner::

   clock  slow  core_clk mean 2.068 reference 2.068 early 1.965 late 2.171 u_qmgr.u_list_fifo.storage[1][4]$_DFFE_PP_/CLK
   clock  slow  phy_clk  mean 1.107 reference 1.108 early 1.052 late 1.163 u_phy.u_busy_sync.stages[0]$_DFF_PN0_/CLK
   compare slow  axil     in   min  model   0.270 flat   0.270 difference +0.000 ok
   compare slow  dma      out  max  model   2.760 flat   2.762 difference -0.002 ok

Moving every budget by the plain mean instead, one figure for setup and
hold, left 56 to 120 ps at the slow corner and 24 to 52 ps at the fast one.
That residue is the 5% derate on the reference register's clock path,
which the flat block applies to its early and late arrivals. With the
register's own arrivals the rest is at most 2 ps, which is the rounding of
the reports and the interpolation in the model's tables.

The views were already written in a session for each corner with only
that corner's Liberty loaded, from an SDC without driving cells. The fast
row of output hold would show a view with the slow corner's clock-to-output:
the slow model timed against the fast flat block misses output hold by 0.82
to 1.69 ns. The hand-off SDC now also drops indented ``set_driving_cell``
lines and stops if one is left inside another command.

Model minus flat block in ns, before (budgets at the clock pin, as in
timing-model-1) and after (budgets moved by the reference registers'
arrivals). The flat block's own slack is given in the last columns.

=========== ==== ====== ====== ====== ====== ====== ====== ====== ===== ===== =====
ports       side check  slow   slow   typ    typ    fast   fast   flat  flat  flat
                        before after  before after  before after  slow  typ   fast
=========== ==== ====== ====== ====== ====== ====== ====== ====== ===== ===== =====
phy         in   setup  +1.163 +0.000 +0.749 +0.000 +0.508 +0.000 3.642 4.942 5.687
phy         in   hold   -1.053 +0.000 -0.678 +0.000 -0.460 +0.000 0.660 0.395 0.256
phy         out  setup  -1.164 -0.001 -0.752 -0.002 -0.509 -0.001 4.507 5.251 5.699
phy         out  hold   +1.052 +0.000 +0.679 +0.001 +0.460 +0.000 0.352 0.202 0.121
dma         in   setup  +1.488 +0.000 +0.962 +0.000 +0.649 +0.000 1.351 2.579 3.295
dma         in   hold   -1.347 +0.000 -0.871 +0.000 -0.588 +0.000 0.191 0.101 0.056
dma         out  setup  -1.491 -0.002 -0.962 +0.000 -0.649 +0.000 2.762 3.472 3.906
dma         out  hold   +1.347 +0.000 +0.871 +0.000 +0.587 +0.000 0.724 0.431 0.276
axil        in   setup  +2.516 +0.000 +1.596 +0.001 +1.082 +0.000 3.364 5.049 6.000
axil        in   hold   -2.276 +0.000 -1.443 +0.001 -0.979 +0.000 0.270 0.157 0.096
axil        out  setup  -2.517 -0.001 -1.595 +0.000 -1.081 +0.001 5.721 6.542 7.004
axil        out  hold   +2.278 +0.001 +1.444 +0.000 +0.978 +0.000 0.603 0.346 0.216
rxs         in   setup  +2.172 +0.001 +1.415 +0.001 +0.970 -0.001 2.562 3.390 3.871
rxs         in   hold   -1.966 -0.002 -1.280 +0.000 -0.878 +0.000 0.300 0.162 0.078
``phy_cca`` in   bound  +1.805 +1.805 +1.182 +1.182 +0.826 +0.826 7.159 7.596 7.865
``rst_*``   in   bound  +1.233 +1.233 +0.793 +0.793 +0.533 +0.533 5.409 6.484 7.108
=========== ==== ====== ====== ====== ====== ====== ====== ====== ===== ===== =====

The check now fails on any interface row beyond 10 ps: five times the
residue, below the 24 ps of the plain-mean trial and below the block's
worst hold slack at sign-off (25 ps). With the budgets at the clock pin it
fails as it should, on all 14 rows of the fast corner (``FAIL timing model:
14 rows differ from the flat block by more than 0.01 ns``). ``phy_cca`` and
the resets are shown but not held to it. Their bound counts from the pin
and ignores the clock, and the model's arc for them is referenced to the
clock pin, so the model reads optimistic by the synchronizer's insertion
delay. The chip must treat those pins as asynchronous.

The rows of timing-model-1 differ a little from the before columns here.
That run read the SDC before the parasitics, so its reference registers
were others, and it took the first path group's slack where an interface
reached more than one. Its ``phy_*`` input setup row was the ``phy_cca``
bound.

Not checked: scan mode (the models are written in functional mode only),
the scan ports, and loads and input slews other than the SDC's. The
hand-off parasitics of all three corners come from the kit's one set of
extraction rules, at nominal wire RC, whereas sign-off takes the wires
about 11% from nominal at the slow and fast corners. The read-back uses
the same parasitics on both sides, so it tests the models and not that
difference.
