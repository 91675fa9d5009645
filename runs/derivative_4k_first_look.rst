Derivative with a 4K-entry BTB: first look
==========================================

The derivative's RTL (commit 347703b, B1's sources with the derivative's
patch) was synthesized at 1,111 ps with the constraints of the 900 MHz part
unchanged, and laid out through placement with its own floorplan (commit
7a2016e). This record gives the first synthesis, the three placement runs
that settled the floorplan, and the placed design that the first full pass
started from (record "Derivative with a 4K-entry BTB: first full pass").

Synthesis
---------

.. code-block:: text

   cells 29592
   logic_cells_without_buffers 29580
   buffers 12
   slvt_cells 3736
   slvt_pct 12.6
   cell_area_um2 4533.2
   macros 26

The count is 1.4% under the plan's 30,000, inside the 10% that the
specification accepts, so the planned size stands (``make 4k_cell_count``:
``PASS cell_count: 29592 synthesized cells with INFLIGHT_ENTRIES = 16 (-1.4%
against the planned 30000; accepted within 10%)``). ``INFLIGHT_ENTRIES``
stays at 16 (specification, section Derivative with a 4K-entry BTB, Planned
size). Synthesis times wires by fan-out alone and buffers nothing, so its
slack is not read here. The training writes into the table macros show
-1,622 ps through one unbuffered gate that drives 16 pins, and placement
repair takes them to +89.8 ps.

Floorplan
---------

Until RTL freeze the core follows the netlist: 4,533 um2 of cells and 712 um2
of scan swap, grown by 1.20 to 6,294 um2, and 14,045 um2 of macros at 52%
give 39,113 um2. Rounded to rows and sites the core is 243.324 x 160.650 um
(595 rows of 4,506 sites) and the die 247.644 x 164.970 um. The rows, band
pairs, pin windows and grid are those of the specification, section
Derivative with a 4K-entry BTB, Floorplan of the derivative.

Placement runs
--------------

The global router was run on each placed design to judge the floorplan
before any clock tree. In run dp1, 23 of the 28 tracks over capacity were on
M6 over ``u_t2_hi``. They carried the read data of the south-west macros to
logic that global placement had pulled into the lower part of the south pin
window, at the height of the table rows. Run dp2 capped the density of that
part of the window and also took the 1,000 MHz grade's cap on the die's
centre. Run dp3 kept the window cap alone, which the final floorplan has: the
centre cap removed no overflow that the window cap left, and it doubled the
SLVT share, since the decision logic spread out and setup repair paid for
the longer wires in SLVT.

.. list-table::
   :header-rows: 1

   * - run
     - caps
     - overflow edges, tracks
     - loop, ps
     - join, ps
     - WNS, ps
     - SLVT
   * - dp1
     - none
     - 27, 28
     - 87.4
     - 168.1
     - +86.8
     - 12.2%
   * - dp2
     - south window and centre
     - 4, 4
     - 82.3
     - 152.7
     - +69.0
     - 25.3%
   * - dp3
     - south window
     - 4, 4
     - 98.4
     - 153.9
     - +84.9
     - 10.5%

The four edges left over capacity in dp3 lie at the pin edges of ``u_t2_hi``
and ``u_t2_lo``, with free tracks beside them.

Placed design
-------------

``make 4k_report`` and ``make 4k_loop_join`` at SS, with scan flops, clock
gates, OCV and uncertainty, estimated wires and ideal clocks:

.. code-block:: text

   cells 34994
   buffers 2723
   slvt_pct 10.5
   core_um 243.324 x 160.650
   Design area 19973 um^2 51% utilization.
   worst slack max 84.9
   tns max 0.0
   loop_worst 98.4
   way_valid_join_worst 153.9

