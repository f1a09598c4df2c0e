timing-model-3: hand-off parasitics at sign-off's corners
=========================================================

``make handoff`` writes a timing model and a SPEF for each of the slow,
typical and fast corners, each in a session of its own. Until now the three
SPEFs were one and the same extraction: the kit's rules, which are nominal,
with the via resistance that the database holds. Sign-off extracts once
with the same rules and the technology LEF's via resistance (Cont 22, Via1
to Via4 20, TopVia1 4 and TopVia2 2.2 ohms, as its parasitics script sets
them). It then takes the slow corner's wire capacitance at 1.12 times the
extracted value and the fast corner's at 0.88, resistance unchanged, and
writes the factor into each SPEF's header (``*C_UNIT 1.12 PF``, ``*C_UNIT
0.88 PF``). The platform's RC settings, which every stage sources, give each
via a tenth of the LEF's value (2 ohms for Via1), and our extraction took
those. The hand-off's fast SPEF therefore had 16% more wire capacitance
than sign-off's, its slow SPEF 9% less, and all three about a quarter of
sign-off's wire resistance. Through the fast model the chip saw port hold
up to 27 ps better than sign-off sees it, and through the slow model port
setup up to 248 ps better.

``flow/handoff.tcl`` now sets the LEF's via resistance with ``set_layer_rc
-via`` before it extracts, and writes each corner's SPEF with sign-off's
factor in ``*C_UNIT``. The timing model is written from that SPEF as read
back, so it has the same RC. The constraints are read after the SPEF. The
corners keep their own sessions, and the Makefile is unchanged.

We tested on the routed layout of a trial build of 262374f with the spare
cells as first drafted (80 groups, 1,440 cells), which sign-off was also run
on. The views before the change are those of the trial build. ``make
handoff`` then wrote the new ones (5 minutes on 4 threads, with the
abstract), and ``make timing-model-compare`` ran on both sets (7 minutes
each, three corners at a time).

Parasitics against sign-off's
-----------------------------

``scripts/compare_spef.py`` reads two SPEFs with their units and name maps
and compares each net's total capacitance and the sum of its resistors.
The totals below are over the 68,718 nets in both files. The hand-off's
SPEF has 12 nets more, the unread inputs, which carry pin capacitance only.
The ratios are hand-off over sign-off for 300 nets drawn (seed 1) from
those with three or more resistors, as median and range::

   python3 scripts/compare_spef.py --reference SIGNOFF/parasitics/fast_1p32V_m40C.spef \
     --spef build/edca/handoff/edca_fast.spef --sample 300 --seed 1

====== ================== ======== ======= ======= ====================== ======================
corner figure             sign-off before  after   300 nets, before       300 nets, after
====== ================== ======== ======= ======= ====================== ======================
slow   capacitance, pF    799.45   726.61  813.81  0.924 (0.847 to 1.072) 1.035 (0.949 to 1.201)
typ    capacitance, pF    713.80   726.61  726.61  1.035 (0.949 to 1.201) 1.035 (0.949 to 1.201)
fast   capacitance, pF    628.14   726.61  639.42  1.176 (1.078 to 1.365) 1.035 (0.949 to 1.201)
each   resistance, kohm   12,811   3,118   12,730  0.195 (0.116 to 0.627) 0.993 (0.968 to 1.043)
====== ================== ======== ======= ======= ====================== ======================

Resistance now agrees within 0.7% in total and 4.3% on any sampled net.
Capacitance stays 1.8% above sign-off's at every corner, and the rest is
on short nets, where our extraction and sign-off's count the pins'
surroundings differently:

==================== ====== ===============================
sign-off's net       nets   capacitance, hand-off/sign-off
capacitance
==================== ====== ===============================
under 2 fF           23,145 1.120
2 to 5 fF            15,393 1.056
5 to 10 fF           10,916 1.040
10 to 30 fF          14,311 1.023
30 to 100 fF          4,044 0.996
100 fF and more         909 0.996
==================== ====== ===============================

Extraction with ``-cc_model 10 -context_depth 5``, with ``-coupling_threshold
0.1`` or with ``-exact`` gave the same SPEF byte for byte, so the residue is
not a setting of the hand-off script.

