Revision B1
===========

B1 is made by ``make b1`` on B0's routed database as ``make b0`` rebuilds
it, in four steps under ``build/b1/flow``. ``flow/eco_b1.tcl`` reads B0's
final database, finds the configuration group's free spares by query (every
input on the tie net ``spare_configuration_low``, no net on the output),
takes the nearest of each kind to the pins it will join, and makes the
connections. ``scripts/eco_wiring.py prepare`` cuts the branches that the
change removes and writes a scratch DEF in which every other net is special
wiring. ``flow/eco_b1_route.tcl`` routes the added branches there on M2 to
M4, and ``scripts/eco_wiring.py splice`` takes their routes back.
``flow/eco_b1_load.tcl`` then reads B0's final database again, makes the same
connections and writes the spliced wiring of the 11 nets into it, so that
every other object keeps B0's place and order. The router's rule check and
wiring check run on the whole database before the flow's own final report and
GDS merge. Runs were made with ``THREADS=4`` and repeat byte for byte.

Spares taken
------------

B0 left 16 gates of the configuration group and 6 of the decision group free
(``build/b1/flow/reports/asap7/asterion_bpu/base/6_eco_spares.txt``). The
change takes four, all LVT, in the configuration group beside ``u_cfg``.
Reach is the distance from the spare's centre to the middle of the pins it
joins.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 12 24

   * - spare
     - kind
     - centre, um
     - reach, um
     - function
   * - ``spare_configuration_invx2_1``
     - INVx2
     - (5.238, 76.275)
     - 2.36
     - inverts B0's next state of ``CTRL.alias_check``
   * - ``spare_configuration_nand2x1_3``
     - NAND2x1
     - (4.860, 75.195)
     - 1.80
     - the bit's new reset term, output to its data input
   * - ``spare_configuration_aoi21x1_0``
     - AOI21x1
     - (4.698, 75.465)
     - 3.11
     - ID select and ``read_performed`` joined with B0's next state of
       read-data bit 1
   * - ``spare_configuration_nor2x1_1``
     - NOR2x1
     - (3.078, 75.465)
     - 3.82
     - the reset of read-data bit 1, output to its data input

No gate loses its whole load, so no gate's inputs were moved to the tie net.
B0's database holds no ``dont_touch`` mark on any cell, so the step that
clears it on a taken spare changes nothing there.

Nets of the change
------------------

Every net that the change touches ran on M1 to M3, or M1 to M4, in B0
(``6_eco_cut.txt``), so each tap is a pin of the net and no cut reaches V4.
A removed branch is cut from its pin back to the wiring that the net's
remaining pins still need, and wiring that no longer reaches a pin goes with
it. Each added branch runs from the net's pin nearest the new pin
(``6_eco_nets.txt``):

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - net
     - wire removed
     - wire added
   * - ``b0_net_272``, B0's next state of the alias bit
     - M2 0.16 um, M3 3.44 um, M4 0.18 um, 5 vias (to the flop)
     - M2 0.02 um, M3 2.83 um, M4 1.33 um, 6 vias, from the OAI33 to the
       inverter
   * - ``net13614``, buffered ``s_axi_aresetn``
     - none
     - M2 0.02 um, M3 3.13 um, M4 0.36 um, 6 vias, from the reset inverter's
       input to the NAND
   * - ``_29132_``, inverted ``s_axi_aresetn``
     - none
     - M2 0.02 um, M3 0.43 um, M4 1.01 um, 6 vias, from the NOR2 of read-data
       bit 0 to the new NOR2
   * - ``_29129_``, ``read_performed``
     - none
     - M2 0.04 um, M3 1.62 um, M4 0.61 um, 6 vias, from the AOI322 to the
       AOI21
   * - ``b0_net_274``, ID select
     - M2 1.13 um, M3 0.74 um, 4 vias (all of it, to the AOI322)
     - M2 0.02 um, M3 0.74 um, M4 0.43 um, 6 vias, from its NOR2 to the AOI21
   * - ``_29136_``, B0's next state of read-data bit 1
     - M2 0.41 um, M3 0.27 um, 3 vias (all of it, to the flop)
     - M2 0.02 um, M3 3.24 um, M4 1.22 um, 6 vias, from the OAI22 to the
       AOI21
   * - ``spare_configuration_low``, tie net
     - M2 1.17 um, M3 0.16 um, 12 vias (the inputs of the four spares)
     - M2 0.25 um, M3 0.74 um, 3 vias, from an XNOR2 spare's input to the
       AOI322
   * - ``b1_alias_next_inverted``, new
     - 
     - M2 0.04 um, M3 0.94 um, M4 0.50 um, 6 vias
   * - ``b1_alias_next``, new
     - 
     - M2 0.02 um, M3 0.54 um, M4 1.08 um, 5 vias
   * - ``b1_rdata1_next_inverted``, new
     - 
     - M3 0.02 um, M4 1.30 um, 6 vias
   * - ``b1_rdata1_next``, new
     - 
     - M2 0.02 um, M3 2.86 um, M4 3.49 um, 7 vias

