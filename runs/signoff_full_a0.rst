Run 4: A0 through GDS and the first whole sign-off
==================================================

The RTL with clock gates on the in-flight records synthesized to 25,476
cells (6.2% SLVT). The flow took it from synthesis to the merged GDS with
``make final`` in 2.5 minutes on 8 threads, with the scan outputs now
buffered. Global routing ended without overflow and detailed routing with no
violation.

Routed design
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - flow report
     - sign-off
   * - setup slack at SS, ps
     - 61.8
     - 63.9
   * - hold slack at FF, ps
     - 6.9
     - 6.4
   * - hold slack at SS, ps
     - 18.9
     - 17.7
   * - setup and hold TNS, ps
     - 0
     - 0
   * - redirect loop, worst at SS, ps
     - 80.4
     -
   * - through the way valid bits, worst at SS, ps
     - 153.4
     -
   * - cells after routing, without fill and taps
     - 37,949
     - 37,956
   * - SLVT share of those cells
     - 2.2%
     -
   * - utilization
     - 53%
     - 53.1%
   * - static IR drop, worst rail
     - 1.99%
     - 2.34%

The worst loop path runs from the read data of ``u_direction.u_t3_lo`` to
``u_direction.u_t2_lo.u_macro/raddr_in[2]``. The loop keeps 30 ps over the
50 ps that A0 must leave, and the B0 join, taken as every path through BTB
read data bit 63 (way valid) to a macro address pin, keeps 53 ps over its
100 ps.

Clock tree
----------

The flow's clock report, on the extracted parasitics (late arrivals, derates
included):

.. code-block:: text

   group              corner  sinks      min      max     mean     skew
   clk_registers      slow    9555    223.6    261.7    232.0     38.1
   macro_pins         slow      28    247.2    275.1    260.9     27.8
   cfg_clk_registers  slow      53    225.7    226.9    226.4      1.2
   all_sinks          slow    9636    223.6    275.1    232.1     51.5
   clk_registers      fast    9555    132.9    154.3    139.3     21.5
   macro_pins         fast      28    143.3    165.3    155.0     22.0
   cfg_clk_registers  fast      53    135.7    137.1    136.5      1.4
   all_sinks          fast    9636    132.9    165.3    139.3     32.4

Insertion stays under 350 ps for the clk registers and macros and under
420 ps for the cfg_clk registers, and skew over every sink stays under 80 ps.
The cfg_clk registers arrive within 6 ps of the mean of the clk registers.
Sign-off counts the registers alone: a mean latency of 214.2 ps at SS and a
skew of 34.7 ps.

Sign-off
--------

The whole run gave SIGNOFF FAIL, with 26 checks passed and three failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 4 constant outputs not listed under [[allow]]
           fail unread_input: 51 unread inputs not listed under [[allow]]
   ERROR rtl          0 of 1 items passed
           error run: read_slang: these cells are in no Liberty file and no
           [[macro]]: $mem_v2; read_verilog: yosys exited with 1:
           rtl/bpu_pred_buffer.sv:34: ERROR: syntax error, unexpected TOK_ID
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for asterion_bpu

Layout, timing, clocks, electrical rules, DRC, LVS, routing, grid, IR drop,
power, equivalence, gate-level simulation, coverage and mutants passed. The
structure and rtl failures are in the RTL. The in-flight records are one
array written under 16 gated clocks, which the check's reader infers as one
memory and cannot map. The unread inputs are the two low address bits of
every address port, ``resolve_pc[4:2]`` and ``[47:43]``,
``s_axi_wdata[31:4]`` and ``s_axi_wstrb[3:1]``. The configuration has since
listed these outputs and inputs with their reasons, and the RTL holds the
in-flight records as registers, so both checks pass in run 6, where the
record row is also written.

Not checked here: the B0 revision, and the shift mode at speed beyond what
sign-off times. Figures that touch the SRAM macros rest on their typical-only
views with a 10% derate, so they are estimates.
