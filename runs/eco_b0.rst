Revision B0 on the routed A0 database
=====================================

B0 is made by ``make b0``: the RTL patch ``eco/b0_rtl.patch`` is applied to
a copy in ``build/b0/rtl``, beside copies of the model and the testbench
with their own patches, and synthesized with A0's script and settings.
``scripts/eco_patch.py`` finds what the routed A0 netlist must gain, and
``flow/eco_b0.tcl`` makes that change on a copy of A0's final database. The
flow's own final report and GDS merge then write B0's ``6_final`` files in
``build/b0/flow``. The runs recorded here start from the final A0 in
``build/flow`` (setup 103.1 ps, hold 19.3 and 12.3 ps at SS and FF, loop
112.4 ps, B0 join 175.5 ps) with ``THREADS=4`` and, while the equivalence
checks ran beside them, ``THREADS=1``. B0 targets now read A0's final
results by their dates, so that another thread count never lays A0 out
again. The figures are estimates in the sense of the other runs, because
the macros have typical-only views.

The first run, on a development A0, missed setup at SS by 167 ps on the
training registers behind the aliased detect of a search read, which the
patch took straight into ``step``, ``step_target`` and the result registers
in the read's decide cycle.

Search reads
------------

The detect of an aliased search read is now registered in its decide cycle
(``u_update.result_aliased``, beside ``result_hit``), as the Asterion-BPU
specification (section Revision B0) describes. In the evaluation cycle the
read is then evaluated as a read of the step before it that hit another
indirect target at the search's limit. The evaluation reads ``step``,
``step_target``, ``result_hit`` and ``result_indirect`` through views that
differ from the registers only in that cycle (``step`` and the limit become
``step - 1``, the hit and kind bits become 1), so A0's evaluation logic
serves unchanged. Every reader takes the views, the registers' holds
included, because A0's logic shares the step decode between the
evaluation and training. The search stops, and the word goes to the
least-used of steps 1 to ``i - 1`` with use count 1. Synthesis restructures the whole
evaluation when the limit is muxed inside it, which cost 937 cells in a
first attempt, so the patch script gained a ``--view`` option that moves
the routed readers of a register onto a copy of its view and leaves the
scan path on the register. The B0 testbench passes on the patched RTL
(all twelve runs), and the ``search`` and ``walks`` runs fail with the
register tied low.

The alias term, ``(walk_sample & walk_step) | (alias_check & search_presented
& step != 1)``, arrived at the joins 300 ps after the macros' valid bits,
through an OAI32xp33 and gates placed beside their loads at both ends of
the die:

.. code-block:: text

   u_walk.block_lookup$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_L)   411.53
   b0_cell_82/Y (OAI32xp33_ASAP7_75t_SL)                     578.72  slew 229.56
   b0_cell_84/Y (INVx4_ASAP7_75t_SL)                          677.70  fanout 8
   b0_join_92/Y (OA31x2_ASAP7_75t_SL)                         738.21
   u_update.step_ways[8]$_DFFE_PP_/D                         1380.43  slack -106.91

A search read of a later step now has a register of its own,
``u_walk.later_search_presented``, set beside ``search_presented`` (the step
of a waiting read stands still until its evaluation), so the term is one
gate from registers. Its gates stand together at the middle of the joins,
and they and the views take the largest size of their kind.

Layout
------

A loop tap, the buffer that shields a loop net from the new readers, now
stays only where a reader stands more than 15 um from the driver and A0 left
the net under 150 ps at SS. That drops 76 of the 101 taps, and the loop
keeps 54.0 ps. New flops are SDFHx2, since the aliased result drives the
views; the swaps below make ``u_update.result_aliased`` an SLVT SDFHx2.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0, first run (development A0)
     - B0, before the swaps
     - B0, last run
   * - setup WNS at SS, ps
     - 103.1
     - -167.2
     - -53.5
     - 1.5
   * - setup TNS at SS, ps
     - 0
     - -2,167.8
     - -4,847.3
     - 0
   * - hold WNS at SS and FF, ps
     - 19.3, 12.3
     - 19.8, 12.1
     - 20.1, 12.0
     - 20.1, 12.0
   * - redirect loop at SS, ps
     - 112.4
     - 81.4
     - 54.0
     - 54.0
   * - worst path through a way-valid join at SS, ps
     - 175.5
     - 146.4
     - 130.6
     - 130.6
   * - slew, capacitance and fanout violations
     - 0
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - global route overflow, tracks
     - 0
     -
     - 1
     - 1
   * - SLVT share of cells, % (limit 32)
     - 8.3
     -
     - 8.8
     - 8.9
   * - cells added, moved (``make b0_budget``, limit 300)
     -
     - 276, 5
     - 245, 0
     - 245, 0
   * - cells removed, renamed, resized
     -
     - 13, 2, 0
     - 13, 2, 0
     - 13, 2, 23
   * - added, moved and resized together
     -
     - 281
     - 245
     - 268
   * - spare gates used, repair buffers, hold buffers
     -
     - 22, 16, 2
     - 22, 13, 2
     - 22, 13, 2
   * - fill and taps added, removed (apart from the limit)
     -
     - 379, 248
     - 276, 217
     - 276, 217

