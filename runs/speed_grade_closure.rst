Speed grade at 1,000 MHz: closure
=================================

Run g0 (record "Run g0: first look at the 1,000 MHz speed grade") met setup
at SS with room but left 33.7% of the cells in SLVT against the 32% limit
and routed at 52.69% against the 52% aimed at. Both came from setup repair
at 1,000 ps, which sized cells into SLVT and rebuilt logic on paths that
already met the clock. The runs below took the grade from there to the
layout that was signed off. Every run is B0's RTL laid out at eight threads
in A0's outline, and the figures are the flow's routed report at SS and FF
unless a line says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 40 9 8 8 9 9 9

   * - run
     - change against the run before
     - setup, ps
     - hold, ps
     - loop, ps
     - SLVT
     - util.
     - overflow
   * - g0
     - A0's settings, pins placed anew in A0's windows
     - +57.5
     - +8.4
     - 72.9
     - 33.7%
     - 52.69%
     - 0
   * - g1
     - power recovery after the setup repairs of the clock tree and global
       route stages
     - +30.4
     - +11.2
     - 30.6
     - 19.2%
     - 52.40%
     - 0
   * - g2
     - power recovery after placement repair too
     - +18.9
     - +13.1
     - 25.7
     - 17.1%
     - 52.17%
     - not kept
   * - g3
     - every signal pin at A0's position
     - +18.3
     - +10.4
     - 22.8
     - 17.9%
     - 52.43%
     - 0
   * - g4
     - synthesis at high effort (28,366 cells, 10.4% SLVT)
     - +23.1
     - +11.5
     - 29.4
     - 18.1%
     - 52.20%
     - 11
   * - g8
     - centre of the die held to half density in global placement
     - +35.1
     - +9.8
     - 42.8
     - 16.1%
     - 51.92%
     - 0

Runs tried and not taken, each from g4:

.. list-table::
   :header-rows: 1
   :widths: 8 40 9 8 8 9 9 9

   * - run
     - change
     - setup, ps
     - hold, ps
     - loop, ps
     - SLVT
     - util.
     - overflow
   * - g5a
     - hold margin 10 ps in place of 15
     - +36.5
     - +8.4
     - 42.4
     - 19.5%
     - 51.95%
     - 9
   * - g5b
     - hold margin 10 ps, setup margin 20 ps
     - +33.7
     - +10.1
     - 40.4
     - 18.9%
     - 51.77%
     - 3
   * - g7a
     - placement density 0.55 in place of 0.60
     - +25.0
     - +11.9
     - 28.9
     - 18.0%
     - 52.14%
     - 3
   * - g7b
     - density 0.55 and hold margin 10 ps
     - +20.7
     - +11.3
     - 27.9
     - 18.5%
     - 51.78%
     - 4
   * - g8b
     - g8 with hold margin 10 ps
     - +32.2
     - +7.4
     - 32.2
     - 16.2%
     - 51.52%
     - 0

A run g2b with the setup margin at 20 ps on g2 gave 52.13% and one track of
overflow, so the margin stayed at A0's 30 ps.

SLVT share
----------

Setup repair at the placement, the clock tree and the global routes aims at
30 ps of margin and reaches it by sizing and by rebuilding logic, mostly into
SLVT. After each setup repair the repair's own power recovery now returns
cells on paths with slack to spare to LVT and to smaller sizes
(``flow/recover_power.tcl``). In g1 it swapped 4,654 cells back to LVT and
sized 2,558 down on the global routes alone, and the share fell from 33.7% to
19.2%. Setup fell to +30.4 ps, which the recovery spends on purpose.

Pins
----

The pin placer of g0 to g2 put the link pins in A0's windows but not at A0's
positions: 454 of 467 ports differed from A0's layout. From g3 on, every
signal pin is placed from A0's routed layout (``flow/pins_a0.tcl``, written
by ``make pin_positions``), and the floorplan check compares every port's
side, layer and position with A0's (467 of 467 in g8). The fixed pins cost
72 um2 of repair, because the link registers could no longer pull their pins
towards them.

Utilization
-----------

With A0's pins, g3 routed at 52.43%. Synthesis at high effort (g4) built the
same RTL in 28,366 cells and 4,470 um2, against 30,029 cells and 4,558 um2
at the default effort, and took the layout to 52.20%. That synthesis is
5.5% under the planned 30,029 cells of the first synthesis.

From g4 on, the global routes overflowed the derated capacity of M2, M4 and
M6 by 1 to 11 tracks in a column of gcells at the die centre (x 104 to 111
um, y 62 to 82 um), with every edge keeping free real tracks and the detailed
router ending with no violation. The read data of all 18 macros and the
address selects to both rows cross there, and the decision logic packed to
70% to 77% in 5.4 um bins once repair and hold buffers were in. A lower
placement density for the whole die (g7a, g7b) and a lower hold margin (g5a,
g5b) each moved the overflow but did not remove it. In g8 global placement
holds a box of 26 x 28 um at the die centre to 50% density
(``flow/centre_density.tcl``), and the cap comes off before detailed
placement, which treats a capped area as blocked. The overflow went to 0,
the routed utilization to 51.92% and setup to +35.1 ps, with the hold margin
kept at A0's 15 ps. The hold margin of 10 ps (g8b) would save another 113
um2, but leaves about 5 ps of hold at FF after extraction and no room for a
later change.

