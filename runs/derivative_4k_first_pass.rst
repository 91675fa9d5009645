Derivative with a 4K-entry BTB: first full pass
===============================================

Run d1 took the derivative from the placed design of the first look (record
"Derivative with a 4K-entry BTB: first look") through scan stitching, the
clock tree, global and detailed routing, fill and the GDS merge, by ``make
4k`` at eight threads. Its inputs are those of commit 7a2016e: the RTL of
commit 347703b, the 900 MHz part's constraints and settings, and the
derivative's floorplan with the outline sized from the netlist. The model and
testbench patches that the sign-off ran are those of commit 3bc70c6. The
whole ``signoff run`` on ``asterion_bpu_4k`` followed, in both modes, and
then the project's checks. The stages from the clock tree to the GDS took 10
minutes, and the sign-off 50 minutes at six jobs.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
     - run d1
   * - synthesized cells
     - 30,000 within 10%
     - 29,592
   * - setup at SS, sign-off
     - >= 0 ps
     - +107.0 ps
   * - hold at SS and FF, sign-off
     - >= 0 ps
     - +21.8 and +10.3 ps
   * - redirect loop at SS, routed
     - >= 50 ps
     - 105.4 ps (98.4 ps placed)
   * - way-valid join at SS, routed
     - >= 100 ps
     - 152.6 ps (153.9 ps placed)
   * - insertion, ``clk`` registers and macros, ``cfg_clk`` registers
     - <= 350 and 420 ps
     - 285.6 and 293.0, 270.1 ps
   * - skew at SS, every sink
     - <= 80 ps
     - 38.6 ps
   * - SLVT share
     - <= 32%
     - 15.3%
   * - routed utilization
     - 52%
     - 51.79%
   * - static IR drop
     - <= 3%
     - 1.93%
   * - router violations, global route overflow
     - 0, 0
     - 0, 15
   * - throughput
     - 100%
     - 100%
   * - coverage, lines and branches
     - >= 90%
     - 99.6%, 99.0%
   * - mutants, all and control
     - >= 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
   * - cycle match, ``CTRL.alias_check`` set from reset and cleared
     - every cycle
     - 20,271 of 20,271 each

Timing through the SRAM macros, their power and the IR drop rest on
typical-only macro views with a 10% derate, so they are estimates.

