Run 2: router violations at the table macros' pins
==================================================

Global routing ended without overflow (17.5% of the derated tracks used, the
tightest gcell at 97%). Detailed routing stopped after five rounds with 1,016
violations, because the count no longer fell:

.. code-block:: text

   Violations left: 506 Metal Spacing on M4, 205 Lef58SpacingEndOfLine on M4,
   102 Corner Spacing on M4, 102 Lef58EolKeepOut on M4, 26 DeadEnd,
   26 Lef58EolKeepOut on M5, 16 Short on M5, 10 Cut Spacing on V4.
     35 at ( 51.86 116.68 ) - ( 51.97 118.01 ): pins or wires hemmed in by
        obstructions or supply wires

Of these, 914 lay on M4 at x = 51.86 to 51.93 um, the pin column of the two
base-table macros (``u_direction.u_base_hi`` and ``u_base_lo``), whose pins
face east. The others were at the T4 macros' pins (x = 170.4 um) and in small
groups in the centre band.

A fakeregfile pin is a 24 nm strip on M4 at the macro edge, and the macro's
own M4 supply shapes end 48 nm inside it. The routed DEF showed every failing
pin entered by a V4 inside the pin, on the M5 track at x = 51.948 um that
crosses the pin column:

.. code-block:: text

   - _10692_ ( u_direction.u_base_hi.u_macro rdata_out[0] ) ( _53729_ A1 )
     NEW M4 ( 51948 2220 ) VIA45

The via's M4 landing reaches back towards the supply shapes and the
obstruction, and breaks their spacing. Where no M5 track crosses the pin
column (T1, T3), the router leaves the pins on M4 and no violation occurs.

The fix is a V4 routing obstruction over the pin column of each table
macro, 60 nm wider than the pins on either side, added before global
routing (``flow/route_setup.tcl``). The final report removes it before the
DEF is written.

.. list-table::
   :header-rows: 1

   * - detailed route
     - before
     - after
   * - violations left
     - 1,016
     - 0
   * - run time, 8 threads
     - 27 s
     - 13 s
   * - wire length
     - 399,385 um
     - 399,566 um

Moving the macros by a fraction of the M5 pitch would also clear the tracks,
but the row of table macros abuts in one place, and the obstruction leaves
the floorplan as it is.
