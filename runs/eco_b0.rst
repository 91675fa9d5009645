Revision B0 on the routed A0 database
=====================================

B0 is made by ``make b0``: the RTL patch ``eco/b0_rtl.patch`` is applied to
a copy in ``build/b0/rtl`` and synthesized with A0's script and settings,
``scripts/eco_patch.py`` finds what the routed A0 netlist must gain, and
``flow/eco_b0.tcl`` makes that change on a copy of A0's final database. The
flow's own final report and GDS merge then write B0's ``6_final`` files in
``build/b0/flow``. The run recorded here used ``THREADS=3`` on an A0 built
from commit 85007c7 with the flow settings of the working tree at that
time, because the final A0 was not built yet. Its figures are estimates in
the sense of the other runs: the macros have typical-only views.

The patch
---------

Synthesis of B0 restructures much of the design that the change does not
touch, so the patch is not taken from a netlist difference. Both netlists
are simulated on the same random states of their registers, macro outputs
and input ports, and every B0 net that a routed net already carries is
taken from there. Three parts of the change are seen too rarely by random
states, because they sit behind a tag compare, and are made by rule:

- Each BTB macro's valid bit is joined with its two kind bits and the alias
  term in one OA31 beside the loads that reach a macro input, as in the
  trial of the join. The alias term is built from register outputs alone.
- The sinks behind the aliased detect of a walk step and of a search read
  are switched by that detect, one select for each routed data net.
- The detect reads the stored compare through copies of the joined way-hit
  gates on the stored valid bit.

The RTL writes the training side so that A0's rules serve: an aliased
stall is recorded as a stall at the limit one step earlier, and an aliased
search read is evaluated as a limit read of the step before it. The
Asterion-BPU specification (section Revision B0) describes the record as a
stall on a miss with the hit bit of step ``k`` set, and lists a fourth
register for the search. Both give the same training and the same ports,
but the text must follow the RTL before sign-off. B0 needs three registers here: the walk sample and
``CTRL.alias_check`` on the two spares, and the held write bit
``u_cfg.w_alias_check`` as the one added flop.

.. code-block:: text

   alias term alias_step from 14 cells
   u_walk.step_aliased built with 76 cells, 80 sinks behind it rebuilt
   u_walk.step_aliased switches 80 sinks through 5 selects, with 9 cells
   u_update.read_aliased built with 53 cells, 10 sinks behind it rebuilt
   u_update.read_aliased switches 10 sinks through 10 selects, with 13 cells
   95 loop nets read by new cells through a buffer beside the driver

The first placements put the detect logic at the middle of its pins, and
its loads on loop nets cost the redirect loop 80 ps. Loop nets that new
cells read now feed them through a buffer beside the driver, unless every
reader stands within 15 um of it (22 such buffers were dropped). The router's
setup repair, even held to sizing and buffering, resized and moved up to 767
of A0's cells, so it is not used; hold buffers are placed at the data pins
that the change drives.

Layout
------

The new ``cfg_clk`` flop ``u_cfg.w_alias_check$_DFFE_PP_`` hangs on the leaf
net ``clknet_0__10925_`` and stands in chain 0 behind
``u_cfg.walk_limit[3]``. Chain 0 then held two flops more than chain 7, so
six clk flops each moved one chain east by their scan inputs alone, behind
a flop of their own leaf, and the chains hold 1,220 flops, one chain 1,219.
The spare flops are renamed to the registers they become,
``u_walk.walk_sample$_DFFE_PP_`` and ``u_cfg.alias_check$_SDFFE_PP0P_``.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - setup WNS at SS, ps
     - 103.1
     - -167.2
   * - setup TNS at SS, ps
     - 0
     - -2,167.8 (68 endpoints)
   * - hold WNS at SS and FF, ps
     - 19.3, 12.3
     - 19.8, 12.1
   * - redirect loop at SS, ps
     - 112.4
     - 81.4
   * - worst path through a way-valid join at SS, ps
     - 175.5
     - 146.4
   * - slew, capacitance and fanout violations
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - cells added, moved (``make b0_budget``, limit 300)
     -
     - 276, 5
   * - cells removed, renamed, resized
     -
     - 13, 2, 0
   * - spare gates used, repair buffers, hold buffers
     -
     - 22, 16, 2
   * - fill and taps added, removed
     -
     - 379, 248

The B0 path costs 29 ps on the join, as the trial measured. The loop keeps
its 50 ps. Setup misses on the sinks that the detects switch, whose paths
run from the macros through the stored compare, the detect and a select:

.. code-block:: text

   u_update.step_target[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1272.99 1440.22 -167.23 (VIOLATED)
   u_update.step[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1273.78 1424.94 -151.16 (VIOLATED)

The scan shift simulation of the routed B0 netlist passes
(``make b0_scan_sim``: 9,897 scan_out bits and 322,047 flop states). The
budget check fails on ``tests/cases/eco_moved_cells.py``, which moves 301
logic cells by one site (``added_and_moved 301 of 300``).

What failed or went unchecked
-----------------------------

- Setup at SS misses by 167 ps on 68 endpoints. The detect paths need
  their cells sized and placed for time, or a register before the switch.
- The equivalence check of the routed B0 netlist with the patched RTL
  (``make b0_equivalence``) ends INCONCLUSIVE after 8 minutes. With every
  register paired by name, it reports 11,008 points that differ from free
  register states, the first at ``u_btb.u_bank0_way0.u_macro/we_in``, and
  no trace at a port. The testbench's ``training``, ``axi``, ``walk_limit``
  (64 aliased steps), ``resets`` and ``workload`` runs pass on the routed
  netlist against the B0 model. ``walks`` and ``search`` fail with the A0
  RTL as well, at the same cycles, so they say nothing of B0.
- ``make b0_report`` stops after the timing part, because the final report
  reads the global routing log of the A0 flow, which B0's folder lacks.
- The run is on a development build of A0. The ECO must run again on the
  final A0, and the sign-off of B0 has not been run.
