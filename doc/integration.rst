Integration
===========

``asterion_bpu`` is delivered as one hard block with 18 SRAM macros inside.
``make handoff`` writes its views from the final database into
``build/handoff/``, and ``make signoff`` builds them as part of the whole
sign-off. The views are built, not committed.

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
     - Abstract of the 209.844 x 139.86 um block. Signal pins are on M5 at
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
``scan_en`` is held low in them, so the scan paths are timed only by the
shift-mode constraints.

The kit's extraction rules hold one process model, so the three SPEF files
carry the same resistance and capacitance, and the corners differ in their
cell libraries alone. The SRAM macros have typical views only, so every
figure of a path through a macro is an estimate at SS and FF.

Core connections
----------------

The fetch unit and the branch unit keep to the link rules of the interface
manual. Three of them shape their design:

* A redirect withdraws every prediction still in the output buffer, whether
  ``pred_ready`` is high or not. With the redirect transferred at the edge
  that ends cycle ``t``, the fetch unit treats every prediction transferred
  up to the edge that ends ``t + 1`` as the old stream, and every one from the
  edge that ends ``t + 3`` as the new stream.
* When the branch unit flushes the predictions younger than a redirect, it
  withdraws a resolution of theirs that waits for ``resolve_ready``, and
  sends none after the redirect's transfer edge.
* Walk retraining can hold ``resolve_ready`` low until the output buffer or
  the in-flight table fills. The retraining goes on with the output buffer
  full, so a fetch unit that stops taking predictions while the branch unit
  waits for ``resolve_ready`` does not stall the two for good.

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

The alias rule holds only for a prediction and its training that see the
same value of the bit. Set the bit once after ``s_axi_aresetn`` and before
the first fetch request, and read ``ID[7:0]`` first to tell the revisions
apart. After scan shift the bit holds whatever was shifted in, and
``rst_n`` alone leaves it there, so assert both resets after scan.

Checks
------

``make equivalence_routed`` proves the logical netlist equal to the RTL with
``scan_en`` held low and ``scan_out`` taken off both sides.
``make b0_equivalence`` does the same for B0 against the patched RTL, and
``make b0_a0_equivalence`` compares the routed B0, with the bit held clear,
against the routed A0; the equivalence checker gives no answer on it.
``make b0_a0_equivalence_tied`` decides the same comparison for every
power-up in which B0's added registers hold their reset values, which the
reset gives them from any power-up.
