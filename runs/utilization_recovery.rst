Runs u0 to u4: routed utilization back under 52%
================================================

The outline was derived for 52% utilization of the routed design, which is
14,485 um2 of cells, taps and macros in the core of 27,857 um2
(specification, section Floorplan). Run 10 routed at 53.0%, and the RTL of
commit ef9f225, with the run 10 flow, at 52.9%. The area was recovered in the
flow, and the frozen outline, macros, pins and grid were kept.

Where the area went
-------------------

Run 9 (the RTL before commit dea1e55) and run 10 were built again from
their commits, and every instance of the routed databases was classed by its
origin. Macros (8,427 um2),
taps (129.5) and spares (6.2) are the same in all three.

.. list-table::
   :header-rows: 1

   * - class, um2
     - run 9
     - run 10
     - u0, RTL ef9f225
   * - scan flops and clock gates
     - 3,507.4
     - 3,609.5
     - 3,561.7
   * - logic as synthesized
     - 1,789.8
     - 1,968.2
     - 2,011.4
   * - logic after repair, rebuilt cones included
     - 1,867.9
     - 2,035.6
     - 2,076.5
   * - repair buffers, electrical and setup
     - 226.1
     - 277.5
     - 269.0
   * - hold buffers
     - 113.3
     - 126.6
     - 118.4
   * - clock tree, macro clock branches included
     - 128.3
     - 136.8
     - 129.2
   * - port buffers
     - 29.1
     - 28.9
     - 29.3
   * - design area
     - 14,434.8
     - 14,777.6
     - 14,746.8

Of the 343 um2 that run 10 added, the new logic takes 270: 102 in the 280
scan flops and 168 in gates. Repair buffers add 51, hold buffers 13 and the
clock tree 9. Most of the growth is the new logic itself, so the area had
to come from the flow as a whole.

Three findings set the attempts. The kit's smallest cells (xp and x1p) were
barred in synthesis and layout, as the platform bars them to ease
congestion, while global routing uses 20% of its tracks here. Hold repair
used BUFx2 and BUFx4 cells and padded ends that already met the margin: on
the global routes of one layout it inserted 855 buffers for 184 endpoints
that were at most 7 ps short. The clock tree's leaves aimed at the
libraries' 33 ps of slew at the registers, well inside the sign-off limit of
60 ps at the typical corner.

Attempts
--------

u1. Hold repair after the tree and on the global routes takes the kit's hold
buffers (HB1 to HB4), which give up to twice the delay of a plain buffer of
the same area. They go in first on paths that keep 100 ps of setup slack,
and plain buffers take the rest, so the redirect loop keeps plain buffers.
The repair on the global routes became the flow's own hook to allow this. It
also stopped padding ends that met the margin. scan_en, which switches only
under the 10 ns shift clock, got nine cycles of clk in the flow's timing,
the tree's leaves aimed at 45 ps, and the setup margin was lowered to 10 ps.
52.5%.

u2. The smallest cells were freed for sizing in layout, and the leaves aimed
at 55 ps. 52.2%, but global routing ended with 2 gcells of M2 over capacity.
The same single-gcell overflow had come and gone in a third of all layouts,
the run 10 flow included, among the densest small cells.

u3. Synthesis was also given the smallest cells. It then writes 29,170 cells
of 4,493 um2 instead of 27,592 of 4,861, inside the 10% window of the planned
27,300 cells. 51.5%, with sign-off slack of 81.9 ps setup and 6.5 ps hold.

u4 is the setting kept. Detailed placement pads each cell by one site, which
ended the overflow in every later layout. Hold repair pads again the ends
that meet the margin narrowly, because without it one chain head read -1.1 ps
in the routed report, and the margin is 15 ps on the flow's parasitics. The
constraints are read again on the global routes, since the register at the
mean clock arrival, from which the scan inputs count, moves there. The setup
margin is back at 30 ps.

