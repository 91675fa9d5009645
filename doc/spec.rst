Asterion-BPU specification
==========================

Asterion-BPU is the branch prediction unit of one core of an eight-core client
processor. It generates the core's stream of fetch blocks. Each cycle it looks
up one 32-byte block, or one step of an indirect-branch walk, and the block's
predicted successor is looked up in the next cycle. Direction comes from a
bimodal base table and four tagged tables in the manner of TAGE. Targets come
from a four-way BTB of 2K entries, or of 4K entries in the derivative. An
indirect branch is predicted as a walk of virtual conditional branches in the
same tables and BTB (Kim et al., "Virtual Program Counter (VPC) Prediction",
Fig. 3 and Table 1). Predictions stay open in an in-flight table until the
branch unit resolves them, and resolution trains the tables.

The block is one flat level, ``asterion_bpu``, in ASAP7 at 900 MHz, with 18
SRAM macros. Revision A0 is described here. Revision B0 is A0 with one
functional change made on the routed database (section Revision B0). Revision
B1 is B0 with ``CTRL.alias_check`` set by its reset, made in the metal layers
of B0's routed database alone (section Revision B1). Speed grades at 1,000 MHz
and 1,067 MHz carry B0's function in the same outline and pins (sections
Speed grade at 1,000 MHz and Speed grade at 1,067 MHz). The derivative with a
4K-entry BTB carries B1's function with sixteen BTB macros, 26 macros in all,
in an outline of its own (section Derivative with a 4K-entry BTB).

What is seen at the ports and registers, and their timing, is given in the
Asterion-BPU interface manual. This manual gives the algorithm, the table
formats, the pipeline and the physical plan.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - address
     - 48 bits; instructions of 4 bytes
   * - fetch block
     - 32 bytes, eight slots (``addr[4:2]``)
   * - global history
     - 48 bits, ``GHR[0]`` newest
   * - tagged history lengths L1 to L4
     - 6, 12, 24 and 48 bits
   * - BTB
     - 2,048 entries: 512 sets of four ways, in two banks
   * - BTB, 4K-entry derivative
     - 4,096 entries: 1,024 sets of four ways, in four banks
   * - base table
     - 8,192 two-bit counters
   * - tagged tables T1 to T4
     - 1,024 entries each (128 rows of eight slots)
   * - walk limit
     - 1 to 12 steps, 12 after reset
   * - in-flight table
     - ``INFLIGHT_ENTRIES`` entries, 16 (accepted range 12 to 16)
   * - output buffer
     - four predictions
   * - BTB write queue
     - two writes
   * - standard cells
     - 27,300 after synthesis with ``INFLIGHT_ENTRIES`` at 16, within 10%

The derivative with a 4K-entry BTB differs from the table in its BTB row and
in its planned size, which is given in its own section (section Derivative
with a 4K-entry BTB, Planned size).

The planned size is the synthesized count with ``INFLIGHT_ENTRIES`` at 16,
the largest accepted depth, which bounds how far fetch runs ahead. The first
estimate of 48,000 cells counted a hold multiplexer and an inverter on every
in-flight record flop. One clock gate on each record replaces them, so the
plan was corrected to 27,300. The table gives the cells and registers of each
unit from a synthesis that keeps the module borders (``make cell_units``, RTL
of commit ef9f225 with the synthesis settings of run u4). The flat netlist
that the layout uses is smaller, because logic is optimized across the
borders.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cells
     - registers
   * - history and index hashing
     - ``bpu_hash``
     - 2,624
     - 252
   * - direction banks
     - ``bpu_direction``
     - 2,333
     - 0
   * - BTB
     - ``bpu_btb``
     - 458
     - 0
   * - walk controller
     - ``bpu_walk``
     - 2,704
     - 427
   * - in-flight table
     - ``bpu_inflight``
     - 13,480
     - 7,578
   * - update and training
     - ``bpu_update``
     - 6,523
     - 789
   * - configuration
     - ``bpu_cfg``
     - 209
     - 52
   * - links
     - ``bpu_link``
     - 718
     - 202
   * - output buffer
     - ``bpu_pred_buffer``
     - 1,505
     - 456
   * - clock gates
     - ``bpu_clock_gate``
     - 17
     - 0
   * - top level
     - ``asterion_bpu``
     - 153
     - 0
   * - total, borders kept
     - 
     - 30,724
     - 9,756
   * - flat netlist
     - 
     - 29,170
     - 

Memories
--------

.. list-table::
   :header-rows: 1

   * - table
     - macro
     - count
     - organization
   * - BTB
     - ``fakeram_256x64`` (single port)
     - 8
     - bank ``b`` (0, 1), way ``w`` (0 to 3) in its own macro; one entry per word
   * - base table
     - ``fakeregfile_128x64`` (one read and one masked write port)
     - 2
     - ``lo`` holds slots 0 to 3, ``hi`` slots 4 to 7
   * - T1 to T4
     - ``fakeregfile_128x64``
     - 8
     - two each, ``lo`` slots 0 to 3 and ``hi`` slots 4 to 7

Macro outputs are used as read, with no register between the macro and the
decision. A lookup enables only the four BTB macros of its bank, and the
other bank's outputs are masked by the bank term of the way-hit
qualification. Macro contents are not reset. The macros' enables are held off
while ``scan_en`` is high.

BTB entry, one 64-bit word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63]
     - valid
   * - [62:61]
     - kind (0 conditional, 1 direct, 2 indirect; kind 3 from the branch unit is written as 2)
   * - [60:58]
     - slot of the branch in its block
   * - [57:56]
     - use count, saturating at 3
   * - [55:46]
     - tag
   * - [45:0]
     - target ``[47:2]``

Base row: in macro ``lo`` slot ``s`` (0 to 3), and in ``hi`` slot ``s + 4``, own
bits ``[16s + 15 : 16s]``, which hold eight two-bit counters. The counter for
sub-index ``j`` is bits ``[16s + 2j + 1 : 16s + 2j]``. A counter predicts taken
when its upper bit is one.

Tagged row: in the same places, each slot has one 16-bit entry: tag [15:4],
three-bit counter [3:1] and useful bit [0]. The counter predicts taken when
its upper bit is one.

Hashing
-------

A lookup has a block address ``A`` (address bits [47:5]) and a history ``V`` of
48 bits. Bit numbers below are those of the full address. ``F(V, L, w)`` folds
history: the XOR of the ``w``-bit chunks ``V[L-1:0][w*j +: w]``, with the last
chunk padded with zeros.

.. list-table::
   :header-rows: 1

   * - value
     - function
   * - BTB set (9 bits)
     - ``addr[13:5] ^ addr[22:14]``; row is set[7:0], bank is set[8]
   * - BTB tag (10 bits)
     - ``addr[32:23] ^ addr[42:33]``
   * - base row (7 bits), sub-index (3 bits)
     - ``addr[11:5]``, ``addr[14:12]``
   * - Tn row (7 bits)
     - ``addr[11:5] ^ addr[18:12] ^ F(V, Ln, 7)``
   * - Tn tag (12 bits)
     - ``addr[30:19] ^ F(V, Ln, 12) ^ (F(V, Ln, 11) << 1)``
   * - target signature (8 bits)
     - ``target[9:2] ^ target[17:10]``

Walk steps
----------

An indirect branch at slot ``s`` of block ``B`` is predicted by a walk of up to
12 steps. Step ``i`` looks up the virtual block ``B ^ K[i]`` at the same slot
``s``, with the history ``GHR`` shifted left by ``i - 1`` zeros. These zeros
are the not-taken outcomes of steps 1 to ``i - 1``, and with step ``i``'s own
not-taken outcome the history after step ``i`` is shifted by ``i``. Step 1 is
therefore the block's own lookup, as in the reference's first iteration
(Kim et al., Fig. 4 and Table 1). The constants have bits [4:0] at zero, so a
virtual branch keeps its slot.

.. list-table::
   :header-rows: 1

   * - i
     - K[i]
     - i
     - K[i]
   * - 1
     - 0x0000_0000_0000
     - 7
     - 0x9C22_A093_D840
   * - 2
     - 0xE377_9B97_F4A0
     - 8
     - 0x8DDE_6E5F_D280
   * - 3
     - 0xD533_6963_EEE0
     - 9
     - 0x7F9A_3C2B_CCE0
   * - 4
     - 0xC6EF_372F_E940
     - 10
     - 0x7156_09F7_C740
   * - 5
     - 0xB8AB_04FB_E3A0
     - 11
     - 0x6311_D7C3_C180
   * - 6
     - 0xAA66_D2C7_DDE0
     - 12
     - 0x54CD_A58F_BBE0

Prediction
----------

Direction at slot ``s`` of a lookup ``(A, V)``. For each tagged table ``Tn`` the
entry at slot ``s`` of row ``Tn row`` matches when its tag equals ``Tn tag``. The
provider ``p`` is the highest matching table, or 0 (the base counter at
``base row`` and ``sub-index``) when none matches. The direction is the
provider's upper counter bit. The alternate is the next lower matching
table's direction, or the base counter's when there is none. For training
each lookup records, per slot, the provider number, the provider's counter
(the base counter zero-extended to three bits), the alternate, and the four
useful bits of T1 to T4 at that slot (T1 in the lowest bit).

BTB at a lookup ``(A)``. The rows of the four ways of the selected bank are
read. Way ``w`` hits when its entry is valid and its tag equals the BTB tag.
A slot hits when a hitting way holds that slot; the lowest such way is used.
The victim way of the set is the lowest invalid way, otherwise the lowest way
with the smallest use count.

Block lookup. A block is looked up from its start slot ``s0``: the slot of the
start address for the first block of a stream and for a taken target, and 0
for a fall-through. The exit is the first slot ``x >= s0`` that hits in the BTB
with a conditional branch predicted taken, a direct branch, or an indirect
branch.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - exit
     - prediction and next lookup
   * - none
     - fall-through: ``pred_taken`` 0, ``pred_offset`` 7, ``pred_kind`` 0,
       ``pred_target`` the next block. History bit 0. Next lookup: the next
       block from slot 0.
   * - conditional or direct
     - taken to the entry's target. History bit 1. Next lookup: the target
       block from the target's slot.
   * - indirect, direction taken
     - walk ends at step 1: taken to the entry's target, ``pred_steps`` 1.
       History bit 1. Next lookup: the target.
   * - indirect, direction not taken
     - with a walk limit of 1: stall at step 1. Otherwise the next lookup is
       walk step 2.

Walk step ``i >= 2``. The slot hits as above. When the lookup hits and the
direction is taken, the walk ends at step ``i`` with that entry's target
(``pred_kind`` 2, ``pred_offset`` ``s``, ``pred_steps`` ``i``), history bit 1, and
the next lookup is the target. When it hits and the direction is not taken,
the next lookup is step ``i + 1``, unless ``i`` equals the walk limit. When it
misses, or at the limit, the walk stalls: a prediction with ``pred_stall``
high, ``pred_taken`` 1, ``pred_kind`` 2, ``pred_offset`` ``s``, ``pred_target``
zero and ``pred_steps`` ``i`` is given, history bit 1, and the stream stops. In A0 an entry of any
kind can hit at a walk step. In B0, when the walk sampled ``CTRL.alias_check``
set, a conditional entry (kind 0) does not hit at step 2 or later, and a step
that finds only such an entry at slot ``s`` stalls as on a miss (section
Revision B0).

