Asterion-BPU interface
======================

This manual gives what is seen at the ports and registers of ``asterion_bpu``.
It is complete enough to write a testbench from. The prediction algorithm and
the table formats behind the ports are given in the specification
(Asterion-BPU specification, sections Prediction and Training).

Conventions
-----------

Every port is synchronous to ``clk`` except the ``s_axi_*`` ports, which are
synchronous to ``cfg_clk``. A cycle is the interval between two rising edges
of ``clk``. A transfer on a valid/ready link takes place at a rising edge at
which both valid and ready are high. "Cycle n" counts rising edges: the
transfer edge of a request ends cycle 0, and an output that is high "in cycle
3" was set by the edge that ends cycle 2.

Addresses are byte addresses of 48 bits. Instructions are four bytes long, so
bits [1:0] of every address input are ignored and every address output has
them at zero. A fetch block is the aligned 32-byte block ``addr[47:5]``, and
its slot ``s`` (0 to 7) is the instruction at ``addr[4:2] = s``.

Every input except ``cfg_clk_en``, the two resets and ``pred_ready`` is
registered at the port, and every output leaves a register. ``pred_ready``
pops the prediction buffer at the edge, and the resets are sampled at the
edge like any synchronous reset.

While ``pred_valid`` is low every other ``pred_*`` output is zero, and while
``s_axi_rvalid`` is low ``s_axi_rdata`` is zero.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1,111 ps
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, synchronous to ``clk``
   * - ``cfg_clk_en``
     - in
     - 1
     - enable of the clock gate that makes ``cfg_clk``; high in the ``clk``
       cycle before each rising edge of ``cfg_clk``, low in the other
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; low in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs; low in functional operation
   * - ``fetch_req_valid``
     - in
     - 1
     - fetch request present
   * - ``fetch_req_ready``
     - out
     - 1
     - fetch request can be taken
   * - ``fetch_req_addr``
     - in
     - 48
     - start address of a new stream
   * - ``pred_valid``
     - out
     - 1
     - prediction present
   * - ``pred_ready``
     - in
     - 1
     - fetch unit takes the prediction
   * - ``pred_addr``
     - out
     - 48
     - address at which the block's lookup started (block address and start slot)
   * - ``pred_taken``
     - out
     - 1
     - the block ends in a taken branch
   * - ``pred_offset``
     - out
     - 3
     - exit slot; 7 when ``pred_taken`` is low
   * - ``pred_kind``
     - out
     - 2
     - kind of the exit branch (table below); 0 when ``pred_taken`` is low
   * - ``pred_target``
     - out
     - 48
     - address of the next block: the target when taken, the next aligned
       block when not taken, zero when ``pred_stall`` is high
   * - ``pred_steps``
     - out
     - 4
     - walk steps looked up for an indirect exit (1 to 12); 0 for other exits
   * - ``pred_stall``
     - out
     - 1
     - the walk found no target (BTB miss or walk limit); fetch stops
   * - ``pred_tag``
     - out
     - 5
     - in-flight tag: generation bit [4] and entry index [3:0]
   * - ``resolve_valid``
     - in
     - 1
     - resolution present
   * - ``resolve_ready``
     - out
     - 1
     - resolution can be taken
   * - ``resolve_tag``
     - in
     - 5
     - tag of the resolved prediction
   * - ``resolve_pc``
     - in
     - 48
     - address of the exit instruction (slot 7 of the block for a fall-through)
   * - ``resolve_target``
     - in
     - 48
     - resolved target of the exit branch; ignored when not taken
   * - ``resolve_taken``
     - in
     - 1
     - the block ended in a taken branch
   * - ``resolve_kind``
     - in
     - 2
     - kind of the exit branch; ignored when not taken
   * - ``resolve_slot``
     - in
     - 3
     - exit slot; must equal ``resolve_pc[4:2]``
   * - ``resolve_not_taken``
     - in
     - 8
     - bit ``s`` high for each conditional branch in slot ``s``, before the
       exit, that executed and was not taken
   * - ``resolve_mispredict``
     - in
     - 1
     - high exactly when the prediction was wrong and a redirect for this
       tag has been or will be sent
   * - ``redirect_valid``
     - in
     - 1
     - redirect present
   * - ``redirect_ready``
     - out
     - 1
     - redirect can be taken
   * - ``redirect_tag``
     - in
     - 5
     - tag of the mispredicted prediction
   * - ``redirect_addr``
     - in
     - 48
     - correct address of the next block
   * - ``redirect_taken``
     - in
     - 1
     - resolved outcome of the mispredicted block (taken or not)
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - 
     - 
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - 
     - 
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - 
     - 
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - 
     - 
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - 
     - 
     - read data channel
   * - ``s_axi_aresetn``
     - in
     - 1
     - configuration-domain reset, active low, synchronous to ``cfg_clk``