Before the swaps below, setup missed on the paths from the step register
through the views (247 of the 284 failing endpoints start at
``u_update.step[0]``, 36 at ``u_walk.block_lookup`` through the alias term),
into the BTB write queue (``btb_write``, ``queue_second``, ``step_ways``)
and into the write pins of the direction tables:

.. code-block:: text

   u_direction.u_t2_hi.u_macro/wen_in (fakeregfile_128x64)    -53.54
   u_update.btb_write[72]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)     -51.33
   u_direction.u_t3_hi.u_macro/wdata_in[30] (fakeregfile_128x64) -45.93

Threshold voltage swaps
-----------------------

The closing script now swaps cells of the failing paths from LVT to the SLVT
twin of the same size (``swapMaster``), on the timing of the ECO's own
extraction at SS after the hold buffers. The twin has the same footprint and
pins, so no cell moves and no wire changes. Each round takes the two cells in
which the failing paths spend the most time, each path weighted by its miss;
a start flop counts from its clock pin, since A0's x1 step flop alone takes
112 ps from its clock on the worst path. A swap stays only where hold through
the cell keeps 5 ps at SS and FF. Twelve rounds swapped 24 cells and none was
refused:

.. code-block:: text

   [INFO FLW-0053] swap round 1: 2 cells, setup -35.2 ps at slow
   [INFO FLW-0053] swap round 6: 12 cells, setup -16.2 ps at slow
   [INFO FLW-0053] swap round 12: 24 cells, setup 1.5 ps at slow
   [INFO FLW-0054] vt swaps: 24 cells, setup 1.5 ps at slow, hold 19.8 and
     12.5 ps at slow and fast, loop 54.0 ps from 54.0, slew, capacitance and
     fanout violations 0 from 0

The 24 are A0's flops ``u_update.step[0]``, ``step[1]`` and
``u_walk.block_lookup``, the new flop ``u_update.result_aliased`` (counted
as added), the buffers ``rebuffer1276``, ``1277``, ``1271``, ``738``,
``8009`` and ``10488``, and the gates ``_31416_``, ``_34452_``,
``_34471_``, ``_34491_``, ``_34493_``, ``_34522_``, ``_34596_``,
``_36020_``, ``_36554_``, ``_38155_``, ``_38193_``, ``_43549_``,
``remap11733`` and ``remap12150``. ``make b0_budget`` counts 23 resized,
so added, moved and resized come to 268. A first trial that left flops out
swapped 94 cells and stuck at -8.0 ps: both remaining paths were SLVT but
for their start flops, ``step[0]`` into ``u_t2_hi`` ``wen_in`` and
``block_lookup`` (175 ps from its clock into 20.8 fF) into
``result_aliased``. The final report of the last run:

.. code-block:: text

   u_direction.u_t2_hi.u_macro/wen_in (fakeregfile_128x64)      1.52 (MET)
   u_update.step_ways[22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)       2.31 (MET)
   u_direction.u_t3_hi.u_macro/wen_in (fakeregfile_128x64)      2.66 (MET)

The in-flight record bits behind the walk's aliased detect, which failed by
146 ps while the detect's gates were A0's LVT sizes of synthesis, now meet.
The global route overflow is one gcell edge on M2 or M3 near (99, 76) um
over its adjusted capacity by one track, which detailed routing cleared.
``make b0_report`` now reads B0's own router violation and congestion
reports and fails on that overflow.

Registers and names for the frozen table
----------------------------------------

B0 ends with five registers, not the four of the specification:

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - cell, leaf net, chain
   * - walk sample
     - ``clk``
     - spare ``spare_decision_flop``, renamed ``u_walk.walk_sample$_DFFE_PP_``
   * - ``CTRL.alias_check``
     - ``cfg_clk``
     - spare ``spare_configuration_flop``, renamed ``u_cfg.alias_check$_SDFFE_PP0P_``
   * - bit 8 of the held write data
     - ``cfg_clk``
     - new ``u_cfg.w_alias_check$_DFFE_PP_`` on ``clknet_0__10925_``, chain 0 behind ``u_cfg.walk_limit[3]$_SDFFE_PP1P_``
   * - search read aliased, for its evaluation cycle
     - ``clk``
     - new ``u_update.result_aliased$_SDFF_PP0_`` on ``clknet_leaf_2_clk``, chain 6 behind ``u_update.search_address[40]$_DFFE_PP_``
   * - search read of step 2 or later presented
     - ``clk``
     - new ``u_walk.later_search_presented$_SDFF_PP0_`` on ``clknet_leaf_5_clk``, chain 7 behind ``u_update.step_history[10]$_DFFE_PP_``

The three new flops are the added clock sinks. Their scan inputs come from
the flops named above, and the flops behind them take their scan inputs
from the new flops: ``u_cfg.walk_limit[2]$_SDFFE_PP1P_``,
``u_update.search_address[30]$_DFFE_PP_`` and
``u_update.step_history[12]$_DFFE_PP_``. No other scan input moves, since
the two ``clk`` flops fill the two short chains (1,221 flops in chain 0,
1,220 in the others). The leaf nets and chain places are those of the last
run and follow the placement of each run.