The walk limit is ``CTRL.walk_limit`` clamped to 1 to 12, sampled in the decide
cycle of step 1. In B0 ``CTRL.alias_check`` is sampled in the same cycle, and
both values hold for every later step of the walk.

Every prediction shifts one bit into ``GHR`` when it is decided. The walk's
shifted histories are copies, and no walk step changes ``GHR``.

Lookup slots
------------

A lookup presented to the tables at the edge that ends cycle ``c - 1`` is
decided in cycle ``c``. In every cycle the unit does the following, in order.

#. Redirect. If the redirect buffer holds a redirect, it is taken. A redirect
   whose tag names an open entry drops the lookup decided in this cycle,
   acts as the interface manual gives, and presents the first lookup of the
   new stream (address ``redirect_addr``, history the restored ``GHR``) for the
   next cycle. Nothing else below happens in this cycle. A redirect whose tag
   names no open entry is dropped and the steps below go on.
#. Fetch request. If no stream runs and the fetch request buffer holds a
   request, it is taken, a stream starts, and its first lookup (history
   ``GHR``) is presented for the next cycle. Nothing else below happens.
#. Decide. A block lookup is held when, at the start of the cycle, the output
   buffer holds four predictions or every in-flight entry is open. A held
   lookup is kept to be presented again. Otherwise the lookup is decided as
   in section Prediction. A decided prediction is written into the output
   buffer and the next in-flight entry at the end of the cycle. A walk step
   is never held.
#. Next slot. The lookup for the next cycle is, in this order: the next walk
   step; the oldest write of the BTB write queue as it stands at the start of
   the cycle; a waiting search read, when it is allowed; the kept or next
   lookup; none. A write that enters the queue at the end of cycle ``t`` can
   therefore be presented at the end of ``t + 1`` at the earliest. A held
   lookup that is presented again reads the tables again, and sees the
   training writes made since.

A BTB write slot writes one word into one BTB macro and reads nothing. The
lookup it displaces is presented in the following cycle.

A search read (section Training) is allowed in cycle ``c`` when, at the start of
``c``, it waits, the BTB write queue and the redirect buffer are empty, the
clear sweep is done, and one of the following holds:

* no stream runs and the fetch request buffer is empty
* the output buffer holds four predictions and ``pred_ready`` is low in ``c``
* every in-flight entry is open and the head entry is not released at the
  end of ``c``

A walk is never under way in the last two cases, because its first step was
decided with room in both and a walk fills neither until it ends. The
stream's block lookup is then held in ``c``, and it would be held again in
``c + 1``, because the output buffer is still full or every entry still
open at the start of ``c + 1``. The read therefore takes a slot that no
prediction could use. ``pred_ready`` enters only the select of the next
slot, which is registered, and stays off the redirect loop. The output
buffer case also keeps a search from waiting on the fetch unit while the
fetch unit waits on the branch unit. A search read reads all 18 macros and
writes none. The compare tags of its decide cycle are the read's own, and its
result goes to the training logic alone.

In-flight table
---------------

Entries are allocated in order from a tail pointer when predictions are
decided, and released in order from the head. An entry is open from its
allocation until its release. Each holds:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - state
     - 3
     - resolved, mispredicted, redirected
   * - checkpoint
     - 48
     - ``GHR`` before the prediction's own bit
   * - slot records
     - 8 x 16
     - per slot: provider (3), counter (3), alternate (1), useful bits of T1
       to T4 (4), BTB hit (1), way (2), use count (2)
   * - block victim
     - 2
     - victim way of the block's BTB set
   * - exit
     - 6
     - predicted slot (3), kind (2), taken (1)
   * - walk
     - 10
     - steps ``k`` (4), stall (1), stall on a miss (1), clamped walk limit at
       the decide cycle of step 1 (4)
   * - step records
     - 11 x 24
     - steps 2 to 12: provider, counter, alternate, useful bits (11), BTB
       hit (1), way (2), use count (2), target signature (8)
   * - step 1 signature
     - 8
     - target signature of step 1's entry (zero without one)
   * - last-step victim
     - 2
     - victim way of the BTB set of step ``k``

Step records beyond step ``k`` are not cleared, and training reads only steps
1 to ``k``.

An entry is released, one per cycle from the head, when at the start of the
cycle it is resolved and, if mispredicted, redirected. A redirect taken for an
open entry marks it redirected and releases every younger entry: the tail is
set just behind it. Each allocation of an entry toggles its generation bit.

Training
--------

The training logic takes a resolution from its buffer when it is idle and the
BTB write queue holds fewer than two writes at the start of the cycle. A
resolution whose tag names no open entry is dropped. Otherwise the entry is
marked resolved (and mispredicted when ``resolve_mispredict`` is high) at the
end of the cycle, its record is copied, and the writes below begin in the
same cycle. A write to the direction tables is made at the edge that ends its
training cycle (the block cycle, or the cycle of its step), so a lookup
presented at that edge reads the row before the write, and one presented at a
later edge reads the written row. Training uses the record and recomputes
indexes and tags from the checkpoint, from ``B = resolve_pc[47:5]`` and from
the step constants. The only macro reads it makes are the search reads of walk
retraining, in lookup slots that no lookup could use.

Direction update of one slot or step with outcome ``o``, from its record
``{p, ctr, alt, u}`` at lookup ``(A, V)``:

#. The prediction was ``ctr[2]`` for a tagged provider, ``ctr[1]`` for the base.
#. Provider: its counter steps toward ``o`` (saturating at 0 and 7, or 0 and 3
   for the base). For a tagged provider whose alternate differed from its
   prediction, the useful bit becomes "prediction equals ``o``"; otherwise it is
   kept. The tagged entry is written whole, with the recomputed tag.
#. When the prediction was wrong and ``p < 4``, the lowest table ``n > p`` whose
   useful bit is zero gets a new entry: the recomputed tag, counter 4 when
   ``o`` is 1 and 3 when it is 0, useful bit 0. When there is none, the useful
   bit of every ``n > p`` is cleared by a one-bit masked write.

Block cycle. In the first cycle the block's row ``(B, checkpoint)`` is updated
for every slot with ``resolve_not_taken`` set (outcome 0), and for the exit
slot when it is a taken conditional branch (outcome 1, which wins over a
``resolve_not_taken`` bit at that slot). ``B`` is ``resolve_pc[47:5]`` and the
exit slot is ``resolve_slot``. All updates to one table go in one masked
write.

BTB update for a taken exit of kind 0 or 1 at slot ``x``, from the slot record
``h``. The word written is valid, the resolved kind, slot ``x``, the tag of
``B`` and ``resolve_target``. When ``h`` hit, it goes to ``h``'s way with use
count ``min(use + 1, 3)``. The write is skipped when the prediction was right
(``resolve_mispredict`` low), its exit was slot ``x``, taken, of the same kind,
and the use count was already 3. An equal target signature alone never skips
the write, because two targets can share a signature. When ``h`` missed, the word goes to the block victim way with use
count 1. A block that ended not taken writes no BTB word.

Walk retraining, for a taken exit of kind 2 or 3 at slot ``x`` with target
``T``. This follows the reference's Unique-LFU scheme (Kim et al., Fig. 9): a
target that one of the walk's virtual branches already holds is trained
there, and a new target replaces the least-used virtual branch. ``L`` is the
walk limit recorded with the prediction, and ``S`` the signature of ``T``.

The prediction walked slot ``x`` when its recorded exit was taken, of kind 2,
at slot ``x``, stalls included. Its known steps are then steps 1 to ``k``, with
their records. A prediction that did not walk slot ``x`` has no known steps.
A record holds only the signature of a step's target, and two targets can
share a signature, so a signature never decides that a step holds ``T``. A
known step that was predicted not taken and whose signature is ``S`` is a
candidate, which a search read confirms or rejects by the whole target. The
steps predicted not taken are the steps before ``k``, and also step ``k`` when
the walk stalled at its limit. The target step ``m``, and the
way and use count of the BTB word, are chosen by the first rule below that
applies.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - case
     - ``m``
     - BTB word goes to
   * - the walk ended taken at step ``k`` and ``resolve_mispredict`` is low
     - ``k``
     - step ``k``'s way, use count plus one; no write when it was 3
   * - a candidate
     - found by a search
     - as the search ends
   * - in B0, the walk stalled on an aliased step ``k`` (section Revision B0)
     - the least-used of steps 1 to ``k - 1``
     - that step's way, use count 1
   * - the walk stalled on a BTB miss at step ``k``
     - ``k``
     - the last-step victim, use count 1
   * - no walk, and slot ``x`` missed in the block lookup
     - 1, trained from the block lookup's record of slot ``x``
     - the block victim, use count 1
   * - the walk stalled at its limit, or ended taken at step ``L``
     - the least-used of steps 1 to ``L``
     - that step's way, use count 1
   * - otherwise
     - found by a search
     - as the search ends

The search starts at the first candidate where there is one. Otherwise it starts at step ``k + 1`` after
a walk that ended taken below its limit, and at step 1 when slot ``x`` hit but
was not walked. It reads one step after the other, up to ``L`` at most. Each
search read looks up step ``i`` exactly as a walk step does, at slot ``x``, and
gives that step's record: the direction record, whether slot ``x`` hit, the way
and use count of the hit, its kind, whether its whole target (bits [47:2])
equals ``T``, and the victim way of the set. The target compare is made in the
read's decide cycle against ``T`` held in a register of the training logic,
and its result is registered, so it stays off the redirect loop. The search
stops at the first step that hits with target ``T`` (``m`` is that step, and
the word goes to the way that the read found, with the read's use count plus
one and no write when that count was 3) or that misses (``m`` is that step,
and the word goes to its victim way
with use count 1). A search that starts at a known step reads the known
steps after it again, the step at which the walk ended taken included,
whose target was mispredicted. Before that test, it stops at step 1 when slot ``x`` hits an entry of kind
0 or 1, because the branch has become indirect: ``m`` is 1 and the word replaces
that entry in its way with use count 1. In B0 it also stops, before testing
for a hit, at a step of 2 or later that the read finds aliased: ``m`` is the
least-used of steps 1 to ``i - 1`` and the word goes to its way with use count
1 (section Revision B0). When step ``L`` hits with another
target, ``m`` is the least-used of steps 1 to ``L``, from the prediction's
records for known steps and the search reads' for the others, and the word
goes to its way with use count 1.

The least-used step is the one with the smallest use count, the latest of
equal ones. The word is kind 2, slot ``x``, the tag of ``B ^ K[m]`` and target
``T``, and at most one word is written for each resolution. Steps 1 to
``m - 1`` are trained not taken and step ``m`` taken, each from its record: the
prediction's for known steps, the search read's for the others.

Without a search, step 1 is trained in the block cycle and each later step
in one cycle of its own, in order, so a walk resolution takes as many cycles
as the highest step it trains. The word enters the BTB write queue at the end
of the block cycle.