Branch kinds on ``pred_kind`` and ``resolve_kind``:

.. list-table::
   :header-rows: 1

   * - code
     - kind
   * - 0
     - conditional direct branch
   * - 1
     - unconditional direct jump or call
   * - 2
     - indirect jump or call, return included
   * - 3
     - reserved; stored and predicted as kind 2

Input links
-----------

``fetch_req``, ``resolve`` and ``redirect`` are input links. ``resolve`` and
``redirect`` each have a two-entry buffer at the port, and the ready output of
each is the registered value of "the buffer holds fewer than two entries" for
the cycle. ``fetch_req`` has a one-entry buffer, whose ready output follows
the rule at the end of this section. A transfer writes the buffer at the edge;
the unit takes the oldest entry out of it as described below, and the buffer
is first in, first out.

From the cycle after the first edge that samples ``rst_n`` low, and during the
clear sweep that follows the reset, every input link buffer is empty and
``fetch_req_ready``, ``resolve_ready`` and ``redirect_ready`` are low. A
transfer at the edge that first samples ``rst_n`` low is lost with the rest
of the core state.

``fetch_req_ready`` is high exactly in a cycle that starts with the sweep done,
no stream running and no fetch request held in its buffer. A fetch request
therefore starts a stream only when the unit is idle: after the clear sweep,
and after a walk stall.

Prediction link
---------------

Decided predictions enter a four-entry output buffer. The oldest entry drives
the ``pred_*`` outputs from a register. ``pred_valid`` stays high and the
outputs stay unchanged until the edge at which ``pred_ready`` is high, or until
a redirect is taken, which withdraws every prediction still in the buffer
(section Redirect). A prediction leaves no earlier than the cycle after it is
decided.

Stream and latency
------------------

A stream starts when the unit takes a fetch request or a redirect from its
buffer. With the request transferred at the edge that ends cycle 0 and no
other traffic, the lookup of its block is presented to the tables at the
edge that ends cycle 1, decided in cycle 2, and ``pred_valid`` is high in
cycle 3. The unit then presents one lookup each cycle: the next block, or the
next step of an indirect-branch walk. A walk that ends at step ``k``
delivers its prediction ``k - 1`` cycles later than a block without one.

A lookup is held, and presented again, when in its decide cycle the output
buffer holds four predictions or every in-flight entry is in use. A BTB
write takes the lookup slot of one cycle. It never delays the first
presentation of a stream's first lookup, nor a walk step, but it does take
the slot of a held lookup, the first one of a stream included, so writes
drain while the in-flight table is full. Walk retraining can also read the tables, but
only in a cycle in which no stream runs, the output buffer is full, or every
in-flight entry is in use. The exact slot rules are in the specification,
section Lookup slots.

A stream stops after a prediction with ``pred_stall`` high. It also stops
when a redirect is taken, and restarts at once at ``redirect_addr``.

In-flight tags
--------------

Each prediction is given the next free in-flight entry, in order, when it is
decided. Its tag is the entry index with the entry's generation bit, which
toggles at each allocation of that entry, and the tag carries the toggled
bit. The generation bits are zero after ``rst_n``, so the first tags after a
reset are 0x10, 0x11 and so on. The table holds
``INFLIGHT_ENTRIES`` entries (16 in this design).