The A0 cells that the change removes are ``_45991_``, ``_45992_``,
``_48580_``, ``hold13405``, ``rebuffer3084``, ``rebuffer3160``,
``rebuffer3248``, ``rebuffer3310``, ``_45042_``, ``_45044_``, ``_48570_``,
``_48568_`` and ``rebuffer781``. The spare gates that it connects are
``spare_decision_aoi21x1_1``, ``spare_decision_aoi22x1_0`` to ``_2``,
``spare_decision_invx2_0`` to ``_3``, ``spare_decision_nand2x1_0`` to
``_3``, ``spare_decision_nor2x1_0`` to ``_3``,
``spare_configuration_invx2_0`` and ``_3``,
``spare_configuration_nand2x1_3`` and ``spare_configuration_nor2x1_0``,
``_2`` and ``_3``.

An aliased stall is recorded as a stall at the walk's limit one step
earlier: the in-flight entry of a walk that stalls on an aliased step ``k``
holds ``steps`` ``k - 1`` and ``stall_on_miss`` clear, with ``stall`` set
and the ports unchanged, so training puts the target at the least-used of
steps 1 to ``k - 1`` by A0's rule for a walk that reached its limit. No hit
bit of the step record is set. An aliased search read is recorded in
``u_update.result_aliased`` and evaluated as described above.

Port buffers and the victim on the stored valid bits
----------------------------------------------------

B0's sign-off failed its ``electrical`` check: "port_buffers: 2 ports meet
logic with no buffer or pad between: s_axi_wdata[8], s_axi_wstrb[1]". A0
left these inputs unread, so the flow gave them no port buffer, and the
patch connected B0's write of ``CTRL.alias_check`` to the port nets
themselves. The patch script now gives each input port that A0 left unread
and new cells read a ``BUFx2_ASAP7_75t_L``, as A0's other input ports have,
and moves those loads behind it. ``flow/eco_b0.tcl`` places such a buffer
beside the port's pin, inside the core, and never on a spare gate. In the
layout of ``build/b0x`` the two buffers, ``b0_input_679`` and
``b0_input_681``, stand at x 2.27 um beside their pins (A0's input
buffers stand at 2.4 to 3.2 um), and each port net reaches its buffer
alone. The two count as added cells.

The victim on the stored valid bits
-----------------------------------

The data input of ``u_walk.walk_victim[0]`` in B0's synthesis is one
``OAI22`` of the walk's decide term, which depends on the alias registers,
and the victim, which depends on no new register. The patch script matched
the whole input, by value and by the new registers it depends on, to A0's
routed input net, which since the joins depends on the alias registers
too, through the joined valid bits. The victim net of the new netlist has
no routed counterpart after the joins, but its value is that of a routed
net of that cone as it was before them.

The script now refuses such a match: a routed net behind the joins is no
counterpart of a new net whose cell reads a net that depends on no new
register, has no routed counterpart, and has the value of a routed net of
the matched net's own cone as it was before the joins. The new net is then
built from its cell, and the victim net is copied from the stored valid
bits by the ``unjoined`` mechanism, sharing the copies that
``u_update.result_victim`` already had (the patch's ``b0_stored`` cells stay
34). A register sink behind the joins that simulation finds equal is
checked by the same rule, since the difference lies in states that
simulation hardly draws; macro input sinks are not, since the joins serve
them. The two ``walk_victim`` sinks take 10 cells, and 18 more cells of
A0's old victim input logic go. A first form of the rule that also looked
through matched nets, and at macro pins, rebuilt BTB address and enable
pins as well (699 and then 503 cells added by the patch) and was not kept.

The patch now adds 339 cells (from 325), moves 243 pins (from 241) and
removes 31 cells (from 13).

.. list-table::
   :header-rows: 1

   * - figure
     - B0, last run before (``build/b0``, 12:33)
     - B0 with port buffers and stored victim (``build/b0x``)
   * - setup WNS at SS after the swaps, ps
     - 1.5
     - 1.2
   * - setup WNS at SS before the swaps, ps
     - -53.5
     - -51.7
   * - hold WNS at SS and FF, ps (final report)
     - 20.1, 12.0
     - 19.3, 12.1
   * - redirect loop at SS, ps
     - 54.0
     - 51.5
   * - worst path through a way-valid join at SS, ps
     - 130.6
     - 112.3
   * - router violations
     - 0
     - 0
   * - SLVT share of cells, %
     - 8.9
     - 8.9
   * - cells swapped to SLVT
     - 24
     - 24
   * - cells added, moved (``make b0_budget``, limit 300)
     - 245, 0
     - 256, 0
   * - cells removed, resized
     - 13, 23
     - 31, 23
   * - spare gates used, repair buffers, hold buffers
     - 22, 13, 2
     - 22, 13, 1
   * - loop taps dropped
     - 76
     - 78
   * - ``make b0_equivalence``
     - INCONCLUSIVE, 12 min
     - INCONCLUSIVE, 711 s
   * - ``make b0_report``
     - fails: global route overflow of one track
     - fails: no congestion report (see below)

What failed or went unchecked
-----------------------------

