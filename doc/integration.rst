Integration
===========

``asterion_bpu`` is delivered as one hard block in six parts. Five of them
have 18 SRAM macros inside and share one outline and one set of pins:
revisions A0, B0 and B1 at 900 MHz, and speed grades at 1,000 MHz and
1,067 MHz that carry B0's function. The sixth, a derivative with a 4K-entry
BTB, carries B1's function with 26 macros in an outline of its own. Each
part's views are written from its final database into a folder of its own,
and ``make signoff`` builds the views of the five released parts as part of
the whole sign-off, in which the derivative is laid out and signed off
without views until its closure. The views are built, not committed.

Parts
-----

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - part
     - source
     - layout
     - database and views
   * - A0
     - the RTL in ``rtl/``
     - synthesized and laid out by the flow
     - ``make final`` in ``build/flow``, ``make handoff`` into
       ``build/handoff/``
   * - B0
     - A0's RTL, reference model and testbench with the RTL, model and
       testbench patches of ``eco/`` applied to copies in ``build/b0``
       (``make b0_rtl``)
     - a change made by a script on a copy of A0's routed database
     - ``make b0`` in ``build/b0/flow``, ``make b0_handoff`` into
       ``build/handoff_b0/``
   * - B1
     - B0's patched copies with the patches ``eco/b1_*.patch`` applied
       after B0's, in ``build/b1`` (``make b1_rtl``)
     - a change in the metal layers alone, made by a script on a copy of
       B0's routed database
     - ``make b1`` in ``build/b1/flow``, ``make b1_handoff`` into
       ``build/handoff_b1/``
   * - 1,000 MHz grade
     - the same patched copies, made in ``build/1ghz`` (``make 1ghz_rtl``)
     - synthesized at 1,000 MHz and laid out anew by A0's flow scripts with
       the grade's own constraints and settings
     - ``make 1ghz_final`` in ``build/1ghz/flow``, ``make 1ghz_handoff``
       into ``build/handoff_1ghz/``
   * - 1,067 MHz grade
     - the same patched copies, made in ``build/1067`` (``make 1067_rtl``),
       followed by any patch ``eco/1067_*.patch`` of its own, of which there
       is none
     - synthesized at 937.5 ps and laid out anew by A0's flow scripts with
       the grade's own constraints and settings
     - ``make 1067_final`` in ``build/1067/flow``, ``make 1067_handoff``
       into ``build/handoff_1067/``
   * - derivative with a 4K-entry BTB
     - B1's patched copies with the patches ``eco/4k_*.patch`` applied
       after B1's, in ``build/4k`` (``make 4k_rtl``)
     - synthesized at 900 MHz and laid out anew by A0's flow with its own
       floorplan, macro, pin and power grid scripts
     - ``make 4k`` in ``build/4k/flow``, ``make 4k_handoff`` into
       ``build/handoff_4k/``

