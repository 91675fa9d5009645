Release 1.2
===========

Release 1.2 delivers the four parts of Asterion-BPU from commit 45dd95c:
A0 and B0 at 900 MHz and the speed grade at 1,000 MHz as in release 1.1,
and the speed grade at 1,067 MHz. All four were rebuilt from a clean clone
of that commit by ``make signoff THREADS=8`` with an empty home folder and
signed off there. ``signoff run --release`` was then run on each, from a
second checkout of the same commit that reads the results of the first.

make signoff
------------

The run took 68 minutes, with the whole sign-off runs beside the make steps
(six jobs each, two at a time):

.. code-block:: text

   PASS final              synthesis cells 29170;synthesis slvt_pct 16.6;...
   PASS handoff            exit 0
   PASS sim-seeds          exit 0
   PASS sim-x              exit 0
   PASS floorplan_check    PASS utilization: 50.9% ...
   PASS routed_check       PASS routed_utilization: 51.855% ...; at or under the 52% target ...
   PASS cell_count         PASS cell_count: 29170 synthesized cells ... (+6.8% against the planned 27300; accepted within 10%)
   PASS slvt_share         PASS slvt_share: 2213 of 33984 standard cells are SLVT, 6.5%; limit 32%
   PASS routed_slvt_share  PASS slvt_share: 3059 of 37056 standard cells are SLVT, 8.3%; limit 32%
   PASS clock_report       exit 0
   PASS equivalence_routed EQUIVALENT (exit 0) ...
   PASS scan_sim           exit 0
   PASS eco_trial          eco trial design area 14447 um^2 52% utilization
   PASS b0                 synthesis cells 28960;synthesis slvt_pct 10.2;routed design area 14473 um^2 52% utilization
   PASS b0_handoff         exit 0
   PASS b0_report          routed cells 37276;routed slvt_pct 8.9;routed design area 14473 um^2 52% utilization
   PASS b0_budget          exit 0
   PASS b0_floorplan_check PASS routed_utilization: 51.955% ...; at or under the 52% target ...
   PASS b0_cell_count      PASS cell_count: 28960 synthesized cells ... (+6.1% against the planned 27300; accepted within 10%)
   PASS b0_slvt_share      PASS slvt_share: 3319 of 37282 standard cells are SLVT, 8.9%; limit 32%
   PASS b0_clock_report    exit 0
   PASS b0_scan_sim        exit 0
   PASS b0_equivalence     EQUIVALENT (exit 0) ...
   OPEN b0_a0_equivalence  exit 2, listed in signoff/pending; INCONCLUSIVE (exit 2): budget-exhausted ... at 629 s
   PASS b0_a0_equivalence_tied PASS b0_invariant: the step holds ...
   PASS b0_sim_x           exit 0
   PASS 1ghz_final         synthesis cells 28366;synthesis slvt_pct 10.4;...
   PASS 1ghz_handoff       exit 0
   PASS signoff            SIGNOFF PASS asterion_bpu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS 1ghz_final_report  routed cells 37230;routed slvt_pct 16.1;routed design area 14464 um^2 52% utilization
   PASS 1ghz_floorplan_check PASS utilization: 50.9% ...
   PASS 1ghz_routed_check  PASS routed_utilization: 51.923% ...; at or under the 52% target, within the 53.0% bound ...
   PASS 1ghz_cell_count    PASS cell_count: 28366 synthesized cells ... (-5.5% against the planned 30029; accepted within 10%)
   PASS 1ghz_routed_slvt_share PASS slvt_share: 5995 of 37236 standard cells are SLVT, 16.1%; limit 32%
   PASS 1ghz_clock_report  exit 0
   PASS 1ghz_equivalence_routed EQUIVALENT (exit 0) ...
   PASS 1ghz_scan_sim      exit 0
   PASS 1ghz_sim_x         exit 0
   PASS 1067_final         synthesis cells 28860;synthesis slvt_pct 15.8;...
   PASS 1067_handoff       exit 0
   PASS b0_signoff         SIGNOFF PASS asterion_bpu_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS 1067_final_report  routed cells 38471;routed slvt_pct 21.6;routed design area 14565 um^2 52% utilization
   PASS 1067_floorplan_check PASS utilization: 51.4% ...
   PASS 1067_routed_check  PASS routed_utilization: 52.286% ...; 0.286 points (79.7 um2) over the 52% target, within the 53.0% bound ...
   PASS 1067_cell_count    PASS cell_count: 28860 synthesized cells ... (+0.0% against the planned 28860; accepted within 10%)
   PASS 1067_routed_slvt_share PASS slvt_share: 8307 of 38477 standard cells are SLVT, 21.6%; limit 32%
   PASS 1067_clock_report  exit 0
   PASS 1067_equivalence_routed EQUIVALENT (exit 0) ...
   PASS 1067_scan_sim      exit 0
   PASS 1067_sim_x         exit 0
   PASS btb_duplicate      exit 0
   PASS btb_duplicate_bad  exit 0
   PASS cycle_match        PASS RTL ... 20271 of 20271 cycles ...; PASS 1,067 MHz grade, routed, CTRL.alias_check set ...
   PASS signoff_1ghz       SIGNOFF PASS asterion_bpu_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS signoff_1067       SIGNOFF PASS asterion_bpu_1067: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   time 67 min 38 s
   open items among the passed: b0_a0_equivalence
   55 passed, 0 failed

The clean clone stood in a folder with no locked files beside it, so the
``lock`` check had nothing to compare there and was not applicable in these
four runs. It was run in the release runs below, which read the locked
files. The ``record`` check passed in all four, so the figures equal those
of ``runs/signoff.csv``: A0 is run 11, B0 is run b0_4, the 1,000 MHz grade
is run g8 and the 1,067 MHz grade is run h1. The routed DEFs of all four
were also seen identical, byte for byte, to those of the runs that were
recorded, which shows that A0, B0 and the 1,000 MHz grade rebuild as
released. The hand-off views of the four parts were written afresh into
``build/handoff``, ``build/handoff_b0``, ``build/handoff_1ghz`` and
``build/handoff_1067``, and the LEF abstracts of B0 and both grades equal
A0's byte for byte. The cycle-match record (``runs/cycle_match.rst``) was
written by this run.

Release runs
------------

``signoff run CONFIG --release`` for all four side by side, three jobs
each, from a checkout of the same commit beside the locked files (47
minutes):

.. code-block:: text

   SIGNOFF PASS asterion_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS asterion_bpu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS asterion_bpu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS asterion_bpu_1067: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All four reports mark the run as a release run, and the ``lock`` and
``record`` checks passed in each. At the release bars the design's own
testbench alone gives the coverage: 99.5% of lines and 99.0% of branches for
A0, 99.6% and 99.1% for B0 and for both grades, whose RTL and testbench are
B0's. Mutants: 30 of 30 caught in each part's whole draw, and 19 of 20 in
control logic, where the survivor is the lost reset of the resolution
buffer's second entry in all four, as the README lists.

Open at the release
-------------------

The equivalence checker's comparison of the routed B0, with
``CTRL.alias_check`` held clear, against the routed A0 still ends
inconclusive (``b0_a0_equivalence`` in ``signoff/pending``), and the
three-part proof decides it for every power-up in which B0's added
registers hold their reset values, as in releases 1.0 and 1.1. The other
open items are those that the README lists. Nothing of either speed grade
is open.
