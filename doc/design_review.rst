Asterion-BPU design review
==========================

The plan was reviewed before design work by three passes that had only the
requirements and the plan: ordinary operation, limits, errors and mode
changes, and the budgets. Each finding below came with a failing case. The
plan was corrected for every finding except D9. The last column names the
testbench run (``+test=NAME``) or the layout run that covers the finding. A
run named here that does not exist yet is listed as open in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - A block with no branch was never resolved and held the table head; a
       block with two branches got two resolutions.
     - serious
     - Exactly one resolution per prediction, describing the block's exit
       and marking earlier conditional slots not taken.
     - testbench run ``inflight``: branchless and multi-branch blocks fill
       the table four times over; every entry is released
   * - D2
     - With the table full, the head's mispredict resolution released it
       before its redirect, and the redirect restored a wrong-path history.
     - serious
     - A mispredicted entry stays until its redirect is taken.
     - testbench run ``redirects``: resolution 1, 2 and 5 cycles before the
       redirect, at the same edge, and after it, with a full table
   * - D3
     - A late wrong-path resolution trained a reused entry; a redirect held
       across ``rst_n`` restored a cleared checkpoint.
     - serious
     - Generation bit in every tag; tags that name no open entry are taken
       and ignored; held resolutions for released entries are dropped.
     - testbench runs ``stale`` (late wrong-path resolution, redirect held
       across ``rst_n``) and ``resets``
   * - D4
     - A restart after a mispredicted conditional or indirect used the
       history without the resolved outcome.
     - serious
     - ``redirect_taken`` on the redirect link; one history bit per
       prediction, an indirect branch counting as taken; walk steps shift a
       copy.
     - testbench run ``history``, and every other run, through the
       cycle-by-cycle comparison with the reference model after mispredicts
   * - D5
     - Two alternating targets overwrote each other at step 1 and the walk
       never grew.
     - serious
     - A target absent from the looked-up steps goes to a later step, found
       by the search that R5 added: the first one that misses, or the
       least-used one when the walk's steps are all taken.
     - testbench run ``training``: two and four alternating targets;
       mispredicts stop and the walk reaches steps 2 and 4
   * - D6
     - BTB writes lengthened the first prediction after a redirect and held
       a walk one cycle per write.
     - serious
     - Writes queue and take only slots that are neither a stream's first
       lookup nor a walk step; ``resolve_ready`` falls while the queue is
       full.
     - testbench run ``latency``: latency of three cycles and a hold of
       ``k - 1`` cycles asserted with writes queued
   * - D7
     - The loop from direction-ready to the macro address pins took 413 ps
       in LVT against 220 planned.
     - serious
     - Budget rebuilt from Liberty, SLVT on the loop, early candidates
       merged a cycle ahead, five-input late mux, bank folded into way-hit,
       loop nets on M6 and M7.
     - run record "Redirect loop and the B0 join": worst loop paths at SS, placed
       and routed, with slack and SLVT share
   * - D8
     - A spare gate on the way-hit nets costs 80 to 140 ps at SS, more than
       the 50 ps planned for B0.
     - serious
     - The B0 term joins each way's valid qualification ahead of the tag
       compare, which keeps at least 100 ps of slack in A0.
     - run records "Redirect loop and the B0 join" and "B0 trial on the routed A0 database" (the change
       made on the routed A0, ``make eco_trial``); the B0 change and its
       sign-off are still to come
   * - D9
     - The locked ceiling of 96,000 cells lets synthesis reach 144,000.
     - serious
     - The locked value stays a ceiling at twice the plan, because synthesis
       settings alone move the count by half. Once the first estimate of
       48,000 was corrected to 27,300, the ceiling became 55,000. The
       planned size is held by the project's own count against the
       specification's 27,300 within 10%, with ``INFLIGHT_ENTRIES`` at 16.
     - run record "Cell count against the plan" and the project's cell-count check
   * - D10
     - A wrong-path prediction left in the cycle of a redirect.
     - minor
     - The prediction decided in the cycle a redirect is taken is dropped,
       and the output buffer is emptied.
     - testbench assertion in every run: no old-stream prediction after a
       taken redirect
   * - D11
     - The throughput figure could not reach its target as first defined.
     - minor
     - ``throughput_pct`` counts cycles with a running, unblocked stream and
       a free entry, less BTB write slots and walk holds; the model counts
       the same. Cycles that the block holds with every entry open count
       too (S4).
     - testbench run ``workload`` prints the figure
   * - D12
     - The walk limit changed in mid-walk, or was set to 0 or 13 to 15.
     - minor
     - Limit and B0 bit sampled at step 1; limit clamped to 1 to 12.
     - testbench run ``walk_limit``: limit writes during walks and each
       illegal value
   * - D13
     - ``cfg_clk_en`` registered, not alternating, or held low.
     - minor
     - It drives the clock gate unregistered and must alternate;
       ``s_axi_aresetn`` spans at least two ``cfg_clk`` cycles.
     - testbench drives the phase as specified; run ``resets``: a reset of
       the configuration domain alone in mid-traffic
   * - D14
     - B0's new flop against the frozen clock tree.
     - minor
     - B0 needs five registers (B2). The two spare scan flops placed in A0
       serve as the walk sample and ``CTRL.alias_check``, and the three new
       flops join existing leaf nets of ``clk`` and ``cfg_clk`` and existing
       chains, each listed as an added sink with its reason.
     - B0 sign-off, check ``frozen``
   * - D15
     - Macro pins on one edge, read data and address 20 to 40 um apart.
     - minor
     - Address pins face the centre band and the read-data run is budgeted.
     - floorplan check of macro orientation (``make floorplan_check``)
   * - D16
     - No layer joined M6 to M8 in the grid.
     - minor
     - Vertical M7 straps.
     - sign-off checks ``grid`` and ``ir`` (2.34% worst rail, run 6)
   * - D17
     - Hold buffers on every ``clk`` to ``cfg_clk`` bit with ``cfg_clk``
       registers at 420 ps.
     - minor
     - ``cfg_clk`` registers balanced to the ``clk`` insertion; 420 ps is a
       cap.
     - clock report after the tree (``make clock_report``): cfg_clk
       registers within 2 ps of the clk registers' mean, run 6