- Setup at SS meets by 1.5 ps only through the Vt swaps. Every reader of
  the four registers takes the views, their holds included, and the
  decrement and select of the step's view add about 150 ps ahead of A0's
  logic. The worst path, ``step[0]`` into ``u_t2_hi`` ``wen_in``, is now
  SLVT from end to end, so no further swap can gain on it. A patch in which
  training and the holds read the registers was tried and not kept: A0
  shares gates of the step decode between training and evaluation, so the
  script rebuilt the direction tables' write logic (2,812 cells) and setup
  fell to -627.8 ps. The same happened with a register for ``step - 1``
  (2,636 cells, -664.8 ps). Copying the shared decode gates for the
  evaluation side, so that training can read the registers, would give
  real margin.
- Three of A0's clock sinks (``step[0]``, ``step[1]``, ``block_lookup``)
  change master. Sign-off's frozen ``clock_tree`` check keeps sinks by name
  and place, which they keep, but B0's sign-off has not run, so that is
  unchecked.
- ``make b0_report`` still fails on the global route overflow of one track,
  which the swaps do not touch.
- The loop keeps 54.0 ps, 4 ps above its limit, after the taps were thinned.
- ``make b0_equivalence`` ends INCONCLUSIVE (exit 2) after 12 minutes with
  the reset named and A0's synthesis stages as hints, as it did with B0's
  stages: "no relation between the registers was found", 11,009 points
  differ from free register states, the first at
  ``u_btb.u_bank0_way0.u_macro.we_in``, and no trace reaches a port. The
  same job proves the routed A0 against A0's RTL in 20 seconds. The cause is
  in the change, not the job. On copies in ``build/b0x`` (the B0 of 12:39),
  the B0 synthesized netlist proves against the patched RTL in 10 seconds
  with A0's job (no reset, B0's stages), while the routed B0 against that
  synthesized netlist is INCONCLUSIVE in 2 minutes with the same message.
  Held to registers paired by name (``mode: strict``, ``registers:
  paired``), the routed B0 against the synthesized netlist differs at two
  points only, the data inputs of ``u_walk.walk_victim[0]`` and ``[1]``
  (beside the A0 lockup latch, which has no partner in either check). The
  renamed spare flops, the three new flops, the macro pins of
  ``u_btb.u_bank0_way0.u_macro`` (all 144 on A0's nets) and the polarity of
  the new registers agree.

  A0's logic takes each macro's valid bit through one gate into both the
  way hit and the victim. The join moves that load, so the victim logic in
  the routed B0 reads the joined valid bit: at an alias step a conditional
  entry counts as invalid for the victim too, which the RTL does not do
  (``victim`` reads ``entry[w][63]``). The patch script rebuilt the victim
  for ``u_update.result_victim`` and the in-flight record bits 0, 1, 290 and
  291 on stored copies of the valid bits, but simulation did not see
  ``walk_victim`` differ: it takes the victim only at a walk start
  (``decided``, so ``look_presented``), while the alias term is high there
  only through ``alias_check & later_search_presented``. The RTL sets
  ``look_presented`` and ``later_search_presented`` from exclusive terms
  (``!early_search`` and ``early_search``), so from reset the two are never
  high together and, on that reading of the RTL, the difference is not
  reachable; no trace from reset was made. From a free power-up state it is
  real (the walk's victim goes into the in-flight record and then into
  training), which is why the checker finds no relation. Forcing the two
  sinks to be rebuilt (a trial ``--rebuild-sink`` option, not kept) changes
  nothing, because the build takes the routed net of equal simulated value.
  The fix is in ``scripts/eco_patch.py`` and is described under "The
  victim on the stored valid bits" below.
- ``make b0_a0_equivalence`` fails with ``s_axi_wdata[8]`` alone held low:
  the designs differ at ``s_axi_rdata[8]`` in frame 12, since the resets do
  not reach the ``cfg_clk`` flops while ``cfg_clk_en`` is free, and the ID
  register's revision field differs by design. With ``cfg_clk_en`` held high
  and ``s_axi_araddr[2]`` held high, which leaves ID and STATUS unread, it
  ends INCONCLUSIVE after 700 s with the same message. It has not been seen
  to fail on ``tests/cases/change_gate.py``. The same ``walk_victim`` difference
  lies in it wherever ``alias_check`` or ``walk_sample`` powers up set, as
  A0 has the victim on the plain valid bits, and may stand in the way of
  its proof too; it was not run again.
- The scan shift simulation of the last B0 layout passes (``make
  b0_scan_sim``: chains of 1,221 and 1,220 flops, 9,911 scan_out bits and
  322,113 flop states). The cycle match, the testbench on the routed B0
  netlist and the shift-mode timing were not run, nor was the B0 sign-off.
- The port buffers and the stored victim were laid out and checked only in
  ``build/b0x`` (``make b0 B0_DIR=build/b0x``), since a B0 sign-off read
  ``build/b0`` for the whole session; ``build/b0`` still holds the layout of
  12:33, without them, and the final ``make b0 THREADS=4`` into it is still
  to run. The sign-off's ``electrical`` check was not run on the new
  layout.
- ``make b0_report`` on ``build/b0x`` ends with an error before its
  faults: the ECO's global route wrote no congestion report. Its
  incremental route left an overflow of 33 and rerouted the nets around it
  (``GRT-0752``), and in the run of 12:33, which kept one track of
  overflow, the report was written. Whether the router writes the report
  only where overflow is left, so that its absence means none, was not
  found; until then the report is taken as missing, not as clear. Timing,
  loop, join and router violations were written before the error and are
  those in the table above.
- The loop keeps 51.5 ps, 1.5 ps above its limit (54.0 before), and setup at
  SS 1.2 ps after the same 24 swaps, so the margins are thinner still.
- The rule that sends a sink to the stored valid bits looks only at the
  inputs of the new net's own cell, and only at register sinks. It finds
  the two ``walk_victim`` inputs and nothing else on this change; a deeper
  form of it rebuilt hundreds of cells that the joins should serve.
- ``make b0_equivalence`` on ``build/b0x`` still ends INCONCLUSIVE (exit
  2), after 711 s of its 900 s budget: "no relation between the registers
  was found; the reset leaves registers unset, so it may hold with
  unset_registers: chosen_after_reset". The message now names the
  registers that the reset leaves unset (``walk_victim`` is one, an
  enabled flop with no reset), where before it named none. Neither the
  check with that setting in ``tools/equivalence.sh`` nor the check held
  to registers paired by name, which found the ``walk_victim`` difference,
  was run on the new layout, so the fix is not yet proved.

Sign-off of B0
--------------

``make b0`` on run 11 with the scripts of commit c2da76c rebuilt B0 in
``build/b0``, and the whole B0 sign-off ran on it with ``--record``:

.. code-block:: text

   SIGNOFF PASS asterion_bpu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: synth_cells=28960 cell_area_um2=5916.5 power_mw=142.08 setup_slack_ns=0.018655
     hold_slack_ns=0.010039 timed_endpoints=43288 b0_changed_cells=258

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - A0, run 11
     - B0
   * - setup at SS, functional mode
     - +109.0 ps
     - +18.7 ps
   * - hold at SS and FF, functional mode
     - +20.7, +10.7 ps
     - +20.0, +10.3 ps
   * - hold at FF, scan shift
     - +10.3 ps
     - +10.0 ps
   * - cells added, moved, resized, removed
     -
     - 258, 0, 23, 33
   * - routed utilization
     - 51.9%
     - 52.0%
   * - static IR drop
     - 1.71%
     - 1.71%

The frozen check held the ports, pins and their order, the outline, the
clock tree (with the three new flops and the two renamed spares listed) and
M8 and M9 to A0's final DEF. The sign-off's own ``equiv`` and ``rtl`` checks
prove the routed B0 against B0's synthesis and against the patched RTL
register by register with ``scan_en`` held at 0, where the project's ``make b0_equivalence`` ends
inconclusive. Mutants caught 29 of 30 and 19 of 20 in control logic on the
patched RTL, with the same survivor as A0 (the lost reset of the resolution
buffer's second entry), and coverage is 99.6% of lines and 99.1% of
branches.

The project's floorplan check on the B0 DEF fails on scan chain 0, which
still ends on the A0 spare flop that became ``CTRL.alias_check``. In A0 that
flop had its data input tied low, and in B0 ``s_axi_aresetn`` resets it, so
the chain ends on a register that a port budget names. Ending the chain on
another register needs a ``cfg_clk`` flop with no port on its paths, which
B0 does not have, so the miss stands open.

Chain 0's end and the incremental route's overflow
--------------------------------------------------

Two of the project's checks still failed on that B0. The floorplan check
found scan chain 0 ending on ``u_cfg.alias_check$_SDFFE_PP0P_``, and ``make
b0_report`` found one track of global route overflow.

Every ``cfg_clk`` register of B0 lies on an ``s_axi_*`` path (54 of them, the
former spare included), so no reordering of the chain's ``cfg_clk`` tail can
end it on a register that no port budget names. ``flow/eco_b0.tcl`` now
takes the ``clk`` flop of chain 0 nearest to the chain's last flop that no
port budget names, ``u_inflight.g_record[6].record[272]$_DFF_P_`` at
31.3 um, out of its place by its scan input, and ends the chain on it
behind a second lockup latch, ``scan_lockup_latch_tail``. The latch stands
on ``clknet_0__10925_``, the leaf net of ``CTRL.alias_check``, and is open
while ``cfg_clk`` is low, so the crossing back to the ``clk`` tree keeps half
a cycle of hold in shift, as the first latch does the other way. The path
to ``scan_out[0]`` keeps its two repeaters and leaves from the new tail
flop. The chains keep 1,221 and 1,220 flops, and the latch is one more
added cell and clock sink, listed in the B0 configuration.

The overflow came from the router's markers. The first incremental route
reported "1 gcell edges exceed the adjusted capacity by 1 tracks". A
second route of the nets around that gcell then stored no marker, but the
router wrote the first route's marker into the new congestion report again,
with a warning that it came from an earlier route. So the report that
``make b0_report`` read could not tell whether overflow was left. Each
incremental route of the ECO now removes the earlier markers first, and
where markers are left the routed nets of the cells within 2 um of each
crowded gcell (within 4, 6 and 8 um in later rounds) lose their wires and
are routed again. The ECO's summary gives the overflow from the markers of
its last route (``global_route_overflow`` in ``6_eco_summary.txt``), and
``make b0_report`` reads it there. In the run below one round of 120 nets
cleared the first route's overflow, and the hold repair's route left none.

B0 was made again by ``make b0 THREADS=4 B0_DIR=build/b0z`` on run 11, and by
``THREADS=8`` into another folder with an identical DEF and netlist. The
whole B0 sign-off on it (``signoff run signoff/asterion_bpu_b0.toml
--record``, 28 minutes):

.. code-block:: text

   SIGNOFF PASS asterion_bpu_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: synth_cells=28960 cell_area_um2=5916.7 power_mw=142.08 setup_slack_ns=0.01821
     hold_slack_ns=0.009909 timed_endpoints=43290 b0_changed_cells=259

The lock check was not applicable only because that run's copy of the
project had no lock beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - B0 before (run ``b0``)
     - B0 with the chain's end and the markers (run ``b0_4``)
   * - sign-off setup at SS, functional mode
     - +18.7 ps
     - +18.2 ps
   * - sign-off hold at FF, scan shift and functional mode
     - +10.0, +10.3 ps
     - +9.9, +10.5 ps
   * - sign-off output setup to ``scan_out[0]`` at SS, shift
     -
     - +4.62 ns, from the new tail flop
   * - flow setup at SS after the swaps, cells swapped
     - +1.2 ps, 24
     - +0.5 ps, 26
   * - redirect loop at SS (flow)
     - 51.5 ps
     - 62.9 ps
   * - worst path through a way-valid join at SS (flow)
     - 112.3 ps
     - 116.0 ps
   * - global route overflow, router violations
     - 1, 0
     - 0, 0
   * - cells added and moved (``make b0_budget``), sign-off's count
     - 256 and 0, 258
     - 257 and 0, 259
   * - scan chains (``make b0_floorplan_check``)
     - fails: chain 0 ends on a port register
     - passes
   * - scan shift (``make b0_scan_sim``)
     - passes
     - passes, 9,911 ``scan_out`` bits and 322,113 flop states
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20 (the same survivor, the lost reset of the
       resolution buffer's second entry; one more mutant proved equivalent)

Insertion and skew by group on this B0 (``make b0_clock_report``) are those
of A0 within 0.1 ps: 234.3 to 278.5 ps and 44.2 ps for the ``clk`` registers
at SS, 3.1 ps for the 54 ``cfg_clk`` registers. The SLVT share is 8.9%.

The two equivalence checks of B0
--------------------------------

``make b0_equivalence`` now proves the routed B0 against the patched RTL in
two jobs that meet at B0's synthesized netlist. The RTL is proved against
that netlist with B0's synthesis stages as hints, and that netlist against
the routed one without hints. Both end EQUIVALENT (exit 0), in 25 s
together with the netlist write. Both jobs are A0's own (the routed netlist
from any power-up state acting as one of the reference, ``scan_en`` held
low, no reset), so the proofs chain: each power-up of the routed netlist
acts as one of the synthesized netlist, which acts as one of the RTL. A
single job from the RTL to the routed netlist found no relation in 477 s,
because the routed B0 is A0's netlist with the change patched in and no
synthesis stages lead to it. One gate changed in the routed copy makes the
second job NOT-EQUIVALENT in 33 s.

``make b0_a0_equivalence`` now compares B0 with A0 from their reset, with
``cfg_clk_en`` held high through the four reset cycles so that the
configuration registers take their synchronous reset. Registers that the
reset leaves unset power up alike by name, and only ``s_axi_wdata[8]`` and
``scan_en`` are held. A copy of the A0 netlist reads B0's ID revision
(``scripts/id_revision.py``, one OR on the data input of
``s_axi_rdata[0]`` for a read of ID), so no read address is held any more.
With ``B0_A0_CHANGE=1`` the check is NOT-EQUIVALENT in 36 s at the changed
gate. Without the change it still ends INCONCLUSIVE (exit 2) after 607 s,
and after 1,104 s with a larger budget. The new registers have no partner
in A0, and ``alias_check`` stays clear only because ``w_alias_check``, which
no reset sets, is reloaded with every write-data transfer before a write
uses it. The converse direction, A0 against B0 from the same reset, proves
in 32 s, which shows that every run of A0 after reset is a run of B0 with
the bit clear, but not the direction that the check needs. A stand-in by
an open tool's sequential equivalence (every register started at zero) was
tried and dropped, since starting ``w_alias_check`` at zero assumes away
the very state in question, and it ran 29 minutes without an answer.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``make b0_equivalence``
     - INCONCLUSIVE, 734 s
     - EQUIVALENT, 25 s
   * - ``make b0_a0_equivalence``
     - INCONCLUSIVE, 700 s, ``s_axi_araddr[2]`` held
     - INCONCLUSIVE, 607 s, every address read
   * - ``make b0_a0_equivalence B0_A0_CHANGE=1``
     - not run
     - NOT-EQUIVALENT, 36 s

``b0_a0_equivalence`` stays in ``signoff/pending``. The sign-off's own
``equiv`` and ``rtl`` checks of B0 pass, and the cycle match with the bit
clear shows the routed B0 equal to A0's stream on the sustained workload.

B0 against A0 in three decided parts
------------------------------------

``make b0_a0_equivalence`` asks the equivalence checker for the whole claim:
from any power-up and both resets, with ``s_axi_wdata[8]`` held low, the
routed B0 shows at every port what the routed A0 shows. It stays
INCONCLUSIVE. ``make b0_a0_equivalence_tied`` splits the claim into three
parts that are each decided, on the same two netlists and the same job.

1. The registers that B0 adds keep their reset values: ``alias_check``,
   ``walk_sample`` and ``result_aliased`` stay 0, and ``w_alias_check`` is 0
   whenever ``w_held`` is set. ``scripts/b0_invariant.py`` proves this as an
   inductive step of one clock on the routed B0 netlist with the SAT solver
   of Yosys, every other register, every input but ``s_axi_wdata[8]`` and
   ``scan_en``, and the macros' outputs left free. The three configuration
   registers take their step only when the clock gate of ``cfg_clk`` passes
   the edge, a free input of the step, so cycles with ``cfg_clk`` stopped
   are covered. The step holds (21 s).
2. The job's reset sets those values from any power-up, and clears
   ``w_held``. ``tools/reset_values.sh`` reads the checker's list of what
   the reset sets. The list gives the kit's scan flops in their model's
   state, the complement of the register; ``block_lookup``, which resets to
   1, stands in the list as the witness of that polarity.
3. A copy of the routed B0 in which every reader of ``alias_check``,
   ``walk_sample`` and ``result_aliased`` sees 0 (``scripts/tie_registers.py``
   ties their QN nets) proves against the routed A0 copy with B0's ID
   revision, in the job of ``make b0_a0_equivalence``: EQUIVALENT in 43 s.

From every power-up in which the added registers already hold those values,
B0 and the tied copy take the same states cycle by cycle, since the tie
changes nothing while part 1 holds, so B0 acts as A0. From any other
power-up, the reset sets them. What is not decided is the reset cycles of
such a power-up before they are set: B0 then reads an
added register at another value and may load registers that no reset sets
otherwise than A0 does. A comparison of B0 with its tied copy, register by
register with the reset inputs held, found 5,812 compare points that differ
in such a cycle, the BTB macros' address pins among them, and the
checker's own runs of the whole claim end with paired registers that differ
after the reset while no port shows it. Whether such a load ever reaches a
port after the reset is what stays open.

Each part was seen to fail on a bad input. With ``B0_A0_CHANGE=1`` (one AND
of the B0 copy made an OR, outside the cone of part 1) the step holds and
the checker finds the tied copy NOT-EQUIVALENT. With ``B0_A0_BREAK_HOLD=1``
(``tests/cases/break_alias_hold.py``: the held alias bit loads
``s_axi_wdata[9]``) the step fails with a counterexample. The list check
fails when a register is named with the wrong value or is one that no reset
sets.

Three more attempts at the whole claim were made and ended INCONCLUSIVE
after about nine minutes each: the relation of part 1 given to the checker
as hints (the checker's own evaluation of the step under that relation held
at all 41,289 of its goals, but its search did not take it); registers that
no reset sets chosen after the reset, in place of powering up alike by
name; and B0 against its tied copy in place of A0.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make b0_a0_equivalence_tied``
     - step holds, reset list as stated, tied copy EQUIVALENT; 71 s in all
   * - ``make b0_a0_equivalence_tied B0_A0_CHANGE=1``
     - step holds, tied copy NOT-EQUIVALENT
   * - ``make b0_a0_equivalence_tied B0_A0_BREAK_HOLD=1``
     - step fails
   * - ``make b0_a0_equivalence`` with the relation as hints
     - INCONCLUSIVE, 535 s
   * - the same with unset registers chosen after the reset
     - INCONCLUSIVE, 590 s
   * - B0 against its tied copy, from the reset
     - INCONCLUSIVE, 536 s

These ran on a clean rebuild of commit 75749dc, whose A0 and B0 are those
of release 1.0 (the flow repeats exactly with the thread count pinned).
``make signoff`` on a clean clone of commit e72a08a then ran the three-part
check among its steps: SIGNOFF PASS for A0 (29 checks) and B0 (30 checks),
27 passed, 0 failed, 40 min 39 s, with ``b0_a0_equivalence`` shown open.
``b0_a0_equivalence`` stays in ``signoff/pending`` for the first reset
cycles from such a power-up.

B0 against A0 through the first reset edges
-------------------------------------------

The three parts above left one thing undecided: the first edges of the
job's reset from a power-up in which an added register is off its reset
value. ``make b0_a0_equivalence_tied`` now splits the job's four-cycle
reset after its second edge and decides both sides of the split (commit
cac32a6).

4. The first two edges of the reset set the added registers from any
   power-up. ``tools/reset_values.sh`` reads the checker's list for a reset
   of two cycles (``RESET_CYCLES=2``) in place of the job's four. The same
   list was read for every length:

   .. list-table::
      :header-rows: 1

      * - reset cycles
        - ``alias_check``, ``w_held``
        - ``walk_sample``
        - ``result_aliased``
        - whole list: set, unset, unset that a port may show
      * - 1
        - set to 0
        - unset
        - unset, a port may show it
        - 386, 4,769, 4,625
      * - 2
        - set to 0
        - set to 0
        - set to 0
        - 585, 4,807, 4,388
      * - 3
        - set to 0
        - set to 0
        - set to 0
        - 585, 4,884, 4,311
      * - 4
        - set to 0
        - set to 0
        - set to 0
        - 585, 4,815, 4,380

   ``walk_sample`` and ``result_aliased`` have no reset of their own. They
   load from ``alias_check`` and from the search's presented flag, which
   the first edge sets, so they hold 0 from the second edge on.
5. The tied copy proves against A0 in the job of ``make
   b0_a0_equivalence`` with the reset held for the two cycles that are
   left: EQUIVALENT (exit 0) in 40 s. A reset of two cycles with
   ``cfg_clk_en`` high is the least that the interface manual (section
   "Resets") allows ``s_axi_aresetn``, and ``rst_n`` is sampled at each
   edge like any synchronous reset.

The parts chain. From any power-up, B0's first two reset edges reach a
state in which the added registers hold their reset values (4). From there
B0 and the tied copy take the same states cycle by cycle, since part 1's
step leaves both resets free (1). The tied copy then shows at every port
and every macro pin, from the end of the reset, what A0 shows after a
two-cycle reset from a power-up that the checker pairs with that state
(5). So whatever B0's first reset edges load, with an added register at
any value, is the power-up of a run of A0: from any power-up, B0 held in
both resets for four cycles with ``s_axi_wdata[8]`` and ``scan_en`` low
acts as A0 held in them for two cycles.

What this does not decide is the stronger form that ``make
b0_a0_equivalence`` asks for, in which A0 starts from the same power-up as
B0, paired by name, and is held in reset for the same four cycles. That
form need not hold: A0 alone shows a power-up value at a macro pin after
its reset, since the checker refutes the comparison with registers that no
reset sets kept unseen on its first frame, at the address pin
``u_btb.u_bank0_way0.u_macro.addr_in[7]``. ``b0_a0_equivalence`` stays in
``signoff/pending`` with that reason.

Each new part was seen to fail on a bad input.
``B0_A0_SPLIT=1`` splits the reset after one edge, and the list check
fails: ``walk_sample`` unset and ``result_aliased`` unset with a port that
may show it. The two-cycle job run by hand on the copy of
``B0_A0_CHANGE=1`` (one AND made an OR) is NOT-EQUIVALENT, as is the
four-cycle job, at which the make target stops.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make b0_a0_equivalence_tied``
     - step holds; four-cycle list as stated; tied copy EQUIVALENT from a
       four-cycle reset and from a two-cycle reset; two-cycle list sets
       every added register; 104 s in all
   * - ``make b0_a0_equivalence_tied B0_A0_SPLIT=1``
     - one-cycle list leaves ``walk_sample`` and ``result_aliased`` unset:
       fails
   * - ``make b0_a0_equivalence_tied B0_A0_CHANGE=1``
     - tied copy NOT-EQUIVALENT from the four-cycle reset, and by hand
       from the two-cycle reset
   * - by hand, the whole claim in one way (each power-up of B0 as one of
       A0), registers that no reset sets chosen after the reset
     - INCONCLUSIVE, 560 s: paired registers differed in runs, no port
       showed it
   * - by hand, the whole claim with registers that no reset sets kept
       unseen
     - NOT-EQUIVALENT in 28 s, A0 showing its own power-up at a macro pin
   * - by hand, the tied copy from a three-cycle reset
     - EQUIVALENT

These ran on the B0 and A0 databases of release 1.3, whose routed DEFs are
those of release 1.2, with four threads for the make targets.

``make signoff THREADS=8`` on a clean clone of commit cac32a6, with an empty
HOME and beside the locked limits, ran the split among its steps and
passed: SIGNOFF PASS for A0 (29 checks), B0 (30), B1 (30) and both speed
grades (29 each), 79 passed, 0 failed, 109 min 34 s, with
``b0_a0_equivalence`` open as listed. The routed DEFs of all five parts are
byte for byte those of release 1.3. The commits after cac32a6 change only
the tools' README, this record, the documents and the pending row's
reason. ``bash .ci/run`` on a clean clone of commit 7d922b3 with an empty
HOME: 28 passed, 0 failed, 14 min 16 s, beside that sign-off run.

.. code-block:: text

   PASS b0_a0_equivalence_tied PASS b0_invariant: the step holds ...
   OPEN b0_a0_equivalence  exit 2, listed in signoff/pending; INCONCLUSIVE (exit 2): budget-exhausted ...
   verdict signoff SIGNOFF PASS asterion_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   verdict b0_signoff SIGNOFF PASS asterion_bpu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   verdict signoff_1ghz SIGNOFF PASS asterion_bpu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   verdict signoff_1067 SIGNOFF PASS asterion_bpu_1067: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   verdict b1_signoff SIGNOFF PASS asterion_bpu_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   time 109 min 34 s
   open items among the passed: b0_a0_equivalence
   79 passed, 0 failed