Every prediction that has left on ``pred_*`` receives exactly one resolution,
in any order, unless a redirect releases its entry first. A prediction whose
entry a redirect releases is owed no resolution. Its resolution, if the
branch unit sends one, must be transferred no later than the edge at which
the releasing redirect is transferred, and no redirect may name it after
that edge. ``resolve_valid`` may fall without a transfer, so a resolution that
waits on the link for ``resolve_ready`` can be withdrawn when its prediction
is flushed. This bound does not depend on how long ``resolve_ready`` stays
low, and the unit drops every resolution that it holds for a released entry
(section Redirect), so a resolution never reaches a later use of the same
tag.

Resolution
----------

A resolution describes the block's exit: the taken slot with its kind and
target, or a fall-through (``resolve_taken`` low, ``resolve_slot = 7``), and
marks the conditional slots before the exit that were not taken. It is taken
from its buffer by the training logic when that logic is free and the BTB
write queue can take a write. A resolution whose tag names no open entry
(entry free, or generation bit different) is taken and ignored.

The generation bit tells an entry from its next use. A tag that breaks the
rule above can still name the entry's next use but one, and then trains and
resolves the wrong prediction.

``resolve_ready`` follows the resolution buffer alone. When the training
logic cannot take resolutions, because it is busy or its BTB write queue is
full, the buffer fills and ``resolve_ready`` falls. Walk retraining that
searches the walk's later steps keeps the training logic busy until its
reads have found a slot each, which can take until the output buffer or the
in-flight table fills.

Entries are released in order, one per cycle, from the oldest. An entry is
released when it has been resolved and, if ``resolve_mispredict`` was high,
its redirect has been taken. A resolution changes no output other than
``resolve_ready``, and later predictions through training.

Redirect
--------

The unit takes a redirect from its buffer in the first cycle in which it is
there, and acts on it in that cycle:

#. If its tag names no open entry, it is dropped with no other effect.
#. Otherwise every entry younger than the tag is released, the output
   buffer is emptied, the lookup decided in that cycle is dropped (no
   prediction and no allocation), resolutions then held in the resolution
   buffer whose whole tag (index and generation bit) names an entry that
   this redirect releases are dropped, and the global history is set to the
   tag's checkpoint with ``redirect_taken`` shifted in.
#. A stream starts at ``redirect_addr``: its first lookup is presented at the
   end of this cycle.

The entry named by the redirect is kept until it is resolved. No redirect
may name an entry whose resolution was transferred with
``resolve_mispredict`` low.

The output buffer is emptied at the end of the cycle in which the redirect is
taken, whether ``pred_ready`` is high or not, so ``pred_valid`` can fall
without a transfer. With the redirect transferred at the edge that ends
cycle ``t``, it is taken in cycle ``t + 1``:

* a prediction transferred at the edge that ends ``t + 1`` or earlier belongs
  to the old stream, and is discarded by the fetch unit when it lies beyond
  the mispredicted one
* ``pred_valid`` is low in cycle ``t + 2``
* every prediction transferred from the edge that ends ``t + 3`` on belongs to
  the new stream, which starts at ``redirect_addr``

A prediction transferred at the edge that ends ``t + 1`` that is younger than
the redirected one has been released, and is owed no resolution.

Configuration registers
-----------------------

The AXI4-Lite slave runs on ``cfg_clk``. Addresses are byte addresses of
32-bit registers. ``s_axi_bresp`` and ``s_axi_rresp`` are always OKAY (0).
A write to an address that is not in the table is ignored; a read of one
returns zero. ``s_axi_wstrb`` selects the bytes written.