Second review
-------------

After A0 was signed off, a second reading of the plan against the
requirements worked five more cases through it. Each case was turned into a
testbench run or a layout run and tried on the design as it stood. R1 and R3
held already, R2 and R5 needed a change, and R4's premise did not hold once
measured.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Every entry open and the youngest redirected, so nothing is
       released; the new stream's first lookup held on the full table; two
       queued BTB writes never get a slot, ``resolve_ready`` stays low and
       the head is never resolved.
     - serious
     - None needed. A BTB write takes precedence over a held or kept
       lookup, a stream's first lookup included, and a walk step is never
       held, so the queue drains. The rule that a write never takes a
       stream's first lookup holds for the cycle in which that lookup is
       first presented.
     - testbench run ``inflight``, full-table phase
   * - R2
     - A late resolution for a prediction that a redirect released matches
       the same tag two allocations later, trains and resolves the new
       prediction, and that prediction's own redirect is then ignored.
     - serious
     - The interface manual bounds the branch unit. A released prediction
       is owed no resolution, and one that is sent must be transferred no
       later than the releasing redirect. A resolution waiting on the link
       may be withdrawn. Held resolutions for released entries were already
       dropped, so no resolution reaches a later use of its tag.
     - testbench run ``stale``, with an assertion on the bench's branch
       unit
   * - R3
     - A prediction waits in the output register with ``pred_ready`` low
       when a redirect is taken. The plan did not say whether it is
       withdrawn, and the fetch unit could not tell it from the new
       stream.
     - serious
     - The redirect withdraws every prediction still in the output buffer,
       the one at the ports included, as the RTL already did. The interface
       manual now gives the cycles at which the old stream ends and the new
       one begins.
     - testbench run ``redirects``, redirect under back-pressure
   * - R4
     - A0 keeps 100 ps at the B0 join, less than a kind decode and a join
       at 80 to 140 ps each.
     - serious as reported, not found
     - The decode and the join are one OA31 cell per way, with the alias
       step from a register. A trial of the change on the routed A0
       measured the whole B0 path at 21 to 30 ps with the cells beside
       their loads, and 45 to 112 ps with them at the spare gates. A0 is now
       accepted only after that trial.
     - ``make eco_trial`` on each routed A0; run record "B0 trial on the routed A0 database"
   * - R5
     - A walk ended taken at step 1 while the target stood at step 3.
       Training wrote it at step 2 without reading that set, over a live
       target.
     - serious
     - Training searches the walk's later steps with table reads in lookup
       slots that no prediction can use. It stops at the target, at a miss
       or at the limit, and replaces the least-used step only when the
       target is new (Kim et al., Fig. 9).
     - testbench run ``search``