``rtl/``, ``model/`` and ``tb/`` hold A0 and are never patched in place, so A0,
B0 and the speed grades rebuild as released. Beside its sign-off configuration, the 1,000 MHz
grade has three sources of its own: its functional constraints
(``constraints/func_1ghz.sdc``), its flow settings (``flow/config_1ghz.mk``,
which include A0's and override a few), and the pin placement that
``make pin_positions`` writes from A0's routed layout (``flow/pins_a0.tcl``).
Every target of A0's flow and checks runs on the grade under the prefix
``1ghz_`` (``make 1ghz_final_report``, ``make 1ghz_clock_report``), with the
grade's folders, RTL copy, settings and constraints.

The 1,067 MHz grade takes the same pin placement. Its sources of its own,
beside its sign-off configuration, are its functional constraints
(``constraints/func_1067.sdc``) and its flow settings
(``flow/config_1067.mk``), which include the 1,000 MHz grade's and hold power
recovery to a setup margin of 10 ps. Its targets take the prefix ``1067_``
(``make 1067_final_report``, ``make 1067_clock_report``) in the same way.

The derivative takes A0's constraints. Its sources of its own, beside its
sign-off configuration, are its patches, its flow settings
(``flow/config_4k.mk``) and its floorplan scripts (``flow/floorplan_4k.tcl``,
``flow/macros_4k.tcl``, ``flow/pins_4k.tcl`` and ``flow/pdn_4k.tcl``). Its
targets take the prefix ``4k_`` (section Derivative with a 4K-entry BTB).

The views of the six parts have the same names: module, LEF macro and
Liberty cell ``asterion_bpu``, and libraries ``asterion_bpu_slow``,
``asterion_bpu_typical`` and ``asterion_bpu_fast``. A chip build therefore
reads the folder of one part.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``asterion_bpu.gds``
     - Merged layout. The SRAM macros are empty cells, because the kit's
       ``fakeram_256x64`` and ``fakeregfile_128x64`` have no layout.
   * - ``asterion_bpu.lef``
     - Abstract of the 209.844 x 139.86 um block, or of the derivative's
       own outline. Signal pins are on M5 at
       the north and south edges and on M4 at the west and east edges.
       ``VDD`` and ``VSS`` are the M8 and M9 straps. M1 to M9 are blocked
       over the whole die.
   * - ``asterion_bpu.v``
     - Logical netlist of the routed design, without fill, decap and tap
       cells and without supply connections, for simulation and timing.
   * - ``asterion_bpu.physical.v``
     - Physical netlist of the routed design, with every fill, decap and tap
       cell and the ``VDD`` and ``VSS`` connections of every cell, for LVS
       and the physical netlist of the next level.
   * - ``asterion_bpu.func.sdc``, ``asterion_bpu.shift.sdc``
     - Constraints of each mode as the routed design is timed: clocks
       propagated, and port delays referred to the register clock pin
       nearest the mean clock arrival. The driving cells name no library.
   * - ``asterion_bpu_slow.lib``, ``asterion_bpu_typical.lib``,
       ``asterion_bpu_fast.lib``
     - Timing model of the functional mode at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C), with the block's clock tree
       delay on ``clk``.
   * - ``asterion_bpu_slow.spef``, ``asterion_bpu_typical.spef``,
       ``asterion_bpu_fast.spef``
     - Parasitics extracted from the routed layout for each corner.

Each Liberty view is written in a session that loads its corner alone,
because a timing model written with several corners loaded gets the slow
corner's clock-to-output in every corner. The views are written from the
functional constraints without their ``set_driving_cell`` lines, since the
model would otherwise count the clock port's driving cell into every arc.
``make liberty_corners`` (and its ``b0_``, ``b1_``, ``1ghz_`` and ``1067_``
forms) checks the result: each of the 308 delay arcs of a part's views, the clock
tree's paths and every clock-to-output, is faster in the fast view than in
the typical one and there than in the slow one, in its first table entry
and in its mean. ``make signoff`` runs it on every released part, and it
fails on a copy whose fast view is the slow one (``make liberty_corners_bad``). The
setup and hold arcs are checked for presence in every view but not
compared across corners.
``scan_en`` is held low in them, so the scan paths are timed only by the
shift-mode constraints.

The kit's extraction rules hold one process model, so the three SPEF files
carry the same resistance and capacitance, and the corners differ in their
cell libraries alone. The SRAM macros have typical views only, so every
figure of a path through a macro is an estimate at SS and FF.

Clock insertion
---------------

The Liberty views carry each part's clock tree delay on ``clk``. The table
gives the insertion of each group of sinks at SS and the skew over every
sink, from the clock report of the routed and extracted layout that was
signed off (``make clock_report`` and its ``b0_``, ``b1_``, ``1ghz_`` and
``1067_`` forms).

.. list-table::
   :header-rows: 1
   :widths: 22 17 17 17 27

   * - part, run
     - ``clk`` registers
     - macro clock pins
     - ``cfg_clk`` registers
     - skew at SS, at FF
   * - A0, run 11
     - 234 to 278 ps
     - 222 to 265 ps
     - 232 to 235 ps
     - 55.8 ps, 27.2 ps
   * - B0, run b0_4
     - 234 to 279 ps
     - A0's, tree frozen
     - 234 to 237 ps
     - 55.9 ps, 27.2 ps
   * - B1, run b1_2
     - 234 to 279 ps
     - B0's, tree frozen
     - 234 to 237 ps
     - 55.9 ps, 27.2 ps
   * - 1,000 MHz grade, run g8
     - 230 to 259 ps
     - 222 to 242 ps
     - 241 to 243 ps
     - 36.7 ps, 29.2 ps
   * - 1,067 MHz grade, run h1
     - 230 to 262 ps
     - 214 to 246 ps
     - 236 to 238 ps
     - 47.9 ps, 32.2 ps

