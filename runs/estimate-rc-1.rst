estimate-rc-1: estimated wire RC against extraction on release 1.2
===================================================================

Before detailed routing the flow times edca on estimated wires: at
placement the platform's single ``set_wire_rc`` values over Steiner
lengths, at global route its ``set_layer_rc`` values over the routed
guides, both with sign-off's capacitance factor (1.12 slow, 1 typical, 0.88
fast) and the technology LEF's via resistance. After detailed routing it
extracts. On release 1.2's routed layout the placement estimate read
-0.137 ns of setup at slow, the global-route estimate +0.448 ns and the
extraction +0.571 ns (run flow-rc-1). The 140 MHz grade cuts core_clk to
7.142 ns, and repair at placement will act on that gap, so we measured
where it comes from.

Every figure below is from this run, estimate-rc-1, unless a row names
another run.

Method
------

``scripts/estimate_rc.tcl`` loads a routed database in the timed stages'
session (three corners, functional constraints, ``scan_en`` and
``test_mode`` free, the SRAM hold margin as repair sets it) and:

- reads each net's routed length by layer and its via count, and the same
  for its global route, from the database's wires;
- times setup at slow and hold at fast with the placement estimate, the
  global-route estimate and the extraction as the routed stages read it,
  and keeps every endpoint's slack and every net's wire capacitance
  (typical corner) under each;
- fits each net's extracted capacitance and resistance (nominal SPEF, the
  couplings counted to ground as the timer counts them) against its routed
  length on Metal1 to Metal5 and its via count, by least squares through
  the origin, signal and clock nets apart;
- measures each net's estimated length by setting every per-um value to
  0.1 fF and no resistance and estimating again;
- times the placement and global-route estimates again with other values
  (trials below) and compares each with the extraction on the 200 worst
  extracted endpoints;
- puts each of those endpoints' worst extracted path in the first class
  that fits: clock-gate enable, SRAM read, reset port, other port, SRAM
  input, a net of 500 um or more, register.

Before the trials it times the placement estimate with the flow's values
once more and fails if that moved by more than 1 ps, since an extraction
could change how later estimates are made. It did not move. The tables go
to the output folder as TSV files. We ran it on the final database of
release 1.2 (built by ``make base`` from commit ea52090, read only) at the
120 MHz period and again at 7.142 ns, two sessions side by side on 4
threads, each about 4 minutes::

   make estimate-rc NUM_CORES=4 ESTIMATE_RC_DB=build/base/src/build/edca/final/edca.odb \
     ESTIMATE_RC_DIR=build/estimate-rc/8333
   make estimate-rc NUM_CORES=4 CORE_PERIOD_NS=7.142 ESTIMATE_RC_DB=build/base/src/build/edca/final/edca.odb \
     ESTIMATE_RC_DIR=build/estimate-rc/7142

A last session at 8.333 ns with the script as it stands wrote the same
tables. The sessions at 8.333 ns reproduced run flow-rc-1's three
figures::

   estimate-rc: placement setup wns, tns, failing, hold wns -0.137 -0.137 1 0.055
   estimate-rc: groute setup wns, tns, failing, hold wns 0.448 0.000 0 0.021
   estimate-rc: extracted setup wns, tns, failing, hold wns 0.571 0.000 0 0.077

On the global-route stage's database, which has no detailed wires, the
script fails as it should::

   FAIL estimate-rc: 0 of 68871 nets have detailed wires, so .../groute/edca.odb is not a routed layout

Per-layer RC
------------

Fitted over 66,901 signal and 2,490 clock nets. Resistance is in ohms per
um (per cut for vias) and is the same at every corner. Capacitance is in
fF per um (per cut for vias). The estimate's columns are the values that
``set_signoff_estimates`` gives the global-route estimate.

============ ===== ========= ======== ============ ============ ============ ============ ============ ============
layer        share R extract R estim. C slow, ext. C slow, est. C typ, ext.  C typ, est.  C fast, ext. C fast, est.
============ ===== ========= ======== ============ ============ ============ ============ ============ ============
Metal1       2.3%  0.687     8.546    0.151        0.000        0.135        0.000        0.119        0.000
Metal2       20.5% 0.439     2.535    0.136        0.189        0.122        0.169        0.107        0.149
Metal3       36.6% 0.440     1.543    0.186        0.205        0.166        0.183        0.146        0.161
Metal4       18.1% 0.440     0.631    0.138        0.186        0.123        0.167        0.108        0.147
Metal5       22.4% 0.440     0.684    0.162        0.096        0.144        0.086        0.127        0.076
vias (cut)         19.93     20.00    0.175        0            0.157        0            0.138        0
============ ===== ========= ======== ============ ============ ============ ============ ============ ============

The fit leaves 0.6% of the resistance and 17% of the capacitance (RMS over
nets) unexplained. Resistance is the metal and the cuts and nothing else,
whereas capacitance depends on the neighbours. Clock nets fit to the same
resistance and to 0.087, 0.127, 0.148, 0.113 and 0.122 fF per um from
Metal1 to Metal5 at typical, with 34% of their length on Metal5.