The register map is the same in every revision. B1 differs from B0 only in
``ID`` and in the value that ``s_axi_aresetn`` gives ``CTRL.alias_check``, so
every rule that this manual gives for B0 holds for B1 as well. The speed
grades read as B0, and the derivative with a 4K-entry BTB reads as B1 except
in ``ID`` (section Derivative with a 4K-entry BTB).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - [31:0]
     - RO
     - 0x4250_0A00 in A0, 0x4250_0A01 in B0, 0x4250_0A02 in B1,
       0x4250_0B00 in the derivative
     - block identifier; [15:8] is the BTB size, 0x0A for 2K entries and
       0x0B for 4K entries; [7:0] is the revision, 0x00 for A0, 0x01 for B0
       and 0x02 for B1, and 0x00 for the derivative
   * - 0x004
     - ``CTRL``
     - [3:0] ``walk_limit``
     - RW
     - 12
     - walk limit; 0 is used as 1 and 13 to 15 as 12
   * - 
     - 
     - [8] ``alias_check``
     - RO in A0, RW in B0, B1 and the derivative
     - 0, and 1 in B1 and the derivative
     - in B0, B1 and the derivative, when set, a conditional BTB entry does
       not hit at walk steps and search reads of steps 2 to 12
       (specification, section Revision B0); reserved in A0, reads zero and
       ignores writes
   * - 0x008
     - ``STATUS``
     - [0] ``ready``
     - RO
     - 0
     - high when the core domain is out of reset and the clear sweep is done

Unused bits read zero. ``CTRL.walk_limit`` stores the four bits as written and
reads them back; the clamp applies where the core uses the limit. Address bits
[1:0] are ignored. In A0 only ``s_axi_wstrb[0]`` has a writable byte behind it.
In B0 and B1 a write with ``s_axi_wstrb[1]`` high also stores
``s_axi_wdata[8]`` in ``CTRL.alias_check`` as written, which reads back as
stored, and a write without it leaves the bit unchanged. A whole-word write
of the walk limit with bit 8 clear (0x0000_0008 with ``s_axi_wstrb`` 0xF)
therefore clears the bit in B1 as in B0. The bit returns to its reset value
at ``s_axi_aresetn`` and keeps its value through ``rst_n``.

``CTRL`` after each reset, by revision:

.. list-table::
   :header-rows: 1
   :widths: 16 15 23 23 23

   * - revision
     - ``ID``
     - ``s_axi_aresetn`` alone
     - ``rst_n`` alone
     - both resets
   * - A0
     - 0x4250_0A00
     - 0x0000_000C: ``walk_limit`` 12, bit 8 reads zero
     - ``CTRL`` unchanged
     - 0x0000_000C
   * - B0 and the speed grades
     - 0x4250_0A01
     - 0x0000_000C: ``walk_limit`` 12, ``alias_check`` 0
     - ``CTRL`` unchanged, ``alias_check`` included
     - 0x0000_000C
   * - B1
     - 0x4250_0A02
     - 0x0000_010C: ``walk_limit`` 12, ``alias_check`` 1
     - ``CTRL`` unchanged, ``alias_check`` included
     - 0x0000_010C
   * - derivative with a 4K-entry BTB
     - 0x4250_0B00
     - 0x0000_010C: ``walk_limit`` 12, ``alias_check`` 1
     - ``CTRL`` unchanged, ``alias_check`` included
     - 0x0000_010C

Because ``rst_n`` does not touch ``CTRL``, both resets together give the
value that ``s_axi_aresetn`` alone gives. After scan shift the configuration
registers hold what was shifted in, and ``rst_n`` alone leaves it there.

``STATUS.ready`` reads the core's sweep-done register directly: a read
performed at the edge that ends cycle 256 of the sweep returns zero, and one
performed from cycle 257 on returns one.

A write performed at the edge that ends cycle ``t`` is seen by the core from
cycle ``t + 1``. The core samples the walk limit, and in B0 ``alias_check``, in
the cycle in which a walk's step 1 is decided, and keeps both for the rest of
that walk. A write therefore applies to walks whose step 1 is decided in
cycle ``t + 1`` or later, and a walk under way keeps the old values. In B0 a
search read of walk retraining uses ``alias_check`` as held in its decide
cycle.

AXI4-Lite timing
----------------