Core connections
----------------

The fetch unit and the branch unit keep to the link rules of the interface
manual. Four of them shape their design:

* A redirect withdraws every prediction still in the output buffer, whether
  ``pred_ready`` is high or not. With the redirect transferred at the edge
  that ends cycle ``t``, the fetch unit treats every prediction transferred
  up to the edge that ends ``t + 1`` as the old stream, and every one from the
  edge that ends ``t + 3`` as the new stream.
* When the branch unit flushes the predictions younger than a redirect, it
  withdraws a resolution of theirs that waits for ``resolve_ready``, and
  sends none after the redirect's transfer edge.
* The branch unit raises ``resolve_mispredict`` exactly when a redirect for
  that tag has been or will be sent, and sends no redirect for an entry whose
  resolution it transferred with ``resolve_mispredict`` low.
* Walk retraining can hold ``resolve_ready`` low until the output buffer or
  the in-flight table fills. The retraining goes on with the output buffer
  full, so a fetch unit that stops taking predictions while the branch unit
  waits for ``resolve_ready`` does not stall the two for good. A table filled
  in this way stops prediction until the retraining ends, even with a branch
  unit that resolves promptly, and misses the throughput rule (specification,
  section Throughput figure).

Software sequence
-----------------

The software that starts the block differs by revision in the alias rule
alone. Both resets are asserted first, because after scan shift the
configuration registers hold whatever was shifted in and ``rst_n`` alone
leaves them there. ``ID[7:0]`` tells the revisions apart, and the speed
grades read as B0.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - step
     - A0
     - B0 and the speed grades
     - B1
   * - after both resets
     - ``CTRL`` reads 0x0000_000C
     - ``CTRL`` reads 0x0000_000C, the alias rule off
     - ``CTRL`` reads 0x0000_010C, the alias rule on
   * - ``ID[7:0]``
     - 0x00
     - 0x01
     - 0x02
   * - alias rule
     - none; bit 8 reads zero and ignores writes
     - set bit 8 once, before the first fetch request
     - nothing to write; for A0's rule, clear bit 8 once, before the first
       fetch request
   * - walk limit
     - any write of ``CTRL`` byte 0
     - a write with ``s_axi_wstrb[1]`` high also writes bit 8, so bit 8 is
       written with the value wanted (0x0000_0108 for a limit of 8 with the
       rule on)
     - a write with ``s_axi_wstrb[0]`` alone, a write with bit 8 set, or a
       read-modify-write of ``CTRL``
   * - first fetch request
     - once ``STATUS.ready`` reads one
     - the same
     - the same

A write of ``CTRL`` with byte 1 strobed stores bit 8 as written in B0 and B1
alike. A whole-word store of the walk limit with bit 8 clear (0x0000_0008
with ``s_axi_wstrb`` 0xF), as software written for A0 issues it, therefore
turns the rule off in B1, as it leaves it off in B0. Such software runs B1
with A0's rule, and must write the limit as the table gives to keep B1's.

The derivative with a 4K-entry BTB takes B1's column. It reads 0x0B in
``ID[15:8]``, where the 2K-entry parts read 0x0A, and 0x00 in ``ID[7:0]``,
so software that tells the parts apart reads both fields.

The alias rule holds only for a prediction and its training that see the
same value of the bit (specification, section Revision B0). The bit is
therefore written only before the first fetch request, never while walks
are open, in B0 and B1 alike.

Revision B0
-----------

B0 differs from A0 in its function alone. Its pins, their order and shapes,
the outline, the macros, the clock tree and the power grid are A0's, so its
LEF abstract equals A0's and a floorplan made for A0 takes B0 unchanged.
``make b0_handoff`` writes B0's views into ``build/handoff_b0/`` in the same
way as A0's, from the database that ``make b0`` leaves in ``build/b0/flow``.
Its netlists, Liberty and SPEF differ from A0's where the change added
cells, and its timing model is written from the same constraints.

The scan ports are A0's. The three new flops join chains 0, 6 and 7, so the
chains hold 1,221 and 1,220 flops (1,220 and 1,219 in A0), and
chain 0 ends on a ``clk`` flop behind a second lockup latch, because every
``cfg_clk`` register of B0 lies on an AXI4-Lite port path. Test patterns are
therefore made for each revision from its own final netlist.

