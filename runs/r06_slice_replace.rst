r06: the slice on its reduced netlist
=====================================

Two rounds on the slice's source side shared the sampling path, the fetch walker and the fetch stepper of levels 1 and
2, which together need only 0.75 samples per output pixel. The slice went from 52,537 to 49,431 cells with the
register-keeping synthesis policy, about 8,009 um2 of cells with scan flops, and its core from 182 x 204 um to 182 x
198 um at 54.2% utilization.

The first placement of the new netlist met at +0.4 ps. Its worst path was a 15 fF wire into
``u_coarse.c_addr[3]`` on a weak AO32x1. In the same pass the scan chains were stitched so that each chain takes a
sector around its scan pins and runs out and back through it, which brought every chain end from up to 180 um to
under 20 um of its pin. The placement after the re-stitch met at +52.6 ps, and the path above no longer led.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r06
   * - cells
     - 52,537
     - 49,431
   * - setup WNS at SS
     - +23.3 ps
     - +52.6 ps
   * - hold into SRAMs at FF
     - +27.8 ps
     - +26.7 ps
   * - track use, fullest layer
     - 20%
     - 19.9%, M3 at 27.2%
