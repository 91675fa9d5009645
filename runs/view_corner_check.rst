Corner check of the hand-off timing views
=========================================

A timing view written with several corners loaded gets the slow corner's
delays in its fast view, which hides hold misses where the block is placed.
The views of every part are written one corner to a session (integration
notes, section "Views"), and since commit 882ad86 ``make signoff`` also
checks the result: ``scripts/liberty_corners.py`` reads a part's three
Liberty views and requires each delay arc (the clock tree's paths and every
clock-to-output) to be faster in the fast view than in the typical one, and
there than in the slow one, in its first table entry and in its mean. Setup
and hold arcs are checked for presence in every view, not compared.

``make signoff THREADS=8`` on a clean clone of 882ad86 with an empty home
folder, beside the locked files, took 63 minutes and ended in SIGNOFF PASS
for all four parts (the ``lock`` check applied in each) with 61 passed and
0 failed, the proof of B0 against A0 open as before. The routed DEFs of all
four parts are byte for byte those of release 1.2. The check's lines
(shortened):

.. code-block:: text

   PASS liberty_corners      asterion_bpu: 308 delay arcs (616 tables) ordered fast < typical < slow ...; 496 setup and hold arcs ...
   PASS liberty_corners_bad  FAIL liberty_corners: 616 of 616 delay tables are not ordered fast < typical < slow; first: clk ... (max_clock_tree_path) cell_rise first entry: fast 255.77, typical 188.99, slow 255.77 ...
   PASS b0_liberty_corners   asterion_bpu: 308 delay arcs (616 tables) ordered fast < typical < slow ...; 500 setup and hold arcs ...
   PASS 1ghz_liberty_corners asterion_bpu: 308 delay arcs (616 tables) ordered fast < typical < slow ...; 500 setup and hold arcs ...
   PASS 1067_liberty_corners asterion_bpu: 308 delay arcs (616 tables) ordered fast < typical < slow ...; 500 setup and hold arcs ...
   PASS liberty_corners_cases block: 3 delay arcs (6 tables) ordered ...; the swapped and the missing fast view each FAIL
   PASS signoff              SIGNOFF PASS asterion_bpu: 29 passed
   PASS b0_signoff           SIGNOFF PASS asterion_bpu_b0: 30 passed
   PASS signoff_1ghz         SIGNOFF PASS asterion_bpu_1ghz: 29 passed
   PASS signoff_1067         SIGNOFF PASS asterion_bpu_1067: 29 passed
   time 63 min 3 s
   open items among the passed: b0_a0_equivalence
   61 passed, 0 failed

``liberty_corners_bad`` is A0's views with the slow view copied over the
fast one, then with the fast view removed: the check fails on both, as it
must. ``bash .ci/run`` on a clean clone of 882ad86 with an empty home
folder: 26 passed, 0 failed, 8 min 10 s.