Review of walk retraining's search
----------------------------------

After the search of walk retraining was added, a reading of the
specification and the interface manual worked cases through the search. Each
case was tried on the design as it stood, and S1 and S2 needed a change of
the specification, the reference model and the RTL. S4 was found after
release 1.3 and is not mended.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - Step 3 holds target T_a with use count 3, and the branch resolves to
       a new T_b with the same 8-bit signature. The search stopped at step
       3 as a match and wrote nothing, so T_b was never stored. The
       write-skip of direct branches compared signatures the same way.
     - serious
     - A search read compares its whole target with the resolved target,
       registered in its decide cycle and off the redirect loop. The taken
       step counts as a match only when the resolution was not
       mispredicted, and a signature match at a not-taken known step only
       starts a search there. The write-skip of direct branches needs a
       right prediction.
     - testbench run ``search``: two targets of one signature behind a
       walk, and a direct branch whose target changes to one of the same
       signature
   * - S2
     - The output buffer holds four predictions at the start of cycle c and
       ``pred_ready`` is high from c on. A search read presented at the end
       of c took the slot of the held lookup in c + 1, so one prediction was
       lost.
     - serious
     - A search read takes the full buffer's slot only while ``pred_ready``
       is low in c, so the buffer is still full in c + 1. The throughput
       figure makes no exception for search reads, and the cycles in which
       the in-flight table is full behind a search are reported beside it
       as ``search_full_cycles``.
     - testbench run ``search``: a read waiting with the buffer full and
       ``pred_ready`` rising; run ``workload`` prints both figures
   * - S4
     - A stream runs with ``pred_ready`` high and the branch unit resolves
       each prediction six cycles after its transfer. A resolution starts a
       search, whose read waits for a slot that no prediction could use. The
       resolutions sent meanwhile wait in the resolution buffer, the
       in-flight table fills with entries whose resolutions have reached the
       block, and prediction stops for about 11 cycles until the search and
       its training have ended. The throughput figure left these cycles out.
     - serious
     - Not mended in any part. A search read needs the read port of the
       direction tables, which every lookup of a running stream takes, so
       the only slot the throughput rule gives up is a BTB write's, and
       using it changes the lookup slots and the training logic. The
       figure counts these held cycles as eligible, and the miss stands
       open.
     - testbench run ``workload``: prints ``throughput_pct`` and
       ``held_cycles``, fails on any other lost cycle; the sign-off goal on
       ``throughput_pct``

Review of revision B0
---------------------