With a search, the block cycle trains only the slots marked not taken. The
read of step ``i`` waits in the training logic from the end of the block
cycle, or of the cycle that evaluated step ``i - 1``. It is presented at the
end of a cycle ``c`` in which it is allowed (section Lookup slots), decided in
``c + 1`` whatever else happens in that cycle, and evaluated in ``c + 2``. The
cycle that evaluates the last read ``e`` puts the word into the BTB write queue
at its end, and steps 1 to ``m`` are trained in cycles ``e + 1`` to ``e + m``. The
training logic takes no resolution from the end of the block cycle until
cycle ``e + m + 1``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - functional
     - scan shift
   * - ``clk``
     - port ``clk``
     - 1,111 ps
     - 10 ns
   * - ``cfg_clk``
     - clock gate on ``clk``, enabled by ``cfg_clk_en`` in alternate cycles
     - 2,222 ps, edges 1, 2 and 5 of ``clk``
     - gate forced open by ``scan_en``; every register shifts on ``clk``

``cfg_clk_en`` drives the gate's enable directly, because a register would
move the divided clock's phase by one core cycle. The AXI4-Lite master outside
takes its phase from the same enable. Crossings between ``clk`` and
``cfg_clk`` are synchronous and timed, with no synchronizer. Both resets are
synchronous and active low.

Core reset and clear sweep. While ``rst_n`` is sampled low the core state is
reset: ``GHR`` is zero, no stream runs, and every buffer and table pointer is
empty. Let the first edge at which ``rst_n`` is sampled high end cycle 0. Row
``r`` of every macro is written at the edge that ends cycle ``r + 1``, for ``r``
from 0 to 255 (the 128-row macros take row ``r mod 128``). BTB words are
written as zero, base rows as ``0x5555_5555_5555_5555`` (every counter weakly
not taken) and tagged rows as zero. The ready outputs are high from cycle
257. The configuration domain is not touched.

Configuration reset. ``s_axi_aresetn`` returns the configuration registers to
their reset values and empties the AXI4-Lite channels. The core domain keeps
running.

Scan is full, in eight chains, with scan flops swapped and stitched by the
flow. The scan ports stand in the RTL with ``scan_out`` tied low. Clock gates
carry ``scan_en`` on their test enable: the ``cfg_clk`` gate, and one gate on
each in-flight record, which opens while that entry waits free at the tail of
the table.

Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``, and the chains hold
the same number of flops to within one. Each scan flop inverts, because the
kit's scan flop has only an inverted output. A chain ends on a register that
no port budget names, and leaves through a gate that ``scan_en`` opens. The
``cfg_clk`` registers form the tail of chain 0, behind a lockup latch that is
open while ``clk`` is low. The flow chooses the order of the flops, and the
scan shift test (``make scan_sim``) reads each chain's order and inversions
from the final layout.

Throughput figure
-----------------

``throughput_pct`` counts, over the sustained workload, the predictions decided
in eligible cycles as a percentage of the eligible cycles. A cycle is eligible when at its start
a stream runs, the lookup being decided is a block lookup or a walk step, the
output buffer holds fewer than four predictions and an in-flight entry is
free, and ``pred_ready`` is high in it. Cycles in which a walk step is decided
without ending the walk, the decide cycle of step 1 (the block lookup that
starts the walk) included, are walk holds and are not eligible. Cycles taken by
BTB writes and restarts are not eligible, since no block or step lookup is
being decided in them, and neither is the cycle in which a redirect for an
open entry is taken. A search read is decided only in a cycle whose start
finds no stream, a full output buffer or every entry open, in which the
stream's lookup would have been held in any case.

A cycle whose start finds every in-flight entry open is eligible as well when
the resolution buffer holds a resolution that the training logic does not
take in that cycle, and the cycle is otherwise eligible by the rule above (a
stream runs, its slot is not a BTB write, the output buffer holds fewer than
four predictions, no restart or walk hold, and ``pred_ready`` high). The
throughput rule excuses a full table only while the branch unit has not
resolved the open predictions, and in such a held cycle the block keeps the
table full itself. The reference model counts the same cycles, and the figure
must be 100.

Held cycles miss the requirement in every part. Walk retraining takes no
resolution while it runs: a search reads its steps and then trains steps 1
to ``m``, and a retraining without a search trains steps 2 to ``m`` after the
block cycle. A search read waits for a slot that no prediction could use, and
with the branch unit resolving promptly and ``pred_ready`` high that slot
comes only once the table is full. The resolutions sent meanwhile wait in the
resolution buffer, ``resolve_ready`` falls, and prediction stops until the
search and its training have ended and the oldest waiting resolution has been
taken and its entry released. A part could meet the rule only with a search
read in a slot that the rule already gives up, such as a BTB write slot, since
the direction tables' read port serves every lookup of a running stream. That
changes the lookup slots and the training logic, and is left to a later part
with its own design review.

The workload run prints ``held_cycles``, the held cycles, and fails on any
other eligible cycle without a prediction. It also prints
``search_full_cycles``: cycles in which a stream runs, every in-flight entry
is open, the training logic is busy with a walk retraining that searches, and
the resolution buffer holds a resolution.

Floorplan
---------

Macro area is 8,427 um2 (eight 16.72 x 42.0 um and ten 8.36 x 33.6 um).
The plan estimated the standard cells at 7,100 um2 after scan, clock tree and
repair, which at 52% utilization gives a core of ``(8,427 + 7,100) / 0.52 =
29,860`` um2, 212 x 141 um at 1.5:1.

Until RTL freeze the flow sized the core from the synthesized netlist: the
cell area plus the area that the scan swap adds, grown by a fifth for the
clock tree, hold buffers and repair, with the macros, at 52%. The RTL was
frozen at commit 804bc96 and changed since at commit dea1e55, for the
search of walk retraining, and at commit ef9f225, for the review of that
search. The outline below was kept through both changes. The search took the
routed design to 53.0% (run 10), and the flow brought it back to 51.9%
(run u4). The routed design of run 6 has 14,487 um2 of cells, taps and
macros in a core of 28,415 um2, which is 51.0%. At 52% the
core is ``14,487 / 0.52 = 27,860`` um2. With a core margin of 2.16 um on each
side, the die height ``H`` solves ``(1.5 H - 4.32)(H - 4.32) = 27,860``, so the
die is 209.8 x 139.9 um (29,353 um2), and the outline is fixed there.

Utilization counts the standard cells, taps and macros over the core area,
and the project's floorplan check (``make floorplan_check``) holds it to the
52% target. On the placed design the check accepts 47% to 53%. The 5 points
below the target leave room for the clock tree, hold buffers and repair that
are still to come, for which the floorplan allows a fifth of the scan
netlist's cell area. The 1 point above it is the rounding of the core to
whole rows and sites. The routed design is checked as well. For A0 and B0 a
routed figure over 52% fails. For the 1,000 MHz and 1,067 MHz grades 52% is
the aim and 53.0% the bound, and growth above 52% must be spent on timing at
its cause and is reported by class (sections Speed grade at 1,000 MHz and
Speed grade at 1,067 MHz).

The macros stand in two rows along the north and south core edges. Each row
holds one BTB bank and half of the direction tables, in mirrored pairs whose
pins face a shared channel that opens onto the centre band. The middle of each
row is left free for the pins: fetch and prediction in the north window,
resolution and redirect in the south window. The centre band holds the
hashing, walk, decision and in-flight logic, with the decision logic at its
centre, so that the address fan-out reaches both rows over similar distances.
Every macro has its signal pins on one edge, with the read data at one end
and the address at the other, so it is oriented with the address pins nearest
the band. Configuration logic sits at the west end of the band, and the clock
enters at the east edge.

Power grid
----------

The power grid has followpin rails on M1 and M2, straps on M5 and M6 over the
standard cells and as macro grids over each macro's M4 pins, vertical M7
straps that join M6 to M8, and wide M8 and M9 straps, which are the block's
supply pins. Signals use M1 to M7. The static drop is held to 3% per rail.

In the drop analysis each macro draws its own power, from its Liberty model
over the sustained workload, and an assumed power on top of it: 3 mW for
each BTB macro and 4 mW for each table macro, 64 mW for the 18. The
sign-off's macro power is the sum of the two. It gives no split, so the
models' share is the sum of the macros' rows in its table of power by
instance, and the assumed share is its total less the whole of that table.
In A0 (run 11) the macros take 134.3 mW of the block's 142.0 mW, as follows.
B0 splits the same way. The macros have typical views only, so these figures
are estimates.

.. list-table::
   :header-rows: 1

   * - macro power, A0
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
   * - sum
     - 44.5 mW
     - 89.8 mW
     - 134.3 mW

The 1,000 MHz grade assumes 3.34 mW for each BTB macro and 4.45 mW for each
table macro, the 900 MHz figures scaled with the clock and rounded up. For
the 18 macros that is 8 x 3.34 + 10 x 4.45 = 71.22 mW, added to the models'
own power in the same way. In the grade's sign-off (run g8) the macros take
149.0 mW of the block's 157.6 mW: 77.8 mW of the models' own (22.6 mW in the
BTB macros and 55.2 mW in the table macros) and the assumed 71.2 mW. The
worst rail drops 1.89%.

The 1,067 MHz grade assumes 3.56 mW for each BTB macro and 4.75 mW for each
table macro, the 900 MHz figures scaled with the clock to 1,066.7 MHz and
rounded up. For the 18 macros that is 8 x 3.56 + 10 x 4.75 = 75.98 mW, added
to the models' own Liberty power in the same way. In the grade's sign-off
(run h1) the macros take 158.7 mW of the block's 168.1 mW: 82.8 mW of the
models' own and the assumed 76.0 mW. The worst rail drops 2.02%.

Redirect loop
-------------

The loop runs from the macros' read data, through the BTB tag compare, way
hit, slot direction, first taken slot, taken-and-hit, the kill of the next
step and the candidate select, to the address pins of all 18 macros, in one
cycle. Its successor candidates are hashed a cycle early or beside the tag
compare, so that the late decision only selects among finished index sets.
The way targets are hashed straight from each way's read data, with the
taken-shifted history folds taken from registers. The late select has six
inputs: the four way targets, the next walk step and one early set, which
merges the start or redirect, the BTB write, the search read, the held
lookup and the fall-through with selects that come from registers, except
that ``pred_ready`` joins the search read's select. The search read replaces
every field of the held lookup inside the early set, so ``pred_ready`` passes
one mux on its way to the macros and never reaches the late select or the
way-hit logic. A
search read is hashed from registers while it waits. In its decide cycle the
compare tags and the bank are the held lookup's XORed with a registered
difference, which is zero in every other cycle, so the compare side stays one
gate from flops and nothing is added behind the macro read data. The next walk step
and the fall-through stay apart, because one block lookup can end in
either. The exit is decided per BTB way, so the slot direction enters the
decision last, through one mux and one gate.

.. list-table::
   :header-rows: 1

   * - candidate
     - address
     - history
   * - BTB way 0 to 3 target
     - that way's target
     - shifted by one taken outcome
   * - fall-through
     - next block
     - shifted by one not-taken outcome
   * - next walk step
     - branch block XOR ``K[i + 1]``
     - one more not-taken outcome
   * - held lookup
     - current index set
     - unchanged

