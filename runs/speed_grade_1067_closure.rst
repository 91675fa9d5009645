Speed grade at 1,067 MHz: closure
=================================

Run h0 (record "Speed grade at 1,067 MHz: first look") kept slack in every
path class at 937.5 ps but left 33.1% of the cells in SLVT against the 32%
limit, because power recovery held to 30 ps never acted, and its global
route kept one track over the derated capacity. The runs below are B0's
RTL synthesized at 937.5 ps at high effort (28,860 cells) and laid out at
eight threads with the grade's settings. They differ only in the setup
margin that power recovery keeps (``RECOVER_POWER_MARGIN_PS``). Figures are
the flow's routed report at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 10 10 10 10

   * - run
     - recovery margin, ps
     - setup, ps
     - hold at FF, ps
     - loop, ps
     - SLVT
     - util.
     - overflow
   * - h0
     - 30
     - +52.1
     - +7.7
     - 52.1
     - 33.1%
     - 52.49%
     - 1
   * - h1_m20
     - 20
     - +45.5
     - +10.7
     - 45.5
     - 20.6%
     - 52.27%
     - 1
   * - h1
     - 10
     - +42.3
     - +6.8
     - 42.3
     - 21.6%
     - 52.29%
     - 0
   * - h1_m5
     - 5
     - +33.0
     - +9.0
     - 33.0
     - 22.1%
     - 52.29%
     - 4
   * - h1_m0
     - 0
     - +27.0
     - +8.8
     - 27.0
     - 18.7%
     - 52.26%
     - 1

SLVT share
----------

A recovery that leaves an endpoint under its margin is taken back whole.
Setup repair after the clock tree ends at about 15 ps where it aims at
30 ps, so a margin of 30 ps left every recovery undone. At 20 ps and below,
recovery acts after the clock tree and on the global routes. In h1 it
swapped the threshold of 6,699 cells there and sized 3,587 down, and the
routed share falls to between 18.7% and 22.1% in these runs. At
placement no margin lets recovery act, since the repair there keeps less in
hand than the wire allowance of the placement stage. The placed share is
35.3% in every run, and the routed share is the one held to 32%.

The margin of 10 ps was taken (``flow/config_1067.mk``). It keeps the loop
at 42.3 ps and gives the share 10 points of room.

Utilization
-----------

The recovery margin moves the area by less than 10 um2 between 0 and 30 ps,
because recovery mostly swaps Vt. The growth above 52% comes from setup
repair at the shorter clock. Area by class (``scripts/area_classes.py`` on
the routed DEFs):

.. list-table::
   :header-rows: 1

   * - class, um2
     - 1,000 MHz grade, g8
     - h0
     - h1
   * - macros
     - 8,426.9
     - 8,426.9
     - 8,426.9
   * - taps and end caps
     - 129.5
     - 129.5
     - 129.5
   * - registers, clock gates and lockups
     - 3,562.9
     - 3,562.9
     - 3,562.9
   * - logic as synthesized
     - 1,516.6
     - 1,581.7
     - 1,527.4
   * - logic rebuilt by repair
     - 156.2
     - 160.2
     - 195.2
   * - repair buffers
     - 377.6
     - 461.6
     - 424.5
   * - hold buffers
     - 186.1
     - 184.4
     - 183.3
   * - clock tree
     - 74.4
     - 80.2
     - 80.1
   * - port buffers and spares
     - 33.9
     - 35.3
     - 35.4
   * - design area
     - 14,464.1
     - 14,622.6
     - 14,565.2
   * - routed utilization
     - 51.92%
     - 52.49%
     - 52.29%

Run h1 routes at 52.286%, 79.7 um2 over 52% and within the 53.0% bound.
Against g8, 86 um2 go to repair buffers and logic rebuilt by repair and
11 um2 to logic that synthesis built for the shorter clock.

Global route overflow
---------------------

In h0, h1_m0, h1_m5 and h1_m20 the global route ends with one to four
tracks over the derated capacity, always over the west end of the south
table macro ``u_t2_hi`` (x 130 to 132 um, y 26 to 29 um), on gcell edges
with six horizontal tracks. The nets there are BTB write-data bits
(``wd_in``), which run from the write register near the south pin window to
all eight BTB macros, with repair buffers at y 28 um in the channel between
``u_t3_hi`` and ``u_t4_hi``. They take the straight line to the BTB macros
in the south-east corner, over the three table macros. The detailed router
ended with no violation in every run. h1 has no overflow. The density cap
at the die centre does not reach that place, and capping the channels in
global placement would not move the buffers, which repair adds after it. If
a later change brings the overflow back, the write register's place, not
the channels, is the cause to work on.

Worst path by class in h1
-------------------------

``make 1067_final_classes`` on the routed and extracted h1 at SS:

.. code-block:: text

   class                         slack  cells   cell_ps   wire_ps failing    tns_ps  start -> end
   loop                           42.3     20     505.4      32.3       0       0.0  u_direction.u_t4_lo.u_macro/rdata_out[25] -> u_btb.u_bank1_way1.u_macro/addr_in[5]
   step_views_into_training       53.0     22     708.7      13.4       0       0.0  u_update.step[1]$_DFF_P_/QN -> u_update.btb_write[54]$_DFFE_PP_/D
   training                       44.6      4     170.2       5.6       0       0.0  resolve_tag[0] -> u_update.head[99]$_DFFE_PP_/D
   fetch_and_pred_ready           54.6     11     334.7      29.2       0       0.0  pred_ready -> u_btb.u_bank0_way3.u_macro/ce_in
   prediction_out                113.6      3     124.1       8.8       0       0.0  u_pred_buffer.pred_data[3]$_SDFFE_PP0P_/QN -> pred_tag[3]
   branch_unit_in                 44.6      4     170.2       5.6       0       0.0  resolve_tag[0] -> u_update.head[99]$_DFFE_PP_/D
   branch_unit_out               107.8      3      92.8       0.8       0       0.0  u_update.resolve_ready$_SDFF_PP0_/QN -> resolve_ready
   configuration                 142.2     23     576.1      46.5       0       0.0  u_cfg.alias_check$_SDFFE_PP0P_/QN -> u_direction.u_t4_lo.u_macro/raddr_in[4]
   macro_inputs                   42.3     20     505.4      32.3       0       0.0  u_direction.u_t4_lo.u_macro/rdata_out[25] -> u_btb.u_bank1_way1.u_macro/addr_in[5]
   all                            42.3     20     505.4      32.3       0       0.0  u_direction.u_t4_lo.u_macro/rdata_out[25] -> u_btb.u_bank1_way1.u_macro/addr_in[5]
   hold_slow                      26.0                             scan_in[0] -> u_inflight.g_record[6].record[3]$_DFF_P_/SI
   hold_fast                       6.8                             u_inflight.g_record[0].record[99]$_DFF_P_/QN -> u_inflight.g_record[7].record[264]$_DFF_P_/SI

The loop is the worst setup path. It runs through the tag compare, the way
hit, the first taken slot and the candidate select, then through three
buffers that fan the address out to the south-west BTB macro. The worst
hold is a scan path between in-flight records at FF.

Sign-off
--------

The whole sign-off of h1 (``signoff run signoff/asterion_bpu_1067.toml``)
passed every check but ``record``, which failed because ``runs/signoff.csv``
had no rows for the grade yet. A second whole run with ``--record`` wrote
them:

.. code-block:: text

   SIGNOFF PASS asterion_bpu_1067: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles=20000 bench_throughput_pct=100 bench_search_full_cycles=1366 synth_cells=28860
     die_area_um2=29349 core_area_um2=27857 cell_area_um2=6008.8 wire_length_um=3.9984e+05 power_mw=168.15
     period_ns=0.9375 setup_slack_ns=0.045304 hold_slack_ns=0.0062 timed_endpoints=43292 exceptions=2 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - figure
     - h0, flow's routed report
     - h1, sign-off
   * - setup at SS
     - +52.1 ps
     - +45.3 ps (+42.3 ps by the flow's timer)
   * - hold
     - +7.7 ps at FF
     - +24.5 ps at SS and +6.2 ps at FF, functional; +6.2 ps at FF in
       scan shift
   * - redirect loop at SS, flow's timer
     - 52.1 ps
     - 42.3 ps
   * - SLVT share, routed
     - 33.1%
     - 21.6%
   * - routed utilization
     - 52.49%
     - 52.29%
   * - insertion at SS, every sink
     - not measured
     - 214 to 262 ps, skew 47.9 ps (32.2 ps at FF); registers alone 27.8 ps
       in sign-off
   * - static IR drop, worst rail
     - not measured
     - 2.02%
   * - power, workload at TT
     - not measured
     - 168.1 mW, of which the macros 158.7 mW (82.8 mW their own, 76.0 mW
       assumed)
   * - coverage, mutants
     - not run
     - 99.6% of lines, 99.1% of branches; 30 of 30 mutants, 19 of 20 in
       control logic

The surviving control mutant is B0's, the lost reset of the resolution
buffer's second entry, since the grade's RTL and testbench are B0's. The
project's checks on h1 pass: floorplan, pins and macros against A0's
layout, routed utilization 52.286%, cell count 28,860 against its plan,
SLVT share, insertion and skew, equivalence of the routed netlist with the
patched RTL, the scan shift simulation through the eight chains, the
four-state check after each reset at 0.9375 ns, and the cycle match with
``CTRL.alias_check`` clear and set (20,271 of 20,271 cycles each). The LEF
abstract written by ``make 1067_handoff`` equals A0's and the 1,000 MHz
grade's byte for byte.

.. image:: layout_1067.png
   :width: 420