Area by class against B0 (``scripts/area_classes.py`` on the routed DEFs):

.. list-table::
   :header-rows: 1

   * - class, um2
     - B0 (b0_4)
     - g0
     - g4
     - g8
   * - macros
     - 8,426.9
     - 8,426.9
     - 8,426.9
     - 8,426.9
   * - taps and end caps
     - 129.5
     - 129.5
     - 129.5
     - 129.5
   * - registers, clock gates and lockups
     - 3,563.1
     - 3,563.0
     - 3,562.9
     - 3,562.9
   * - logic as synthesized
     - 1,611.1
     - 1,531.2
     - 1,450.1
     - 1,516.6
   * - logic rebuilt by repair
     - 102.2
     - 245.0
     - 238.1
     - 156.2
   * - repair buffers
     - 360.1
     - 420.6
     - 421.4
     - 377.6
   * - hold buffers
     - 160.7
     - 154.3
     - 198.1
     - 186.1
   * - clock tree
     - 87.0
     - 92.1
     - 80.6
     - 74.4
   * - port buffers and spares
     - 32.5
     - 34.2
     - 34.0
     - 33.9
   * - design area
     - 14,473.1
     - 14,678.4
     - 14,541.6
     - 14,464.1
   * - routed utilization
     - 51.96%
     - 52.69%
     - 52.20%
     - 51.92%

Worst path by class in g8
-------------------------

``make 1ghz_final_classes`` on the routed and extracted g8 at SS:

.. code-block:: text

   class                         slack  cells   cell_ps   wire_ps  start -> end
   loop                           42.8     21     584.4      31.0  u_direction.u_t3_hi.u_macro/rdata_out[4] -> u_direction.u_t4_lo.u_macro/raddr_in[0]
   step_views_into_training       35.1     26     786.7      16.9  u_update.step[0]$_DFF_P_/QN -> u_update.btb_write[66]$_DFFE_PP_/D
   fetch_and_pred_ready           98.8     11     357.6      20.0  pred_ready -> u_btb.u_bank0_way0.u_macro/ce_in
   prediction_out                213.1      3     107.1       5.1  u_pred_buffer.pred_data[110]$_SDFFE_PP0P_/QN -> pred_addr[46]
   branch_unit_in                 94.3      5     184.6       6.1  resolve_tag[2] -> u_update.head[101]$_DFFE_PP_/D
   branch_unit_out               148.1      3     119.4       1.0  u_redirect_link.in_ready$_SDFF_PP0_/QN -> redirect_ready
   configuration                 156.8     22     667.9      31.6  u_cfg.alias_check$_SDFFE_PP0P_/QN -> u_fetch_link.in_ready$_SDFF_PP0_/D
   hold_fast                       9.8                             u_inflight.g_record[10].record[161]$_DFF_P_/QN -> u_inflight.g_record[8].record[113]$_SDFF_PP0_/SI

The worst setup path is training's, from a step view through the BTB write
word to its register, at 26 cells and almost no wire. The loop keeps 42.8 ps
by the flow's timer. The worst hold is a scan path between in-flight
records at FF.

Sign-off
--------

The whole sign-off of g8, with ``--record``, from commit a073796:

.. code-block:: text

   SIGNOFF PASS asterion_bpu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles=20000 bench_throughput_pct=100 bench_search_full_cycles=1366 synth_cells=28366
     die_area_um2=29349 core_area_um2=27857 cell_area_um2=5907.7 wire_length_um=4.0385e+05 power_mw=157.65
     period_ns=1 setup_slack_ns=0.04621 hold_slack_ns=0.009091 timed_endpoints=43292 exceptions=2 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - figure
     - g0, flow's routed report
     - g8, sign-off
   * - setup at SS
     - +57.5 ps
     - +46.2 ps (+35.1 ps by the flow's timer)
   * - hold
     - +8.4 ps at FF
     - +24.7 ps at SS and +9.1 ps at FF, functional; +9.1 ps at FF in
       scan shift
   * - redirect loop at SS, flow's timer
     - 72.9 ps
     - 42.8 ps
   * - SLVT share, routed
     - 33.7%
     - 16.1%
   * - routed utilization
     - 52.69%
     - 51.92%
   * - insertion at SS, every sink
     - not measured
     - 222 to 259 ps, skew 36.7 ps (29.2 ps at FF)
   * - static IR drop, worst rail
     - not measured
     - 1.89%
   * - power, workload at TT
     - not measured
     - 157.6 mW, of which the macros 149.0 mW (77.8 mW their own, 71.2 mW
       assumed)
   * - coverage, mutants
     - not run
     - 99.6% of lines, 99.1% of branches; 30 of 30 mutants, 19 of 20 in
       control logic

The surviving control mutant is B0's, the lost reset of the resolution
buffer's second entry, since the grade's RTL and testbench are B0's.
The project's checks on g8 pass: floorplan, pins and macros against A0's
layout, routed utilization 51.923%, cell count 28,366 (5.5% under the plan
of 30,029), SLVT share, insertion and skew, equivalence of the routed
netlist with the patched RTL, the scan shift simulation through the eight
chains, the four-state check after each reset, and the cycle match with
``CTRL.alias_check`` clear and set.

.. image:: layout_1ghz.png
   :width: 420