Setup budget of the loop at SS, 0.63 V, 100 C, from the kit's Liberty tables
with SLVT cells on the loop:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - macro clock to output, with the 10% derate of a typical-only view
     - 240
   * - read-data wire from the farthest macro, about 130 um on M6 and M7
     - 35
   * - tag compare, way hit and slot direction
     - 165
   * - first taken slot, taken-and-hit, kill, candidate select, index mux and fan-out
     - 337
   * - address wire to the farthest macro, about 150 um on M6 and M7
     - 40
   * - macro address setup
     - 50
   * - uncertainty
     - 33
   * - 5% late derate on about 580 ps of cells and wires
     - 29
   * - clock-path derate and skew between macros
     - 30
   * - total
     - 959
   * - slack at a period of 1,111
     - 152

A0 must close the loop with at least 50 ps of slack at SS on the routed
design. The term that B0 adds joins each way's valid qualification ahead of
the tag compare. The kind decode and the join fit one cell per way (OA31,
``valid & (kind[1] | kind[0] | alias_step_n)``), with the alias step from a
register, so the B0 path is one gate and its wire. Its cost is measured, not
estimated: before A0 is frozen, ``make eco_trial`` makes the join on A0's
routed database with new cells beside the valid bit's loads, routes and
extracts it, and reports the paths through it. A0 is accepted only when the
trial leaves the loop its 50 ps and adds no slew, capacitance or fanout
violation. The join keeps at least 100 ps in A0, which covers the trial's
cost with the cells beside the loads and also with the cells at the spare
gates, where the wire is longer. The speed grades hold the loop to the setup
bar alone (sections Speed grade at 1,000 MHz and Speed grade at 1,067 MHz).

Revision B0
-----------

In B0, while ``CTRL.alias_check`` is set, a conditional-branch entry (kind
field, bits [62:61] of the BTB word, zero) does not hit at walk step 2 or
later. Walk
retraining writes only indirect words (kind 2) at the steps of a walk, so a
conditional entry that step ``i`` finds belongs to another block whose BTB set
and tag equal those of ``B ^ K[i]``. In A0 such an alias can end a walk with
the conditional branch's target, and walk retraining can replace the
conditional entry. The bit's address, reset and access, and the revision field that
tells B0 from A0, are given in the interface manual. A0 reads the bit as zero
and applies no alias rule.

Lookup. The rule applies to steps 2 to 12 of a walk and to search reads of
steps 2 to 12. It never applies to step 1, which is the block's own lookup,
nor to any other block lookup. A walk applies the value that it sampled at
step 1 (section Prediction). A search read applies the value held in its
decide cycle, which can differ from the value that the walk being retrained
sampled.

The rule acts on the way-valid term of the BTB compare (section Redirect
loop). The alias step is high in the decide cycle of each lookup to which the
rule applies with the bit set, and low in every other cycle. It is made from
registers alone: the walk sample, a ``clk`` register that takes
``CTRL.alias_check`` in the decide cycle of every block lookup and holds it
through the walk steps, gated by the register that marks the lookup being
decided as a walk step, or ``CTRL.alias_check`` gated by the registers that
mark a search read of step 2 or later. No net of the redirect loop feeds it,
so the join adds one gate and its wire to the loop. A conditional entry then
counts as invalid for the hit, and entries of kind 1 and 2 are unchanged. A higher way that holds another
valid entry with the same tag at the same slot is used in its place. The
victim choice still reads the stored valid bits.

A step is aliased when the rule applies to it with the bit set, its slot hits
no entry, and one of the ways holds a valid conditional entry with the step's
tag at that slot. The detect of that entry takes each way's tag compare into
one gate, and its result goes only into the in-flight record and the
registers of the training logic, never towards the macro address pins. The
routed B0 design must keep the loop's 50 ps at SS with these loads and the
new register inputs, and the B0 run reports it.

Walk. A walk stalls at an aliased step ``k`` as at a BTB miss (section
Prediction), and the ports show the same prediction. Its in-flight entry
records the walk as one that stalled at its limit one step earlier: steps
``k - 1``, the stall set and the stall on a miss clear. Training then puts the
target at the least-used of steps 1 to ``k - 1`` by the rule for a walk that
stalled at its limit, after a search when a candidate comes first, and the
in-flight table needs no new field. Step ``k`` itself is never trained.

Training. An aliased step is unusable for training: no BTB word is written
into its set, and its direction rows are not trained. A miss there would put
the new word into the set's victim way beside the live conditional entry. The
conditional's own block lookup would then hit the indirect word, and the two
branches would replace each other at every resolution with a duplicate in
the set. The target goes instead to the least-used of the steps before the
aliased one, into that step's way with use count 1:

* When the walk stalled on an aliased step ``k``, ``m`` is the least-used of
  steps 1 to ``k - 1``, from the prediction's records, and no search is made.
  A search still comes first when a known step before ``k`` has the target's
  signature (section Training).
* When a search read finds step ``i`` aliased, the search stops there, and
  ``m`` is the least-used of steps 1 to ``i - 1``, from the prediction's
  records for known steps and the search reads' for the others. The read's
  aliased result is registered in its decide cycle and acts in the cycle that
  evaluates the read, where the read counts as a read of step ``i - 1`` that
  hit another target at the search's limit. Every reader of the search's step,
  its limit and the result's hit and kind bits, the registers' own holds
  included, takes them through views that differ from the registers only in
  that cycle.

The guarantee that no walk retraining replaces a live conditional entry holds
when a prediction and its training see the same value of the bit. A step
looked up while the bit was clear records no kind, so a least-used choice made
after the bit was set can still name a step that holds a conditional entry.
The integration notes ask for the bit to be set once, after
``s_axi_aresetn`` and before the first fetch request.

Because an aliased step ends every walk that reaches it, a branch whose walk
meets an aliased step ``k`` can hold at most ``k - 1`` targets. With step 2
aliased, two targets that alternate replace each other at step 1 at every
resolution, as every target of such a branch did before walks could grow.
B0 accepts this, because the requirement is that such a step stalls.

Steps 1 to ``m - 1`` are trained not taken and step ``m`` taken, as for any
walk retraining, and the steps after ``m`` are not trained. At least one step
comes before an aliased step, because the rule does not apply at step 1. A walk reaches step 2 only after step 1 hit an indirect entry, and a
search reads step ``i`` only after steps 1 to ``i - 1`` hit, as known steps or
in earlier reads, so ``m`` always names a step that holds an entry. At step 1
a conditional entry at slot ``x`` is taken as the branch's own older entry: a
search read of step 1 that finds one stops with ``m`` 1, and the word replaces
that entry, in A0 and B0 alike.

Implementation. Spare cells (inverters, NAND, NOR, AOI and XOR gates, and a
spare scan flop) are placed in A0 beside the decision logic and beside the
configuration registers. The spare flop beside the decision logic is clocked
by ``clk`` and the one beside the configuration registers by ``cfg_clk``. Both
stand in scan chains with their data input tied low in A0. B0 needs five
registers:

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - cell
   * - walk sample
     - ``clk``
     - the spare flop beside the decision logic
   * - ``CTRL.alias_check``
     - ``cfg_clk``
     - the spare flop beside the configuration registers
   * - value of bit 8 held in the write data register with its strobe
     - ``cfg_clk``
     - new, on a ``cfg_clk`` leaf net, at the tail of chain 0
   * - search read aliased, for the cycle that evaluates the read
     - ``clk``
     - new, on a ``clk`` leaf net, in the shortest chain
   * - search read of step 2 or later presented, which gates the bit into
       the alias step in the read's decide cycle
     - ``clk``
     - new, on a ``clk`` leaf net, in the shortest chain

Each new flop is placed on an existing leaf net of its clock, and the B0
sign-off configuration lists each added clock sink with its reason. The new
``cfg_clk`` flop joins the ``cfg_clk`` registers at the tail of chain 0, and a
new ``clk`` flop joins the chain of fewest flops nearest to it. Where the
chains would then differ by more than one flop, a ``clk`` flop of the longest
chain moves into the next chain by its scan input alone, with no cell moved.

In A0 chain 0 ends on the spare ``cfg_clk`` flop, whose data input is tied
low. In B0 that flop is ``CTRL.alias_check``, and every ``cfg_clk`` register
lies on a path of the ``s_axi_*`` ports, so no ``cfg_clk`` register may end the
chain. The ``clk`` flop of chain 0 nearest to the chain's end that no port
budget names leaves its place by its scan input and ends the chain, behind a
second lockup latch that is open while ``cfg_clk`` is low. The latch is an
added clock sink on the leaf net of ``CTRL.alias_check`` and counts against
the 300 cells.

The change is made by a script on the routed A0 database, adds or moves at
most 300 cells, and leaves the macros, the clock tree and the power grid as
they are. The count takes every standard cell with a function (logic, buffer,
inverter, flop) that is added, or that stands elsewhere than in A0. Filler
cells that are taken out or put back around the new cells carry no function
and are counted apart, not against the 300.

Speed grade at 1,000 MHz
------------------------

The speed grade serves parts whose memory runs at DDR5-6000, with the core
clock at one-sixth of that data rate. It is the sign-off level
``asterion_bpu_1ghz`` with top module ``asterion_bpu``. It carries B0's
function and drops into the same place on the chip as the 900 MHz part. It is
not made by a change on a routed database. A copy of A0's RTL takes B0's
patch, and the result is synthesized at 1,000 MHz and laid out anew by A0's
flow scripts with the grade's own constraints and settings. The grade's make
targets are A0's with the prefix ``1ghz_`` (``make 1ghz_final``), built in
``build/1ghz``. A0 and B0 at 900 MHz are not changed by the grade and
rebuild as released.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - target
     - 900 MHz part, A0 and B0
     - 1,000 MHz grade
   * - ``clk``
     - 1,111 ps
     - 1,000 ps
   * - ``cfg_clk``
     - 2,222 ps, edges 1, 2 and 5 of ``clk``
     - 2,000 ps, edges 1, 2 and 5 of ``clk``
   * - setup
     - slack of at least 0 at SS, 0.63 V, 100 C with 5% OCV and 33 ps
       uncertainty
     - same
   * - hold
     - slack of at least 0 at SS and FF with 8 ps uncertainty
     - same
   * - insertion delay and skew
     - ``clk`` at most 350 ps, ``cfg_clk`` at most 420 ps, skew 80 ps
     - same
   * - port budgets
     - fetch request in 390 ps, prediction out 500 ps, branch unit 610 ps
       in and out, AXI4-Lite 1,000 ps
     - same, in picoseconds
   * - scan shift
     - 100 MHz
     - same
   * - SLVT share
     - at most 32% of cells
     - same
   * - layers
     - signals M1 to M7, power M8 and M9
     - same
   * - static IR drop
     - 3% per rail, with 3 and 4 mW assumed per macro
     - 3% per rail, with 3.34 and 4.45 mW assumed per macro
   * - outline
     - die 209.8 x 139.9 um at 52% utilization
     - same die and pins, 52% aimed at and at most 53.0% routed
   * - redirect loop at SS, routed
     - slack of at least 50 ps
     - slack of at least 0 ps
   * - throughput and latency
     - one prediction per cycle by the throughput rule, a prediction at
       most four cycles after its request
     - same
   * - prediction stream
     - equal to the reference model's, cycle for cycle
     - same