The masks that change are M1 (the landing pads of the V1 vias), V1, M2, V2,
M3, V3 and M4. Every base layer and every mask from V4 to M9 is B0's, and
the sign-off's frozen check finds no change in any of them.

.. image:: layout_b1_change.png
   :width: 420

The picture (``make b1_change_image``) shows the 11 nets alone over the
configuration group, 4.2 by 4.8 um at the west end of the core.

Runs
----

Run b1_1 rebuilt the database from the spliced DEF. The frozen check passed
with ``nets_rerouted`` at 11, and timing matched B0's, but two faults showed.
The abstract LEF listed the supply pins first, because the DEF lists special
pins first and the database's port order followed it, so B1's LEF no longer
equalled B0's (``make b1_lef_match``). The first cut also joined wiring by
overlapping shapes, so it took out a short M2 wire whose two vias' pads
happened to overlap, and the router's wiring check found a joint, two dead
ends and an open on the tie net. Run b1_2 writes the wiring into B0's own
database with the database's wire encoder, and the cut joins wiring by its
points as the router does. A patch joins what it overlaps, and wiring left
without a pin is cut too. Its rule check finds no violation and its wiring
check no fault, and the routed netlist differs from B0's only in the
change's connections and four new nets.

The scratch route leaves eight violations, every one where the held copy
of a net lands on its own tap pin (a short and a minimum area on M1 or M2
for four taps). They are not violations of the joined layout. The splice
accepts such a violation only on a tap pin and between a net and its own held
copy, and fails on any other (``make b1_eco_bad``, with a branch on M5, a
violation away from the taps and a branch moved onto another net, each
refused).

Timing
------

The changed paths start at ``s_axi_aresetn`` and at ``cfg_clk`` registers and
end at ``CTRL.alias_check`` and read-data bit 1.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - path, from the sign-off's timing
     - B0, run b0_4
     - B1, run b1_2
     - limit
   * - setup at SS into ``CTRL.alias_check``
     - 980.8 ps
     - 914.8 ps
     - >= 0
   * - setup at SS into read-data bit 1
     - 952.9 ps
     - 892.9 ps
     - >= 0
   * - hold at FF into ``CTRL.alias_check``
     - 32.9 ps
     - 25.2 ps, from ``s_axi_aresetn``
     - >= 0
   * - hold at FF into read-data bit 1
     - 28.1 ps
     - 46.2 ps
     - >= 0

The new reset term is one gate shorter than B0's from the port, and hold
at FF on it is +25.2 ps by the sign-off. The flow's routed report
(``make b1_paths``) gives the same path +8.5 ps, because it counts the
port's input delay from an earlier clock arrival. Both are above zero, so no
XOR2 was put in series.

Testbench
---------

B1's testbench is B0's with ``eco/b1_tb.patch``. Its read-back expects ID
0x4250_0A02 and ``CTRL.alias_check`` at 1 after ``s_axi_aresetn``, and
``+alias_check=1`` now leaves the bit as the reset sets it while
``+alias_check=0`` clears it by a write before the first fetch request.
Every case is compared with the reference model, cycle for cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - case
     - run
     - task
   * - the bit reads 1 after both resets and after ``s_axi_aresetn``
       alone; ID reads 0x4250_0A02
     - ``axi``, ``walks``
     - ``test_axi``, ``b1_axi``, ``b1_walks``
   * - ``rst_n`` alone in mid-walk keeps the bit at its reset value and at
       a written 0
     - ``resets``
     - ``b1_resets``
   * - B0's aliased step 2 after both resets with no write of ``CTRL``: the
       walk stalls there, T4 goes to step 1, the conditional branch still
       predicts taken
     - ``walks``
     - ``b1_walks``
   * - the same after a whole-word store with bit 8 clear before the first
       fetch request: the walk ends at step 2 with the conditional branch's
       target, as in A0
     - ``walks``
     - ``b1_walks``
   * - whole-word stores of the limit in mid-walk with bit 8 set (the rule
       kept) and clear (no aliased step after the walk under way), then at
       random (review case E1)
     - ``walk_limit``
     - ``b1_walk_limit``
   * - the limit stored through byte 0 alone and by read-modify-write keeps
       the bit
     - ``axi``
     - ``b1_axi``
   * - a ``CTRL`` access in the first cycle after each reset ends
     - ``resets``
     - ``test_resets``, ``b0_resets``, ``b1_resets``
   * - each reset alone in mid-walk, with aliased steps before and after
     - ``resets``
     - ``test_resets``, ``b0_resets``, ``b1_resets``

