r14, r21 and r33: full sign-off of the slice
============================================

All three runs are of ``signoff run signoff/fpb_slice.toml`` on the routed slice of r10, whose layout has not
changed since. r14 ran after the structure allows of r13 had landed and failed only ``record``. r21 ran with
``--record`` and passed, writing the 14 figures of ``runs/signoff.csv``. The logs of both were lost with the
machine that ran them.
r33 repeated it on a clean rebuild of the slice at commit ``0b967ed``, which gave the same layout, the same final
report and the same figures. Its verdict:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 703 s
   PASS  slack        36 of 36 items passed, 705 s
   PASS  clocks       10 of 10 items passed, 1919 s
   PASS  drc          3 of 3 items passed, 2102 s
   PASS  mutants      2 of 2 items passed, 2330 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.041155 hold_slack_ns=0.011027 timed_endpoints=48380 exceptions=2 ...
   SIGNOFF PASS fpb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run took 39 minutes with four jobs. ``record`` is not applicable in a run that writes the figures; the next run
without ``--record`` compares them. The drop check reads the SRAMs' power as the specification estimates it and
feeds the slice over its M6 pins, so the slice's share of the drop is judged there and the top's at the top.
