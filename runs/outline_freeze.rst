Runs 8 and 9: the frozen outline
================================

At RTL freeze the core stopped following the netlist and was fixed at 52%
utilization of the routed design of run 6: 14,487 um2 of cells, taps and
macros in a core of 27,860 um2, a die of 209.844 x 139.860 um at 1.5:1.
Run 8 rebuilt A0 on it with ``make final`` and ran the whole sign-off.

Run 8: static drop over the limit
---------------------------------

Every check passed but one:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.4006 % (at most 3), 23.8 mV at u_direction.u_t3_lo.u_macro (142.704, 120.744)
   SIGNOFF FAIL asterion_bpu (not signed off): 27 passed; failed: ir

The drop had grown only in the north macro row (``u_t3_lo`` from 2.19% in
run 6 to 3.40%), while the south row stayed near 2.3%. The VDD straps on M8
ran at a pitch of 21.6 um from an offset of 4 um, so with the core 1.35 um
lower the strap at y = 138.96 um fell outside the core and was dropped. The
north table macros, 33.6 um tall, then had their nearest VDD strap on M8 at
y = 117.36 um, up to 20 um below their top, and drew their 4 mW through the
M7 and M6 straps alone.

The fix halves the pitch of the M8 and M9 straps to 10.8 um. Both layers
carry power only, so no signal track is lost, and every macro row has straps
of both nets over it whatever the core height.

Run 9: signed off
-----------------

.. code-block:: text

   PASS  ir           2 of 2 items passed
   figures: ... die_area_um2=29349 core_area_um2=27857 ... setup_slack_ns=0.088139 hold_slack_ns=0.010118 ...
   SIGNOFF PASS asterion_bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 8
     - run 9
   * - die, um
     - 211.896 x 141.210
     - 209.844 x 139.860
     - 209.844 x 139.860
   * - utilization (sign-off)
     - 51.0%
     - 52.3%
     - 51.8%
   * - setup slack at SS, ps
     - 78.3
     - 81.1
     - 88.1
   * - hold slack at FF, ps
     - 8.1
     - 5.4
     - 10.1
   * - static drop, worst rail
     - 2.34%
     - 3.40%
     - 1.71%
   * - redirect loop at SS (flow report), ps
     - 98.5
     - 80.0
     - 86.7
   * - B0 join at SS (flow report), ps
     - 190.5
     - 148.3
     - 164.6

Run 9 is recorded in ``runs/signoff.csv``. Its SLVT share is 12.8% of the
30,581 routed cells, counted from the final DEF.