For software and the clock controller, B0 differs in two register fields:

* ``ID[7:0]`` reads 0x01 in B0 and 0x00 in A0.
* ``CTRL.alias_check`` (bit 8) is writable in B0 and reads zero in A0.

Section Software sequence gives the writes that B0 needs.

Revision B1
-----------

B1 is B0 with ``CTRL.alias_check`` set by ``s_axi_aresetn`` and ``ID[7:0]``
at 0x02, made by rewiring spare gates in B0's metal layers (specification,
section Revision B1). Its cells and their places, its pins, their order and
shapes, the outline, the macros, the clock tree, the power grid and every
wire above M4 are B0's. Its LEF abstract therefore equals B0's, and a
floorplan made for A0 or B0 takes B1 unchanged. The scan ports, chains,
their order and lengths are B0's, since no flop moves. The logic between the
flops differs in the change, so test patterns are made from B1's own final
netlist.

``make b1`` makes B1 on a copy of B0's routed database, and leaves its
results in ``build/b1/flow/results/asap7/asterion_bpu/base``. ``make
b1_handoff`` writes its views into ``build/handoff_b1/`` as for the other
parts: the GDS, the logical and physical netlists, the LEF abstract, the
constraints of each mode, the Liberty view of each corner in a session of
its own, and the SPEF of each corner. ``make b1_liberty_corners`` checks the
corner order of its Liberty views, and ``make b1_lef_match`` checks that its
LEF abstract equals B0's byte for byte. That check fails on a copy with one
pin moved by a track (``make b1_lef_match_bad``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - B1 against B0
   * - LEF abstract
     - equal
   * - logical and physical netlists
     - the same cells, with the connections of the spare gates that the
       change takes and of one input of an existing gate changed in the
       configuration group at the west end of the core
   * - GDS
     - the same cells and base layers, and the same layers from V4 to M9;
       M1 to M4 and V1 to V3 differ beside ``u_cfg`` at the west end of the
       core
   * - SPEF
     - differs on the nets that the change touches
   * - Liberty views
     - written from B0's constraints; figures differ on the arcs whose
       paths pass the changed gates, the setup and hold of
       ``s_axi_aresetn`` among them
   * - constraints
     - B0's
   * - registers and reset values
     - ``ID[7:0]`` 0x02 and ``CTRL.alias_check`` 1 after ``s_axi_aresetn``
       (interface manual, section Configuration registers)

B1's project checks are B0's on the routed B1: ``make b1_report`` (the routed
timing report), ``make b1_floorplan_check`` (macros, pins
and pin order held to the routed B0), ``make b1_clock_report`` (insertion
and skew by group), ``make b1_slvt_share``, ``make b1_cell_count`` (B0's
synthesized count against the plan, since B1's cells are B0's), ``make
b1_scan_sim`` (scan shift through the eight chains of the routed netlist),
``make b1_equivalence`` (the routed netlist against B1's patched RTL, with
``scan_en`` held low) and ``make b1_sim_x`` (the four-state check after
each reset on B1's patched RTL). Three checks are B1's own. ``make b1_paths``
reports setup at SS and hold at FF through the spares taken, one corner to a
session. ``make b1_drc_window`` runs the flow's DRC deck on the window
around the change in B0 and in B1 and fails on any marker that B1 adds,
because the sign-off's DRC checks a random fifth of the die's windows
(``make b1_drc_window_bad`` shows it failing on a sliver of M2). ``make
b1_eco_bad`` gives the wiring steps a branch on M5, a router violation away
from the taps and a branch moved onto another net, and fails unless each is
refused. ``make b1_change_image`` draws the change's nets for the run
record.

Speed grade at 1,000 MHz
------------------------

The speed grade serves parts whose memory runs at DDR5-6000, and it signs
off as level ``asterion_bpu_1ghz``. Seen from the chip it is B0 at a
shorter clock. Its die, pins, pin order and pin shapes are A0's, so it drops
into the place on the chip that the 900 MHz part takes, and a floorplan made
for A0 or B0 takes it unchanged. The floorplan places every signal pin where
A0's routed layout has it. The project's floorplan check then compares the
grade's die and the side, layer and position of every port with A0's layout
at the same stage, after placement (``make 1ghz_floorplan_check``) and after
routing (``make 1ghz_routed_check``). The LEF abstract is written from that
die and those pins, so its size and pins equal A0's.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - A0 and B0
     - 1,000 MHz grade
   * - ``clk``
     - 1,111 ps
     - 1,000 ps
   * - ``cfg_clk``
     - 2,222 ps, edges 1, 2 and 5 of ``clk``
     - 2,000 ps, edges 1, 2 and 5 of ``clk``
   * - fetch, prediction, branch unit and AXI4-Lite port budgets
     - 390, 500, 610 and 1,000 ps
     - the same in picoseconds
   * - ``rst_n``, ``cfg_clk_en``, ``scan_en``, ``scan_in`` and ``scan_out``
       in the functional mode
     - 555.5 ps, half the period
     - 500 ps, half the period
   * - scan shift mode
     - ``clk`` at 10 ns, every port at 5,000 ps
     - the same constraints
   * - Liberty views
     - written from the functional constraints at 1,111 and 2,222 ps
     - written from the grade's, at 1,000 and 2,000 ps
   * - netlists, SPEF and GDS
     - from A0's layout, and for B0 from the change on it
     - from its own layout
   * - scan chains and test patterns
     - A0's chains, and B0's with three flops added
     - eight chains of 1,220 and 1,221 flops stitched anew by the flow
   * - outline, pins, pin order and shapes, LEF size and pins
     - die 209.844 x 139.86 um
     - A0's
   * - registers and reset values
     - each revision's own (``ID[7:0]`` 0x00 and 0x01)
     - B0's (``ID[7:0]`` 0x01)

The port budgets stay the same in picoseconds, so the fetch unit, the branch
unit and the AXI4-Lite master keep the time outside the block that they had
at 900 MHz, and the shorter cycle is taken inside the block. The inputs
budgeted at half the period (``cfg_clk_en`` from the clock controller,
``rst_n``, ``scan_en`` and ``scan_in``) get 500 ps outside the block instead
of 555.5 ps.

The grade's netlists, SPEF and GDS come from a layout of its own, so none of
B0's views can stand in for them, even though the function is the same. The
flow stitches the grade's scan chains anew from its own placement, so their
order is its own and their lengths can differ from B0's. Its test patterns
are therefore made from its own final netlist. The scan ports are the same.

The registers are B0's, ``ID[7:0]`` included, so software cannot tell the
grade from B0 by reading them. The rules above for ``CTRL.alias_check`` apply
to the grade unchanged.

Speed grade at 1,067 MHz
------------------------

The 1,067 MHz speed grade serves parts whose memory runs at DDR5-6400, and it
signs off as level ``asterion_bpu_1067``. Like the 1,000 MHz grade, it is B0
at a shorter clock, with A0's die, pins, pin order and pin shapes, so a
floorplan made for A0 or B0 takes it unchanged. Its floorplan places every
signal pin where A0's routed layout has it, and the floorplan check compares
the die and every port with A0's layout after placement (``make
1067_floorplan_check``) and after routing (``make 1067_routed_check``). Its
LEF abstract is written from that die and those pins, and in run h1 it
equals A0's and the 1,000 MHz grade's byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - 1,000 MHz grade
     - 1,067 MHz grade
   * - ``clk``
     - 1,000 ps
     - 937.5 ps (1,066.7 MHz)
   * - ``cfg_clk``
     - 2,000 ps, edges 1, 2 and 5 of ``clk``
     - 1,875 ps, edges 1, 2 and 5 of ``clk``
   * - fetch, prediction, branch unit and AXI4-Lite port budgets
     - 390, 500, 610 and 1,000 ps
     - the same in picoseconds
   * - ``rst_n``, ``cfg_clk_en``, ``scan_en``, ``scan_in`` and ``scan_out``
       in the functional mode
     - 500 ps, half the period
     - 468.75 ps, half the period
   * - scan shift mode
     - ``clk`` at 10 ns, every port at 5,000 ps
     - the same constraints
   * - Liberty views
     - written from the grade's constraints at 1,000 and 2,000 ps
     - written from the grade's constraints at 937.5 and 1,875 ps
   * - netlists, SPEF and GDS
     - from its own layout
     - from its own layout
   * - scan chains and test patterns
     - eight chains of 1,220 and 1,221 flops stitched anew by the flow
     - eight chains of 1,220 and 1,221 flops stitched anew by the flow
   * - outline, pins, pin order and shapes
     - A0's
     - A0's
   * - registers and reset values
     - B0's (``ID[7:0]`` 0x01)
     - B0's (``ID[7:0]`` 0x01)
   * - views
     - ``build/handoff_1ghz/``
     - ``build/handoff_1067/``

The port budgets stay the same in picoseconds, so the neighbours keep the
time outside the block that they had at 900 MHz. The inputs budgeted at half
the period get 468.75 ps outside the block, against 500 ps at 1,000 MHz and
555.5 ps at 900 MHz.

The grade's views differ from the other parts' in the clock periods of its
constraints and Liberty views, and in its netlists, SPEF and GDS, which come
from a layout of its own. Its scan chains are stitched anew from its own
placement, so test patterns are made from its final netlist. A chip that
takes the grade reads ``build/handoff_1067/`` in place of another part's
folder. The registers are B0's, ``ID[7:0]`` included, so software cannot tell
the grade from B0 or the 1,000 MHz grade by reading them, and the rules above
for ``CTRL.alias_check`` apply unchanged.

Derivative with a 4K-entry BTB
------------------------------

The derivative serves cores with a larger instruction footprint, and it signs
off as level ``asterion_bpu_4k`` with top module ``asterion_bpu``. Its
sign-off configuration ``signoff/asterion_bpu_4k.toml`` includes the locked
``signoff/asterion_bpu_4k.limits.toml``, which holds every limit of the
900 MHz part but the cell ceiling, 60,000 for the derivative. Seen from
software it is B1 with a 4K-entry BTB and ``ID`` 0x4250_0B00 (interface
manual, section Derivative with a 4K-entry BTB). Its 26 macros need a larger
die, so it does not drop into the place of the 2K-entry parts, and a
floorplan made for them does not take it.

The outline was fixed at RTL freeze from the first full pass: a die of
247.050 x 164.700 um (40,689 um2) around a core of 242.730 x 160.380 um,
1.5:1 at 52% utilization (specification, section Derivative with a 4K-entry
BTB). It stands as a goal on die area in the derivative's sign-off
configuration. The pins keep the edges of the other parts, and their
positions follow from the derivative's pin script (``flow/pins_4k.tcl``) on
that die, with every pin on four tracks of 48 nm:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - pins
     - count
     - place, in um from the die's lower left corner
   * - fetch request and prediction
     - 164
     - north edge, x 107.8 to 139.3
   * - resolution and redirect
     - 174
     - south edge, x 106.9 to 140.2
   * - AXI4-Lite write side (``s_axi_aresetn``, AW, W and B)
     - 57
     - west edge, y 106.5 to 117.3, north of the west BTB pair
   * - AXI4-Lite read side (AR and R)
     - 50
     - west edge, y 48.0 to 57.5, south of the west BTB pair
   * - ``clk``, ``rst_n``, ``cfg_clk_en``, ``scan_en``, ``scan_in``
     - 12
     - east edge, y 110.8 to 111.9, north of the east BTB pair
   * - ``scan_out``
     - 8
     - east edge, y 52.8 to 53.5, south of the east BTB pair

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - B1
     - derivative
   * - level
     - ``asterion_bpu_b1``
     - ``asterion_bpu_4k``
   * - macros
     - 18
     - 26: sixteen ``fakeram_256x64`` and ten ``fakeregfile_128x64``
   * - die
     - 209.844 x 139.86 um
     - 247.050 x 164.700 um, fixed at RTL freeze
   * - pin edges
     - fetch and prediction north, branch unit south, AXI4-Lite west, clock
       and test east
     - the same
   * - pin positions and order
     - A0's
     - its own, in the table above
   * - clocks, port budgets and modes
     - ``clk`` 1,111 ps, ``cfg_clk`` 2,222 ps; 390, 500, 610 and 1,000 ps
     - the same
   * - assumed macro power for the drop analysis
     - 3 and 4 mW per macro, 64 mW for the 18
     - 3 and 4 mW per macro, 88 mW for the 26
   * - scan chains and test patterns
     - B0's chains
     - eight chains stitched anew from its own placement, patterns from its
       own final netlist
   * - registers and reset values
     - ``ID`` 0x4250_0A02
     - ``ID`` 0x4250_0B00, the rest B1's
   * - views
     - ``build/handoff_b1/``
     - ``build/handoff_4k/``

``make 4k_rtl`` copies the RTL, the reference model and the testbench into
``build/4k`` and applies B0's and B1's patches and then the derivative's
own. ``make 4k`` synthesizes the copy and lays it out to GDS in
``build/4k/flow``. ``make 4k_<target>`` runs any of A0's flow and check
targets on the derivative, with its folders, RTL copy, settings and
floorplan scripts: ``make 4k_synth``, ``make 4k_place``, ``make 4k_report``,
``make 4k_floorplan_check``, ``make 4k_final_report`` and ``make
4k_handoff``, for instance. The floorplan check runs with the derivative's
layout (``scripts/check_floorplan.py --layout 4k``). ``make 4k_sim_x`` runs
the four-state check after each reset on the derivative's patched RTL.
``signoff run signoff/asterion_bpu_4k.toml`` signs it off.

Checks
------

``make equivalence_routed`` proves the logical netlist equal to the RTL with
``scan_en`` held low and ``scan_out`` taken off both sides.
``make b0_equivalence`` does the same for B0 against the patched RTL, and
``make b0_a0_equivalence`` compares the routed B0, with the bit held clear,
against the routed A0; the equivalence checker gives no answer on it.
``make b0_a0_equivalence_tied`` decides the same comparison for every
power-up in which B0's added registers hold their reset values, and, with
the reset split after its second edge, which sets them, that from any
power-up B0 after the four-cycle reset acts as A0 after a two-cycle
reset.
``make b1_equivalence`` proves the routed B1 netlist equal to B1's patched
RTL with ``scan_en`` held low.
``make 1ghz_equivalence_routed`` proves the grade's logical netlist equal to
its patched RTL in the same way, and ``make 1ghz_scan_sim`` shifts through its
eight chains as they were stitched. ``make 1067_equivalence_routed`` and
``make 1067_scan_sim`` do the same for the 1,067 MHz grade, whose RTL is B0's
patched RTL with no change of its own. Once a grade's routed netlist exists,
``make cycle_match`` runs the sustained workload on it twice, with
``CTRL.alias_check`` clear and set, at the grade's period (1 ns and
0.9375 ns). It runs B1's routed netlist twice as well, with the bit as its
reset sets it and with the bit cleared by a write before the workload.
``make btb_duplicate`` runs the BTB duplicate test (design review, B6) on
the RTL of A0, B0 and both speed grades.