.. code-block:: text

   clk_registers      slow    9705    233.5    277.8    247.0     44.2
   all_sinks          slow    9786    221.9    277.8    247.0     55.8
   PASS utilization: 50.9% (cells 5759 um2, macros 8427 um2, core 27857 um2); target 52%, accepted 47% to 53% at placement
   PASS cell_count: 29170 synthesized cells with INFLIGHT_ENTRIES = 16 (+6.8% against the planned 27300; accepted within 10%)
   PASS  slack        36 of 36 items passed, 201 s
   PASS  clocks       13 of 13 items passed, 1043 s
   figures: setup_slack_ns=0.108994 hold_slack_ns=0.010257 clock_skew_ns=0.038721 clock_slew_ps=39.561

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - u0
     - u4
   * - design area, um2
     - 14,778
     - 14,747
     - 14,445
   * - utilization, placed / routed
     - 52.1% / 53.0%
     - 52.0% / 52.9%
     - 50.9% / 51.9%
   * - hold buffers, um2 (cells)
     - 126.6 (1,501)
     - 118.4 (1,434)
     - 160.8 (2,559)
   * - repair buffers, um2
     - 277.5
     - 269.0
     - 360.5
   * - clock tree, um2
     - 136.8
     - 129.2
     - 90.8
   * - setup slack at SS (sign-off), ps
     - 85.5
     - 75.6
     - 109.0
   * - hold slack at FF (sign-off), ps
     - 6.7
     - 9.2
     - 10.3
   * - redirect loop at SS, routed, ps
     - 88.0
     - 71.8
     - 112.4
   * - B0 join at SS, routed, ps
     - 162.5
     - 125.3
     - 175.5
   * - B0 trial: worst join and loop after the change, ps
     - 137.4, 88.1
     - 93.8, 69.6
     - 126.5, 112.0
   * - SLVT share of the routed cells
     - 21.6%
     - 23.4%
     - 8.3%
   * - insertion and skew at SS, all sinks, ps
     - 206 to 264, 58.3
     - not measured
     - 222 to 278, 55.8
   * - router violations, overflow
     - 0, 0
     - 0, 0
     - 0, 0

The 15 ps hold margin costs 50 um2 against 10 ps (u4 with 10 ps gave
14,395 um2 and 7.3 ps of hold at sign-off), nearly all of it on scan links,
whose bare hold slack lies between about 11 and 20 ps.

Hold and the margin for B0
--------------------------

The worst hold endpoints of run 10 were timed by the flow's timer on its own
parasitics. In scan shift the AXI4-Lite inputs into the configuration
registers were worst (``s_axi_wstrb[0]`` to ``u_cfg.w_byte0``, 3.0 ps by that
timer, against 6.7 ps for the mode at sign-off). Those paths count from the clk registers in
shift, but from the cfg_clk registers in the functional constraints that the
flow repairs. In the functional mode the scan links were worst
(``u_pred_buffer.store[187]`` to ``store[253]``).

On u4, with the sign-off parasitics at FF, the classes below 14 ps are:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst, ps
     - example
   * - scan input to the chain head
     - 2
     - 9.2
     - ``scan_in[7]`` to ``u_inflight.g_record[3].record[316]``
   * - scan link
     - 7
     - 10.6
     - ``u_inflight.g_record[1].record[397]`` to ``g_record[4].record[394]``
   * - macro address input
     - 1
     - 12.9
     - ``u_update.search_address[10]`` to ``u_direction.u_base_hi`` ``raddr_in[5]``
   * - AXI4-Lite input to a configuration register
     - 1
     - 13.8
     - ``s_axi_aresetn`` to ``u_cfg.walk_limit[3]``

A0 leaves B0 10.3 ps of hold at sign-off anywhere, at least 13.8 ps into the
configuration registers, where the B0 register bits are added, and 259 ps
through the BTB way-valid bits, where the B0 joins go. The B0 change adds its
own paths and may repair their hold, so the margin protects only the paths
that its routing moves.

Not kept, failed or unchecked
-----------------------------

- Scan chains ordered from late to early clock leaves, so that every link
  between leaves would launch later than it captures, left one link in the
  opposite direction, but 420 scan inputs still needed hold buffers, every
  one on a link between two leaves, and the chain wiring grew from 14.5 to
  48.8 mm. Each link
  between leaves carries the 5% derate of the branches that part, which a
  few picoseconds of skew cannot pay for. The order was not kept.
- Global placement without its kept repair gave the same placed area.
  Slack given back after the setup repair at global routing changed the
  area by +0.1%. Slack spent for area in placement and repair saved 34 um2
  but left the B0 join at 97.5 ps, under its 100 ps.
- The B0 trial on u4 with a 10 ps hold margin failed, because its router
  rerouted the clock leaf net ``clknet_leaf_8__10923_``. The trial on u4 and
  on u3 passed, so this depends on where the change lands.
- Sign-off was run for slack, electrical and clocks alone, on u0, u3 and u4.
  Placement, routing, DRC, LVS, IR drop, power, the bench on the netlists
  and the scan shift simulation were not run on u4. The equivalence of the
  placed netlist with the RTL was proved.
