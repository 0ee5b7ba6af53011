Runs
====

Every layout, bench and sign-off run that decided something has a row here, in the order in which it was made. Setup
and hold slacks are worst negative or worst slacks in ps at the corner named, from the flow's own reports unless the
row says sign-off. Placed timing uses ideal clocks with the SRAM clock offset of the plan and the derates and
uncertainty of the specification. Overflow is the global router's total overflow. Area is the standard-cell area
without SRAMs. A dash means the figure does not exist at that stage. Runs with a record have their own file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - setup WNS / TNS (SS)
     - hold (FF)
     - overflow
     - DRC
     - area, um2
     - record
   * - r01
     - slice
     - ``2f1f2a9``
     - placement
     - -302 / -
     - -
     - -
     - -
     - 9,000
     - ``r01_slice_place.rst``
   * - r02
     - slice
     - ``5a96ca9``
     - placement
     - +23.3 / 0
     - +27.8 into SRAMs
     - 0
     - -
     - -
     - ``r01_slice_place.rst``
   * - r03
     - top
     - ``746300b``
     - placement
     - clk -485, then -163 / -; pclk -738
     - -
     - 3
     - -
     - -
     - ``r03_top_place.rst``
   * - r04
     - top
     - ``c11bfee``
     - placement
     - clk -15.4 outside scan ports, -317.9 / -432.1 with them; pclk -737.9 / -22,900
     - +29.9 into SRAMs
     - 1
     - -
     - -
     - ``r03_top_place.rst``
   * - r05
     - top
     - ``9cfaa73``
     - mutants, workload run only
     - -
     - -
     - -
     - -
     - -
     - ``r05_mutants.rst``
   * - r06
     - slice
     - ``feec02b``
     - placement
     - +52.6 / 0
     - +26.7 into SRAMs
     - 0
     - -
     - 8,009
     - ``r06_slice_replace.rst``
   * - r07
     - top
     - ``ac957c4``
     - placement
     - clk -22.6 / -166.0; pclk +3,716 / 0
     - +29.9 into SRAMs
     - 5
     - -
     - -
     - ``r07_top_replace.rst``
   * - r08
     - top
     - ``a5b4911``
     - placement
     - clk -89.1 / -483.4; pclk +3,788 / 0
     - +25.5 into SRAMs
     - -
     - -
     - -
     - ``r07_top_replace.rst``
   * - r09
     - slice
     - ``bc748d0``
     - clock tree
     - +16.1 / 0
     - +9.1, +18.5 into SRAMs
     - -
     - -
     - -
     - ``r09_slice_route.rst``
   * - r10
     - slice
     - ``ddb3709``
     - detailed route, GDS
     - +32.5 / 0
     - +11.5, +19.0 into SRAMs
     - 0
     - 0 router violations
     - 8,597
     - ``r09_slice_route.rst``
   * - r11
     - top
     - ``685856e``
     - placement
     - clk +22.3 / 0; pclk +3,685 / 0
     - +24.5 into SRAMs
     - 8
     - -
     - -
     - ``r11_top_close.rst``
   * - r12
     - both
     - ``c36e41d``
     - landing test: bench and mutants of both levels
     - -
     - -
     - -
     - -
     - -
     - ``r12_function.rst``
   * - r13
     - slice
     - ``a4e7dfa``
     - full sign-off run on the routed slice of r10
     - sign-off: slack, clocks, electrical pass
     - sign-off: pass
     - -
     - see record
     - -
     - ``r13_slice_signoff.rst``
