Run 11: A0 frozen as the start of B0
====================================

Run 11 is A0 as it is frozen and handed to the B0 change: the RTL of commit
ef9f225, which follows the review of walk retraining's search (cases S1
and S2 of the design review), laid out with the flow settings of run u4.
``make final`` rebuilt it from the RTL to GDS in 2 minutes with eight
threads, and the DEF is the one of run u4. The whole sign-off ran on it
with ``--record``.

.. code-block:: text

   SIGNOFF PASS asterion_bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles=20000 bench_throughput_pct=100 bench_search_full_cycles=1366 synth_cells=29170
     die_area_um2=29349 core_area_um2=27857 cell_area_um2=5888.8 wire_length_um=3.91e+05 power_mw=141.99
     period_ns=1.111 setup_slack_ns=0.10899 hold_slack_ns=0.010257 timed_endpoints=43272

The worst hold is 10.3 ps, in scan shift at FF (10.7 ps in the functional
mode at FF, 20.7 ps at SS). The mutants check caught 29 of 30 by the design's
own bench and 19 of 20 in control logic. The survivor is the lost reset of
the resolution buffer's second entry, which the project's proof shows no
output can see (``scripts/lost_reset_proof.py``, with the limits stated
there). Coverage is 99.5% of lines and 99.0% of branches.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - synthesized cells
     - 27,258
     - 29,170
   * - setup at SS, sign-off
     - +85.5 ps
     - +109.0 ps
   * - hold, sign-off
     - +6.7 ps
     - +10.3 ps
   * - redirect loop at SS
     - 88.0 ps
     - 112.4 ps
   * - B0 join at SS
     - 162.5 ps
     - 175.5 ps
   * - routed utilization
     - 53.0%
     - 51.9%
   * - SLVT share, routed
     - 21.6%
     - 8.3%
   * - insertion at SS, every sink
     - 206 to 264 ps
     - 222 to 278 ps
   * - skew at SS, every sink
     - 58.3 ps
     - 55.8 ps
   * - static IR drop
     - 1.71%
     - 1.71%
   * - power, workload at TT
     - 143.2 mW
     - 142.0 mW

The macros take 134.3 mW of the 142.0, in two shares. The sign-off adds the
specification's assumed macro power (3 mW for each BTB macro and 4 mW for
each table macro, 64.0 mW for the 18) to each macro's own power from its
Liberty model over the workload, and reports the sum as the macro power. It
gives no split, so the split is taken from its power figures. The internal,
switching and leakage power of the report add up to 78.0 mW, which is the
power of every instance from its Liberty model, and the total of 142.0 mW
is that and the assumed 64.0 mW. The 18 macro rows of the sign-off's power
table by instance add up to 70.3 mW (2.55 to 2.60 mW for each BTB macro and
4.97 to 4.98 mW for each table macro), and the standard cells take the other
7.7 mW.

.. list-table::
   :header-rows: 1

   * - macro power, run 11
     - BTB macros (8)
     - table macros (10)
     - all 18
   * - own power from the Liberty models, workload at TT
     - 20.5 mW
     - 49.8 mW
     - 70.3 mW
   * - assumed, 3 and 4 mW for each macro
     - 24.0 mW
     - 40.0 mW
     - 64.0 mW
   * - sum, the sign-off's macro power
     - 44.5 mW
     - 89.8 mW
     - 134.3 mW

The static drop of 1.71% is computed with both shares. B0's sign-off (run
b0) splits the same way, with 70.3 mW from the models and 142.1 mW in all.
Figures through the macros rest on their typical-only views with a 10%
derate, so they are estimates.
