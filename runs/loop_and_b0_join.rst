Redirect loop and the B0 join
=============================

The loop runs from the read data of every macro to the address pins of all
18 macros in one cycle. A0 must leave at least 50 ps on it at SS on the
routed design, and at least 100 ps on every path through the BTB way-valid
bit, where the B0 term will join. The flow's loop report times every path
that starts at a macro clock pin and ends at a macro address pin, at SS with
the 5% derates, 33 ps of uncertainty and the 10% derate on the macros'
typical-only views, so these figures are estimates in the macro arcs.

.. list-table::
   :header-rows: 1

   * - design
     - worst loop path
     - slack, ps
     - SLVT cells on it
     - worst path through the way-valid bit, ps
   * - placed (ideal clocks, commit 83879f3)
     - ``u_direction.u_t1_hi`` read data to ``u_direction.u_t2_hi`` ``raddr_in[2]``
     - 99.0
     - 23 of 25
     -
   * - routed and extracted (run 6)
     - ``u_direction.u_t1_hi`` read data to ``u_btb.u_bank0_way3`` ``addr_in[3]``
     - 98.5
     - 25 of 27
     - 190.5, ``u_btb.u_bank0_way3`` to ``u_direction.u_t2_hi``, 16 of 18 cells SLVT

Lines from the routed report (``make final_report``, file
``6_final_loop.rpt``):

.. code-block:: text

   u_btb.u_bank0_way3.u_macro/addr_in[3] (fakeram_256x64) 1270.21 1171.74   98.46 (MET)
   u_direction.u_t2_hi.u_macro/raddr_in[2] (fakeregfile_128x64) 1249.13 1148.50  100.63 (MET)
   u_btb.u_bank1_way2.u_macro/addr_in[2] (fakeram_256x64) 1250.07 1148.89  101.18 (MET)

The loop's cells are almost all SLVT, chosen by the repair on these paths,
while the whole design stays at 5.6% SLVT, far inside the 32% allowed. The
loop keeps 48 ps over its 50 ps bar and the B0 join 90 ps over its 100 ps.
