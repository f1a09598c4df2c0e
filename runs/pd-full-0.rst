First layout of the complete netlist, trees unbalanced
======================================================

The first complete synthesis at NUM_VIF = 6 (10,037 flops, 50,788 cells)
was taken through the layout stages to detailed routing, before the scan
ports were widened. Sixteen chains of 500 flops could not hold it::

   [ERROR FLW-0011] scan: 16 chains of 500 flops can't hold every domain

so this run stitched 16 chains of up to 685 flops, on the make command
line only. The die came out at 2,360.2 x 1,685.4 um.

======== ============================================ =========================
stage    result                                       slow setup / fast hold
======== ============================================ =========================
place    after stitching                              +0.206 / -0.699 (ideal)
cts      core_clk 1.40 to 1.80 ns, csr_clk 1.28 to    -0.151 / -0.283
         1.36 ns by the builder
repair   1,242 hold cells, 16,045 um2 (1.37%)         +0.326 / +0.054
groute   313 gcell edges over the adjusted capacity   +0.612 / +0.058
         by 509 tracks, none over the real tracks;
         931 more hold cells (7,218 um2), 68 diodes
droute   0 violations in 3 minutes                    +0.613 / +0.020 (extracted)
======== ============================================ =========================

The run showed two things to change in the clock-tree stage.

* Building csr_clk alone first (``-clk_nets``) left its 24 configuration
  clock gates without trees: 58 levels, 6.6 to 8.0 ns of insertion and
  slews of 10 ns. The second call, for the other clocks, built csr_clk
  again from scratch, so the first call only cost time.
* The builder left csr_clk about 0.3 ns earlier than core_clk on average.
  The configuration bits then reach the engines' core_clk flops early, and
  hold repair pays for it. The plan asks for csr_clk no earlier than
  core_clk.

The stage now builds all trees in one call and pads the earlier of the two
roots with ``sg13g2_buf_8`` until the mean insertions at the registers are
within 0.1 ns (run pd-full-1).

The worst setup path after routing is a recovery path from the port
``rst_core_n`` through the test-mode bypass of the reset synchronizer. It
is timed because the flow leaves ``scan_en`` and ``test_mode`` free so that
shift-mode hold is repaired too; in shift mode the same bound of 8.333 ns
holds.
