B0 trial on the routed A0 database
==================================

B0 joins each BTB way's valid bit with the way's entry kind and an
alias-step register, so that a conditional entry counts as invalid at a walk
step or search read of step 2 or later while ``CTRL.alias_check`` is set.
The trial makes that join on the routed database of run 9, before the B0
RTL exists, to measure what the whole B0 path costs the redirect loop.
``make eco_trial`` runs ``flow/eco_trial.tcl`` on ``6_final.odb`` and writes
its database, netlist, SPEF and reports under ``build/eco_trial``. The
routed results are left as they are. The run recorded here used
``THREADS=4``.

The change
----------

One OA31x2 SLVT gate for each of the eight BTB macros gives
``valid & (kind1 | kind0 | alias_step_n)``, which is
``valid & ~(alias_step & kind == 0)``, so the decode of the kind and the
join take one stage. The nets are found from the macro pins ``rd_out[63]``,
``rd_out[62]`` and ``rd_out[61]``. Of the valid bit's loads, only those
with a path to the macro address pins take the joined bit: the way-hit
AND5 in six ways, an AND2 in bank 0 way 3, and the repair buffer ahead of
the AND5 in bank 1 way 0. The victim choice keeps the raw bit, because the
RTL changes the ``way_valid`` term alone. ``alias_step_n`` is the QN output
of ``spare_decision_flop``. Its D input stays tied low in the trial, so the
joins pass the valid bits unchanged.

Each new cell is placed beside its load in the nearest run of fill that is
wide enough. Only the fillers under it are removed, and the rest of the run
is filled again. The detailed placer legalized the new cells with every
other cell locked, and moved none. The edited nets lost their wires and
were routed again by incremental global routing and detailed routing, and
the parasitics were extracted with the kit's rules, as the final stage
does. The spare gates beside the decision logic stand 20 to 80 um from the
loads and include no OA31, so new cells were used.

Drive of the alias step
-----------------------

Driven straight from the spare flop, the eight joins fail the trial. The
flop's SDFHx1 output slews 543 ps at SS into 43 fF spread along the centre
band:

.. code-block:: text

        9   43.26  542.80  283.76  513.67 ^ spare_decision_flop/QN (SDFHx1_ASAP7_75t_L)
        1    0.64   33.99  106.35  620.02 ^ b0_join_bank1_way0/Y (OA31x2_ASAP7_75t_SL)

   faults
   redirect loop slack 42.8 ps is under 50
   10 new slew, capacitance or fanout violations

A BUFx6f SLVT at the centre of the joins (118.26, 88.02 um) now drives
them, and the flop sees 8.4 fF. The buffer's output slews 93 ps into 46 fF,
and every alias path keeps at least 208 ps.

Results
-------

Slack at SS in ps of the worst path through each way's valid bit to the
macro address pins, before (A0, run 9 parasitics) and after the trial
(extracted again), with the slack through the kind and alias inputs of the
same join:

.. list-table::
   :header-rows: 1

   * - way
     - join at, um
     - before
     - after
     - B0 path cost
     - through kind
     - through alias
   * - bank 0 way 0
     - 84.29, 93.15
     - 210.7
     - 180.3
     - 30.3
     - 181.6
     - 280.7
   * - bank 0 way 1
     - 83.48, 92.34
     - 201.6
     - 171.2
     - 30.4
     - 172.4
     - 262.0
   * - bank 0 way 2
     - 164.16, 92.34
     - 177.8
     - 150.1
     - 27.6
     - 151.2
     - 221.4
   * - bank 0 way 3
     - 180.74, 92.34
     - 202.7
     - 175.9
     - 26.8
     - 177.6
     - 249.9
   * - bank 1 way 0
     - 28.78, 84.24
     - 164.6
     - 137.7
     - 26.9
     - 141.4
     - 208.5
   * - bank 1 way 1
     - 84.89, 83.16
     - 183.7
     - 159.1
     - 24.6
     - 165.1
     - 264.9
   * - bank 1 way 2
     - 153.85, 85.05
     - 183.2
     - 161.8
     - 21.3
     - 158.0
     - 239.1
   * - bank 1 way 3
     - 165.13, 85.32
     - 227.5
     - 197.3
     - 30.2
     - 200.3
     - 277.9

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - trial
   * - worst path through a way-valid join at SS, ps
     - 164.6
     - 137.7
   * - redirect loop, macro to macro, at SS, ps
     - 86.7
     - 86.7
   * - worst setup at SS, ps
     - 79.0
     - 79.0
   * - worst hold, ps
     - 11.3
     - 11.3
   * - worst hold through the new cells, ps
     -
     - 163.2
   * - slew, capacitance and fanout violations
     - 0
     - 0
   * - cells added, cells moved
     -
     - 9, 0
   * - fillers removed, added
     -
     - 15, 26
   * - nets rerouted (edited, others)
     -
     - 25, 7
   * - router violations, antenna violations
     -
     - 0, 0