The port budgets stay the same in picoseconds, because the neighbours' wires
across the core do not shrink with the clock. The assumed macro power is
given in section Power grid. The grade is signed off only with SIGNOFF
PASS. A failing testbench, gate-level simulation, cycle match or equivalence
check on the grade is a change of function and is fixed in the RTL, never
listed as open.

Outline
~~~~~~~

The outline binds, because the grade must fit the place on the chip that the
900 MHz part takes. The core of 27,857 um2 allows 14,486 um2 of cells, taps
and macros at 52%, and A0 and B0 route at 14,445 and 14,473 um2. That leaves
less than 1% of the standard-cell area for the repair that the shorter clock
needs. The grade therefore aims at 52%, and growth above it is spent only on
timing at the cause of the failing paths and reported by class of cell. The
routed figure must stay at 53.0% or less, the figure at which run 10 routed
with no overflow and passed sign-off. Section Floorplan gives the check.

Redirect loop at 1,000 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop is held to the sign-off's setup bar, 0 ps at SS with the
uncertainty and derates in. The 50 ps that A0 keeps on the loop (section
Redirect loop) is room for B0's term, and the grade carries that term
already. No room is kept for a later change, so any later change to the
grade's loop needs a closure of its own.

Of the loop's budget, 353 ps does not depend on the layout: the macro clock
to output (240 ps), the macro address setup (50 ps), the uncertainty (33 ps)
and the clock-path derate and skew (30 ps). At 1,000 ps that leaves 647 ps
for the wires, the logic and their derate, against 606 ps in the budget.
The routed A0 takes about 646 ps (112.4 ps of slack at 1,111 ps, run 11), so
its layout would keep about 1 ps at 1,000 ps. The routed B0 keeps 62.9 ps at
1,111 ps (run b0_4), so its layout would miss by about 48 ps. The loop's
cells are SLVT already. Skew between the macro clocks gains nothing, because
every macro both launches and captures the loop, so the time has to come
from the length of the read-data and address wires and from logic depth.

Comparison with B0
~~~~~~~~~~~~~~~~~~

Seen from the chip, the grade is B0. Its layout is its own.

.. list-table::
   :header-rows: 1

   * - item
     - 1,000 MHz grade
   * - function, registers and reset values
     - B0's (``ID[7:0]`` reads 0x01)
   * - pins, their order and shapes
     - B0's, which are A0's
   * - outline
     - B0's, die 209.8 x 139.9 um
   * - LEF abstract
     - B0's
   * - clocks
     - ``clk`` 1,000 ps and ``cfg_clk`` 2,000 ps, against 1,111 and 2,222 ps
   * - assumed macro power
     - 3.34 and 4.45 mW, against 3 and 4 mW
   * - macros
     - at A0's places
   * - standard cells, clock tree, scan chains and routing
     - laid out anew by A0's flow scripts with the grade's own constraints
       and settings
   * - synthesis
     - A0's script at high effort
   * - layout settings
     - A0's, with the pins placed at A0's positions, power recovery after
       each setup repair, and the die centre held to half density in global
       placement
   * - RTL
     - B0's, with no restructuring

The scan chains are stitched again by the flow, so test patterns are made
from the grade's own final netlist.

The RTL needs no restructuring, because synthesized at 1,000 ps every path
class keeps slack at placement, the loop 59 ps of it (run g0). The layout
settings that differ from A0's hold the SLVT share and the outline. Setup
repair at 1,000 ps leaves a third of the cells in SLVT, so the repair's power
recovery returns cells with setup slack to spare to LVT and smaller sizes
after each setup repair. The read data of all 18 macros and the address
selects to both rows cross the die centre, so global placement holds a box
of 26 x 28 um there to 50% density, which keeps the global routes inside the
derated track capacity.

Planned size
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, 1,000 MHz grade
     - 30,029 after synthesis at 1,000 ps with ``INFLIGHT_ENTRIES`` at 16, within 10%
   * - registers
     - 9,761
   * - SLVT share after synthesis
     - 23.4%
   * - cell area after synthesis
     - 4,557.5 um2

The planned size is the grade's first synthesis at 1,000 ps. The same RTL
synthesized at 1,111 ps, as for B0, gives 28,960 cells, so the 1,069 more
cells come from the synthesis meeting the shorter clock. The grade is built
by synthesis at high effort, which gives 28,366 cells, 5.5% under the plan
(run g4).

Speed grade at 1,067 MHz
------------------------

The 1,067 MHz speed grade serves parts whose memory runs at DDR5-6400, with
the core clock at one-sixth of that data rate, 937.5 ps (1,066.7 MHz). It is
the sign-off level ``asterion_bpu_1067`` with top module ``asterion_bpu``,
configured by ``signoff/asterion_bpu_1067.toml`` with the locked limits of
``signoff/asterion_bpu_1067.limits.toml``. Like the 1,000 MHz grade, it
carries B0's function, drops into the same place on the chip as the 900 MHz
part, and is laid out anew rather than changed on a routed database. A copy
of A0's RTL takes B0's patch (``make 1067_rtl``), and the result is
synthesized at high effort at 937.5 ps and laid out by A0's flow scripts in
A0's outline, with A0's pins (``flow/pins_a0.tcl``) and macro places. The
grade's make targets are A0's with the prefix ``1067_`` (``make
1067_final``), built in ``build/1067``. A0, B0 and the 1,000 MHz grade are
not changed by it and rebuild as released.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - target
     - 900 MHz part, A0 and B0
     - 1,067 MHz grade
   * - ``clk``
     - 1,111 ps
     - 937.5 ps
   * - ``cfg_clk``
     - 2,222 ps, edges 1, 2 and 5 of ``clk``
     - 1,875 ps, edges 1, 2 and 5 of ``clk``
   * - setup
     - slack of at least 0 at SS, 0.63 V, 100 C with 5% OCV and 33 ps
       uncertainty
     - same
   * - hold
     - slack of at least 0 at SS and FF with 8 ps uncertainty
     - same
   * - insertion delay and skew
     - ``clk`` at most 350 ps, ``cfg_clk`` at most 420 ps, skew 80 ps
     - same
   * - port budgets
     - fetch request in 390 ps, prediction out 500 ps, branch unit 610 ps
       in and out, AXI4-Lite 1,000 ps
     - same, in picoseconds
   * - reset, clock enable and scan ports, functional mode
     - half the period, 555.5 ps
     - half the period, 468.75 ps
   * - scan shift
     - 100 MHz
     - same
   * - SLVT share
     - at most 32% of cells
     - same
   * - layers
     - signals M1 to M7, power M8 and M9
     - same
   * - static IR drop
     - 3% per rail, with 3 and 4 mW assumed per macro
     - 3% per rail, with 3.56 and 4.75 mW assumed per macro
   * - outline
     - die 209.8 x 139.9 um at 52% utilization
     - same die and pins, 52% aimed at and at most 53.0% routed
   * - redirect loop at SS, routed
     - slack of at least 50 ps
     - slack of at least 0 ps
   * - throughput and latency
     - one prediction per cycle by the throughput rule, a prediction at
       most four cycles after its request
     - same
   * - prediction stream
     - equal to the reference model's, cycle for cycle
     - same

Every target but the clocks and the assumed macro power is the 1,000 MHz
grade's. The port budgets stay the same in picoseconds, so the shorter cycle
is taken inside the block. The assumed macro power is given in section Power
grid. The grade is signed off only with SIGNOFF PASS. A failing testbench,
gate-level simulation, cycle match or equivalence check on the grade is a
change of function and is fixed in the RTL, never listed as open.

Outline
~~~~~~~

The outline binds as it does for the 1,000 MHz grade. The routed utilization
aims at 52% and must stay at 53.0% or less, and growth above 52% is spent
only on timing at the cause of the failing paths and reported by class of
cell. Section Floorplan gives the check.

The growth is the price that setup repair pays for the shorter clock. Run h1
routes at 52.286%, 79.7 um2 over 52%, and its classes grew against the routed
1,000 MHz grade (run g8) as follows.

.. list-table::
   :header-rows: 1

   * - class of cell
     - growth against run g8
   * - repair buffers
     - +47 um2
   * - logic rebuilt by repair
     - +39 um2
   * - logic as synthesized
     - +11 um2
   * - clock tree
     - +6 um2

Redirect loop at 1,067 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop is held to the sign-off's setup bar, 0 ps at SS with the
uncertainty and derates in, for the reason given for the 1,000 MHz grade.
No room is kept on it for a later change, and any later change to the
grade's loop needs a closure of its own.

The part of the loop's budget that does not depend on the layout is the same
353 ps as at 1,000 MHz (section Redirect loop at 1,000 MHz). At 937.5 ps it
leaves 584.5 ps for the wires, the logic and their derate, against 606 ps in
the budget of section Redirect loop and 647 ps at 1,000 ps. The routed
layout of the 1,000 MHz grade (run g8) would miss by 19.7 ps at 937.5 ps.
Synthesized at 937.5 ps and repaired by the flow, the grade keeps 42.3 ps on
the loop after routing (run h1, flow's timer), on a worst path of 20 cells
with 505 ps of cell delay and 32 ps of wire.

Path classes
~~~~~~~~~~~~

Every class of the class report is held to the setup bar, not the loop
alone. The report gives the worst path of each class with its cells, cell
and wire delay, failing endpoints and total negative slack, at placement
(``make 1067_place_classes``) and after routing (``make
1067_final_classes``). The class of macro inputs holds the redirect restart,
which runs from the redirect link register through the checkpoint select,
the four history folds and the index hash to a macro read address. The
restart lands near the loop at 937.5 ps, and no change to the loop's decide
logic shortens it. Where it misses, it needs a cycle-exact remedy of its
own, for instance folding the restored history as the redirect is
registered, inside the 327 ps that the 610 ps input budget leaves.

The table gives the worst slack of each class in ps, setup at SS by the
flow's timer. At placement the clocks are ideal and the wires estimated, and
the routed designs are timed with their extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 15 15

   * - class
     - paths
     - run g8 timed at 937.5 ps (failing endpoints, TNS)
     - run h0, placed
     - run h1, routed
   * - redirect loop
     - macro read data to macro addresses
     - -19.7 (121, -1,116)
     - +41.1
     - +42.3
   * - step views into training
     - through the step views into training's registers
     - -27.4 (21, -339.5)
     - +64.3
     - +53.0
   * - training
     - into training's registers from any start
     - -27.4 (36, -428.9)
     - +53.1
     - +44.6
   * - fetch request and ``pred_ready``
     - from those inputs
     - +36.3
     - +95.6
     - +54.6
   * - prediction out
     - to the ``pred_*`` outputs
     - +150.6
     - +148.1
     - +113.6
   * - branch unit in
     - from the ``resolve_*`` and ``redirect_*`` inputs
     - +31.8
     - +84.5
     - +44.6
   * - branch unit out
     - to the ``resolve_*`` and ``redirect_*`` outputs
     - +85.6
     - +141.1
     - +107.8
   * - configuration
     - through the configuration registers
     - +94.3
     - +145.9
     - +142.2
   * - macro inputs
     - to any macro input, the redirect restart included
     - -23.4 (661, -5,435)
     - +41.1
     - +42.3
   * - hold
     - every path, at FF
     - +9.8
     - +7.1
     - +6.8

Timed again at 937.5 ps with no new layout, the routed 1,000 MHz grade fails
at 711 endpoints with a total negative slack of -6,010 ps. Synthesized at 937.5 ps, the grade
keeps slack in every class at placement (run h0) and after routing (run
h1). Hold in run h1 is +26.0 ps at SS.

RTL changes
~~~~~~~~~~~

The grade's RTL is B0's, with no patch of its own, because every class keeps
slack at 937.5 ps with the flow's means. The Makefile applies any patch
``eco/1067_*.patch`` to the copy in ``build/1067`` after B0's, and none
exists. The routed netlist is proved equal to B0's patched RTL by the
equivalence checker (``make 1067_equivalence_routed``), as for the 1,000 MHz
grade.

A later change restructures the grade's RTL only in a class that still
misses with the flow's means (repair targets, Vt within the 32% SLVT share,
power recovery held to a margin, macro places and orientation where a path's
wire justifies it), and is chosen from that class's worst paths. The
reference model and the testbench are locked, and the prediction stream must
match the model's cycle for cycle. A change that moves a BTB write, a
restart or a prediction by one cycle is therefore not allowed. A change
without registers is proved equal to B0's RTL by the equivalence checker. A
change that adds or moves registers cannot be judged by the checker alone,
which then maps no registers, and is proved in three parts, as B0 was
decided against A0:

#. Each added or moved register is stated as an invariant over B0's
   registers. For a ``cfg_clk`` register the invariant includes its next
   state across its edge, because ``CTRL.walk_limit`` and
   ``CTRL.alias_check`` are read live in the decide cycle, and a register
   taken from them one cycle early would see a write one edge late.
#. The invariant is proved by induction on the grade's RTL.
#. A copy of the grade's RTL with the invariant substituted for the
   register is proved equal to B0's RTL.

Where the proof starts from the reset, the invariant holds only from the
edge at which the reset has set the added registers. The reset is then split
there, as for B0: the checker's list for a reset of that many edges shows
the registers set, and the copy is proved from a reset of the cycles left.

Each part must be seen to fail on a bad input. The locked testbench and the
cycle match judge every change as well. A change is kept as a patch
``eco/1067_*.patch``, so that A0, B0 and the 1,000 MHz grade rebuild byte
for byte.

Comparison with B0
~~~~~~~~~~~~~~~~~~

Seen from the chip, the grade is B0 at a shorter clock. Its layout is its
own.

.. list-table::
   :header-rows: 1

   * - item
     - 1,067 MHz grade
   * - function, registers and reset values
     - B0's (``ID[7:0]`` reads 0x01)
   * - pins, their order and shapes
     - B0's, which are A0's
   * - outline
     - B0's, die 209.8 x 139.9 um
   * - LEF abstract
     - written from the same die and pins as B0's
   * - clocks
     - ``clk`` 937.5 ps and ``cfg_clk`` 1,875 ps, against 1,111 and 2,222 ps
   * - assumed macro power
     - 3.56 and 4.75 mW, against 3 and 4 mW
   * - macros
     - at A0's places
   * - standard cells, clock tree, scan chains and routing
     - laid out anew by A0's flow scripts with the grade's own constraints
       and settings
   * - synthesis
     - A0's script at high effort
   * - layout settings
     - the 1,000 MHz grade's, with power recovery held to a setup margin of
       10 ps
   * - RTL
     - B0's, with no restructuring

The scan chains are stitched again by the flow, so test patterns are made
from the grade's final netlist.

The grade's settings (``flow/config_1067.mk``) include the 1,000 MHz grade's,
which place the pins at A0's positions, hold the die centre to 50% density in
global placement and recover power after each setup repair. They differ in
the functional constraints (``constraints/func_1067.sdc``) and in one
setting. Power recovery gives back only the setup slack above 10 ps
(``RECOVER_POWER_MARGIN_PS``), where the 1,000 MHz grade's gives back all of
it, so the loop and training keep part of what setup repair won for them.

At 937.5 ps setup repair sizes about 11,500 cells to SLVT at placement. In
the first look (run h0) recovery was held to a margin of 30 ps, while setup
repair itself ended each stage with only 15 to 38 ps of slack. Whatever
recovery gave back, the next repair took again. Nothing was recovered, and
the routed SLVT share was 33.1%. The closure runs h1 held recovery to margins of
0, 5, 10 and 20 ps, which gave 18.7% to 22.1% SLVT and 52.26% to 52.29%
routed. The margin hardly moves the area, because recovery mostly swaps Vt.
The 10 ps margin was taken (run h1), as the only one that left no global
route overflow, and the loop keeps 42.3 ps with it. The other margins
left one to four tracks of overflow over the west end of the south table
macro ``u_t2_hi``, where BTB write-data nets, buffered from the write
register near the south pin window to the BTB macros in the south-east
corner, cross the table macros on the few horizontal tracks left there. The
detailed router ended with no violation in every run.

Planned size
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, 1,067 MHz grade
     - 28,860 after synthesis at 937.5 ps with ``INFLIGHT_ENTRIES`` at 16, within 10%
   * - registers
     - 9,761
   * - SLVT share after synthesis
     - 15.8%
   * - cell area after synthesis
     - 4,499.0 um2

The planned size is the grade's first synthesis, at high effort at 937.5 ps,
which estimated the clock met with 0 ps to spare. The same RTL synthesized
at high effort at 1,000 ps, as for the 1,000 MHz grade, gives 28,366 cells,
so the 494 more cells come from the synthesis meeting the shorter clock.

Revision B1
-----------

Revision B1 sets ``CTRL.alias_check`` at ``s_axi_aresetn``, where B0 clears
it, so the alias rule of section Revision B0 holds from the first fetch
request after reset with no write from software. ``ID[7:0]`` reads 0x02. B1
is the sign-off level ``asterion_bpu_b1`` with top module ``asterion_bpu``,
configured by ``signoff/asterion_bpu_b1.toml`` with the locked limits of
``signoff/asterion_bpu.limits.toml``, which A0 and B0 meet. ``make b1`` makes
it in ``build/b1`` on B0's routed database, as ``make b0`` rebuilds that
database for the release. Its RTL, reference model and testbench are copies
of B0's with the patches ``eco/b1_*.patch`` applied after B0's, and the
routed B1 is checked against that RTL by ``make b1_equivalence``.

In B0 the bit is clear from reset until software sets it, which leaves a
window that only software closes (design review, case B7). A step looked up while the bit
is clear records no kind, so a least-used choice that training makes after
the bit is set can name a step that holds a live conditional entry, and
replace that entry. With the bit set by the reset, a prediction and its
training see the same value unless software writes the bit while walks are
open. Software that wants A0's rule clears the bit before its first fetch
request, and no window opens then either.

Nothing else changes. ``rst_n`` alone leaves the bit as it was. A write of
``CTRL`` with ``s_axi_wstrb[1]`` high stores bit 8 as written, as in B0, so
a whole-word store of the walk limit with bit 8 clear turns the rule off in
B1, as it leaves it off in B0. The interface manual gives the registers, and
the integration notes give the software sequence of each revision.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - B0
     - B1
   * - ``CTRL.alias_check`` after ``s_axi_aresetn``
     - 0
     - 1
   * - ``CTRL`` after both resets
     - 0x0000_000C
     - 0x0000_010C
   * - ``ID``
     - 0x4250_0A01
     - 0x4250_0A02
   * - register map, write of ``CTRL``, ``rst_n`` alone
     - as in section Revision B0 and the interface manual
     - B0's
   * - ports, pins, latency and throughput
     - A0's
     - B0's
   * - timing targets
     - the locked limits
     - B0's
   * - cells, their places, sizes and threshold voltages, fill and taps
     - A0's with B0's change
     - B0's
   * - clock tree, scan chains and their order
     - A0's with B0's flops and latch
     - B0's
   * - wiring and masks from V4 to M9
     - A0's layers with B0's change
     - B0's
   * - wiring on M1 to M4, vias V1 to V3
     - A0's layers with B0's change
     - B0's, with the change at the west end of the core beside ``u_cfg``

The speed grades keep B0's function. Each has base layers of its own, so
B1's change cannot be made for them as it is made here, and it is a later
job for each grade.

Metal-only change
~~~~~~~~~~~~~~~~~

Only B1's metal differs from B0. The change keeps to these rules:

* No cell is added, removed, moved, resized or swapped to another threshold
  voltage, fill and taps included. Every base-layer mask (wells, implants,
  diffusion, gate and the cells' own contacts) is therefore B0's, and so is
  the routed utilization.
* Wiring above M4 is B0's, and the masks from V4 to M9 are reused. The
  change is routed on M1 to M4 with vias V1 to V3.
* A touched net keeps its B0 wiring. Only an added branch is routed, from a
  point of the net on M1 to M4 to the new pin, and a removed branch is cut
  below V4. The taps are chosen after listing each touched net's layers in
  B0's DEF. In B0's routed DEF every net that the change touches runs on M1
  to M4 alone.
* The added branches are routed with every other net held as fixed wiring,
  and their routes are spliced into B1's DEF, because the router moves
  neighbouring wires and clock trunks when it routes on a full database.
* The logic is made from spare gates that A0 placed and B0 left unused,
  their tie nets, and gates that the change leaves without a load. A gate
  that loses its load has its inputs moved to its group's tie net, so that
  no input floats. A spare that is taken loses its ``dont_touch``.
* No hold buffer can be added. A spare XOR2 with one input on the tie net,
  in series, is the remedy where hold falls short (section Timing of B1).

B1's sign-off configuration holds the rules that it can see. Its
``[frozen]`` table starts from B0's routed DEF, keeps the ports, pins and pin
order, the outline, the clock tree and the base layers, and holds the layers
V4 to V9 and M5 to M9. Wiring that moves on M1 to M4 lies outside what the
table compares, so the configuration also bounds the frozen check's
``nets_rerouted`` figure by a goal at the number of nets that the change
touches, and a clock net among them fails.

Spares left by B0
~~~~~~~~~~~~~~~~~

A0 placed two groups of 22 spare gates with a tie-low cell each (section
Revision B0): LVT cells beside the configuration registers at the west end
of the core, and SLVT cells beside the walk and decision logic near the
middle of the die. B0 took both spare flops and 22 of the gates. The table
gives the gates that B0's routed DEF
(``build/b0/flow/results/asap7/asterion_bpu/base/6_final.def``) still holds
unused, with every input on the group's tie net (``spare_configuration_low``
or ``spare_decision_low``) and no net on the output. A place is the origin
of the placed cell, in um.

