Run 7: scan chains to their targets, and the scan shift simulation
==================================================================

The signed-off A0 of run 6 missed the scan targets in the placed-design
check. Five chains ended on registers that a port budget names, chain 0
passed from the ``clk`` tree to the ``cfg_clk`` tree with no lockup latch,
and the chain lengths spread from 1,190 to 1,248 flops. The check, extended
by the lockup and balance rules, reads on run 6's placed DEF:

.. code-block:: text

   FAIL scan_chains: chain 0 ends on u_cfg.s_axi_rdata\[12\]$_SDFFE_PP0P_, a register of a port
   with a budget; chain 0 passes from clk to cfg_clk at u_cfg.w_byte0$_DFFE_PP_ without a lockup
   latch; chain 2 ends on u_update.head\[20\]$_DFFE_PP_, a register of a port with a budget; ...
   chain lengths [1248, 1195, 1195, 1195, 1195, 1195, 1195, 1190] differ by more than 1

The stitching now sizes the chains to within one flop, with chain 0's share
of core flops cut by the number of ``cfg_clk`` flops, and moves the last
flop of each chain that no port budget names to its end. A ``DLLx1`` latch,
clocked by the last ``clk`` flop's clock and open while it is low, stands
between the ``clk`` and ``cfg_clk`` flops of chain 0. The reorder after the
clock tree treats the latch as a boundary and reorders the two segments of
chain 0 apart, each keeping its first and last flop, so the chosen ends
survive the reorder. A second spare scan flop stands on ``clk`` beside the
decision logic, next to its spare gates, with its data input tied low. It
joined chain 3 at position 600.

Results
-------

The flow was built from the same commit without these changes and
reproduced run 6's routed figures exactly, so the first column is both.
The second is the committed flow (``make final``, 2.0 minutes on 8
threads). Timing comes from ``signoff run --only
slack,electrical,clocks,structure,crossings,equiv``, which passed all six
checks in 14 minutes, and the loop, SLVT and cell figures from
``make final_report``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - chain lengths, flops
     - 1,190 to 1,248
     - 1,202 and seven of 1,201
   * - chains ending on a port register
     - 5
     - 0
   * - lockup latches
     - 0
     - 1 (``scan_lockup_latch``, chain 0)
   * - spare scan flops
     - 1 (``cfg_clk``)
     - 2 (``clk`` and ``cfg_clk``)
   * - hold buffers inserted, tree and global route
     - 781 + 650 = 1,431
     - 753 + 669 = 1,422
   * - setup slack at SS, ps
     - 78.3
     - 80.6
   * - hold slack at SS, ps
     - 25.0
     - 24.1
   * - hold slack at FF, ps
     - 8.1
     - 10.7
   * - redirect loop, worst at SS, ps
     - 98.5
     - 82.2
   * - through the way valid bits, worst at SS, ps
     - 190.5
     - 161.3
   * - clock skew at SS, ps
     - 28.1
     - 28.1
   * - cells after routing, without fill and taps
     - 30,796
     - 30,897
   * - SLVT share of those cells
     - 5.6%
     - 16.9%
   * - design area, um2
     - 14,487
     - 14,475

The loop keeps 32 ps over its 50 ps bar and the B0 join 61 ps over its
100 ps. Both fell, and the SLVT share rose to about half its 32% limit,
although the setup repair after placement started from nearly the same
point (WNS -87.6 against -88.3 ps, 18 against 17 failing endpoints). The
repair then took another course, with 1,208 more SLVT rebuffering cells.
The latch path to ``u_cfg.w_byte0`` keeps 373 ps of setup at SS in the
functional mode, because it launches on the falling edge of ``clk``.

Scan shift simulation
---------------------

``make scan_sim`` traces the eight chains on the final DEF, writes their
order and the inversion at every flop, and shifts the final netlist in the
simulator with the kit's cell models, in four states from unknown, at
100 MHz with ``scan_en`` high and ``cfg_clk_en`` low. Each chain gets its own
pseudo-random sequence for twice the longest chain. From the edge at which a
chain is full its ``scan_out`` is compared at every edge, and every flop's
output is compared with its place in the chain at 32 edges and at the end.
It passed in 3.9 to 4.6 s over several runs:

.. code-block:: text

   scan chains: 1202/1201/1201/1201/1201/1201/1201/1201 flops, lockup latches scan_lockup_latch
   scan_shift                  4.6 s  PASS  9759 scan_out bits and 317097 flop states checked

It was seen to fail on two copies of the final netlist, made under
``build/scan_sim/bad/`` by ``tests/cases/scan_chain_fault.py`` and run with
``make scan_sim SCAN_SIM_NETLIST=...``. In the first (``swap``, chain 3,
position 600), ``spare_decision_flop`` and the flop after it swap places,
which leaves the chain's length and inversions as they were, so only the
flop checks see it:

.. code-block:: text

   scan_shift                  3.0 s  FAIL (exit 1), log in build/scan_sim/scan_sim.log
       ERROR: tb/scan_shift_tb.sv:135: chain 3 position 600 (spare_decision_flop) holds 1 after edge 1201, expected 0
       ERROR: tb/scan_shift_tb.sv:135: chain 3 position 601 (u_update.second[13]$_DFFE_PP_) holds 0 after edge 1201, expected 1
       chain 3: 1201 flops, 0 output and 30 flop mismatches

In the second (``bypass``, chain 6, position 300), the flop at position 300
is taken out of the chain, which is then one flop short:

.. code-block:: text

   scan_shift                  4.7 s  FAIL (exit 1), log in build/scan_sim/scan_sim.log
       ERROR: tb/scan_shift_tb.sv:119: scan_out[6] after edge 1201 is 0, expected 1 (the bit shifted in before edge 1)
       chain 6: 1201 flops, 631 output and 15409 flop mismatches

Not covered
-----------

The simulation has no delays, so it shows the chains' order, length and
inversions, and that ``scan_en`` opens every clock gate and chain output,
but not shift timing, which the sign-off's shift mode times. Capture cycles
are not simulated. The whole sign-off was not run on this layout, so power,
IR drop, DRC, LVS, antennas, the gate-level testbench runs and the record
check are not judged here. Timing that touches the SRAM macros rests on
their typical-only views with a 10% derate, so those figures are estimates.
