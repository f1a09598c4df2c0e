eco-140-1: the 140 MHz grade's ECO stage with the payload clocks set by the read's slack
========================================================================================

A clean clone of commit 7119251 built the grade with ``make edca140``
(every stage to GDS, about 33 minutes on 8 threads, beside release 1.3's
``make signoff``). Its ECO stage was then run twice more on the same routed
database (``make edca140-eco``, about 12 minutes each) with the stage's
payload clock code changed. The figures are the ECO stage's own report on
the extraction with sign-off's wire factors; sign-off itself was not run
on these layouts, so none of them is signed off.

Tree stage (estimate): core_clk mean 2.531 ns, csr_clk padded to a mean
of 2.580 ns, latest register 2.639 ns, payload B_CLK leads 0.531 to
0.592 ns.

Extraction before the ECO: core_clk mean 2.539 ns, latest 2.659 ns;
csr_clk mean 2.605 ns, latest 2.676 ns (csr_clk's root kept its pads,
since its latest register was within half a pad of core_clk's).

================================ ========================== ==========================
figure after the ECO, slow        7119251's ECO (a)          read-slack cost (b),
                                                             commit a3ddafe
================================ ========================== ==========================
setup, func, slow                 +0.020 ns                  +0.084 ns
setup, func, typical, fast        +1.687, +2.353 ns          +1.679 to +1.687, +2.348 to +2.353 ns
hold, func, fast                  +0.092 ns                  +0.092 ns
setup, shift, slow                +2.226 ns                  +2.226 ns
B_CLK leads u_pbuf0 to 3          0.549, 0.527, 0.588,       0.557, 0.530, **0.604**,
(window 0.50 to 0.60 ns)          **0.470**                  **0.614**
latest register                   2.676 ns                   2.692 ns (u_pbuf1's capture
                                                             flops)
read slack per unit, routed       not reported               0.084, 0.107, 0.142, 0.139 ns
================================ ========================== ==========================

(a) u_pbuf3's lead was 0.598 ns on the extraction, over the stage's 5 ps
guard, and the one pad cell the stage knew (``sg13g2_buf_1``, about
0.12 ns) took it to 0.484 ns, out of the window, with no resize able to
bring it back. (b) Resizes come first, each pad is tried in every size and
kept only if it lowers the cost, and the cost is the read's worst slack up
to 0.15 ns within the window. u_pbuf1's capture pads made its flops the
latest register after routing (+0.021 ns), which moved every lead by
0.016 ns, and u_pbuf2 and u_pbuf3 then stood 4 and 14 ps over the window.

A third try (c) held the pass before routing 25 ps inside the window and
behind the latest register. It broke the trees: the latest register came
out at 3.373 ns before routing and 3.381 ns after, the leads at 0.82 to
1.20 ns, and hold at -0.091 ns (slow) to -0.013 ns (fast), so it was not
kept and its cause is not yet found.

Open: the two leads over the window, the latest register's 8 ps margin to
2.7 ns, and sign-off's own timing and clock-tree check on the result.

Release 1.3 beside it
---------------------

``make signoff`` in a clean clone of commit 7119251 with an empty
``build/`` gave release 1.3's result unchanged: ECO'd DEF sha256
0fa5daed..., SIGNOFF OPEN on mutants alone with 28 checks passing, setup
+0.625 ns at slow, hold +0.077 ns at fast, latest register 2.648 ns, skew
0.458 ns (0.531 ns with the SRAM clock pins), and every own check passing
with each of its bad inputs failing as it should. The mutation check's
proofs still ran under a 20 s CPU limit.
