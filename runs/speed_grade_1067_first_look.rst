Speed grade at 1,067 MHz: first look
====================================

The 1,067 MHz grade is B0's RTL laid out anew in A0's outline and pins at a
core clock of 937.5 ps. Before any change to the RTL, two things were
measured: the routed 1,000 MHz grade (run g8) timed at 937.5 ps by the timer
alone, and a layout of B0's RTL synthesized at 937.5 ps with the 1,000 MHz
grade's settings (run h0). In h0 power recovery after each setup repair was
held to a setup margin of 30 ps, the repair's own margin, in place of g8's
recovery of all spare slack. Every figure is at SS with 5% OCV and 33 ps of
uncertainty, from ``flow/report_classes.tcl`` unless a line says otherwise.

Run g8 timed at 937.5 ps
------------------------

The routed and extracted g8 database with the grade's constraints
(``constraints/func_1067.sdc``) read over its own, nothing else changed:

.. list-table::
   :header-rows: 1

   * - class
     - slack, ps
     - failing endpoints
     - TNS, ps
   * - redirect loop
     - -19.7
     - 121
     - -1,116.4
   * - step views into training
     - -27.4
     - 21
     - -339.5
   * - training, any start
     - -27.4
     - 36
     - -428.9
   * - fetch request and ``pred_ready``
     - +36.3
     - 0
     - 0
   * - prediction out
     - +150.6
     - 0
     - 0
   * - resolution and redirect in
     - +31.8
     - 0
     - 0
   * - ready out to the branch unit
     - +85.6
     - 0
     - 0
   * - configuration
     - +94.3
     - 0
     - 0
   * - any macro input
     - -23.4
     - 661
     - -5,435.1
   * - all
     - -27.4
     - 711
     - -6,009.8

Each figure is g8's slack less 62.5 ps, as the plan's estimate assumed. Most
of the 661 failing macro inputs are read addresses at the end of the loop
and of the redirect restart, and the rest are BTB write data and table
write masks from training. Hold does not change with the period (+9.8 ps at
FF).

Run h0 at placement
-------------------

Synthesis at 937.5 ps, at high effort as for the 1,000 MHz grade, built
28,860 cells (9,761 registers, 15.8% SLVT, 4,499.0 um2) and estimated the
clock met with 0 ps to spare. The placed design after setup repair
(``make 1067_place_classes``), with wires estimated from the placement and
ideal clocks:

.. list-table::
   :header-rows: 1
   :widths: 22 9 7 10 10 42

   * - class
     - slack, ps
     - cells
     - cell delay, ps
     - wire delay, ps
     - worst path and its cause
   * - redirect loop
     - 41.1
     - 25
     - 521.2
     - 52.4
     - ``u_t1_lo`` read data to a ``u_bank0_way0`` address: tag compare,
       way hit, first taken slot, candidate select and the address fan-out
       to the north-west corner
   * - step views into training
     - 64.3
     - 21
     - 710.5
     - 23.8
     - ``u_update.step`` to a BTB write register: the word build of
       training
   * - training, any start
     - 53.1
     - 23
     - 747.3
     - 25.7
     - resolution buffer head to a BTB write register, the same word build
   * - fetch request and ``pred_ready``
     - 95.6
     - 12
     - 316.9
     - 47.8
     - ``pred_ready`` to the enable of ``u_bank0_way3``, the early select
   * - prediction out
     - 148.1
     - 3
     - 139.7
     - 9.7
     - ``pred_tag[3]`` register to its port
   * - resolution and redirect in
     - 84.5
     - 4
     - 149.6
     - 11.9
     - ``resolve_tag[0]`` to the resolution buffer's head
   * - ready out to the branch unit
     - 141.1
     - 3
     - 88.0
     - 0.7
     - ``resolve_ready`` register to its port
   * - configuration
     - 145.9
     - 25
     - 577.8
     - 73.0
     - ``CTRL.alias_check`` through the aliased-step qualification to a BTB
       address
   * - any macro input
     - 41.1
     - 25
     - 521.2
     - 52.4
     - the loop's path above
   * - hold at FF, ideal clocks
     - 7.1
     -
     -
     -
     - ``s_axi_awaddr[3]`` to the write address register

No class fails and no endpoint misses, so the RTL needs no restructuring and
no macro moves. The redirect restart into the macro addresses, the worst
macro input of run g0, keeps more slack than the loop here. The worst macro
input is the loop itself.

Run h0 routed
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - run h0, routed
     - target
   * - setup at SS, flow's timer
     - +52.1 ps, TNS 0
     - >= 0
   * - hold at FF, flow's timer
     - +7.7 ps
     - >= 0
   * - redirect loop at SS
     - 52.1 ps
     - >= 0
   * - join through the way-valid bits
     - 89.7 ps
     - >= 0
   * - SLVT share
     - 33.1% of 38,440 cells
     - <= 32%
   * - routed utilization
     - 52.49% (137.1 um2 over 52%)
     - 52%, at most 53.0%
   * - global route overflow, router violations
     - 1, 0
     - 0, 0