Each of the AW, W and AR channels has a one-entry register. Its ready is
high in a ``cfg_clk`` cycle in which the register is empty at the start of the
cycle. A held address and data perform the write at the end of the first
``cfg_clk`` cycle in which both are held and ``s_axi_bvalid`` is low, and
``s_axi_bvalid`` is high from the next cycle until the edge at which
``s_axi_bready`` is high. A held read address is read at the end of the
first cycle in which ``s_axi_rvalid`` is low, and ``s_axi_rvalid`` with
``s_axi_rdata`` is high from the next cycle until the edge at which
``s_axi_rready`` is high. AW, W and AR may arrive together or in any order.
A read and a write performed at the same edge to the same register return the
value before the write.

Resets
------

``rst_n`` resets the core domain: the history, the stream, the output and
input link buffers, the in-flight table, the BTB write queue and the training
logic. It does not change the configuration registers. After the edge at
which ``rst_n`` is first sampled high, the clear sweep writes every row of
every table in 256 cycles. The link ready outputs rise in the cycle after the
sweep ends, which is cycle 257 when the first edge with ``rst_n`` high ends
cycle 0. ``STATUS.ready`` reads one from the same point. A fetch request
transferred at the first edge at which ``fetch_req_ready`` is high starts a
stream, with the history at zero.

``s_axi_aresetn`` resets the configuration domain: the AXI4-Lite channel
registers and the configuration registers, which return to their reset
values. It must be low for at least two ``cfg_clk`` cycles. The core domain
keeps running and uses the reset values from the next walk. From the
``cfg_clk`` cycle after the first edge that samples ``s_axi_aresetn`` low until
it is sampled high, every AXI4-Lite ready and valid output is low, and a
channel accepts a transfer from the first ``cfg_clk`` cycle after the first
edge at which it is sampled high.

A redirect held by the branch unit across a core reset names an entry that is
no longer open after the reset, and is dropped when taken.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - read and write of one table row in the same cycle
     - the read returns the row before the write
   * - BTB write and lookup
     - the write takes a whole lookup slot; a lookup presented after the
       write reads the written entry
   * - redirect and resolution of the same entry in one cycle
     - both act; the entry is released in a later cycle
   * - resolution of an entry with ``resolve_mispredict`` high, before its
       redirect or after it
     - the entry is released only after both, and training happens when the
       resolution is taken
   * - redirect and resolution of a younger entry in one cycle
     - the resolution trains the tables; the entry is released by the
       redirect
   * - redirect during a walk
     - the walk is abandoned with no prediction
   * - redirect in the decide cycle of a search read
     - both act; the read's result still goes to the training logic
   * - redirect for an entry whose walk is being retrained
     - both act; the retraining goes on
   * - search read and BTB write waiting together
     - the write is presented first; the read waits for an empty queue
   * - search read waiting, output buffer full, ``pred_ready`` high
     - the read waits; a prediction leaves, and the held lookup is decided
       in the next cycle
   * - redirect during the clear sweep
     - not taken; ``redirect_ready`` is low
   * - redirect and fetch request held together
     - the redirect is taken first; the fetch request waits until the stream
       stops
   * - AW, W and AR in one ``cfg_clk`` cycle
     - all three are taken; the read returns the value before the write
   * - in B0, ``CTRL.alias_check`` written during a walk
     - the walk keeps the value sampled at its step 1; the new value applies
       from the first walk whose step 1 is decided after the edge at which
       the write is performed
   * - in B0, ``CTRL.alias_check`` written during a search of walk
       retraining
     - each search read uses the value held in its decide cycle, so the
       reads of one search can apply different values; a read decided in
       the cycle that ends at the edge that performs the write uses the old
       value
   * - in B0, ``CTRL.alias_check`` written in the cycle a redirect arrives
     - no interaction; a walk under way is abandoned, and each walk of the
       new stream uses the value held when its step 1 is decided. With the
       redirect transferred at the edge that ends cycle ``t``, the new
       stream's first lookup is decided in ``t + 2`` at the earliest, so a
       write performed at the edge that ends ``t`` or ``t + 1`` applies to
       every walk of the new stream
   * - in B0, ``rst_n`` alone with ``CTRL.alias_check`` set
     - the bit stays set and reads back one; a walk or a search under way is
       abandoned with the rest of the core state. The clear sweep leaves
       every BTB word invalid, so no step is aliased until training writes
       conditional entries again, and walks then apply the bit
   * - in B0, ``s_axi_aresetn`` alone in mid-walk
     - ``CTRL`` returns to ``walk_limit`` 12 and ``alias_check`` 0 (1 in
       B1) at the first ``cfg_clk`` edge at which ``s_axi_aresetn`` is
       sampled low. The walk under way ends with the limit and bit that it
       sampled at step 1. A walk whose step 1 is decided after that edge,
       and a search read decided after it, use the reset values. A write
       not performed before that edge is lost and gets no response
   * - ``CTRL`` access in the first cycle after ``rst_n`` ends
     - performed as at any other time, because ``rst_n`` does not reset the
       configuration port; in B0 a write of ``alias_check`` applies from the
       first walk after the clear sweep. The link inputs take no transfer
       before cycle 257 (section Resets)
   * - ``CTRL`` write and read transferred at the first edge at which the
       channels accept after ``s_axi_aresetn`` ends
     - both are performed at the next ``cfg_clk`` edge; the read returns
       the reset values, ``walk_limit`` 12 and ``alias_check`` 0 (1 in B1).
       In B0 a written ``alias_check`` applies to walks whose step 1 is
       decided after that edge
   * - in B1, a whole-word write of the walk limit with bit 8 clear
       (``s_axi_wstrb`` 0xF)
     - ``alias_check`` is cleared with the limit at the edge that performs
       the write, and walks whose step 1 is decided after that edge apply
       A0's rule, as in B0. A write with ``s_axi_wstrb`` 0x1, or with bit 8
       set, keeps the rule

