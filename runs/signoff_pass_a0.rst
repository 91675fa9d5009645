Run 6: A0 signed off
====================

The committed flow of run 5's last row, with the macro clock buffers renamed
apart from their nets, took the RTL of 25,397 cells from synthesis to the
merged GDS in 1.5 minutes on 8 threads. The whole sign-off then ran on its
final DEF and GDS with ``--record``, in 19 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: ... setup_slack_ns=0.078315 hold_slack_ns=0.008067 ...
   SIGNOFF PASS asterion_bpu: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The record check has nothing to compare on the run that writes
``runs/signoff.csv``, and later runs are held to that file.

An earlier attempt at this run stopped in the netlist checks: the macro clock
buffers had the same names as their output nets, which the netlist reader
refuses (``Cannot add cell `\macro_clock_0' because a signal with the same
name was already created``). The buffers now carry a ``_buffer`` suffix.

.. list-table::
   :header-rows: 1

   * - figure
     - flow report
     - sign-off
   * - setup slack at SS, ps
     - 69.1
     - 78.3
   * - hold slack at FF, ps
     - 8.5
     - 8.1
   * - hold slack at SS, ps
     - 24.6
     - 25.0
   * - redirect loop, worst at SS, ps
     - 98.5
     -
   * - through the way valid bits, worst at SS, ps
     - 190.5
     -
   * - clock latency at SS, mean of the registers, ps
     - 231.7 (late arrival)
     - 214.1
   * - clock skew, ps
     - 38.6 over every sink at SS
     - 28.1
   * - global route overflow
     - 0
     -
   * - router violations
     - 0
     - 0
   * - cells after routing, without fill and taps
     - 30,796
     - 30,803
   * - SLVT share of those cells
     - 5.6%
     -
   * - utilization
     - 51%
     - 51.0%
   * - static IR drop, worst rail
     - 2.00%
     - 2.34%
   * - power at the sustained workload
     -
     - 142.5 mW, of which the macros' assumed share is 134 mW

The worst setup path at sign-off runs from ``u_update.head[102]`` to
``u_update.btb_write[69]``. The worst loop path runs from the read data of
``u_direction.u_t1_hi`` to ``u_btb.u_bank0_way3.u_macro`` and keeps 48.5 ps
over the 50 ps that A0 must leave. The B0 join keeps 90 ps over its 100 ps.

The flow's clock report, on the extracted parasitics:

.. code-block:: text

   group              corner  sinks      min      max     mean     skew
   clk_registers      slow    9555    224.1    256.2    231.7     32.1
   macro_pins         slow      28    234.8    262.7    250.1     27.9
   cfg_clk_registers  slow      53    227.5    231.0    229.9      3.5
   all_sinks          slow    9636    224.1    262.7    231.7     38.6
   clk_registers      fast    9555    132.2    151.5    140.0     19.2
   macro_pins         fast      28    140.6    154.5    148.7     13.9
   cfg_clk_registers  fast      53    135.7    139.5    138.3      3.7
   all_sinks          fast    9636    132.2    154.5    140.0     22.2

The eight scan chains hold 1,190 to 1,248 flops each and every chain ends on
its own output gate, as traced on the final database.

Not covered here: the B0 revision and its sign-off, the project's own scan
shift simulation, and the hand-off views other than the GDS and DEF. Timing
and power that touch the SRAM macros rest on their typical-only views with a
10% derate, and the macros' power on the assumed 3 and 4 mW, so those
figures are estimates.