Sign-off
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for asterion_bpu_4k: run once with --record, and commit it
   SIGNOFF FAIL asterion_bpu_4k (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that judges the design passed. The one failure is ``record``,
which holds a run's figures to those of ``runs/signoff.csv``, where the new
level has no rows yet. The figures of run d1 were not recorded, because the
outline was fixed after it and its die is not the one that the committed
flow builds. The rows are written by a whole run with ``--record`` on the
layout of the fixed outline, which is the fix.

The one mutant that survives is the lost reset of the resolution buffer's
second entry, ``u_update.second_valid``, as in A0, B0 and B1. After the first
reset edge every use of it is gated by ``core_enable``, which the same edge
clears, so by a reading of the RTL its wrong value lasts one cycle and reaches
no output. The project's proof of that mutant
(``scripts/lost_reset_proof.py``) was written for A0's ports. On the RTL of B1
and of the derivative it first ended NOT EQUIVALENT at frame 6, on
``search_later_step``, the step of a search read that B0 added to
``bpu_update``, which its miter compared in every cycle while ``bpu_walk``
reads it only with the read's grant. With that output compared only while
``search_request`` is high, and with B0's aliased result and search step
joined to ``bpu_walk`` as in the unit, the proof passed unbounded on the RTL
of A0, B1 and the derivative (1,712 s for the derivative), so the survivor is
proved unobservable in the derivative too. The same proof of ``head_valid``
without its reset fails at frame 2, as it must. Coverage left four lines of
``bpu_link.sv`` unreached.

Testbench
---------

The derivative's bench runs B1's twelve runs, in which its new cases stand:
lookups whose sets differ only in bits 8 and 9 in all four banks, a write to
each bank between lookups of other banks, and sixteen consecutive writes
across the banks read back (review case K1) in ``latency``; a full set
replaced by least use in each bank in ``search``; a walk over the four banks
in ``walks``; the clear sweep of all 26 macros with ``STATUS.ready`` read in
cycles 256 and 257, ``ID`` read-back and each reset alone in mid-traffic
with an access in the first cycle after it in ``resets`` and ``axi``; and
eight jumps that share one set of B1's BTB and spread over the derivative's
banks in ``training``, where the derivative must predict them all after
warm-up. The twelve runs took 10.2 s in the sign-off's simulator, and the
sustained workload gives ``FIGURE throughput_pct 100.00``.

Run once on B1's RTL, the same bench fails six runs: workload, walks,
training, walk_limit, resets and axi. For instance:

.. code-block:: text

   cycle 10863: design and model differ: pred_taken: design 0, model 1; pred_kind: design 0, model 1
   cycle 476: design and model differ: s_axi_rdata: design 42500a02, model 42500b00
   cycle 20832: design and model differ: pred_offset: design 5, model 7; pred_kind: design 0, model 1

With the model comparison taken out of a scratch copy, the ``training`` run
also failed its own count on B1's RTL, where 290 of 464 predictions after
warm-up were mispredicted ("working set: too few predictions after
warm-up"). A copy of the derivative's RTL whose writes for banks 2 and 3
land in banks 0 and 1 failed all twelve runs.

Project checks
--------------

.. code-block:: text

   PASS cell_count: 29592 synthesized cells with INFLIGHT_ENTRIES = 16 (-1.4% against the planned 30000; accepted within 10%)
   PASS routed_utilization: 51.788% (cells 6199.2 um2, macros 14044.8 um2, core 39090.0 um2); at or under the 52% target
   PASS macro_places: 26 macros: north 11 and south 11 flush with the core edges, band pairs flush west and east ...
   PASS pin_sides: east north 12, east south 8, north 164, south 174, west north 57, west south 50 ...
   PASS scan_chains: 8 chains of 1221/1221/1221/1221/1221/1221/1220/1220 flops, 9766 scan flops ...
   PASS slvt_share: 5892 of 38479 standard cells are SLVT, 15.3%; limit 32%
   scan_shift                  5.9 s  PASS  9906 scan_out bits and 322278 flop states checked
   x                           0.4 s  PASS  predictions 1404, on the correct path 1121, redirects 187, AXI4-Lite writes 2, reads 4
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ... boxes, compared at their pins alone: 26
   loop_worst 105.4
   way_valid_join_worst 152.6
   router_violations 0
   global_route_overflow 15
   FAIL make 4k_final_report: global route overflow 15

The clock report (``make 4k_clock_report``) found no fault at either
corner:

.. code-block:: text

   group              corner  sinks      min      max     mean     skew
   clk_registers      slow    9711    254.9    285.6    265.6     30.7
   macro_pins         slow      36    254.4    293.0    275.1     38.6
   cfg_clk_registers  slow      55    266.5    270.1    268.5      3.6
   all_sinks          slow    9802    254.4    293.0    265.6     38.6

The routed classes (``make 4k_final_classes``) all keep more than 97 ps; the
worst is training, from the write queue's head into the BTB write register,
at +97.5 ps by the flow's timer.

Run d2, after freeze
--------------------

Run d2 is ``make 4k`` at commit 4314bba, with the outline fixed at freeze
and every other input as in run d1. Its whole sign-off ran with
``--record``, which wrote the derivative's figures into
``runs/signoff.csv``, so that a later run on the same layout is compared
with them:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS asterion_bpu_4k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=40689 core_area_um2=38929 cell_area_um2=6134.7 ... setup_slack_ns=0.088648 hold_slack_ns=0.002628 ...

Setup keeps +88.6 ps at SS and hold +4.8 ps at SS and +2.6 ps at FF, in the
functional mode. The drop is 1.82%. The goals on throughput and on die area
passed. Two of the project's checks fail, and both stand in
``signoff/pending``:

.. code-block:: text

   global_route_overflow 14
   FAIL routed_utilization: 52.300% (cells 6315.2 um2, macros 14044.8 um2, core 38929.0 um2); 0.300 points (116.9 um2) over the 52% target

The other checks passed: the floorplan check placed and routed, the cell
count, the SLVT share (12.4%), the clock report (insertion at most 297.8 ps
to the macro clock pins and 261.8 ps to the ``cfg_clk`` registers, skew
64.6 ps at SS), the equivalence of the routed netlist with the RTL, the
scan shift through every chain and the cycle match of the routed netlist
with ``CTRL.alias_check`` set from reset and cleared (20,271 of 20,271
cycles each). So the derivative is not signed off: the
sign-off command passed on run d2, but two of the project's checks did not.
Hold at FF keeps less than A0's 10.3 ps, which closure restores with the
macro clock balance below.

Global route overflow
---------------------

The routed report fails on 15 tracks of global route overflow, all on M6,
in gcells near (135, 83) um, 11 um east of the die's centre. The detailed
router cleared them with no violation, but the project holds the global
route to no overflow. That area is where the read data of all 26 macros and
the address selects to both rows cross the decision logic, as in the 1,000
MHz grade (record "Speed grade at 1,000 MHz: closure"), and M6 there is
shared with the grid's M6 straps. Run d2, ``make 4k`` at commit 4314bba
with the outline fixed, keeps the overflow, and a trial on top of it shows
the fix:

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - overflow
     - routed utilization
     - setup, flow
     - loop
     - join
     - SLVT
   * - d2
     - committed settings, fixed outline
     - 14 (8 on M6)
     - 52.30%
     - +76.9 ps
     - 79.5 ps
     - 126.6 ps
     - 12.4%
   * - t2, trial
     - d2 and the centre density cap of 50% (``flow/centre_density.tcl``,
       ``CENTRE_DENSITY_PCT = 50``)
     - 5, all on M6
     - 52.01%
     - +97.1 ps
     - 107.9 ps
     - 206.9 ps
     - 13.2%

The centre cap that the 1,000 MHz grade takes spreads the decision logic
under the crossing and is better in every figure, but leaves 5 tracks. So
closure takes the centre cap, with its size set from where the last tracks
lie (t2's tightest gcell is at (144, 86) um, east of the capped square), and
keeps repair from piling buffers there.

Routed utilization after freeze
-------------------------------

The fixed outline holds the 20,244 um2 that run d1 routed at exactly 52%.
Any growth of the routed area over run d1's therefore lands over the
target, and run d2 routed at 52.30%, 116.9 um2 over it, with 1,027 more
cells than run d1 from repair in the smaller core. Trial t2 came within
2.3 um2. The
target binds as it does for A0 (specification, section Derivative with a
4K-entry BTB, Floorplan of the derivative), so closure recovers area at its
cause, in the repair that the smaller core called for, and does not grow
the outline.

Loop and join after freeze
--------------------------

Run d2 keeps both bars, but with less room than run d1. Placed with ideal
clocks it keeps 110.6 ps on the loop and 173.6 ps through the join, and
routed 79.5 and 126.6 ps, where run d1 went from 98.4 to 105.4 ps and from
153.9 to 152.6 ps. The loss is clock skew between macros. The worst routed
loop path starts at ``u_t3_hi``, clocked 287.4 ps after the edge, and ends at
``u_base_lo``, clocked at 238.2 ps, and the macro clock pins spread over 64.6
ps at SS in run d2, against 38.6 ps in run d1. Every macro both launches and
captures the loop, so closure balances the macro clock pins of the two rows
when it hangs them on the register tree, and judges the loop again after the
clock tree.

RTL freeze
----------

None of these misses lies in the RTL. Run d1 met setup and hold at both
corners, the loop's and the join's bars, the insertion, skew and SLVT
limits and the cell count, its routed netlist is equivalent to the RTL, and
its workload matches the reference model in every cycle. The RTL of commit
347703b is therefore frozen (specification, section Derivative with a
4K-entry BTB, RTL freeze), and the outline was fixed from run d1's routed
design at 52%: a core of 242.730 x 160.380 um and a die of 247.050 x 164.700
um, 40,689 um2 (commit 4314bba).

What went unchecked
-------------------

The check targets of run d1 were first started at four threads. The thread
count is part of each layout stage's fingerprint, so make laid run d1 out
again at four threads while its sign-off was reading it. The flow writes the
same files at any thread count (run d2's ``3_place.def`` and
``6_final.def`` at eight threads equal those of the same inputs at four),
so the sign-off and the checks judged one layout, but no sign-off of run d1
ran on files that stood still. The checks of run d2 were run at the
layout's own thread count.

The sign-off's DRC draws a random share of the die's windows, as for the
other parts. Hand-off views were not written, since they belong to closure.
The bench's consecutive writes cover 15 of the 16 ordered pairs of banks; a
write to bank 3 followed by one to bank 0 is not among them. The ten table
macros' clear sweep is checked only through the model comparison after each
``rst_n``, with no directed case of its own.