Timing closes with room, and the SLVT share misses. Setup repair at 937.5 ps
moved 11,517 cells to SLVT at placement and another 7,006 after the clock
tree, and ended between 15 and 38 ps of slack. Power recovery held to 30 ps
then gave nothing back: a recovery that leaves any endpoint under its margin
is taken back whole, and setup repair had not reached that margin. The
global route left one track over the derated capacity on one gcell edge
over the south table macro ``u_t2_hi`` (x 130 um, y 27 um), and the
detailed router ended with no violation.

Worst path by class in h0 after routing and extraction (``make
1067_final_classes``):

.. code-block:: text

   class                         slack  cells   cell_ps   wire_ps failing    tns_ps  start -> end
   loop                           52.1     22     509.3      31.0       0       0.0  u_direction.u_t4_lo.u_macro/rdata_out[25] -> u_btb.u_bank0_way0.u_macro/addr_in[6]
   step_views_into_training       79.9     23     676.1      19.7       0       0.0  u_update.step[1]$_DFF_P_/QN -> u_update.btb_write[74]$_DFFE_PP_/D
   training                       60.0     21     521.1      24.0       0       0.0  u_direction.u_t3_lo.u_macro/rdata_out[31] -> u_update.btb_write[61]$_DFFE_PP_/D
   fetch_and_pred_ready           95.0     11     298.8      30.2       0       0.0  pred_ready -> u_btb.u_bank0_way0.u_macro/ce_in
   prediction_out                 88.8      3     155.3       7.1       0       0.0  u_pred_buffer.pred_data[3]$_SDFFE_PP0P_/QN -> pred_tag[3]
   branch_unit_in                 65.9      6     160.6       1.5       0       0.0  redirect_valid -> u_redirect_link.in_ready$_SDFF_PP0_/D
   branch_unit_out               120.5      3      85.6       1.0       0       0.0  u_redirect_link.in_ready$_SDFF_PP0_/QN -> redirect_ready
   configuration                 143.8     23     565.0      56.6       0       0.0  u_cfg.alias_check$_SDFFE_PP0P_/QN -> u_btb.u_bank0_way0.u_macro/addr_in[6]
   macro_inputs                   52.1     22     509.3      31.0       0       0.0  u_direction.u_t4_lo.u_macro/rdata_out[25] -> u_btb.u_bank0_way0.u_macro/addr_in[6]
   all                            52.1     22     509.3      31.0       0       0.0  u_direction.u_t4_lo.u_macro/rdata_out[25] -> u_btb.u_bank0_way0.u_macro/addr_in[6]
   hold_slow                      27.3                             u_inflight.g_record[5].record[82]$_DFF_P_/QN -> u_inflight.g_record[7].record[2]$_DFF_P_/SI
   hold_fast                       7.7                             u_inflight.g_record[0].record[99]$_DFF_P_/QN -> u_inflight.g_record[7].record[264]$_DFF_P_/SI

The loop is again the worst setup path, with 22 cells and 31 ps of wire.
After routing, training's worst path starts at the read data of the table
macro ``u_t3_lo`` and ends at a BTB write register, and every class keeps at
least 52 ps.

Area by class against g8 (``scripts/area_classes.py`` on the routed DEFs):

.. list-table::
   :header-rows: 1

   * - class, um2
     - g8
     - h0
   * - macros
     - 8,426.9
     - 8,426.9
   * - taps and end caps
     - 129.5
     - 129.5
   * - registers, clock gates and lockups
     - 3,562.9
     - 3,562.9
   * - logic as synthesized
     - 1,516.6
     - 1,581.7
   * - logic rebuilt by repair
     - 156.2
     - 160.2
   * - repair buffers
     - 377.6
     - 461.6
   * - hold buffers
     - 186.1
     - 184.4
   * - clock tree
     - 74.4
     - 80.2
   * - port buffers and spares
     - 33.9
     - 35.3
   * - design area
     - 14,464.1
     - 14,622.6
   * - routed utilization
     - 51.92%
     - 52.49%

Closure plan
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - miss
     - fix chosen
   * - SLVT share, 33.1%
     - Power recovery held to a margin that setup repair reaches, so that
       cells on paths with more slack than that return to LVT. The margin
       is chosen from the routed loop slack and the recovered share.
   * - routed utilization, 52.49%
     - Growth above 52% stays within the 53.0% bound and goes to repair
       buffers and logic synthesized for the shorter clock, both at the
       cause of paths that miss without them. It is reported by class.
   * - global route overflow, one track
     - Read again on the closure runs, whose repair differs.
   * - every timing class
     - No change. No class misses, so no repair target, macro place or
       orientation, and no RTL restructuring is changed for timing.

The runs that followed are in the record "Speed grade at 1,067 MHz:
closure". No layout picture was kept of run h0.