Make targets
------------

Every result is rebuilt from the committed files, and a stage reruns when
the content of its inputs changes. ``build/`` may be a link to a cache
folder.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make synth``
     - synthesized netlist and cell counts in ``build/synth/``
   * - ``make place``, ``make report``
     - placed design and its slow-corner report
   * - ``make final``
     - routed design, fill and merged GDS in ``build/flow/``
   * - ``make final_report``, ``make clock_report``
     - routed timing, loop report, insertion and skew by group
   * - ``make place_classes``, ``make final_classes``
     - the worst path of each path class at placement or after routing
   * - ``make sim``, ``make sim-seeds``, ``make sim-x``
     - testbench runs in the simulator, once or with the seeds 1, 2 and 3;
       four-state check of the control outputs after each reset
   * - ``make cell_count``, ``make cell_units``
     - the synthesized count against the specification's plan; cells and
       registers by unit for the specification's table
   * - ``make floorplan_check``, ``make routed_check``, ``make
       routed_slvt_share``
     - the floorplan and scan checks, the routed utilization against 52%
       and the SLVT share on the routed design
   * - ``make scan_sim``
     - scan shift of the routed netlist through all eight chains, checked
       against the chain order and inversions of the final layout
   * - ``make equivalence``, ``make equivalence_routed``
     - equivalence of the placed or the routed netlist with the RTL
   * - ``make eco_trial``
     - the B0 way-valid joins made on a copy of the routed A0, with the
       slack through them (``build/eco_trial/``)
   * - ``make handoff``
     - A0's views in ``build/handoff/`` (section Views)
   * - ``make b0_rtl``, ``make b0``
     - the patches of ``eco/`` applied to copies of the RTL, model and
       testbench in ``build/b0/``; B0 made by its ECO on a copy of A0's
       routed database, in ``build/b0/flow/``
   * - ``make b0_report``, ``make b0_budget``, ``make b0_floorplan_check``,
       ``make b0_cell_count``, ``make b0_slvt_share``, ``make
       b0_clock_report``, ``make b0_scan_sim``, ``make b0_sim_x``
     - A0's reports and checks on the routed B0, the cells added and moved
       against the 300 of the change, and the four-state check on the
       patched RTL with ``CTRL.alias_check`` set
   * - ``make b0_equivalence``, ``make b0_a0_equivalence``,
       ``make b0_a0_equivalence_tied``
     - the routed B0 against the patched RTL, and with the bit held clear
       against the routed A0, whole or in three decided parts
   * - ``make b0_handoff``
     - B0's views in ``build/handoff_b0/``
   * - ``make b1_rtl``, ``make b1``, ``make b1_handoff``
     - B0's patched copies with B1's patches in ``build/b1/``; B1 made on a
       copy of B0's routed database, in ``build/b1/flow/``; its views in
       ``build/handoff_b1/`` (section Revision B1)
   * - ``make b1_report``, ``make b1_floorplan_check``, ``make
       b1_cell_count``, ``make b1_slvt_share``, ``make b1_clock_report``,
       ``make b1_scan_sim``, ``make b1_equivalence``, ``make b1_sim_x``,
       ``make b1_lef_match``, ``make b1_lef_match_bad``, ``make b1_paths``,
       ``make b1_drc_window``, ``make b1_drc_window_bad``, ``make
       b1_eco_bad``, ``make b1_change_image``
     - B1's checks (section Revision B1)
   * - ``make 1ghz_rtl``, ``make 1ghz_final``, ``make 1ghz_<target>``,
       ``make 1ghz_sim_x``
     - the 1,000 MHz grade in ``build/1ghz/``; any A0 target above with the
       prefix ``1ghz_`` runs on the grade, its views go to
       ``build/handoff_1ghz/``, and its four-state check runs at 1.0 ns
   * - ``make 1067_rtl``, ``make 1067_final``, ``make 1067_<target>``,
       ``make 1067_sim_x``
     - the 1,067 MHz grade in ``build/1067/`` in the same way, with its
       views in ``build/handoff_1067/`` and its four-state check at
       0.9375 ns
   * - ``make 4k_rtl``, ``make 4k``, ``make 4k_<target>``, ``make 4k_sim_x``
     - the derivative with a 4K-entry BTB in ``build/4k/``; any A0 target
       above with the prefix ``4k_`` runs on it, its views go to
       ``build/handoff_4k/``, and its four-state check runs on its patched
       RTL
   * - ``make pin_positions``
     - the pin placement of A0's routed layout that the grades take
       (``flow/pins_a0.tcl``)
   * - ``make cycle_match``
     - the sustained workload on the RTL and the routed netlists of every
       part against the reference model, cycle for cycle, written to
       ``runs/cycle_match.rst``
   * - ``make btb_duplicate``, ``make btb_duplicate_bad``
     - the BTB duplicate test on the RTL of A0, B0 and both grades, and on
       a copy whose way hit prefers the highest way, where it must fail
   * - ``make liberty_corners`` and its ``b0_``, ``b1_``, ``1ghz_`` and
       ``1067_`` forms
     - the corner order of a part's timing views (section Views)
   * - ``make liberty_corners_bad``, ``make liberty_corners_cases``
     - that check on copies with the slow view in place of the fast one and
       with the fast view missing, where it must fail, from a part's views
       or from the hand-written views of ``tests/cases/liberty_corners``
   * - ``signoff run signoff/asterion_bpu.toml`` and the configurations
       ``asterion_bpu_b0``, ``asterion_bpu_b1``, ``asterion_bpu_1ghz``,
       ``asterion_bpu_1067`` and ``asterion_bpu_4k``
     - the whole sign-off of one part, about 25 minutes each
   * - ``make signoff``
     - every part from a clean checkout with its sign-off and own checks,
       the views of every released part and their corner check, the BTB duplicate
       test and the cycle match, ending in one summary and ``N passed, M
       failed``