Before the B0 patch was written, a reading of the requirements and of the B0
sections of the specification and the interface manual worked cases through
them: the loop's timing, the added flops with their clock leaves and chains,
the 300-cell budget, resets and mode changes. S3 comes from the earlier
review of walk retraining's search.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S3
     - With the bit set, a search read meets step 4 on a conditional entry
       in way 1 and counts it as a miss. The new indirect word goes to the
       victim way 0 of that set, beside the live conditional, and the two
       branches replace each other for ever.
     - serious
     - An aliased step is unusable for training. Nothing is written into
       its set, and the target goes to the least-used of the steps before
       it. The same holds when the walk itself stalls on an aliased step.
     - B0 testbench: a search that meets an aliased conditional entry, and
       a walk that stalls on one; the set holds no duplicate and both
       branches predict correctly afterwards
   * - B1
     - The trial of the join tied the alias step low. A register that
       holds its own walk sample through the walk's decision, and the
       detect of an aliased step, load nets of the redirect loop that the
       trial did not time.
     - serious
     - The alias step is made from registers alone (the walk sample gated
       by the walk-step register, or the bit gated by the search-read
       registers). The aliased detect takes one gate on each way's tag
       compare and feeds registers only. The routed B0 must keep the loop's
       50 ps with these loads.
     - B0 run: loop and B0 path at SS on the routed B0 (``make
       b0_report``)
   * - B2
     - The two spare flops cannot hold every register B0 needs. The write
       data register holds only the bits A0 uses, and training must keep
       the aliased result of a search read for its evaluation cycle.
     - minor
     - The specification lists five registers with their clocks and
       chains. Three are new flops on existing leaf nets, listed as added
       sinks.
     - B0 sign-off, check ``frozen``; scan shift simulation of the B0
       netlist
   * - B3
     - The new ``cfg_clk`` flop can only join chain 0, which then holds two
       flops more than another chain.
     - minor
     - The new ``clk`` flops join the chains of fewest flops. Where the
       chains would still differ by more than one flop, a ``clk`` flop of
       the longest chain moves to the next chain by its scan input alone.
     - floorplan and scan check on the B0 layout; scan shift simulation of
       the B0 netlist
   * - B4
     - Filler cells taken out and put back around the new cells would use
       most of the 300-cell budget.
     - serious
     - The budget counts standard cells with a function that are added or
       moved. Filler changes are counted apart and listed in the B0
       sign-off's frozen exceptions with their reason.
     - the project's budget check on the B0 layout
   * - B5
     - With step 2 aliased, two alternating targets replace each other at
       step 1 at every resolution, as before walks could grow.
     - serious
     - None in the design, because the requirement makes an aliased step
       stall. The specification states that a branch whose walk meets an
       aliased step k holds at most k - 1 targets.
     - B0 testbench: two alternating targets behind an aliased step 2,
       compared with the reference model
   * - B6
     - A walk stalls on a miss at step k, and before its resolution an entry
       with the same tag and slot is written into another way of the set.
       The miss rule then writes a duplicate, and with two ways hitting at
       one slot the RTL was taken to merge their targets where the
       reference model takes the lowest way.
     - minor
     - None needed. The state is reached at the ports by the case's own
       sequence, and there the RTL agrees with the reference model. Walks
       that meet both ways predict way 0's target in the RTL of A0, B0 and
       both speed grades, cycle for cycle with the model, because the way
       hit lets a way through only when no lower hitting way holds the same
       slot, as the lowest-way rule requires. The duplicate costs one entry
       of the set until that way is replaced, but no prediction differs.
     - BTB duplicate test (``make btb_duplicate``): a walk stalls on a BTB
       miss at step 2 with way 0 as its victim, and a later hit raises way
       0's use count. A second walk stalls in the same set with way 1 as its
       victim and is resolved first, and the first stall's resolution then
       writes the same tag and slot into way 0. The test is seen to fail on
       a copy whose way hit prefers the highest way (``make
       btb_duplicate_bad``).
   * - B7
     - A step looked up while the bit was clear records no kind, so a
       least-used choice made after the bit is set can still replace a
       conditional entry. After scan shift the bit holds what was shifted
       in until ``s_axi_aresetn``.
     - minor
     - The specification bounds the guarantee to a bit that is stable
       between a prediction and its training. The integration notes ask
       for the bit to be set once after ``s_axi_aresetn`` and before the
       first fetch request, for ``ID[7:0]`` to be read, and for both resets
       after scan. Revision B1 sets the bit at ``s_axi_aresetn``, which
       closes the window from reset unless software clears the bit.
     - B0 testbench: the bit written between a walk and its resolution,
       compared with the reference model; for B1, its testbench run
       ``walk_limit``: aliased steps from both resets with no write of
       ``CTRL``, and none after a clear written before the first fetch
       request (record "Revision B1")
   * - B8
     - In A0 scan chain 0 ends on the spare ``cfg_clk`` flop, which B0 takes
       for ``CTRL.alias_check``. Every ``cfg_clk`` register of B0 lies on an
       ``s_axi_*`` path, so the chain would end on a register of a budgeted
       port whichever ``cfg_clk`` flop came last.
     - minor
     - The ``clk`` flop of chain 0 nearest to the chain's end that no port
       budget names leaves its place by its scan input and ends the chain,
       behind a second lockup latch on the leaf net of
       ``CTRL.alias_check``, open while ``cfg_clk`` is low.
     - floorplan and scan check on the B0 layout; scan shift simulation of
       the B0 netlist; shift-mode timing in the B0 sign-off