Placed timing keeps +84.9 ps against the gate of -55.6 ps (5% of the
period). The loop keeps 98.4 ps against its routed bar of 50 ps, and the
worst path through the way-valid bits keeps 153.9 ps against 100 ps, so no
restructuring was called for before the clock tree (design review, case K2).
The worst loop path runs from ``u_t4_lo`` read data through the tag compare,
provider select, first taken slot and the late index select to a read
address of ``u_base_lo``, 24 cells with 19 in SLVT. The worst join path runs
from ``u_bank2_way3`` to ``u_t4_lo``, all 20 cells in SLVT. No write-data
register follows the queue's head into a macro group: the loop's endpoints
in the macro inputs are the address, enable and write-enable pins, and the
66 registers of the write path (``u_update.btb_write`` and the sweep state)
keep +139.7 ps from the macros.

Worst setup path of each class (``make 4k_place_classes``):

.. code-block:: text

   class                         slack  cells   cell_ps   wire_ps failing    tns_ps  start -> end
   loop                           98.4     24     623.9      65.9       0       0.0  u_direction.u_t4_lo.u_macro/rdata_out[12] -> u_direction.u_base_lo.u_macro/raddr_in[2]
   step_views_into_training       96.5     25     856.2      12.5       0       0.0  u_update.step[2]$_DFF_P_/QN -> u_update.btb_write[46]$_DFFE_PP_/D
   training                       84.9     28     872.4      24.0       0       0.0  u_update.head[99]$_DFFE_PP_/QN -> u_update.btb_write[74]$_DFFE_PP_/D
   fetch_and_pred_ready          106.6     11     471.5      57.5       0       0.0  pred_ready -> u_btb.u_bank2_way3.u_macro/ce_in
   prediction_out                321.8      3     143.5       8.8       0       0.0  u_pred_buffer.pred_valid$_SDFF_PP0_/QN -> pred_valid
   branch_unit_in                227.0      6     189.2       8.9       0       0.0  resolve_tag[3] -> u_update.head[102]$_DFFE_PP_/D
   branch_unit_out               271.9      3     129.0       7.4       0       0.0  u_update.resolve_ready$_SDFF_PP0_/QN -> resolve_ready
   configuration                 169.4     21     771.9      35.5       0       0.0  u_cfg.alias_check$_SDFFE_PP1P_/QN -> u_hash.look_addr[19]$_DFFE_PP_/D
   macro_inputs                   89.8     34     804.5      75.1       0       0.0  u_update.head[99]$_DFFE_PP_/QN -> u_direction.u_t4_lo.u_macro/wen_in
   hold_slow                      32.1                             scan_in[7] -> u_inflight.g_record[3].record[301]$_DFF_P_/SI
   hold_fast                      14.4                             u_hash.history[10]$_SDFFE_PP0P_/QN -> u_hash.history[16]$_SDFFE_PP0P_/SI

The floorplan check (``make 4k_floorplan_check``) passed all eight items on
the placed design, the AXI4-Lite pins standing 57 in the north gap and 50 in
the south gap beside the west pair (design review, case K3). It failed, as it
must, on two copies of the placed DEF with a band macro moved off the west
edge and with one turned (``tests/cases/damage_def.py``, kinds
``band_macro_moved`` and ``band_macro_turned``). ``signoff run --early`` on
the placed DEF passed lock, taps, sdc, constrained and exceptions.

Pictures
--------

.. image:: derivative_4k_place.png
   :width: 420

The placed design, drawn by OpenROAD from the placed DEF (``make
4k_place_images``). The BTB pairs of banks 0 and 1 stand at the ends of the
north row, those of banks 3 and 2 at the ends of the south row, and the west
and east band pairs hold the rest of banks 3 and 1. The tables stand beside
the pin windows, and the configuration logic's region lies east of the west
pair.

.. image:: derivative_4k_congestion.png
   :width: 420

The routing congestion map of OpenROAD's global route of the same placed
design (``make 4k_place_images``), macros drawn as blocked. The centre band
runs near its capacity around the decision logic, and the pin windows and
channels stay clear.

What went unchecked
-------------------

The static drop was not judged here. An estimate of the flow's own on the
placed design read 2.28% on VDD and 2.41% on VSS, worst at ``u_t4_lo``, but
it gave M8 and M9 M7's resistance, since the platform gives them none, so
only the sign-off's figure counts (record "Derivative with a 4K-entry BTB:
first full pass").
