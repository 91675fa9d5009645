Run g0: first look at the 1,000 MHz speed grade
===============================================

Run g0 is B0's RTL (A0's RTL with the patch of ``eco/``) synthesized at
1,000 ps and laid out with A0's flow settings unchanged: A0's outline, macro
places, pin windows and grid, the functional constraints of the grade
(``constraints/func_1ghz.sdc``, one file a mode as for A0) and A0's scan
shift constraints. The pin placer chose the pins' places inside A0's windows,
so this run does not keep A0's pin positions. It was read at placement and
then taken through routing with the same settings.

Synthesis built 30,029 cells (9,761 registers, 23.4% SLVT, 4,557.5 um2) and
estimated the clock met with 0 ps to spare. B0's synthesis at 1,111 ps had
28,960 cells and 10.2% SLVT.

Worst path by class at placement
--------------------------------

Setup at SS, 5% OCV and 33 ps uncertainty, wires estimated from the
placement, clocks ideal (``make 1ghz_place_classes``). Cells and wire are
those of the worst path of the class.

.. list-table::
   :header-rows: 1
   :widths: 22 9 7 10 10 42

   * - class
     - slack, ps
     - cells
     - cell delay, ps
     - wire delay, ps
     - worst path
   * - redirect loop
     - 59.0
     - 22
     - 566.1
     - 52.1
     - ``u_t1_lo`` read data to ``u_bank1_way0`` address
   * - step views into training
     - 106.6
     - 24
     - 751.6
     - 11.3
     - ``u_update.result_aliased`` to a BTB write register
   * - training, any start
     - 73.7
     - 34
     - 795.5
     - 14.4
     - resolution buffer head to a BTB write register
   * - fetch request and ``pred_ready``
     - 130.1
     - 11
     - 335.5
     - 57.6
     - ``pred_ready`` to the enable of ``u_bank1_way1``
   * - prediction out
     - 272.6
     - 3
     - 91.0
     - 4.1
     - ``pred_valid`` register to its port
   * - resolution and redirect in
     - 157.6
     - 3
     - 128.3
     - 11.3
     - ``resolve_tag[3]`` to the resolution buffer
   * - ready out to the branch unit
     - 171.0
     - 3
     - 118.4
     - 8.0
     - ``resolve_ready`` register to its port
   * - configuration
     - 192.2
     - 20
     - 538.5
     - 81.4
     - ``CTRL.alias_check`` to a BTB address pin
   * - any macro input
     - 53.2
     - 22
     - 773.8
     - 35.9
     - redirect link register to a ``u_t4_lo`` read address
   * - hold at FF, ideal clocks
     - 7.4
     -
     -
     -
     - ``s_axi_bready`` to the write response register

Every class has slack at placement. The redirect loop keeps 59 ps, where the
records of the 900 MHz part predicted about 0 ps: synthesis at 1,000 ps
builds the tag compare, the first taken slot and the index select with
faster cells and less depth than at 1,111 ps, and gives a fifth of the
cells SLVT for it. The paths from B0's step views into training, which met
900 MHz in the ECO only with 24 cells swapped to SLVT, keep 106.6 ps here,
because synthesis builds them with the rest of the logic. The fetch request
and ``pred_ready`` paths into the early select keep 130 ps inside their
390 ps budget. No class needs a macro move or an RTL change.

Routed with the same settings
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run g0, routed
     - target
   * - setup at SS, flow's timer
     - +57.5 ps, TNS 0
     - >= 0
   * - hold at FF, flow's timer
     - +8.4 ps
     - >= 0
   * - redirect loop at SS
     - 72.9 ps
     - >= 0
   * - join through the way-valid bits
     - 125.0 ps
     - >= 0
   * - SLVT share
     - 33.7% of 39,183 cells
     - <= 32%
   * - routed utilization
     - 52.69%
     - 52%, at most 53.0%
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

Timing closes with room. The two misses are the SLVT share and the
utilization, and both come from setup repair, which at 1,000 ps resized
7,015 cells after the clock tree and rebuilt 2,807 gates, most of them into
SLVT, to hold its 30 ps margin on paths that already met the clock. The SLVT
share rose from 23.4% in synthesis to 32.5% at placement and 33.7% routed.

Fixes chosen
------------

* Cells with setup slack to spare return from SLVT to LVT and to smaller
  sizes after each setup repair (placement, clock tree, global route), by the
  repair's own power recovery (``flow/recover_power.tcl``, set by
  ``RECOVER_POWER_PCT`` in the grade's settings).
* The grade takes A0's pin positions, which the pin placer had not kept
  (``flow/pins_a0.tcl``).
* No macro is moved and the RTL is not restructured, since the loop and every
  other class keep slack at 1,000 ps.

The closure runs that followed are in the record "Speed grade at 1,000 MHz:
closure". No layout picture was kept of run g0.