Review of the 1,000 MHz speed grade
-----------------------------------

Before the speed grade was laid out, a reading of the requirements, the
grade's plan and sign-off limits, the specification and the run records
worked cases through the plan and estimated from the 900 MHz records where
the grade lands. Nothing was run for it. The plan was changed for G1, G2 and
G4. G3 needed no change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - The core is 27,857 um2, so 52% allows 14,486 um2 of cells, taps and
       macros. A0 routes at 14,445 um2 and B0 at 14,473 um2, which leaves 13
       to 40 um2, under 1% of the standard-cell area, while closing at
       1,000 MHz adds repair. With the outline and the utilization both
       held at 52%, the check's window of 47% to 53% at placement would let
       a routed miss pass unnoticed.
     - serious
     - The outline binds, because the grade must drop into the same place
       on the chip. The routed utilization aims at 52%. Growth above it is
       spent only on timing at its cause and reported by class, and the
       routed figure is held at 53.0% or less, where run 10 routed with no
       overflow and passed sign-off.
     - the utilization check on the routed grade (``make
       1ghz_floorplan_check``): routed figure against the 52% aim and the
       53.0% bound
   * - G2
     - The loop keeps 112.4 ps at 1,111 ps in A0 (run 11), so about 1 ps at
       1,000 ps. About 353 ps of it is fixed in macro access and setup, the
       uncertainty and the clock, its cells are already SLVT, and B0's term
       comes on top. The grade's plan dropped A0's 50 ps bar with no reason
       given, and listed macro clock skew among its fixes.
     - serious
     - The grade's loop is held to the sign-off's setup bar, 0 ps at SS with
       the uncertainty and derates in, because A0's 50 ps was room for B0's
       term, which the grade already carries. A later change to the grade's
       loop needs a closure of its own. Macro clock skew is no fix, since
       every macro both launches and captures the loop, so the time must
       come from wire length and logic depth.
     - the routed loop report of the grade at SS (``make
       1ghz_final_report``), ``loop_worst`` held to 0 ps
   * - G3
     - The locked list of open testbench items holds a row ``*`` while the
       grade is closed, which admits any item of any level. A grade that
       failed the locked testbench or an equivalence check could be listed
       and end SIGNOFF OPEN with the lock check passing.
     - serious
     - No change. The row also keeps B0's open item listed, and a listed
       item is not signed off. The grade is accepted only with SIGNOFF
       PASS. A failing testbench, gate-level simulation, cycle match or
       equivalence check on the grade is a change of function, which is
       fixed in the RTL and never listed.
     - ``make signoff``, which accepts only SIGNOFF PASS for the grade
   * - G4
     - The sign-off adds the assumed 3 and 4 mW to each macro's own Liberty
       power from the workload, so run 11's 134.3 mW of macro power holds
       the models' 70.3 mW and the assumed 64 mW. The record of run 11
       called the whole of it the assumed power.
     - minor
     - The grade's sign-off limits say that the assumed power is added to
       the models' own. The record of run 11 and the specification give
       each share. The drop stays under 3% (1.71% at 142.0 mW in run 11).
     - run record "Run 11: A0 frozen as the start of B0" and the
       specification, section Power grid

