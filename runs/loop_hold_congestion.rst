Run 5: loop slack, hold buffers and congestion
==============================================

The RTL with the in-flight records held as registers behind their clock
gates synthesized to 25,397 cells. Its routed design missed two targets:

.. code-block:: text

   loop_worst 45.8
   global_route_overflow 1
   faults
   redirect loop slack 45.8 ps is under 50; global route overflow 1

The worst loop path ran from ``u_direction.u_t2_hi.u_macro/rdata_out[55]`` to
``u_btb.u_bank0_way2.u_macro/addr_in[3]`` and carried three hold buffers
(``hold8339``, ``hold8340``, ``hold17422``, 66 ps) on the shared end of the
address net, because the registered index sets reach the same macro pins by
short paths. The repair had added 9,316 hold buffers in all, and 8,397 of
those that remained ended at scan inputs. Before repair 7,403 scan inputs
had less than 10 ps of hold slack (median 2.7 ps, worst -10.9 ps): the
chains were stitched by place before the tree existed, so most neighbours in
a chain hang on different leaves. The overflow, one track on one M4 gcell
edge at (126, 87) um, lay where the centre band was 74% full of cells under
the BTB write buses, which run across the whole die.

Four changes followed, each judged on the routed design:

* Setup repair keeps a margin (``SETUP_SLACK_MARGIN`` 30 ps), so hold repair
  can no longer take the loop's slack.
* Each macro clock branch is two buffers, a feed beside the tree cell above
  the nearest leaf and a BUFx12f at the macro, in place of one buffer at the
  macro driven from the leaf's input net. That long branch had slowed the
  tree's own nets, and with the buffer beside the leaf instead the 25 fF
  pins hung on a 50 um wire.
* The scan chains are reordered by clock leaf after the tree
  (``flow/scan_reorder.tcl``), keeping each chain's flops, head and tail.
* Placement density falls from 0.70 to 0.60.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS, ps
     - loop, ps
     - hold at FF, ps
     - overflow
     - hold buffers inserted
     - SLVT
     - skew at SS, ps
   * - as built
     - 45.8
     - 45.8
     - 6.9
     - 1
     - 9,316
     - 2.0%
     - 72.2
   * - setup margin 60 ps
     - 93.7
     - 93.7
     - 7.7
     - 0
     - 9,479
     - 21.5%
     - 73.8
   * - macro buffer beside the leaf
     - 95.1
     - 95.9
     - 8.4
     - 0
     - 10,722
     - 19.0%
     - 51.1
   * - setup margin 30 ps
     - 75.7
     - 84.8
     - 5.9
     - 2
     - 10,557
     - 4.6%
     - 50.6
   * - two-buffer macro branch
     - 68.6
     - 84.8
     - 5.4
     - 0
     - 9,281
     - 5.6%
     - 50.7
   * - hold margin 5 ps
     - 73.6
     - 76.6
     - 2.2
     - 0
     - 8,086
     - 6.5%
     - 49.4
   * - scan chains by leaf
     - 64.9
     - 64.9
     - 6.7
     - 1
     - 1,710
     - 6.7%
     - 46.6
   * - placement density 0.65
     - 87.6
     - 93.0
     - 8.1
     - 0
     - 1,369
     - 9.4%
     - 36.4
   * - placement density 0.60
     - 70.3
     - 99.5
     - 9.2
     - 0
     - 1,486
     - 9.6%
     - 36.7
   * - hold margin back to 10 ps
     - 69.1
     - 98.5
     - 8.5
     - 0
     - 1,431
     - 5.6%
     - 38.6

Skew is over every sink of the tree, macro pins included. The setup margin
of 60 ps spent a fifth of the cells on SLVT, and 30 ps was kept. The hold
margin of 5 ps saved little before the chains were reordered and left 2 ps
at FF, so it went back to 10 ps. The overflow came and went with small
changes until the density fell. At 0.60 the tightest gcell used 96 to 97% of
what detailed routing can fill, against 100 to 104% before. Each row is one
run, and the figures move by a few ps between runs of nearby settings.

The last row is the committed flow, which run 6 takes through sign-off.
