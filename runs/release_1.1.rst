Release 1.1
===========

Release 1.1 delivers the three parts of Asterion-BPU from commit 625a7f9:
A0 and B0 at 900 MHz as in release 1.0, and the speed grade at 1,000 MHz.
All three were rebuilt from a clean clone of that commit by ``make signoff
THREADS=8`` and signed off there, and ``signoff run --release`` was then run
on each in the same clone.

make signoff
------------

The run took 58 minutes, with the whole sign-off runs beside the make steps
(six jobs each, two at a time):

.. code-block:: text

   PASS final              synthesis cells 29170;synthesis slvt_pct 16.6;floorplan estimate utilization 52.7%;...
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
   OPEN b0_a0_equivalence  exit 2, listed in signoff/pending; INCONCLUSIVE (exit 2): budget-exhausted ... at 614 s
   PASS b0_a0_equivalence_tied PASS b0_invariant: the step holds ...
   PASS b0_sim_x           exit 0
   PASS 1ghz_final         synthesis cells 28366;synthesis slvt_pct 10.4;floorplan estimate utilization 52.6%;...
   PASS 1ghz_handoff       exit 0
   PASS signoff            SIGNOFF PASS asterion_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS 1ghz_final_report  routed cells 37230;routed slvt_pct 16.1;routed design area 14464 um^2 52% utilization
   PASS 1ghz_floorplan_check PASS utilization: 50.9% ...
   PASS 1ghz_routed_check  PASS routed_utilization: 51.923% ...; at or under the 52% target, within the 53.0% bound ...
   PASS 1ghz_cell_count    PASS cell_count: 28366 synthesized cells ... (-5.5% against the planned 30029; accepted within 10%)
   PASS 1ghz_routed_slvt_share PASS slvt_share: 5995 of 37236 standard cells are SLVT, 16.1%; limit 32%
   PASS 1ghz_clock_report  exit 0
   PASS 1ghz_equivalence_routed EQUIVALENT (exit 0) ...
   PASS 1ghz_scan_sim      exit 0
   PASS 1ghz_sim_x         exit 0
   PASS cycle_match        PASS RTL ... 20271 of 20271 cycles ...; PASS 1,000 MHz grade, routed, CTRL.alias_check set ...
   PASS b0_signoff         SIGNOFF PASS asterion_bpu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS signoff_1ghz       SIGNOFF PASS asterion_bpu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   time 57 min 45 s
   open items among the passed: b0_a0_equivalence
   41 passed, 0 failed

The ``record`` check passed in all three sign-offs, so the figures equal
those of ``runs/signoff.csv``: A0 is run 11, B0 is run b0_4 and the grade is
run g8. Their routed DEFs were also seen identical, byte for byte, to those
of the runs that were recorded. The hand-off views of the three parts were
written afresh into ``build/handoff``, ``build/handoff_b0`` and
``build/handoff_1ghz``, and the LEF abstracts of B0 and of the grade equal
A0's byte for byte. The cycle-match record (``runs/cycle_match.rst``) was
written by this run.

Release runs
------------

``signoff run CONFIG --release`` for A0 and B0 side by side with four jobs
each, and for the grade with five, in the same clone (33 minutes for A0 and B0, 28 for the grade):

.. code-block:: text

   SIGNOFF PASS asterion_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS asterion_bpu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS asterion_bpu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All three reports mark the run as a release run. At the release bars the
design's own testbench alone gives the coverage: 99.5% of lines and 99.0% of
branches for A0, 99.6% and 99.1% for B0 and for the grade, whose RTL and
testbench are B0's. Mutants: 30 of 30 caught in each part's whole draw, and
19 of 20 in control logic, where the survivor is the lost reset of the
resolution buffer's second entry in all three, as the README lists.

Open at the release
-------------------

The equivalence checker's comparison of the routed B0, with
``CTRL.alias_check`` held clear, against the routed A0 still ends
inconclusive (``b0_a0_equivalence`` in ``signoff/pending``), and the
three-part proof decides it for every power-up in which B0's added
registers hold their reset values, as in release 1.0. The other open items
are those that the README lists. Nothing of the speed grade is open.