Review of the 1,067 MHz speed grade
-----------------------------------

Before the 1,067 MHz grade was laid out, a reading of the requirements, the
grade's plan and sign-off limits, the specification, the 1,000 MHz grade's
run records, the class report script and the lookup RTL worked cases through
the plan. It estimated where 937.5 ps lands by taking 62.5 ps off the routed
class slacks of run g8, and nothing was run for it. The plan was changed for
H1, H2 and H3. The limits, the port budgets at the shorter period, hold,
insertion and skew, the static IR drop, the cell ceiling, the testbench's
clock at the grade's period and the locked row ``*`` (as in G3) held.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - H1
     - The plan estimated the loop near -20 ps and the step views into
       training near -27 ps at 937.5 ps from run g8, which recovered power
       after every setup repair and so spent slack on purpose. The loop fell
       from 72.9 ps in run g0, without recovery, to 30.6 ps in run g1. From
       g0's figures the loop keeps about +10 ps at 937.5 ps, so the need for
       RTL changes was not shown, while g0's price at 1,000 ps (33.7% SLVT,
       52.69% routed) shows that the SLVT share and the utilization bind.
     - serious
     - A first look at 937.5 ps comes before any RTL change. It synthesizes
       at that period and lays out with the 1,000 MHz grade's settings and
       power recovery held to a setup margin, and it times run g8 at
       937.5 ps for the failing endpoints and TNS of each class. Only a
       class that still misses with the flow's planned means is
       restructured.
     - run record "Speed grade at 1,067 MHz: first look": run h0 and run g8
       timed at 937.5 ps, with the SLVT share, the routed utilization and
       every class's slack
   * - H2
     - At run g0's placement the worst macro input ran from the redirect
       link register to a ``u_t4_lo`` read address through the checkpoint
       select, the four history folds and the hash (22 cells, 773.8 ps of
       cells, 53.2 ps of slack against the loop's 59.0 ps). The record of
       run g8 printed seven classes without it, and no change to the loop's
       decide logic shortens it.
     - serious
     - Every class of the class report is held to the setup bar, the
       redirect restart into the macro addresses by name, with a cycle-exact
       remedy of its own where it misses, for instance folding the restored
       history as the redirect is registered, inside the 327 ps that the
       610 ps input budget leaves.
     - class report at placement and after routing with every class
       printed, the class of macro inputs holding the redirect restart
       (``make 1067_place_classes``, ``make 1067_final_classes``), runs h0
       and h1
   * - H3
     - Partial tag matches or work moved into the early set add or move
       registers, and the equivalence checker then maps nothing. B0 against
       A0, with five added registers, stayed inconclusive. A register taken
       one cycle early from ``CTRL.walk_limit`` or ``CTRL.alias_check``,
       which are read live in the decide cycle, sees a ``cfg_clk`` write one
       edge late, and the testbench finds that only where a run writes on
       that edge.
     - serious
     - Each added or moved register is stated as an invariant over B0's
       registers, a ``cfg_clk`` register's next state across its edge
       included, and proved by induction on the grade's RTL. A copy with
       the invariant substituted is proved equal to B0's RTL, the three-part
       method that decided B0 against A0. No change that adds or moves
       registers is taken without that proof, and the specification keeps
       the method for any later change.
     - No such change was taken, since no class missed. The grade's RTL is
       B0's, and its routed netlist is proved against B0's patched RTL
       (``make 1067_equivalence_routed``).

Review of revision B1
---------------------

Before B1 was made, a reading of the requirements, the plan of revision B1,
B0's patch, A0's spare cells, B0's ECO script and record, B0's sign-off
configuration and the interface manual at commit bbe20b3 worked cases
through the plan. Nothing was run for it, and B0's routed DEF was not at
hand. The plan was changed for E1 to E4. The walk rule after each reset, the
read-back, reset and AXI4-Lite cases, the spares left after B0 (two INVx2,
three NAND2, one NOR2, three AOI21, three AOI22, two XOR2 and two XNOR2 in
the configuration group), setup on the ``cfg_clk`` paths, the layer names
and the equivalence checks held.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - After both resets ``CTRL`` reads 0x0000_010C. Software written for
       A0 sets the limit with a whole-word store (0x0000_0008,
       ``s_axi_wstrb`` 0xF). The held write bit takes ``s_axi_wdata[8]``,
       which is 0, and the write clears ``alias_check``, so A0's rule
       applies from the next walk. The testbench wrote the limit with
       ``s_axi_wstrb`` 0x1 alone and never met the case.
     - serious
     - A write with byte 1 strobed stores bit 8 as written, in B0 and B1
       alike, and the interface manual and the integration notes say so.
       B1 software writes the limit with ``s_axi_wstrb[0]`` alone, with bit
       8 set, or by read-modify-write.
     - B1 testbench run ``walk_limit``: whole-word stores of the limit in
       mid-walk with bit 8 clear (no aliased step after it) and with bit 8
       set (aliased steps again), compared with the reference model
   * - E2
     - B0's script, like the sign-off's ECO round, takes out the wiring of
       each touched net and routes it again. B0 was routed on M2 to M7,
       and B1 touches at least the ``s_axi_aresetn`` load net, which
       reaches the reset gate of every configuration register, and the ID
       select. If either has a segment on M5 to M7, routing it again on M1
       to M4 removes V4 or M5 shapes and the held layers fail, while
       letting the router use M5 changes those masks.
     - serious
     - A touched net keeps its B0 wiring. Only the added branch is routed,
       from a point of the net on M1 to M4, and a removed branch is cut
       below V4. Taps are chosen after listing each touched net's layers
       in B0's DEF, where every net that B1 touches runs on M1 to M4.
     - B1 sign-off with the layers V4 to M9 held (check ``frozen``);
       record "Revision B1" lists each touched net with the wire added and
       removed
   * - E3
     - The worst hold into a configuration register in A0 ran from
       ``s_axi_aresetn`` to a walk-limit bit that resets to 1 (13.8 ps).
       B0's worst functional hold at FF is +10.3 to +10.5 ps, the minimum
       input delay of the ``s_axi_*`` ports is 0 ps, a spare NAND beside
       the flop is one stage shorter than B0's AND, and a metal-only
       change cannot add a hold buffer.
     - minor
     - Hold at FF on that path is a stated figure, with a spare gate in
       series (an XOR2 with one input on the tie net) as the remedy.
     - B1 sign-off, hold at FF in both modes; the path's slack in record
       "Revision B1"
   * - E4
     - The platform routes clock leaves partly on M4. The frozen check's
       ``clock_tree`` compares cells, places and sinks, and the held layers
       start at V4, so a clock leaf or a neighbour that the router moved
       inside the lower layers would pass. A trial of B0 lost hold to a
       rerouted clock leaf.
     - minor
     - B1's configuration bounds the frozen check's ``nets_rerouted`` by a
       goal at the number of nets that the change touches, and a clock net
       among them fails.
     - the goal in B1's sign-off (record "Revision B1")

Review of the 4K-entry derivative
---------------------------------

After release 1.3, before the derivative was designed, a reading of the
requirements and the whole plan, with its section on a derivative that
doubles the BTB to 4K entries in sixteen ``fakeram_256x64`` macros (26
macros in all) in an outline of its own, worked cases through the plan and
checked its sizes against the kit's LEF and Liberty views of both macros.
Nothing was run for it. The macro area (14,045 um2), the core at 52% (about
39,400 um2), the die (248.6 x 165.7 um), the row widths and the density of
the assumed macro power (2.14 mW per 1,000 um2, against 2.18 in A0) held.
The plan put the farthest macro 150 um from the decision logic in x, which
cannot occur in a core 244 um wide, and its loop estimate was corrected to
the 100 um of the floorplan. The plan was changed for K1 to K4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - K1
     - The write queue holds word A for bank 0, row 17, and word B for bank
       0, row 90, while block lookups run. In cycle n the late decision
       grants slot n + 1 to A, and slot n + 2 goes to B by the throughput
       rule. With a copy of the write data near each group of macros, B
       must be in the group's copy by edge n + 2, so the copy is loaded at
       edge n + 1 under the late grant of cycle n. Either 64 flops in each
       of six places become loop endpoints at the ends of the die, or row
       90 is written with A. B1 has no such stage, because the queue's head
       drives the macros' write data.
     - serious
     - No copy of the write data is kept per group. The queue's head drives
       all 16 macros, as in B1, and the specification states that a copy
       that follows the head is a loop endpoint. The route of the
       write-data bus is planned with the floorplan, along the centre band
       and into each place through its channel.
     - derivative testbench: consecutive BTB writes to one bank, and to two
       banks in different places, each read back by a later lookup and
       compared with the reference model; the loop report's list of
       endpoints, with no write-data copy among them
   * - K2
     - The plan expected the loop near +10 ps at first placement against a
       routed bar of 0 ps, and placed timing was gated only at 5% of the
       period (-55.6 ps). A loop that passes that gate lands below 0 ps
       after the clock tree, when restructuring costs most. The further
       claim that 30 ps of clock derate and skew are lost from placement to
       routing is not borne out by A0's record, where the loop went from
       99.0 ps placed with ideal clocks to 98.5 ps routed.
     - serious
     - The loop and the way-valid join are judged at placement with ideal
       clocks against their routed bars, and a miss there is fixed before
       clock tree synthesis, by the flow's means first and by cycle-exact
       restructuring after them.
     - the loop and join report (``flow/report_loop_join.tcl``) at
       placement against its routed counterpart, in run record
       "Derivative with a 4K-entry BTB: first look"
   * - K3
     - The band at the ends of the rows is about 77 um high and the west
       pair 42 um, so each gap beside the pair is about 18 um. The 107
       AXI4-Lite pins need about 21 um at the windows' pitch of 0.192 um.
       The configuration logic, which the plan kept at the west end of the
       band, had the west pair in its place.
     - minor
     - The pins are spread over both gaps (about 35 um), or stand beside
       the west end of the north row with that row set back from the edge.
       The configuration logic sits in the band east of the west pair.
     - pin placement and the floorplan check (``make 4k_floorplan_check``,
       ``scripts/check_floorplan.py --layout 4k``) on the first placed
       derivative
   * - K4
     - A0 kept 50 ps on the loop and 100 ps at the way-valid join, because
       one spare gate costs 80 to 140 ps at SS with the clock tree frozen.
       The derivative was planned at about +10 ps against a bar of 0 ps, so
       a change like B0's at each way's valid join would leave it at -70 to
       -130 ps, which no metal change can recover. The room that the plan
       saw in the spares held only for changes outside the loop.
     - minor
     - The derivative keeps A0's bars, at least 50 ps on the routed loop and
       100 ps through the way-valid join. The flow's means come first (the
       1,067 MHz grade's loop takes about 895 ps, where B0's takes about
       1,048 ps), then cycle-exact restructuring.
     - the loop and join reports on the derivative's routed design, in run
       record "Derivative with a 4K-entry BTB: first full pass"
