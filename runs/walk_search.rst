Run 10: walk retraining with a search, laid out again and signed off
====================================================================

A second review of the plan found that walk retraining wrote a target that
was absent from the looked-up steps at step ``k + 1`` without reading that
step's set, so a live target there could be lost while the correct one
stood further along the walk (``doc/design_review.rst``, R5). The testbench
run ``search`` shows it on the signed-off design of run 9 (commit eb662e3):

.. code-block:: text

   cycle 1320: T1 at step 1 resolved to T3: the walk of 1b50ee67e840 predicts T3 at step 2, expected T3 at step 3
   BENCH FAIL

The specification now has training search the walk's later steps with
table reads in lookup slots that no prediction could use, and replace the
least-used step only when the target is new (section Training). The RTL
change is commit dea1e55. A search read joins the early candidate set, and
its compare tags reach the compare as a registered difference from the held
lookup's, so nothing is added to the redirect loop. Synthesis gives 27,258
cells and 9,887 registers, against 25,397 and 9,607 in run 9. The outline of
run 9 is kept.

Run 10 is ``make final`` on commit 437c4dc with eight threads, followed by
the whole sign-off with ``--record``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   figures: ... synth_cells=27258 ... setup_slack_ns=0.085452 hold_slack_ns=0.006733 ...
   SIGNOFF PASS asterion_bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - synthesized cells
     - 25,397
     - 27,258
   * - placed WNS at SS, ideal clocks, ps
     - 77.0
     - 77.7
   * - setup slack at SS (sign-off), ps
     - 88.1
     - 85.5
   * - hold slack, worst mode and corner (sign-off), ps
     - 10.1
     - 6.7 (shift, FF); 9.5 in the functional mode at FF
   * - redirect loop at SS, routed, ps
     - 86.7
     - 88.0
   * - B0 join at SS, routed, ps
     - 164.6
     - 162.5
   * - B0 trial: worst join after the change, ps
     - 137.7
     - 137.4
   * - utilization, placed / routed
     - 51.8% routed
     - 52.1% / 53.0%
   * - SLVT share, placed / routed
     - 10.5% / 12.8%
     - 16.6% / 21.6%
   * - insertion at SS, all sinks, ps
     - 222 to 259
     - 206 to 264
   * - skew at SS, all sinks, ps
     - 36.7
     - 58.3
   * - static IR drop, worst rail
     - 1.71%
     - 1.71%
   * - router violations, overflow
     - 0, 0
     - 0, 0

The routed utilization is one point above the 52% that the outline was
derived for at the first RTL freeze, because the search adds about 280
registers and the tree and repair grow with them. The placed design stands
at 52.1%, inside the floorplan check's window, and the outline was not
changed, since macros, pins and the grid are laid out on it.

The skew between macro clock pins grew to 58 ps (macro pins 206 to 264 ps),
within the 80 ps limit. The worst hold slack is now the scan-shift mode at
FF, 6.7 ps.

Not checked or open
-------------------

- The mutant check drew new mutants for the changed RTL, and three of them
  survived in run 10: one compare of the least-used choice in ``u_update``
  stuck at 1, the alternate bit of step 9's walk record inverted, and entry
  8's term of the release mask stuck at 0. Directed checks in the ``walks``
  and ``stale`` runs catch all three since commit f504589. The sign-off's
  mutant check, rerun alone on that commit, catches 29 of 30 in the whole
  draw by the design's own bench and 19 of 20 in the control draw. The
  mutant of the resolution buffer's reset survives as before.
- With seeds 2 and 3 the ``walks`` run's random program does not reach a
  walk that ends at step 12, and the run fails its own coverage check. The
  default seed, which the sign-off uses, passes.

``make signoff`` on a clean clone of commit 1891427 repeated run 10 from the
RTL: the same design area of 14,778 um2, SIGNOFF PASS with 29 checks (the
record check matching this run), and the project's own checks, 12 passed and
0 failed. On commit b412788 the same command failed one step, because the
simulator printed warnings about bench variables used ahead of their
declaration after the last line BENCH PASS.