The single values of the placement estimate, at typical with the slow
and fast corners at 1.12 and 0.88 times:

=========================================== ============= ============ ============ ============ ============
values                                      signal R      signal C     clock R      clock C      C slow/fast
=========================================== ============= ============ ============ ============ ============
platform (``set_wire_rc``), in the flow     2.073         0.1731       2.486        0.1448       x1.12, x0.88
platform layers at this block's layer mix   1.552         0.1510       1.240        0.1416
extraction at this mix, metal only          0.446         0.1435       0.444        0.1262
extraction per estimated um, vias included  1.335         0.1550       1.597        0.1374
=========================================== ============= ============ ============ ============ ============

Length and layer mix
--------------------

=============== ================== ================== =================== ==========================
nets            estimated / routed global / routed    median, est./routed vias
=============== ================== ================== =================== ==========================
signal          0.936              1.033              0.976               497,419 (7.4 a net)
clock           0.916              0.994              0.946               40,205
=============== ================== ================== =================== ==========================

The median is over nets of 10 um or more. Global routes put 27.6% of
signal length on Metal5 and 30.7% on Metal3,
where the detailed router put 22.4% and 36.6%. By routed length, over
signal nets:

=========== ====== ========= ========= ============= ============= ================ =========
routed, um  nets   est./rtd  glob./rtd C place/extr. C global/ext. R extr., ohm/um  cuts/net
=========== ====== ========= ========= ============= ============= ================ =========
0 to 10     19,483 1.005     1.188     0.908         1.925         11.73            3.4
10 to 25    16,518 0.879     1.060     0.888         1.538         6.19             4.5
25 to 50    9,656  0.915     1.013     0.966         1.376         4.47             7.4
50 to 100   11,152 0.926     0.996     1.001         1.261         3.66             11.7
100 to 200  5,518  0.943     1.020     1.026         1.054         2.44             13.6
200 to 500  3,249  0.960     1.056     1.073         0.835         1.48             15.9
500 to 1000 1,083  0.938     1.043     1.085         0.810         1.02             20.4
over 1000   242    0.910     1.008     1.101         0.827         0.82             24.2
=========== ====== ========= ========= ============= ============= ================ =========

Where the error comes from
--------------------------

In capacitance the placement estimate comes out right by cancellation:
706.1 pF over the signal nets against 686.4 pF extracted (+2.9%). Taken
apart, the Steiner lengths are 7.0% short (-48.2 pF), the single value
sits above the platform's own layer values at this block's mix (+14.0%,
the layer mix, since this block puts 22% of its wire on Metal5, which the
platform prices low), those layer values sit above the extraction (+4.8%,
per-um RC), and the vias' own capacitance and the spread take -8.9%.

The error is in resistance. The estimate has 2.07 ohm per um and no vias,
where the extraction has 0.44 ohm per um of metal and 20 ohms a cut. On
nets over 500 um, which carry 20 to 24 cuts, that is 0.8 to 1.0 ohm per
um, so the estimate gives them 2.0 times their resistance and 1.09 times
their capacitance. Paths through chains of buffered long nets, the reset
trees above all, therefore read far too slow. Paths where a weak cell
drives a long net depend on the capacitance alone, and there the 17%
spread and the short Steiner lengths can make the estimate faster than the
extraction. At 140 MHz ``u_csr.rdata[0]`` from ``axil_araddr[7]`` reads
+0.222 ns estimated against -0.211 ns extracted, since an ``sg13g2_nand2_1``
that drives 0.100 pF in the estimate drives 0.122 pF extracted (0.809
against 0.994 ns).

The global-route estimate prices Metal5 at 0.59 times its extracted
capacitance and Metal2 and Metal4 at 1.4 times, and adds a gcell to short
routes. Nets over 200 um get 0.81 to 0.84 of their capacitance, and nets
under 10 um 1.9 times theirs. Paths through long nets read too fast: on
``g_eng[5].u_eng.expire`` the same path reads +1.731 ns on global routes,
+0.745 ns at placement and +0.571 ns extracted. Its nets ``_039768_`` (339
um on Metal3) and ``_004600_`` (347 um, mostly Metal5) get 28.8 and 31.6 fF
on global routes against 59.2 and 44.2 fF extracted.

Timing by estimate
------------------

Setup at slow and hold at fast. The differences are estimate minus
extraction on the 200 worst extracted endpoints (mean, 95th percentile,
largest, and how many read more than 0.05 ns better than extracted):

======================================= ======= ====== ======= ====== ====== ===== ======= ====== ======
estimate                                WNS     fails  hold    mean   p95    most  >+0.05  hold,  hold,
                                        8.333   7.142  WNS                         of 200  most   >+0.05
