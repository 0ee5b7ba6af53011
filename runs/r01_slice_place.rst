r01 and r02: first placements of the slice
==========================================

The first synthesis of the full slice gave 56,142 cells and met 943 ps in the synthesis estimate. After the scan swap
and global placement the slice missed by 302 ps at SS (r01). The failing paths started at the slice's inputs:
``cfg_*`` and ``slice_id`` ran through up to about 800 ps of adders, and every input path was short by about the depth
of the clock tree. The synthesis estimate had counted the input delay from the clock source and given the inputs the
tree's latency, while the constraints count port delays from the mean clock arrival at the registers, as sign-off
does. Between registers the slice also missed by 115 ps, because the estimate had no allowance for the scan flops and
for placement.

Synthesis now sets the clock latency to 0 in its estimate and takes a 5% derate for scan and placement. With that the
slice met at +23.3 ps (r02), with 27.8 ps of hold into the SRAM inputs at FF and no overflow in a trial global route.
The settings and the slice's identity were later registered at the slice boundary (commit ``990c9a5``), which takes
those adders off the input budget altogether.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - setup WNS at SS
     - hold into SRAMs at FF
   * - r01
     - 56,142
     - -302 ps
     - not reported
   * - r02
     - 52,537
     - +23.3 ps
     - +27.8 ps
