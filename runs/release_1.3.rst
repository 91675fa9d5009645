Release 1.3
===========

Release 1.3 delivers the five parts of Asterion-BPU from commit b2fedab:
A0, B0 and both speed grades as in release 1.2, and revision B1, the
metal-only change of B0 (record "Revision B1"). All five were rebuilt from a
clean clone of that commit by ``make signoff THREADS=8`` with an empty home
folder, in a folder beside the locked files, and signed off there.
``signoff run --release`` was then run on each, from a second checkout of
the same commit that reads the results of the first.

make signoff
------------

The run took 126 minutes, with the whole sign-off runs beside the make
steps (six jobs each, two at a time) and, from minute 59, the release runs
below beside it. Every step passed but the proof of B0 against A0, which is
listed as open. The lines of B1 and the verdicts:

.. code-block:: text

   PASS b1                 PASS eco_wiring prepare: 11 nets of the change, 11 to route, 43 elements cut;...
   PASS b1_handoff         exit 0
   PASS b1_report          routed cells 37276;routed slvt_pct 8.9;routed design area 14473 um^2 52% utilization
   PASS b1_paths           exit 0
   PASS b1_floorplan_check PASS routed_utilization: 51.955% ...
   PASS b1_cell_count      PASS cell_count: 28960 synthesized cells with INFLIGHT_ENTRIES = 16 (+6.1% ...)
   PASS b1_slvt_share      PASS slvt_share: 3319 of 37282 standard cells are SLVT, 8.9%; limit 32%
   PASS b1_clock_report    exit 0
   PASS b1_scan_sim        exit 0
   PASS b1_liberty_corners PASS liberty_corners: asterion_bpu: 308 delay arcs (616 tables) ordered ...
   PASS b1_lef_match       PASS lef_match: build/handoff_b1/asterion_bpu.lef equals build/handoff_b0/asterion_bpu.lef
   PASS b1_lef_match_bad   FAIL lef_match: ... differs from ...;PASS b1_lef_match_bad: the check failed ...
   PASS b1_equivalence     EQUIVALENT (exit 0) ...
   PASS b1_eco_bad         FAIL eco_wiring: _29132_: routed on M5: ...;FAIL eco_wiring: router violation ...
   PASS b1_drc_window      PASS drc_window: the change adds no marker in the window
   PASS b1_drc_window_bad  FAIL drc_window: 2 markers that the start does not have;PASS b1_drc_window_bad: ...
   PASS b1_sim_x           exit 0
   PASS cycle_match        PASS RTL ... 20271 of 20271 cycles ...; PASS B1, routed, CTRL.alias_check set from reset ...
   verdict signoff SIGNOFF PASS asterion_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   verdict b0_signoff SIGNOFF PASS asterion_bpu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   verdict signoff_1ghz SIGNOFF PASS asterion_bpu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   verdict signoff_1067 SIGNOFF PASS asterion_bpu_1067: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   verdict b1_signoff SIGNOFF PASS asterion_bpu_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   time 126 min 9 s
   open items among the passed: b0_a0_equivalence
   79 passed, 0 failed

The ``lock`` check passed in all five runs, since the clone stood beside the
locked files. The ``record`` check passed in all five, so their figures
equal those of ``runs/signoff.csv``: A0 is run 11, B0 is run b0_4, B1 is run
b1_2, the 1,000 MHz grade is run g8 and the 1,067 MHz grade is run h1. The routed DEFs of A0, B0 and both grades
are byte for byte those of release 1.2 (sha256 beginning 873922dd0283a55b,
67b249e3edfc67da, 6a07f4033cc16f1c and b33e20bf8fd9a344), and B1's is run
b1_2's (3c73df966799a387). B1's LEF abstract equals B0's, and the LEFs of
B0 and both grades equal A0's. The cycle-match record
(``runs/cycle_match.rst``) was written by this run, with B1's two rows.

Release runs
------------

``signoff run CONFIG --release`` for all five, three jobs each, from a
checkout of the same commit beside the locked files, reading the first
clone's results. A0's and B0's started 59 minutes into ``make signoff``,
once their own sign-off had passed, B1's 67 minutes in and the grades' 84
minutes in, and all had ended 29 minutes after ``make signoff``:

.. code-block:: text

   SIGNOFF PASS asterion_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS asterion_bpu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS asterion_bpu_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS asterion_bpu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS asterion_bpu_1067: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All five reports mark the run as a release run, and the ``lock`` and
``record`` checks passed in each. In every part the one mutant that
survives is the lost reset of the resolution buffer's second entry, as the
README lists, and six more mutants were set aside by the check's own rule
and redrawn.

Open at the release
-------------------

The equivalence checker's comparison of the routed B0, with
``CTRL.alias_check`` held clear, against the routed A0 still ends
inconclusive (``b0_a0_equivalence`` in ``signoff/pending``), and the
three-part proof decides it for every power-up in which B0's added
registers hold their reset values, as in releases 1.0 to 1.2. The other
open items are those that the README lists. Nothing of B1 or of either
speed grade is open.
