ECO patches
===========

The base revision ships without the two functional ECOs. Each ECO is kept here as a patch of the RTL and
a patch of the testbenches, and each applies with ``patch -p1 -F0`` to a copy of the repository. The four
patches apply together, in either order, to give the ECO revision. Each RTL patch changes one module.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - patch
     - files
     - change
   * - eco1_lazy_matching.patch
     - rtl/lzc_compressor.sv
     - Lazy matching. The selection loop carries a later candidate set beside the running one and
       switches to it when the running copy ends at byte e and the later set still covers byte e+3, so
       the later copy is at least two bytes longer. The literal left in front of the later copy goes out
       in that copy's token slot, which the base packer already accepts.
   * - eco1_tb.patch
     - tb/lzc_ref_pkg.sv, tb/lzc_lane_tb.sv, tb/lzc_top_tb.sv, tb/README.rst
     - The benches' reference compresses by the lazy rule, and the lane bench reads the lazy vectors of
       its window.
   * - eco2_class_priority.patch
     - rtl/lzc_host_arbiter.sv
     - The host collector grants demand lines before prefetches among the offered lines, with one
       rotation for each class. Once it has granted 64 lines in a row at full rate, it gives no grant for
       six cycles, unless every lane has a line on offer, and it does so once until no line has been on
       offer for eight cycles. This keeps three more finished lines in the lanes, the reserve that the
       prefetches waiting behind demand lines need at full rate.
   * - eco2_tb.patch
     - tb/lzc_top_tb.sv, tb/README.rst
     - Top bench run ``+test=class_priority``, with three long full-rate runs from an empty design, and the
       runs ``+test=prefetch_lane`` and ``+test=prefetch_random`` for use by hand.

The trials that sized both ECOs before RTL freeze are recorded in runs/eco1_trial.rst and
runs/eco2_trial.rst.
