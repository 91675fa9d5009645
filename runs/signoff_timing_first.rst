Run 3: first timing sign-off of the routed design
=================================================

The design of runs 1 and 2 (40,094 cells from synthesis) was routed with
the V4 obstruction, filled and streamed, and sign-off was run on its final
DEF with ``--only slack,electrical,clocks``:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 296 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between:
           scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  slack        36 of 36 items passed, 297 s
   PASS  clocks       13 of 13 items passed, 1136 s
   figures: period_ns=1.111 setup_slack_ns=0.070622 hold_slack_ns=0.008663

Timing closed at every corner in both modes. The worst setup path at SS ends
at ``u_inflight.alloc_generation`` from the read data of a T1 macro, and the
worst hold at FF is on the scan path into the in-flight records. The flow's
own routed report, on its extraction with the parasitics read for each
corner, agreed within 8 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - flow report
     - sign-off
   * - setup slack at SS, ps
     - 62.7
     - 70.6
   * - hold slack at FF, ps
     - 9.0
     - 8.7
   * - redirect loop, worst at SS, ps
     - 69.1
     -
   * - through the way valid bits, worst at SS, ps
     - 114.1
     -

The scan outputs failed the port buffer rule because the AND gate that holds
each chain's output low in functional operation drove its port directly. The
chains are stitched after the port buffers are placed, so those ports had
none. The stitch now puts a BUFx2 between the gate and the port, and run 4
passes the rule.

Sign-off counts the clock latency at 184.6 ps at SS (mean of the registers)
and the skew at 28.9 ps. It does not count the macro clock pins, which the
flow's clock report covers.
