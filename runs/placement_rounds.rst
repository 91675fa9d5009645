Placement rounds before the clock tree
======================================

These rounds took the first full-size netlists through detailed placement
and judged each change on the slow-corner timing of the placed design, with
ideal clocks, placement parasitics and the macros' typical-only views under
a 10% derate. Every figure here is therefore an estimate. The first two
rounds ran while the configuration unit was still being written, with a
register stand-in for it in a scratch build, so their figures speak only of
the macro order.

Macro order (commit e2c7c6b)
----------------------------

The first floorplan put the BTB pairs beside the pin windows and the
direction tables at the row ends. The redirect loop then had 1 ps of slack,
because the tagged-table read data, which feeds the provider select and
reaches every address pin, had the longest run to the centre band. With the
direction tables moved beside the pin windows and the BTB pairs to the row
ends, the loop gained 45 ps.

.. list-table::
   :header-rows: 1

   * - order
     - loop slack, ps
     - TNS, ns
   * - BTB pairs inside, tables at the ends
     - +1
     - -39.4
   * - tables inside, BTB pairs at the ends
     - +46
     - -5.3

Placement density (commit c20b1af)
----------------------------------

One frozen netlist was placed at three target densities to find how far the
centre band could be packed before the channels to the macro rows filled.
The middle value was kept.

.. list-table::
   :header-rows: 1

   * - density
     - worst setup slack, ps
   * - 0.60
     - -82
   * - 0.70
     - -10
   * - 0.80
     - -49

Run 5 later moved the density back to 0.60, once hold buffers at the macro
inputs and the BTB write buses showed congestion under the band at routing
(loop_hold_congestion.rst).

Setup repair after detailed placement (commit 3c50c02)
------------------------------------------------------

The worst paths after detailed placement ran from the training logic to the
tagged tables' write masks (``u_update`` to ``wmask_in``), which legalization
had stretched. A setup repair after detailed placement, followed by a second
legalization, closed them.

.. list-table::
   :header-rows: 1

   * - placed design
     - worst setup slack, ps
     - TNS, ns
   * - before
     - -55.5
     - -2.0
   * - after
     - +66.6
     - 0

With the RTL of commit 99eba62 (40,692 cells), the worst loop path after
placement ran from ``u_direction.u_t1_lo`` read data to
``u_direction.u_base_hi`` address bit 0 with +97.0 ps, and the BTB's worst
address pin (``u_btb.u_bank1_way3``) had +112.4 ps.