.. list-table::
   :header-rows: 1
   :widths: 24 16 10 50

   * - group
     - kind
     - unused
     - places, x and y in um
   * - configuration
     - INVx2
     - 2
     - (4.806, 76.140), (5.130, 76.140)
   * - 
     - NAND2x1
     - 3
     - (3.780, 75.600), (4.266, 75.060), (4.698, 75.060)
   * - 
     - NOR2x1
     - 1
     - (2.916, 75.330)
   * - 
     - AOI21x1
     - 3
     - (3.942, 74.790), (4.482, 75.330), (4.968, 74.790)
   * - 
     - AOI22x1
     - 3
     - (5.022, 75.330), (5.130, 75.600), (5.508, 74.790)
   * - 
     - XOR2x1
     - 2
     - (4.752, 75.870), (5.562, 75.870)
   * - 
     - XNOR2x1
     - 2
     - (5.454, 76.140), (5.670, 75.330)
   * - decision
     - AOI21x1
     - 2
     - (86.562, 72.900), (86.670, 72.360)
   * - 
     - XOR2x1
     - 2
     - (86.886, 73.980), (87.480, 72.630)
   * - 
     - XNOR2x1
     - 2
     - (87.156, 73.170), (87.912, 73.170)

The decision group has no inverter, NAND2, NOR2 or AOI22 left. The tie
cells stand at (3.510, 75.600) and (85.428, 72.900). B1 takes its gates from
the configuration group, whose cells stand within about 5 um of the
configuration registers that the change reaches (x 3 to 6 um, y 75 to 80
um), while the decision group is 80 um away.

Logic of the change
~~~~~~~~~~~~~~~~~~~

Two changes are made on B0's routed netlist.

Reset of ``CTRL.alias_check``. In B0 the flop's data input comes from its
next-state gate, an OAI33 that takes the inverted reset into both of its OR
terms, so its output is low while ``s_axi_aresetn`` is low. B1 takes that
output off the flop and into a spare INVx2. The inverter and the buffered
``s_axi_aresetn``, the net ahead of the reset inverter, drive a spare
NAND2x1, whose output is the flop's data input. With ``f`` the value that
the flop takes out of reset, the reset term turns from an AND into an OR:

.. code-block:: text

   B0: D = next = aresetn & f
   B1: D = !(!next & aresetn) = !aresetn | f

The OAI33 is unchanged, and the NAND overrides its output in reset. The flop
keeps its stored polarity, so the scan data and the chains are B0's.

Revision field of ``ID``. In B0 the ID select (the output of a spare NOR2
that B0 took, high when the held read address selects ``ID``) and the read
strobe (``read_performed``) drive one AND term of the AOI322 that makes the
next state of read-data bit 0. In B1 that input of the AOI322 moves to the
tie net, which removes the term from bit 0. The ID select and the read
strobe drive the AND inputs of a spare AOI21x1, whose third input is B0's
next state of read-data bit 1, and a spare NOR2x1 of the AOI21's output and
the inverted reset is the data input of read-data bit 1:

.. code-block:: text

   D1 = (id_select & read_performed | next1) & aresetn

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - net, by function
     - change
   * - next state of ``CTRL.alias_check`` (OAI33 output)
     - leaves the flop's data input, drives the spare inverter
   * - buffered ``s_axi_aresetn``
     - gains a branch to the spare NAND
   * - inverted ``s_axi_aresetn``
     - gains a branch to the spare NOR
   * - ID select
     - leaves the AOI322, drives the spare AOI21
   * - read strobe
     - gains a branch to the spare AOI21
   * - next state of read-data bit 1
     - leaves the flop's data input, drives the spare AOI21
   * - configuration tie net
     - gains the AOI322's input, loses the inputs of the four spares taken
   * - inverter to NAND, NAND to ``CTRL.alias_check``, AOI21 to NOR, NOR to
       read-data bit 1
     - new nets

The change takes one INVx2, one NAND2x1, one AOI21x1 and one NOR2x1 of the
configuration group, the NOR2 being the group's last. No gate loses its whole
load. The ECO script chooses the spares by query, and record "Revision B1"
names those taken, with their places, and each touched net with the wire
added and removed.

Timing of B1
~~~~~~~~~~~~

The changed paths start at ``cfg_clk`` registers and at ``s_axi_aresetn``.
They end at two ``cfg_clk`` registers, ``CTRL.alias_check`` and read-data
bit 1, so they fall in the configuration class, which kept more than 100 ps
of setup at SS in B0, and the spares stand beside their registers. In B1 the
class keeps 694.7 ps at SS (697.2 ps in B0), and the two changed endpoints
keep 914.8 ps (``CTRL.alias_check``) and 892.9 ps (read-data bit 1), by the
sign-off of run b1_2.

The new reset term is one gate shorter than B0's path from the port. The
port buffer and two hold buffers that B0 has on the buffered reset now lead
straight to the NAND, where B0's path went on through the reset inverter and
the OAI33. The minimum input delay of the ``s_axi_*`` ports is 0 ps, and the
worst hold into a configuration register in A0 already ran from
``s_axi_aresetn`` (design review, case E3). A metal-only change cannot add a
hold buffer, so hold at FF on this path is a stated figure: +25.2 ps in the
functional mode by the sign-off of run b1_2, against B0's worst functional
hold at FF of +10.5 ps. The flow's routed report gives the same path
+8.5 ps, because it counts the port's input delay from an earlier clock
arrival than the sign-off does. Where it falls short, a spare XOR2x1 of the
configuration group, with one input on the tie net, goes in series between
the buffered reset and the NAND. Both figures are above zero, so no XOR2
was put in series.

Derivative with a 4K-entry BTB
------------------------------

The derivative serves cores with a larger instruction footprint. It doubles
the BTB to 4,096 entries in sixteen ``fakeram_256x64`` macros, 26 macros in
all, and keeps the rest of B1's function. It is a new part rather than a
revision of B1, with an identifier of its own, and it is laid out anew in an
outline of its own. It is the sign-off level ``asterion_bpu_4k`` with top
module ``asterion_bpu``, configured by ``signoff/asterion_bpu_4k.toml`` with
the locked limits of ``signoff/asterion_bpu_4k.limits.toml``.

``make 4k_rtl`` copies the RTL, the reference model and the testbench into
``build/4k``, applies B0's and B1's patches, and then applies
``eco/4k_rtl.patch``, ``eco/4k_model.patch`` and ``eco/4k_tb.patch``. Without
the derivative's own patches the copy is B1's source exactly. ``make 4k``
synthesizes the copy and lays it out to GDS by A0's flow with the derivative's
own floorplan, macro, pin and power grid scripts, and ``make 4k_<target>``
runs any of A0's flow and check targets on it. The released sources are not
changed, so A0, B0, B1 and both speed grades rebuild byte for byte.

BTB organization
~~~~~~~~~~~~~~~~

The BTB has 1,024 sets of four ways in four banks. The set is ten bits wide
(section BTB hashes). Its row, set[7:0], addresses a word of each macro, and
its bank, set[9:8], selects four of the sixteen macros. Way ``w`` of bank
``b`` stands in its own macro, ``u_btb.u_bank<b>_way<w>.u_macro``, for ``b``
and ``w`` from 0 to 3. Each word holds one entry in B1's format (section
Memories), so the tag keeps its ten bits.

A lookup enables the four macros of its bank, ``u_btb.u_bank<b>_way0`` to
``u_btb.u_bank<b>_way3`` for bank ``b``, and the other twelve BTB macros stay
disabled. Each of the sixteen macros has a tag compare of its own. The outputs
of the other banks are masked by the bank term of each way's valid
qualification, which joins ahead of the tag compare together with B0's alias
term, so no multiplexer stands between a macro and its tag compare. Way ``w``
hits when the compare of way ``w`` in the enabled bank hits, and a four-bank
select behind the compares takes the way's entry from that bank. The hit rule,
the lowest-way preference, the victim choice, the use counts and the
least-used choice of walk retraining all act within the four ways of one set,
as in B1 (sections Prediction and Training).

A BTB write writes one word into one macro, in a lookup slot of its own, as in
B1 (section Lookup slots). The write takes the whole slot and reads nothing,
even when the lookup it displaces would read another bank. The write data is
driven from the head of the BTB write queue to all sixteen macros. No copy of
it is kept near a group of macros, because the head moves on the late grant of
the write slot, and a copy that followed the head would be an endpoint of the
redirect loop at the ends of the die (design review, case K1).

The clear sweep after ``rst_n`` writes row ``r`` of all 26 macros at the edge
that ends cycle ``r + 1``, as given in section Clocks, resets and modes, so it
still takes 256 cycles. BTB words are written as zero. The ready outputs and
``STATUS.ready`` rise as in B1.

The in-flight entry needs no new field. Training recomputes the set, and with
it the bank, from ``resolve_pc`` and the step constants, and the way fields of
the records keep two bits. A search read enables the macros of its step's bank
like any other lookup.

BTB hashes
~~~~~~~~~~

Bit numbers are those of the full address, as in section Hashing.

.. list-table::
   :header-rows: 1

   * - value
     - function
   * - BTB set (10 bits)
     - ``addr[14:5] ^ addr[24:15]``; row is set[7:0], bank is set[9:8]
   * - BTB tag (10 bits)
     - ``addr[32:23] ^ addr[42:33]``

The set reads address bits 5 to 24 and the tag reads bits 23 to 42, so bits 23
and 24 enter both. No hash reads an address bit above 42, as in B1. The tag is
B1's. B1's set is ``addr[13:5] ^ addr[22:14]``, with row set[7:0] and bank
set[8]. The direction-table hashes, the target signature and the step
constants are those of sections Hashing and Walk steps, and a walk step hashes
its virtual block ``B ^ K[i]`` with the set and tag above.

Identification
~~~~~~~~~~~~~~

``ID`` reads 0x4250_0B00. Bits [15:8] name the BTB size, 0x0A in the 2K-entry
parts (A0, B0, B1 and the speed grades) and 0x0B in the derivative. Bits [7:0]
give the revision within the derivative, 0x00 for this one. Bits [31:16] read
0x4250 in every part. The interface manual gives the register.

What stays B1's
~~~~~~~~~~~~~~~

Everything but the BTB, its hashes, ``ID`` and the physical design is B1's:

* the base table and the tagged tables, their hashes and their ten macros
* the in-flight table, with ``INFLIGHT_ENTRIES`` at 16
* the walk, walk retraining and its search
* the register map, with ``CTRL.alias_check`` reset to 1 by
  ``s_axi_aresetn``, and the software sequence
* the ports and their pin sides
* the clocks (``clk`` at 1,111 ps, ``cfg_clk`` at 2,222 ps) and the modes
  ``func`` and ``shift``
* the setup, hold, insertion, skew and port timing targets, the Vt mix, the
  layers and the IR-drop target with 3 and 4 mW assumed per macro
* the throughput rule (one prediction per cycle, less one cycle per BTB
  write) and the latency

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Macro area is 14,045 um2 (sixteen 16.72 x 42.0 um and ten 8.36 x 33.6 um).
The plan estimated the standard cells and taps at 6,460 um2 after repair,
A0's routed 6,060 um2 and about 400 um2 for the added logic, which put the
core at ``(14,045 + 6,460) / 0.52 = 39,432`` um2 and the die near 248.6 x
165.7 um. With a core margin of 2.16 um on each side, the die height ``H``
solves ``(1.5 H - 4.32)(H - 4.32)`` = core area, and the core is rounded to
whole rows of 0.270 um and sites of 0.054 um.

