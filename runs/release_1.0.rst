Release 1.0
===========

Release 1.0 delivers both revisions of Asterion-BPU from commit 70c3f70:
A0, built from the RTL to GDS, and B0, made by its ECO on A0's routed
database. Both were rebuilt from a clean clone of that commit by ``make
signoff THREADS=8`` and signed off there, and ``signoff run --release`` was
then run on each in the same clone.

make signoff
------------

The run took 45 minutes, with the two whole sign-off runs beside the make
steps (four jobs each):

.. code-block:: text

   PASS final              cells 29170
   PASS handoff            exit 0
   PASS sim-seeds          exit 0
   PASS sim-x              exit 0
   PASS floorplan_check    PASS utilization: 50.9% ...
   PASS cell_count         PASS cell_count: 29170 synthesized cells with INFLIGHT_ENTRIES = 16 (+6.8% against the planned 27300; accepted within 10%)
   PASS slvt_share         PASS slvt_share: 2213 of 33984 standard cells are SLVT, 6.5%; limit 32%
   PASS clock_report       exit 0
   PASS equivalence_routed EQUIVALENT (exit 0) ...
   PASS scan_sim           exit 0
   PASS eco_trial          Design area 14447 um^2 52% utilization.
   PASS b0                 cells 28960
   PASS b0_handoff         exit 0
   PASS b0_report          Design area 14473 um^2 52% utilization.
   PASS b0_budget          exit 0
   PASS b0_floorplan_check PASS utilization: 52.0% ...
   PASS b0_cell_count      PASS cell_count: 28960 synthesized cells with INFLIGHT_ENTRIES = 16 (+6.1% against the planned 27300; accepted within 10%)
   PASS b0_slvt_share      PASS slvt_share: 3319 of 37282 standard cells are SLVT, 8.9%; limit 32%
   PASS b0_clock_report    exit 0
   PASS b0_scan_sim        exit 0
   PASS b0_equivalence     EQUIVALENT (exit 0) ...
   OPEN b0_a0_equivalence  exit 2, listed in signoff/pending; INCONCLUSIVE (exit 2): budget-exhausted ... at 569 s
   PASS b0_sim_x           exit 0
   PASS cycle_match        PASS RTL 20271 of 20271 cycles, 13201 predictions; PASS A0, routed ...; PASS B0, routed ...
   PASS signoff            SIGNOFF PASS asterion_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS b0_signoff         SIGNOFF PASS asterion_bpu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   time 45 min 26 s
   open items among the passed: b0_a0_equivalence
   26 passed, 0 failed

The sign-off figures equal those recorded in ``runs/signoff.csv`` (the
``record`` check passed for both), so A0 is run 11 and B0 is run b0_4 bit
for bit: B0's DEF and netlist were also seen identical when made with four
and with eight threads. The cycle-match record (``runs/cycle_match.rst``)
was written by this run. The hand-off views of both revisions were written
afresh into ``build/handoff`` and ``build/handoff_b0``. B0's LEF abstract
equals A0's byte for byte.

Release runs
------------

``signoff run signoff/asterion_bpu.toml --release`` and ``signoff run
signoff/asterion_bpu_b0.toml --release``, side by side with seven jobs each,
in the same clone (about 28 minutes):

.. code-block:: text

   SIGNOFF PASS asterion_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS asterion_bpu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports mark the run as a release run. At the release bars the
design's own testbench alone gives the coverage: 99.5% of lines and 99.0%
of branches for A0, 99.6% and 99.1% for B0. Mutants: 30 of 30 caught in
each revision's whole draw, and 19 of 20 in control logic, where the
survivor is the lost reset of the resolution buffer's second entry in both,
as the README lists.

Open at the release
-------------------

The equivalence checker's comparison of the routed B0, with
``CTRL.alias_check`` held clear, against the routed A0 ends inconclusive
(``b0_a0_equivalence`` in ``signoff/pending``, record "Revision B0 on the
routed A0 database", section "The two equivalence checks of B0"). It fails
on a changed gate, and the proof in the other direction passes.
