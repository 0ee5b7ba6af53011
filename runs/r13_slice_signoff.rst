r13: first full sign-off run of the slice
=========================================

``signoff run signoff/fpb_slice.toml`` ran on the routed slice of r10 (final DEF and GDS from commit ``745f7fb``) with
the configuration as it stood at commit ``a4e7dfa``. Every check that had finished when this record was written
passed except ``structure``:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": pix_data[30], pix_data[31]
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cfg_disp_width[0]
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed

Both structure items are true of the design: a pixel is ``{2'b00, R, G, B}``, and the slice reads half the display
width, which is a multiple of 256. They are now listed under ``[[allow]]`` with those reasons (commit after
``a4e7dfa``), and the run must be repeated. The drop figure rests on the SRAMs' power as the specification estimates
it, and the slice's supply is fed over its M6 pins as if ideal, so the top's share of the drop is still to be judged.
The ``drc`` check had not finished when the session's work was landed, and its verdict is not recorded here.