Until RTL freeze the core followed the netlist, as A0's did: the 4,533 um2
of synthesized cells and 712 um2 of scan swap, grown by a fifth to 6,294
um2 for the clock tree, hold buffers and repair, with the macros at 52%. The
first full pass was laid out in that outline, a core of 243.324 x 160.650 um
and a die of 247.644 x 164.970 um, and routed at 51.8%. Its routed design
holds 6,199.2 um2 of cells and taps and 14,044.8 um2 of macros, 20,244.0 um2
in all. The outline is fixed at RTL freeze from that figure at 52%:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core area at 52%
     - 20,244.0 / 0.52 = 38,930.8 um2
   * - core
     - 242.730 x 160.380 um (594 rows of 4,495 sites), 38,929.0 um2
   * - die
     - 247.050 x 164.700 um, 40,689.1 um2, 1.5:1

The die area joins the derivative's sign-off configuration as a goal of at
most 40,690 um2. Utilization is checked as given in section Floorplan, and
the routed design is held to 52% (record "Derivative with a 4K-entry BTB:
first full pass").

Macros stand in mirrored pairs whose pins face a shared channel, as in A0. A
BTB pair is 41.44 um wide with its 8 um channel, and a table pair 27.72 um
with its 11 um channel. Two rows of A0's kind no longer hold every macro. Four
BTB pairs and five tables take 229.6 um of a row, and about 263 um with the
33.4 um that the south window needs, against a core 244.3 um wide. Each of the
north and south rows therefore holds three BTB pairs and five tables, in
``3 x 41.44 + 2 x 27.72 + 8.36 = 188.1`` um, which leaves 56.2 um for its pin
window. A window needs four tracks of 48 nm for each link pin, so 31.5 um for
the 164 fetch and prediction pins in the north and 33.4 um for the 174
resolution and redirect pins in the south. The last two BTB pairs stand at the
west and east ends of the centre band, flush with the core edge and centred
between the rows, with their channels opening onto the band above and below.

The tables stand beside the pin windows, where the loop's longest chain
starts, and the BTB pairs at the ends of the rows, for the reason given in
section Floorplan. Each row holds the five tables of one half, ``lo`` in the
north row and ``hi`` in the south row, as in A0. Each bank keeps to one corner
of the die:

.. list-table::
   :header-rows: 1

   * - bank
     - place
   * - 0
     - the two north-west pairs, at the west end of the north row
   * - 1
     - the north-east pair, at the east end of the north row, and the east
       pair in the band
   * - 2
     - the two south-east pairs, at the east end of the south row
   * - 3
     - the south-west pair, at the west end of the south row, and the west
       pair in the band

The centre band holds the hashing, walk, decision, in-flight and training
logic, with the decision logic at its centre, so that the address fan-out
reaches all 26 macros over similar distances. The farthest macro pins lie
about 100 um from the decision logic in x and 60 um in y, against about 80 and
50 um in A0. The macros of the rows are oriented with their address pins
towards the band, and each band pair turns its address pins towards the other
pair of its bank. Between the BTB pairs at the ends of the rows the band is
``161.4 - 2 x 42.0 = 77.4`` um high in the plan, and the pair that stands
there takes 42.0 um of it. In the frozen core the band is 76.4 um high, and
the gaps beside the band pairs are 17.1 to 17.2 um.

The west pair takes the place where A0 keeps the configuration logic, so the
configuration logic and its spare group sit in the band just east of the west
pair. The configuration port enters through both gaps beside that pair, so
its registers would gather round the macro, and the spare group, placed at
their centre, would fall on it. A region of 12 x 20 um in the band, 2 um
east of the pair, holds the configuration registers. The 107 AXI4-Lite pins need 20.5 um of the west edge at the windows'
pitch of 0.192 um. That is more than the 17.7 um gap on either side of the
west pair, ``(77.4 - 42.0) / 2``. The pins are therefore spread over both gaps
(design review, case K3). The write side (``s_axi_aresetn`` and the AW, W and
B channels, 57 pins) takes 10.9 um of the north gap, and the read side (the AR
and R channels, 50 pins) 9.6 um of the south gap. Setting the north row back
from the west edge would hold them too, but it takes the same 21 um from the
north pin window. The clock, reset and test pins enter at the east edge in the
gaps beside the east pair, and their 20 pins need 3.8 um.

The BTB write data goes from the write queue in the centre band to sixteen
macros in six places: the north-west pairs, the north-east pair, the east
pair, the south-east pairs, the south-west pair and the west pair. Its route
is planned with the floorplan. The bus runs along the band and enters each
place through the channel that opens onto the band, so it crosses no table
macro. In the 1,067 MHz grade, write-data nets buffered from the write
register near the south window to the south-east BTB macros crossed the table
macro ``u_t2_hi`` and overflowed the few horizontal tracks left there (section
Speed grade at 1,067 MHz). The bus is only buffered, and never copied into
registers near a group (section BTB organization). The queue's head sits in
the band south-east of the decision logic, and the two end columns of
channels, where the three outer BTB channels of each end line up, take the
bus to the outer pairs.

The south row's read data leave the macros at the core edge. Logic that
global placement pulls into the lower part of the south pin window reads
them over the tables beside the window on M6, which the grid already
crowds, and the first placement overflowed 28 tracks there (record
"Derivative with a 4K-entry BTB: first look"). Global placement therefore
holds the window below the table tops to a tenth of its area, and the cap is
taken off before detailed placement.

The power grid is that of section Power grid, with the same layers, widths and
pitches over the larger die, and a macro grid over each of the 26 macros, the
two pairs in the band included. The assumed macro power is
``16 x 3 + 10 x 4 = 88`` mW over 41,200 um2 of die, 2.14 mW per 1,000 um2,
against A0's 64 mW over 29,353 um2, 2.18 mW per 1,000 um2. The drop is
therefore expected near A0's 1.71% (run 11), an estimate until the
derivative's own analysis.

Redirect loop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop is that of section Redirect loop. It now runs from the read data of
the macros that a lookup enables to the address pins of all 26. The 353 ps of
its budget that do not depend on the layout are unchanged (section Redirect
loop at 1,000 MHz). The estimate starts from B0's routed loop and adds what
the derivative lengthens, at SS, from the kit's Liberty tables and the wire
delay of the budget in section Redirect loop (about 0.27 ps per um on M6 and
M7).

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - B0's routed loop, 62.9 ps of slack at 1,111 ps (run b0_4)
     - 1,048
   * - read-data and address wires, each about 30 um longer
     - 15
   * - bank term of four banks in each way's valid qualification
     - 10
   * - address fan-out to 26 macros against 18
     - 10
   * - total
     - 1,083
   * - slack at a period of 1,111
     - 28

The same items bring the worst path through the way-valid join from B0's 116.0
ps (run b0_4) to about 81 ps. Both figures are estimates, made before the
derivative was laid out. The first placement kept 98.4 ps on the loop and
153.9 ps through the join with ideal clocks, and the first full pass routed
them at 105.4 and 152.6 ps (run d1, records "Derivative with a 4K-entry BTB:
first look" and "Derivative with a 4K-entry BTB: first full pass"). The
estimate charged B0's routed loop with the whole of the longer wires, while
the flow's repair put every cell of the join and most of the loop in SLVT
and shortened both. In the outline fixed at freeze, run d2 routed them at 79.5 and
126.6 ps, still above their bars. The 31 ps lost there against placement
is clock skew between the macros that launch and capture the loop, whose
clock pins spread over 64.6 ps at SS, so closure balances the macro clock
pins before it judges the loop again.

The derivative must close the loop with at least 50 ps of slack at SS on the
routed design, and every path through the BTB way-valid join with at least 100
ps. These are A0's bars, not the setup bar of the speed grades. The derivative
is a new base, and a later change inside the loop, such as B0's term at each
way's valid join, costs 80 to 140 ps for one spare gate at SS with the clock
tree frozen, which no metal change can win back (design review, case K4). The
estimate leaves the loop about 22 ps short of its bar and the join about 19 ps
short of its own, before any work on them.

The loop and the join are judged at placement with ideal clocks against these
routed bars, because A0 lost only 0.5 ps on the loop from placement to routing
(99.0 to 98.5 ps). A miss at placement is fixed before clock tree synthesis
(design review, case K2). The loop and join report
(``flow/report_loop_join.tcl``) gives the worst loop path and the worst path
through the join at placement and after routing.

The flow's means come first, in the order in which the speed grades used them:
SLVT cells on the loop within the 32% share, repair aimed at the loop and the
join, loop nets on M6 and M7, and macro places and orientation where a path's
wire justifies it. The 1,067 MHz grade's routed loop takes about 895 ps (937.5
ps less 42.3 ps of slack, run h1), where B0's takes about 1,048 ps, so the
flow has shortened the same loop by far more than the derivative needs. What
the flow leaves is restructured in the RTL, cycle-exact, and kept with the
derivative's patches. The prediction stream must still match the derivative's
reference model cycle for cycle. A change without registers is proved equal to
the derivative's unrestructured RTL by the equivalence checker. A change that
adds or moves registers is proved against that RTL in three parts (section
Speed grade at 1,067 MHz, RTL changes).

Every other path is held at placement to setup at SS within 5% of the period,
55.6 ps, with scan flops, clock gates, OCV and uncertainty in, as for A0.
Insertion delay stays at most 350 ps to the ``clk`` registers and macros and
420 ps to the ``cfg_clk`` registers, with 80 ps of skew, on the wider die,
where A0 reached 278 ps.

Planned size
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, 4K-entry derivative
     - 30,000 after synthesis with ``INFLIGHT_ENTRIES`` at 16, within 10%
   * - locked cell ceiling
     - 60,000

The planned size is the plan's estimate, made before the derivative's first
synthesis. It is B1's 28,960 cells, which are B0's synthesis at 1,111 ps, and
about 1,000 cells for the sixteen tag compares, the four-bank target select
and the drivers of the eight added macros. The plan is corrected after the
first synthesis. The locked ceiling is twice the plan, because synthesis
settings alone move the count by half.

The first synthesis gave 29,592 cells, 1.4% under the plan and inside the
10% accepted, so the planned size stands (record "Derivative with a 4K-entry
BTB: first look").

``INFLIGHT_ENTRIES`` stays at 16. The derivative keeps B1's function and with
it how far fetch runs ahead, which the in-flight depth bounds, so the depth is
not used to move the cell count. No logic is added or removed for size.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 347703b, its patch applied after
B1's. The first full pass (run d1) met setup and hold at both corners, the
loop's and the join's bars, the clock insertion and skew limits, the SLVT
share and the cell count, and its routed netlist proved equivalent to the
RTL, so it called for no change of the RTL. Its misses lie in the layout
(record "Derivative with a 4K-entry BTB: first full pass"). The outline was
fixed at freeze from that pass (section Floorplan of the derivative). A
later change of the RTL is a change after freeze and gets its own review.