Port timing against sign-off's parasitics
-----------------------------------------

The read-back compares each model with the flat block on the same SPEF, so
it does not see what the SPEF itself is worth. We therefore also timed the
flat block on sign-off's SPEF of each corner with the same script
(``scripts/timing_model_compare.tcl``, view flat) and took each interface
row of the model from it. The figures are model minus flat block on
sign-off's SPEF over the 14 interface rows, in ns, where a positive figure
means the model is optimistic:

====== ====== ================== ==================
corner check  before             after
====== ====== ================== ==================
slow   setup  +0.169 to +0.248   -0.019 to +0.004
slow   hold   -0.071 to +0.023   -0.002 to +0.021
typ    setup  +0.011 to +0.072   -0.021 to +0.003
typ    hold   -0.031 to +0.015   -0.002 to +0.016
fast   setup  -0.048 to +0.021   -0.011 to +0.003
fast   hold   -0.008 to +0.027   -0.002 to +0.009
====== ====== ================== ==================

The worst fast-corner hold row is output hold of ``dma``: 0.343 ns in the
old model, 0.325 ns in the new one and 0.316 ns on sign-off's SPEF. Inside
the block, the worst hold slack at fast with the hand-off SDC in OpenSTA was
59.3 ps on the old SPEF, 37.9 ps on the new one and 39.2 ps on sign-off's,
on the same path (``scan_in[2]`` to the scan input of
``u_pbuf0.u_sram.rd_data[26]$_DFF_P_``).

Read-back at every corner
-------------------------

``make timing-model-compare`` passed before and after at every corner.
Largest model minus flat difference over the 14 interface rows, against the
10 ps allowed (release-1.1 had 4 ps at slow and 2 ps at typical and fast):

====== ======== ========
corner before   after
====== ======== ========
slow   4 ps     5 ps
typ    1 ps     1 ps
fast   1 ps     1 ps
====== ======== ========

From the new fast and slow reports::

   compare fast  dma      out  min  model   0.325 flat   0.325 difference +0.000 ok
   compare fast  axil     in   min  model   0.055 flat   0.055 difference +0.000 ok
   compare slow  dma      out  max  model   2.388 flat   2.393 difference -0.005 ok
   clock  slow  core_clk mean 2.172 reference 2.172 early 2.063 late 2.281 g_eng[14].u_eng.summary[24]$_DFFE_PN0P_/CLK

The block's insertion delay grows with the vias: the mean core_clk arrival
at its registers went from 2.038 to 2.172 ns at slow, and from 0.899 to
0.942 ns at fast.

The hand-off session's own report (SDC without driving cells) first read
3 ps of hold at fast, on the ``scan_in[2]`` path above, where OpenSTA read
37.9 ps. The session read the SDC before the parasitics, so the budget of
that port counted from another reference register than the one nearest the
mean arrival with the wires counted (a clock arrival of 0.860 ns against
0.895 ns). The script now reads the SDC after the SPEF, as sign-off and the
read-back do. That left the models and SPEFs byte for byte the same, and
the session's figures are now close to sign-off's (with driving cells), in
ns:

====== ====== ======== ======= =========
corner check  before   after   sign-off
====== ====== ======== ======= =========
slow   setup  0.774    0.527   0.540
slow   hold   0.185    0.218   0.231
typ    setup  2.460    2.425   2.398
typ    hold   0.096    0.099   0.108
fast   setup  3.214    3.209   3.196
fast   hold   0.039    0.038   0.044
====== ====== ======== ======= =========

``make check-clock-tree``, which reads the slow SPEF, still passes. The
core_clk and csr_clk group's skew went from 0.442 to 0.435 ns and its mean
insertion from 2.251 to 2.383 ns.

Not run or open
---------------

The flow's own timing at detailed routing, ECO and the final stage still
extracts at nominal capacitance with the platform's via resistance, so
repair sees less wire resistance than sign-off. The power ratio check,
which also reads the slow SPEF, was not run again. The models are still
written in functional mode only, and the layout is a trial build, not a
release, so ``make signoff`` from a clean checkout was not run with this
change.
