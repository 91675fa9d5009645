Run 1: macro clock pins on the register tree
============================================

The 28 clock pins of the 18 SRAM macros are taken off the clock net before
the tree is built and hung on the register tree afterwards, each macro with a
buffer of its own. In the first version of the hook that buffer had the
master of the nearest leaf buffer and was driven from that leaf's input net,
whatever its depth.

The clock report at the slow corner, on placement estimates, failed:

.. code-block:: text

   group              corner  sinks      min      max     mean     skew
   clk_registers      slow    9551    199.7    226.9    211.1     27.3
   macro_pins         slow      18    180.9    264.8    244.7     83.9
   faults
   macro_pins at slow: skew 83.9 ps over 80

Two causes showed in the arrivals of the macro buffers. The leaf master
(BUFx6f) took 65 to 75 ps to drive a table macro's two clock pins of 25 fF
each, against some 50 ps for a leaf with its registers, so the macros came
late. One BTB macro was hung beside a leaf that sits on a second-level net,
and came 60 ps early (181 ps).

The hook now drives each macro with a BUFx12f and picks the nearest leaf at
the most common depth of the tree. The report also counts every clock pin of
a macro, where it had counted one a macro.

.. list-table::
   :header-rows: 1

   * - macro pins at slow
     - before
     - after
   * - earliest, ps
     - 180.9
     - 224.5
   * - latest, ps
     - 264.8
     - 248.6
   * - skew within the macros, ps
     - 83.9
     - 24.1
   * - skew over every sink, ps
     - 83.9
     - 48.9

These are placement estimates, before routing. The routed figures are in
run 4. Run 5 later split each macro branch into two buffers.

The same report was seen to fail on a deliberately bad database: a copy of
the final database of run 4 with ``u_btb.u_bank0_way0.u_macro`` clocked
straight from the port gave ``all_sinks at fast: skew 91.5 ps over 80``. That
copy had no extracted parasitics, so it was timed on placement estimates.
