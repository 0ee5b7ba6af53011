r12: bench and mutants in the landing test
==========================================

The landing test on commit ``c36e41d`` ran sign-off's lock, design, bench and mutant checks of both levels, with the
twelve runs of the testbench, and passed them all in 12 minutes 54 seconds together with the rest of ``make test``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fpb_top``
     - ``fpb_slice``
   * - display pixels a cycle, workload run (2.51 needed)
     - 3.792
     - 3.792
   * - display pixels a cycle, lowest run that prints it (tilt5)
     - 3.319
     - 3.319
   * - camera pixels a cycle (0.72 needed)
     - 1.752
     - 1.752
   * - mutants caught, all modules (85% needed)
     - 90.0%
     - 86.7%
   * - mutants caught, control logic (70% needed)
     - 90.0%
     - 95.0%

The first mutant run (r05) had only the workload run. Three rounds of tests followed the survivors: the error frames
of the axi_err run go to chosen slices, last to eye 1 alone, so that a slice which took another slice's error would
set the wrong eye's flag; the zoom_out run renders each eye from the other's mesh, so that eye 0 also meets negative
source coordinates; and the gaze_edge case has a level-0 radius of 6 pixels, so that the window's rows begin and end
inside the display. Five of the slice's draw still survive: a slice with more than four chunks of 128 pixels in a
line, a source 2,048 rows tall (coded as 0), a source of 512 rows or more, one bit of a level-0 filter product and one
condition of the level-0 fetch stepper are beyond what the cases reach.