======================================= ======= ====== ======= ====== ====== ===== ======= ====== ======
placement, the flow's values            -0.137  531    0.055   -0.178 -0.024 0.175 1       0.209  12
global route, the flow's values         +0.448  494    0.021   -0.066 0.119  0.854 12      0.116  11
placement, platform layers at this mix  +0.342  276    0.053   -0.041 0.168  0.621 31      0.154  7
placement, extraction at this mix       +0.543  210    0.020   +0.030 0.347  0.922 37      0.074  4
global route, extraction per layer      +0.353  396    0.070   -0.054 0.107  0.606 23      0.069  2
placement, extraction per estimated um  +0.267  321    0.037   -0.051 0.162  0.619 31      0.121  6
extraction                              +0.571  229    0.077
======================================= ======= ====== ======= ====== ====== ===== ======= ====== ======

WNS and the differences are in ns at 8.333 ns. The column ``fails`` counts
the setup endpoints below zero at 7.142 ns, where the extraction reads
-0.585 ns WNS and -25.0 ns TNS, and the flow's placement estimate -1.328 ns
and -158.6 ns.
Taken in steps on the mean of the 200, the placement estimate's -0.178 ns
is -0.137 ns from the layer mix, -0.071 ns from the per-um values and
+0.030 ns from the length and the missing vias.

By class at 8.333 ns (differences in ns, smallest, median, largest):

================= ========= ===================== ===================== =====================
class             endpoints placement             global route          placement, fitted
================= ========= ===================== ===================== =====================
SRAM read         128       -0.045 -0.030 -0.021  -0.084 +0.010 +0.060  -0.027 -0.016 -0.003
reset port        34        -0.991 -0.682 -0.229  -0.440 -0.280 +0.386  -0.312 -0.122 +0.420
long net          31        -0.794 -0.185 +0.175  -0.490 -0.016 +0.854  -0.089 +0.305 +0.922
clock-gate enable 6         -0.586 -0.422 -0.209  -0.461 -0.350 -0.306  -0.104 +0.059 +0.112
register          1         -0.546                -0.315                +0.140
================= ========= ===================== ===================== =====================

"Fitted" is the extraction at this block's mix, metal only. At 7.142 ns
the 200 worst also take four CSR reads from ``axil_araddr`` (port class),
which the flow's placement estimate reads +0.200 to +0.433 ns better than
the extraction and the global-route estimate +0.501 to +1.060 ns better.

What the closure job should do
------------------------------

The estimates' errors per path are larger than their bias, so no single
value removes them. Fitting the placement values to the extraction brings
the worst slack to +0.543 ns against +0.571 ns, but 37 of the 200 worst
endpoints then read more than 0.05 ns better than they are, up to 0.92 ns.
The flow's values read more than 0.05 ns better than the extraction on one
of the 200 at 120 MHz and on five at 140 MHz. At 140 MHz, 196 of the 200 worst
failing endpoints fail at placement, where the global-route estimate
misses 14 and the fitted values miss 28. We therefore recommend:

1. Keep the platform's values at placement and repair there to the flow's
   margin of 0.05 ns. Do not fit them to this measurement. The repair will
   spend area on the reset trees and the clock-gate enables, which read
   0.2 to 1.0 ns too slow there. A margin that also covered the four CSR
   reads would have to be 0.43 ns on every path, so they are left to the
   routed repair.
2. Do not move setup repair to the global-route estimate. It reads long-net
   paths up to 1.06 ns too fast at 140 MHz. Where the global-route repair
   stays, its Metal5 capacitance is the value to correct first (0.162,
   0.144 and 0.127 fF per um at slow, typical and fast against 0.096, 0.086
   and 0.076). With every layer fitted it still misses 8 of the 200, by up
   to 0.77 ns.
3. Close setup on the extraction in the ECO stage, as the flow does now. On
   this layout at 7.142 ns that is 229 endpoints and -0.585 ns. The paths
   that the placement estimate reads better than they are, and that repair
   at placement will therefore leave, are the CSR reads from
   ``axil_araddr`` and some of the ``g_eng[*].u_eng.expire`` paths.

For reference, single values fitted from this layout, per corner (R in
ohm per um, C in fF per um, slow / typical / fast):

=================================== ===== ========================
kind                                R     C
=================================== ===== ========================
signal, per estimated um            1.335 0.1736 / 0.1550 / 0.1364
clock, per estimated um             1.597 0.1539 / 0.1374 / 0.1209
=================================== ===== ========================

Hold at fast is read up to 0.209 ns better at placement than extracted
(``u_csr.cfg_bssid[139]`` at its scan input, 0.311 against 0.102 ns), and 12
of the 200 worst hold endpoints by more than 0.05 ns. The ECO stage repairs
hold on the extraction, so this costs nothing at sign-off, but a hold fix
at placement can fall short by that much.

Not measured
------------

Only release 1.2's final layout was measured, so the fits are of one
placement and one router run. The clock trees were not measured on their
own (insertion delay under each estimate), and shift mode, the typical
corner and sign-off's own extraction were not timed. The trial values were
timed on the routed placement only and not through a repair, so what a
repair at placement would spend at 140 MHz with them is not known. Path
classes come from the worst extracted path of each endpoint, and an
endpoint whose estimated worst path is another one is compared by slack
alone.