The bench was run on B0's RTL with B1's model to see it fail: five runs
fail at their first read where the two revisions differ (``workload`` and
``walks`` at ``CTRL`` after both resets, 0x00C for 0x10C, ``resets`` and
``axi`` at the ID, ``walk_limit`` at bit 8 after a limit write).

Sign-off
--------

The whole sign-off of run b1_2, on the B1 that ``make b1`` made from commit
2573548 with the testbench of commit 2624e66, eight jobs, 36 minutes beside
other runs, with ``--record``. A first whole run with an earlier testbench
(commit 5b1ea6e) had passed with the same figures:

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 95 (control): bpu_update.sv:268: u_fetch_link.rst_n stuck at 1
         in 'if (!rst_n) begin', in the logic of u_update.second_valid
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS asterion_bpu_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counts 0 cells added, removed, resized and moved, no change
in the ports, pins, pin order, outline, clock tree or base layers, none in
any layer from V4 to M9, and 11 nets rerouted, the goal's bound. Mutants:
29 of 30 in the whole draw and 19 of 20 in control logic, the survivor being
the lost reset of the resolution buffer's second entry that A0 and B0 also
keep (record "Run 11: A0 frozen as the start of B0"). Coverage by the
design's own bench is 99.6% of lines and 99.1% of branches. The DRC deck ran
on 59 of the 294 windows, none of them the change's, so ``make
b1_drc_window`` checks that window against B0 with the flow's deck: 908
markers in each, none new.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - B0, run b0_4
     - B1, run b1_2
     - limit
   * - setup at SS, functional
     - +18.2 ps
     - +18.2 ps
     - >= 0
   * - hold at SS and FF, functional
     - +20.5, +10.5 ps
     - +20.5, +10.5 ps
     - >= 0
   * - hold at FF, scan shift
     - +9.9 ps
     - +10.0 ps
     - >= 0
   * - cells, utilization
     - 37,282, 51.96%
     - 37,282, 51.96%
     - B0's
   * - wire length
     - 398,772 um
     - 398,794 um
     - 
   * - power at TT, static IR drop
     - 142.1 mW, 1.71%
     - 142.1 mW, 1.71%
     - 3%
   * - loop and B0 join at SS, flow's report
     - 62.9, 116.0 ps
     - 62.9, 116.0 ps
     - 50, 100 ps
   * - insertion at SS, skew at SS and FF
     - 234 to 279 ps, 55.9 and 27.2 ps
     - 234 to 279 ps, 55.9 and 27.2 ps
     - 350 ps, 80 ps
   * - nets rerouted, cells changed
     - 
     - 11, 0
     - 11, 0
   * - LEF abstract
     - 
     - equal to B0's
     - 

The project's checks on the routed B1 pass: floorplan and pins (467 of 467
pins and the 18 macros at B0's places), the scan shift through the eight
chains (9,911 bits), the four-state check after each reset with the bit's
reset value of 1, the equivalence of the routed netlist with B1's patched
RTL (EQUIVALENT, in two proofs), the cell count (B0's 28,960 synthesized
cells), the SLVT share (8.9%), the routed report with the loop and the join,
and the cycle match of the workload with the bit set from reset and with it
cleared by a write (20,271 of 20,271 cycles each).

What failed or went unchecked
-----------------------------

* The scratch route's own violation report is read for its tap overlaps
  only. The joined layout is judged by the router's rule check on the whole
  database and by the sign-off's routing, DRC and LVS.
* The run of B1's testbench on B0's RTL was made by hand, with a copy of
  B1's design file that names B0's patched RTL, and no make target repeats
  it.
* The mutant draw of B1's sign-off holds no mutant of the alias bit's reset
  value or of the ID value. The bench's run on B0's RTL stands for it.
* ``nets_rerouted`` counts nets whose wiring changed. It cannot show that
  the wiring kept on a touched net is B0's, which the splice does by
  writing B0's remaining elements unchanged.