The worst B0 path in A0 (``6_final_loop.rpt`` of ``make final_report``)
and in the trial (``eco_trial_paths.rpt``):

.. code-block:: text

        2   10.85   11.58  239.80  489.84 v u_btb.u_bank1_way0.u_macro/rd_out[63] (fakeram_256x64)
        1    9.90   46.19   42.33  532.17 v rebuffer4396/Y (BUFx2_ASAP7_75t_SL)
        1    0.86   13.73   44.18  576.35 v _27200_/Y (AND5x1_ASAP7_75t_SL)

        2   10.99   11.64  239.80  489.86 v u_btb.u_bank1_way0.u_macro/rd_out[63] (fakeram_256x64)
        1    0.64   14.72   35.81  525.66 v b0_join_bank1_way0/Y (OA31x2_ASAP7_75t_SL)
        1   10.08   46.94   33.11  558.78 v rebuffer4396/Y (BUFx2_ASAP7_75t_SL)
        1    0.86   13.79   44.50  603.28 v _27200_/Y (AND5x1_ASAP7_75t_SL)

The whole B0 path costs 21 to 30 ps at SS, one OA31 beside the load that
the valid bit already reached. The router left no violation, and no clock
net or supply shape changed. The same trial with the joins placed at the
decision spares, about where a spare gate would serve, cost 45 to 112 ps a
way (worst join 66.5 ps), near the 80 to 140 ps that the Asterion-BPU
specification (section Redirect loop) takes for one gate. The gate's place decides the cost, not the number of
gates. With at most 31 ps for the path, the 100 ps kept on the join in A0
leaves the loop its 50 ps with about 20 ps to spare.

Not checked
-----------

- The trial layout has not been through sign-off, which has no B0
  configuration yet. Timing, the router's rule check and the antenna check
  are the flow's own. The standalone timer, given the trial's netlist and
  SPEF at SS, read the worst join at 137.1 ps (A0: 164.0).
- The macro views are typical-only abstracts whose output delay does not
  depend on load, so the long valid wire to the join costs nothing at the
  macro pin. The figures are estimates to that extent.
- The trial is not a functional change, so no equivalence was run. The
  alias-step logic behind the flop's D, the configuration bit and the B0
  RTL are not in it.
- Whether the sign-off's frozen check counts removed and added fill as
  moved cells is not known. Global routing of the edits reported no
  overflow figure.

The trial on run 10
-------------------

After the walk-retraining search changed the RTL, ``make eco_trial`` ran
again on the routed database of run 10 (``runs/walk_search.rst``) with the
same script and four threads. It placed the joins beside their loads again,
with the alias-step buffer at (134.57, 75.33) um.

.. code-block:: text

   figure                                         before    after
   way valid join worst at slow, ps                162.5    137.4
   redirect loop worst at slow, ps                  88.0     88.1
   setup worst at slow, ps                          74.2     74.2
   hold worst, ps                                   10.4     10.4
   setup worst through the new cells, ps               -    121.1
   slew, capacitance and fanout violations             0        0
   cells_added 9
   cells_moved 0
   router_violations 0

The B0 path costs 20.2 to 28.9 ps a way, and the worst join keeps 137.4 ps.
