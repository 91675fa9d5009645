Throughput with walk retraining
===============================

The throughput rule excuses a full in-flight table only while the branch
unit has not resolved the open predictions. Walk retraining takes no
resolution while it runs, so with a branch unit that resolves promptly the
table can fill with entries whose resolutions already wait in the block.
Until commit c209dcd the throughput figure counted such a cycle as a full
table and left it out, and every part read 100%. That commit counts these
held cycles as eligible (specification, section Throughput figure). The
parts keep the behaviour, and the miss stands open in ``signoff/pending``.

Cause
-----

A resolution whose walk retraining searches sets the training logic busy.
Its search read waits for a slot that no prediction could use: no stream, a
full output buffer with ``pred_ready`` low, or every entry open. In the
sustained workload the branch unit resolves promptly and ``pred_ready`` is
high, so the read gets a slot only once the table is full. The resolutions
sent meanwhile fill the two-entry resolution buffer, ``resolve_ready``
falls, and the entries behind them cannot be released. Prediction stops
until the reads are evaluated, the steps are trained and the oldest waiting
resolution is taken. A retraining without a search, which trains steps 2 to
``m`` after the block cycle, holds resolutions the same way for a shorter
time.

In the workload's default run (seed 1) the reference model marks 1,207 held
cycles in 324 stretches. Most last 1 to 6 cycles, and the longest 13. The
older figure ``search_full_cycles`` (1,366) counts the full-table cycles of
a searching retraining whether or not the stream could have used them.

Change
------

The model marks a held cycle: a stream runs, every entry is open, the
resolution buffer holds a resolution that the training logic does not take,
the slot is not a BTB write, and no restart, walk hold, full output buffer
or low ``pred_ready`` stops the stream. The testbench counts held cycles as
eligible, prints ``held_cycles``, and fails the workload run on any other
eligible cycle without a prediction. The 100% bar is left to the sign-off
goal on ``throughput_pct``, so that the run still passes and serves the
mutant and gate-level checks, which need every run to pass.

That check was seen to fail. With the model's eligibility changed to count
cycles with every entry open, the workload run ends ``BENCH FAIL`` with
"3118 eligible cycles without a prediction other than held cycles,
throughput 79.28%".

.. list-table::
   :header-rows: 1

   * - workload figure
     - before, bench of commit ee2d8b9
     - after, commit c209dcd
   * - ``throughput_pct``, seed 1
     - 100
     - 91.45
   * - held cycles among eligible cycles, seed 1
     - not counted
     - 1,207 of 14,112
   * - ``throughput_pct``, seeds 2 and 3 (simulator)
     - 100, 100
     - 93.71, 96.82
   * - ``search_full_cycles``, seed 1
     - 1,366
     - 1,366

A0, B0, B1, both speed grades and the derivative give the same figures, from
``signoff run --only bench --record`` on each and from the simulator on each
part's patched copies. Their streams, searches and training are the same on
this workload.

Sign-off at commit 2d87410
--------------------------

``make signoff THREADS=8`` rebuilt every part from that commit with the
new bench and the recorded bench figures, in 81 minutes. The routed DEFs of
the five released parts equal release 1.3's byte for byte (sha256 873922dd,
67b249e3, 3c73df96, 6a07f403 and b33e20bf for A0, B0, B1 and the grades),
and the derivative's is run d2's. Every step passed or was open by
``signoff/pending``: 91 passed, 0 failed. Each whole sign-off is open on the
throughput goal alone:

.. code-block:: text

   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_throughput_pct: 91.45 (at least 100) [open: ...]
   verdict signoff      SIGNOFF OPEN asterion_bpu (not signed off): 28 passed; open: goals; ...
   verdict b0_signoff   SIGNOFF OPEN asterion_bpu_b0 (not signed off): 29 passed; open: goals; ...
   verdict b1_signoff   SIGNOFF OPEN asterion_bpu_b1 (not signed off): 29 passed; open: goals; ...
   verdict signoff_1ghz SIGNOFF OPEN asterion_bpu_1ghz (not signed off): 28 passed; open: goals; ...
   verdict signoff_1067 SIGNOFF OPEN asterion_bpu_1067 (not signed off): 28 passed; open: goals; ...
   verdict signoff_4k   SIGNOFF OPEN asterion_bpu_4k (not signed off): 28 passed; open: goals; ...

The derivative's project checks ``4k_final_report`` and ``4k_routed_check``
stay open as before (record "Derivative with a 4K-entry BTB: first full
pass"), and so does the proof of B0 against A0.

Why no part is mended
---------------------

A search read needs the read port of the direction tables, which every
lookup of a running stream takes. Taking a stream slot for it loses a
prediction that the rule does not allow either. The one slot that the rule
gives up is a BTB write's, in which the direction tables are not read and
only one BTB macro is written. Placing search reads there changes the
lookup slots, their address selects beside the redirect loop, and the
training logic, which must then take resolutions while a read waits. That is
an architecture change for a later part, with its own design review (design
review, S4). The released parts' RTL and layouts are unchanged, and so is
the derivative's frozen RTL.

Not checked
-----------

Only the sustained workload was measured. A branch unit with a shorter
resolution latency, or a program with more indirect jumps that search, holds
more cycles. No bench run reproduces a held stretch from the ports alone.
