timing-model-1: the slow timing model read back against the flat block
=======================================================================

``make timing-model-compare`` was run on the hand-off views of run
signoff-4 (release 1.0, commit 7e0d658). It wraps ``edca_slow.lib`` in a top with the
block's ports, reads ``edca_func.sdc`` onto it and reports the worst slack
at each interface's inputs and outputs, then does the same on the routed
netlist with its slow parasitics. Figures are in ns.

=========== ==== ============ ============ ===========
ports       side check        model        flat block
=========== ==== ============ ============ ===========
``phy_*``   in   setup        8.964        7.159
``phy_*``   in   hold         -0.393       0.682
``phy_*``   out  setup        3.343        4.531
``phy_*``   out  hold         1.404        0.330
``dma_*``   in   setup        2.839        1.350
``dma_*``   in   hold         -1.156       0.192
``dma_*``   out  setup        1.271        2.763
``dma_*``   out  hold         2.071        0.724
``axil_*``  in   setup        5.880        3.389
``axil_*``  in   hold         -2.006       0.248
``axil_*``  out  setup        3.204        5.696
``axil_*``  out  hold         2.881        0.626
``rxs_*``   in   setup        4.734        2.497
``rxs_*``   in   hold         -1.666       0.359
=========== ==== ============ ============ ===========

The model does not match the block. At every interface it is optimistic for
input setup and output hold and pessimistic for output setup, by 1.2 to
2.5 ns, and it shows hold misses at the inputs that the flat block does not
have. The offsets are close to each clock's insertion delay (1.3 ns on
phy_clk, 1.7 ns on dma_clk, 2.3 to 2.6 ns on core_clk and csr_clk), so the
model most likely leaves the insertion delay out of its checks at the input
pins and counts it twice at the outputs, while the top, with no tree of its
own, times the clock pins as ideal. We have not found the cause in the
model's arcs yet. Until then the chip must time the block from the netlist
and SPEF, not from the model; the integration notes say so.