Derivative with a 4K-entry BTB
------------------------------

The derivative with a 4K-entry BTB is B1 with twice the BTB capacity. Its
ports and their pin sides, the port timing, the register map and reset
values, the link rules, the latency, the throughput rule and the software
sequence are B1's, and every rule of this manual that holds for B1 holds for
the derivative. It differs from B1 as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - B1
     - derivative
   * - ``ID``
     - 0x4250_0A02
     - 0x4250_0B00
   * - BTB capacity
     - 2,048 entries, 512 sets of four ways
     - 4,096 entries, 1,024 sets of four ways
   * - BTB set of an address
     - ``addr[13:5] ^ addr[22:14]``
     - ``addr[14:5] ^ addr[24:15]``

``ID[15:8]`` gives the BTB size and ``ID[7:0]`` the revision within that size.
The derivative's first revision reads 0x00 in ``ID[7:0]``, as A0 does, so
software that tells the parts apart reads ``ID[15:8]`` as well. Software
starts the derivative with B1's sequence (integration notes, section
Software sequence).

The BTB tag is B1's, ``addr[32:23] ^ addr[42:33]``, and no hash reads an
address bit above 42. The BTB is seen only through predictions. Two branches
compete for the four ways of one set when their blocks have the same set,
and the hit, victim and least-used rules act within that set as in B1
(specification, sections Prediction and Training). With twice the sets and
another set hash, the derivative can keep entries that B1 replaces, and
blocks that share a set in one part need not share it in the other. The
aliased steps of ``CTRL.alias_check`` follow the derivative's set and tag in
the same way. The prediction stream can therefore differ from B1's for the
same traffic, and the derivative's reference model gives it cycle for
cycle.

The clear sweep after ``rst_n`` writes all 26 macros in the same 256 cycles.
The ready outputs rise in cycle 257, and ``STATUS.ready`` reads one from the
same point, as in section Resets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - BTB write to another bank than the lookup it displaces
     - the write takes the whole lookup slot, as every BTB write does
   * - consecutive BTB writes to one bank, or to two banks
     - each write takes a lookup slot of its own, in queue order; a lookup
       presented after a write reads the written entry
