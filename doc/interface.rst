.. ---------------------------------------------------------------------------
.. interface.rst - ports, protocols and registers of Skink-TXS
.. ---------------------------------------------------------------------------

========================
Skink-TXS interface
========================

--------------------
1  Top level ports
--------------------

``txs_top`` has the following ports. Every input enters a register and every
output is driven by one, except the clocks, the resets and the scan ports.
``enq_ready``, ``mark_ready`` and ``credit_ready`` are registers gated by the
synchronized core reset, and ``apb_pready`` is a register gated by the
synchronized APB reset. Each reset port reaches the logic only through its
synchronizer. Ports of the
west, south and east edges are in ``core_clk``, those of the north edge in
``apb_clk``.

==================  =====  =====  =================================================
Port                Dir    Width  Function
==================  =====  =====  =================================================
``core_clk``        in     1      core clock, 1.111 ns
``apb_clk``         in     1      register clock, 10 ns, asynchronous to
                                  ``core_clk``
``core_rst_n``      in     1      core reset, active low, asynchronous
``apb_rst_n``       in     1      APB reset, active low, asynchronous
``enq_valid``       in     1      west, descriptor valid
``enq_ready``       out    1      west, descriptor ready
``enq_data``        in     32     west, enqueue record (section 3.1)
``mark_valid``      in     1      south, mark valid
``mark_ready``      out    1      south, mark ready
``mark_dest``       in     10     south, destination of the mark
``mark_class``      in     3      south, class of the mark
``grant_valid``     out    4      east, one bit per sublink
``grant_dest``      out    40     east, destination, sublink s at [10s+9:10s]
``grant_class``     out    12     east, class, sublink s at [3s+2:3s]
``grant_bytes``     out    36     east, bytes, sublink s at [9s+8:9s]
``credit_valid``    in     4      east, one bit per sublink
``credit_class``    in     12     east, class, sublink s at [3s+2:3s]
``credit_flits``    in     12     east, flits returned, sublink s at [3s+2:3s]
``credit_ready``    out    1      east, credit returns are taken
``apb_psel``        in     1      north, APB3 select
``apb_penable``     in     1      north, APB3 enable
``apb_pwrite``      in     1      north, APB3 write
``apb_paddr``       in     12     north, byte address, [1:0] ignored
``apb_pwdata``      in     32     north, write data
``apb_prdata``      out    32     north, read data
``apb_pready``      out    1      north, transfer complete
``apb_pslverr``     out    1      north, transfer error
``scan_en``         in     1      scan shift enable, also the test enable of
                                  every clock gate
``scan_in``         in     20     scan inputs
``scan_out``        out    20     scan outputs
==================  =====  =====  =================================================

Scan port bits [3:0] serve the top's own chains (0 to 2 in ``core_clk``, 3 in
``apb_clk``), and bit 4 + 4e + k serves chain k of engine e.

----------------------------------
2  Transfers and flow control
----------------------------------

2.1  Descriptors and marks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor or mark is transferred on a rising ``core_clk`` edge at which
its valid and ready are both high. Ready comes from a register, gated only by
the synchronized core reset, and does not depend on valid. Valid may rise and fall in any cycle, and each edge
with both high is one transfer. Each intake accepts one transfer a cycle
while its skid buffer has room. Ready can fall for a cycle after a transfer
when the lookup stage holds, for example in the cycle of a table command.

An engine takes one descriptor a cycle while the destinations in use are
spread over its four backlog banks (bank = slot[1:0]). When every
destination in use of an engine lies in one bank, that bank's one op a
cycle is shared by enqueues, fetches and settles. With 16 destinations of
one engine in one bank, random classes and records of 64 to 320 bytes at the
full port rate, the engine takes 726 to 728 descriptors a kcycle, and 725
with records of 1 to 64 and of 1 to 2,000 bytes (measured in the first
1,500 cycles of the stream into an idle engine). This is a bank limit, and
``enq_ready`` then falls as the engine's credits run out.

A transfer is accepted even when it is later dropped. The drops are a
descriptor whose table entry is not valid, whose class is ``NUM_CLASSES`` or
more or whose byte count is 0, and a mark whose entry is not valid, whose
class is ``NUM_CLASSES`` or more or whose class bit in ``MARK_CLASS_MASK`` is
0. Reserved record bits are ignored.

2.2  Grants
~~~~~~~~~~~

A grant is one cycle with ``grant_valid[s]`` high. It tells the link layer to
send ``grant_bytes`` bytes (1 to 256) of class ``grant_class`` to destination
``grant_dest`` on sublink s. Grants have no handshake, and the link layer
takes every grant. The fields of a sublink are not defined while its valid
bit is low. Each sublink carries at most one grant a cycle, and grants may
follow on consecutive cycles.

A grant of b bytes costs ceil(b / 64) flits of that class's credit on that
sublink. A grant is made only when that credit is at least 4 flits, whatever
the grant's size. Bytes of one queue are granted in the order in which they
were enqueued.

2.3  Credit returns
~~~~~~~~~~~~~~~~~~~

A return is one edge with ``credit_valid[s]`` high while ``credit_ready`` is
high. It adds ``credit_flits`` (0 to 7, added as given, 1 to 4 in normal use)
to the credit of class ``credit_class`` on sublink s. Returns have no ready
per transfer. While ``credit_ready`` is low, returns are ignored.

The link layer must give every class of every sublink at least 4 flits of
buffer. After ``credit_ready`` rises it returns all of its free buffer space,
and afterwards each flit of space as it is freed.

2.4  APB
~~~~~~~~

The slave follows APB3 in ``apb_clk``. Every access has wait states, because
it crosses into ``core_clk``. ``apb_pslverr`` is valid with ``apb_pready``. A
read that completes with an error returns 0, and a write that completes with
an error has no effect.

-----------------------
3  Field layouts
-----------------------

3.1  Enqueue record
~~~~~~~~~~~~~~~~~~~

``enq_data`` is laid out as follows.

=========  ==============  =================================================
Bits       Field           Meaning
=========  ==============  =================================================
[9:0]      destination     0 to 1,023
[12:10]    class           0 to ``NUM_CLASSES`` - 1
[28:13]    bytes           1 to 65,535
[31:29]    reserved        ignored
=========  ==============  =================================================

3.2  Grant and credit fields
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The per-sublink fields of the east ports are packed as follows.

=================  ===============  ==========  ==============================
Port               Bits of s        Width       Value
=================  ===============  ==========  ==============================
``grant_dest``     [10s+9:10s]      10          destination
``grant_class``    [3s+2:3s]        3           class, 0 to ``NUM_CLASSES``-1
``grant_bytes``    [9s+8:9s]        9           1 to 256, 256 = 9'h100
``credit_class``   [3s+2:3s]        3           class
``credit_flits``   [3s+2:3s]        3           flits of 64 bytes
=================  ===============  ==========  ==============================

3.3  Table entry
~~~~~~~~~~~~~~~~

The destination table is written and read through registers as 64-bit words.
Word w holds destinations 4w to 4w + 3, destination 4w + k at bits
[16k+15:16k]. Each entry is laid out as follows.

=========  ==============  =================================================
Bits       Field           Meaning
=========  ==============  =================================================
[15]       valid           entry in use
[14:13]    engine          owning engine, 0 to 3
[12:5]     slot            slot in that engine, 0 to 255
[4:1]      sublinks        allowed sublinks, bit s = sublink s
[0]        reserved        write 0
=========  ==============  =================================================

A slot must be given to one destination at a time, and a slot must not be
given to another destination while any of its queues holds backlog. An
entry may allow no sublink. Its queues are then not offered and hold up no
other queue.

---------------------------------
4  Latencies seen at the ports
---------------------------------

The latencies below are those of an idle block. The mark bound and the APB
range are guaranteed. The other figures are measured, and no port protocol
depends on them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Path
     - Latency
   * - Descriptor handshake to its first grant
     - 23 cycles (measured), for an empty queue with credit on its named
       sublink
   * - Mark handshake to the new rate in force
     - 7 cycles (measured), at most 11 with no contention, which means no
       other op waiting in the mark's rate lane and no overdue revisit
   * - Credit return to the count in ``CREDIT[s][c]``
     - added 1 cycle after the edge that takes it
   * - Credit return to a grant that it pays for
     - 3 cycles at the earliest, 7 when no offer named that sublink
   * - ``core_rst_n`` rising to ``enq_ready``, ``mark_ready`` and
       ``credit_ready`` rising
     - 258 to 259 cycles (measured), counted from the first ``core_clk``
       edge after the rise, never before the 256-cycle table clear ends
   * - APB setup phase to ``apb_pready``
     - 2 to 8 ``apb_clk`` cycles
   * - APB write of ``TABLE_CMD`` to lookups
     - descriptors and marks accepted after the write completes see the new
       word

The mark-to-rate count runs from the edge of the mark handshake to the edge
at which the rate lane's update register holds the new word. It is seen
inside the engine (the update register's valid, slot and word of each lane)
and, at the ports, as the change in the destination's grant rate.

-----------------------------------
5  Requests that meet
-----------------------------------

Where requests meet on one address or resource, the outcome is the
following.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Meeting
     - Outcome
   * - Enqueue and settle on one backlog bank in one cycle
     - An enqueue of the settled queue rides along in the settle's op and is
       checked against the count that remains. Any other enqueue goes in a
       later cycle and, on the same word, sees the settled count.
   * - Enqueue and fetch on one backlog bank in one cycle
     - An enqueue of the fetched queue rides along in the fetch's op. Any
       other enqueue waits for the fetch, unless it has waited 8 cycles or
       more.
   * - Enqueues of one queue in consecutive cycles
     - They go to the bank back to back, and each sees the count of the one
       before it.
   * - Enqueue, fetch and settle on one word in consecutive cycles
     - Each op sees the result of the ops before it.
   * - An enqueue that would take a count past 2^25 - 1
     - Refused, and so is every later enqueue of that queue already in the
       bank pipeline. A refused enqueue retries after the next settle of
       its queue, and later enqueues of that queue wait behind it in order.
       Other queues pass it, and each refusal counts in ``ENQ_RETRY``.
   * - Descriptors of different queues in one engine
     - The order in which they reach their counts is free. Descriptors of
       one queue are applied in order.
   * - A table command and lookups in one cycle
     - The command takes the table port for one cycle and the lookups wait
       one cycle. Ready may fall for a cycle.
   * - A table write and a descriptor or mark already accepted
     - A transfer accepted after the write completes sees the new word. One
       accepted earlier may see the old or the new word.
   * - Marks, debits and revisits on one rate word
     - A lane takes one op a cycle, in the order overdue revisit, debit
       (when 6 or more wait or the oldest has waited 8 cycles), mark, parked
       revisit, debit, revisit. Ops on one slot in consecutive cycles see
       each other's results.
   * - Two marks to one slot while the first waits
     - They merge and are applied as one mark (one multiplicative decrease).
       ``MARK_COUNT`` counts both, the engine's ``MARKS`` counts one.
   * - Two debits to one slot while the first waits
     - Their bytes add up in one op.
   * - Two pushes on one ring
     - Both are kept. Pushes of different cycles keep their order, and the
       order of pushes made in one cycle is free.
   * - Credit return and grant on one counter in one cycle
     - The counter becomes min(``CREDIT_LIMIT``, count + returned -
       granted), and ``STATUS.credit_overflow`` is set when that sum passes
       the limit. The grant is checked against the count before the return.
   * - Credit return that would pass ``CREDIT_LIMIT``
     - The counter holds at the limit and ``STATUS.credit_overflow`` is set.
   * - Credit return with a class of ``NUM_CLASSES`` or more
     - Ignored, and ``STATUS.credit_class_error`` is set.
   * - ``CREDIT_LIMIT`` written below a counter
     - The counter keeps its value until a return is added to it. Any
       return, one of 0 flits too, then sets it to the limit and sets
       ``STATUS.credit_overflow`` (with a grant in that cycle, the row above
       applies).
   * - ``CREDIT_LIMIT`` written below 4
     - Stored as 4, and reads back 4.
   * - Offers of several engines on one sublink
     - A sublink whose class credit is below 4 flits is not usable, nor is
       one granting to the class in that cycle with fewer than 8 flits. An
       engine refused 4 times since its last match goes first until it is
       matched. Otherwise, and among such engines, offers are assigned
       fewest usable sublinks first, ties in a round-robin engine order
       that rotates every cycle. Each takes its named sublink if free, else
       the next free sublink of its mask, else it is refused. At most one
       grant a sublink a cycle.
   * - Sticky ``STATUS`` bit cleared by a write in the cycle of a new event
     - The bit stays set.
   * - ``REVISIT_MAX`` cleared by a write in the cycle of an op
     - Free: the register holds 0 or that op's elapsed count.
   * - APB access across a core reset, or during the clear after it
     - An access that the core acknowledged at least one ``apb_clk`` cycle
       before the synchronized core reset was asserted completes normally,
       and a write of it is then undone by the reset. One acknowledged later
       may complete with an error. An access still waiting on the core
       then, or started during the reset or the clear, completes with
       ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. An access that starts
       within three ``apb_clk`` cycles after the clear ends may also
       complete with an error.
   * - APB access across an APB reset
     - Abandoned, and the core side finishes or drops it. A write may or may
       not take effect. The first access after the reset completes normally.
   * - Register writes and traffic
     - ``SUBLINK_PREF``, ``MARK_CLASS_MASK`` and the engine registers take
       effect before the write completes (``RECOVERY_PERIOD`` at the next
       epoch). Transfers accepted before the write completes may see either
       value.

------------------------------
6  Reset at the ports
------------------------------

Each reset port reaches the logic only through a two-flop synchronizer of
its own clock. The synchronized reset is asserted just after the second edge
of that clock after the reset port falls, and released just after the second
edge after it rises. Transfers before that are accepted and then discarded
by the reset. No port accepts a transfer while the logic behind it is in
reset. The ports behave as follows, the core reset column counted from the
first cycle in which the synchronized core reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Core reset
     - Clear after a core reset
     - APB reset
   * - ``enq_ready``, ``mark_ready``
     - 0
     - 0 until the clear ends
     - not affected
   * - ``grant_valid``
     - 0 from the second cycle, and the first cycle can show a grant made
       at the edge before
     - 0
     - not affected
   * - ``credit_ready``
     - 0, returns ignored
     - 0 until the clear ends, returns ignored
     - not affected
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - an access still waiting on the core completes with an error
       (section 5)
     - accesses complete with an error
     - ``apb_pready`` 0 from just after the second ``apb_clk`` edge after
       ``apb_rst_n`` falls, ``apb_pslverr`` and ``apb_prdata`` 0 from the
       third, no transfer completes or starts from the third edge after
       the fall to the second edge after the rise

The clear ends, and ``enq_ready``, ``mark_ready`` and ``credit_ready`` rise,
258 to 259 cycles after ``core_rst_n`` rises, counted from the first
``core_clk`` edge after the rise (measured). A core reset alone discards
every descriptor, mark, offer and grant in the block, restarts the credit
counters at 0, returns every core register to its reset value and clears
the table. An APB reset alone leaves the core domain untouched. Each
reset must last at least 40 ns (36 ``core_clk`` and 4 ``apb_clk`` cycles)
with both clocks running.

--------------------
7  Registers
--------------------

7.1  Access
~~~~~~~~~~~

Registers are 32 bits wide and reserved bits read 0. The access types are the
following.

=======  ==================================================================
Type     Behaviour
=======  ==================================================================
RW       read and write
RO       read only, a write is ignored and completes without error
WO       write only, reads 0
W1C      a write of 1 clears the bit
WC       read only, any write clears the register
=======  ==================================================================

A top-level address that is not listed completes with ``apb_pslverr``, and
so do addresses from 0x800 up. An offset that is not listed inside an
engine's window reads 0, ignores writes and completes without error.
Counters are 32 bits and wrap.

7.2  Top registers
~~~~~~~~~~~~~~~~~~

The top level has the following registers.

==================  ==================  ======  ===========  ========================================
Address             Name                Type    Reset        Fields
==================  ==================  ======  ===========  ========================================
0x000               ID                  RO      0x54585301
0x004               STATUS              RO/W1C  0            [0] init_done (RO), [1] credit_overflow
                                                             (W1C), [2] credit_class_error (W1C)
0x008               CONFIG              RO      NUM_CLASSES  [3:0] NUM_CLASSES
0x010               TABLE_ADDR          RW      0            [7:0] table word
0x014               TABLE_WDATA_LO      RW      0            word bits [31:0]
0x018               TABLE_WDATA_HI      RW      0            word bits [63:32]
0x01C               TABLE_CMD           WO      none         1 writes WDATA to word TABLE_ADDR of both
                                                             copies, 2 reads word TABLE_ADDR of copy 0
                                                             into RDATA, other values do nothing
0x020               TABLE_RDATA_LO      RO      0            word bits [31:0]
0x024               TABLE_RDATA_HI      RO      0            word bits [63:32]
0x030               SUBLINK_PREF        RW      0xE4         [2e+1:2e] preferred sublink of engine e
0x034               MARK_CLASS_MASK     RW      0xFF         [c] marks of class c are taken
0x038               CREDIT_LIMIT        RW      0xFFF        [11:0] credit counter limit, a value
                                                             below 4 is stored as 4
0x040               ENQ_COUNT           RO      0            descriptors sent to an engine
0x044               ENQ_DROP            RO      0            descriptors dropped
0x048               MARK_COUNT          RO      0            marks sent to an engine
0x04C               MARK_DROP           RO      0            marks dropped
0x050 + 4s          GRANT_COUNT[s]      RO      0            grants on sublink s
0x080 + 4(8s + c)   CREDIT[s][c]        RO      0            [11:0] credit of class c on sublink s,
                                                             c below NUM_CLASSES
0x400 + 0x100e + r  engine e            \-      \-           engine register at offset r (7.3)
==================  ==================  ======  ===========  ========================================

A ``TABLE_CMD`` access completes after the table access. Because every access
before the clear ends completes with an error, ``STATUS.init_done`` is read as
1 whenever it can be read.

7.3  Engine registers
~~~~~~~~~~~~~~~~~~~~~

Each engine has the following registers at offset r of its window.

=========  ===============  ====  =====  =============================================
Offset     Name             Type  Reset  Fields
=========  ===============  ====  =====  =============================================
0x00 + 4c  QUANTUM[c]       RW    2048   [15:0] bytes added to class c's deficit a
                                         turn, c below NUM_CLASSES, values below
                                         256 act as 256 and read back as written
0x10       RATE_MAX         RW    2048   [11:0] 1/8 byte per cycle
0x14       RATE_MIN         RW    8      [11:0] 1/8 byte per cycle
0x18       RATE_INCREASE    RW    64     [11:0] 1/8 byte per cycle
0x1C       MARK_GAIN        RW    4      [3:0] g, used as given, values of 10 or more
                                         leave alpha unchanged
0x20       RECOVERY_PERIOD  RW    2048   [15:0] cycles, values below 1024 act as 1024
                                         and read back as written, a new value takes
                                         effect at the next epoch
0x24       FAST_STAGES      RW    5      [2:0] recovery steps before increases
0x28       BUCKET           RW    8192   [13:0] token bucket size in bytes. A slot
                                         reaches its current rate Rc (1/8 byte per
                                         cycle) only while BUCKET is at least 1,024
                                         bytes and at least Rc/8 x 896 bytes. A
                                         smaller bucket holds it below Rc.
0x40       OFFERS           RO    0      offers made
0x44       GRANTED          RO    0      offers granted
0x48       ENQUEUES         RO    0      enqueues completed
0x4C       MARKS            RO    0      mark ops applied (merged marks count once)
0x50       REVISIT_MAX      WC    0      [9:0] largest elapsed count seen by an op,
                                         modulo 1024, 896 at most
0x54       PARKED           RO    0      [10:0] queues parked now
0x58       ENQ_RETRY        RO    0      enqueues refused for a full count
0x5C       STATUS           RO    0      [0] memory clear done
=========  ===============  ====  =====  =============================================

------------------------------
8  Engine boundary
------------------------------

This section is integration information for the engine partition
``txs_engine``. Every signal leaves a register and enters a register, with
only buffers between the levels. The engine's ports are the following.

===================  =====  ===============  =========================================
Port                 Dir    Width            Function
===================  =====  ===============  =========================================
``core_clk``         in     1                core clock
``core_rst_n``       in     1                top's registered copy of its synchronized
                                             core reset, registered again in the
                                             engine
``enq_valid``        in     1                enqueue valid
``enq_slot``         in     8                slot
``enq_class``        in     2                class
``enq_dest``         in     10               destination, kept in the backlog word
``enq_sublinks``     in     4                allowed sublinks, kept in the backlog word
``enq_bytes``        in     16               1 to 65,535
``enq_credit``       out    1                one pulse per enqueue accepted
``mark_valid``       in     1                mark valid
``mark_slot``        in     8                slot
``mark_credit``      out    1                one pulse per mark buffer entry freed
``nom_valid``        out    1                offer valid
``nom_dest``         out    10               destination
``nom_class``        out    2                class
``nom_bytes``        out    9                1 to 256
``nom_sublink``      out    2                named sublink
``nom_mask``         out    4                usable sublinks, named one included
``nom_granted``      in     1                outcome of the offer launched 4 cycles
                                             earlier
``sublink_avail``    in     4 x NUM_CLASSES  bit s x NUM_CLASSES + c: credit of class c
                                             on sublink s is 4 flits or more
``sublink_pref``     in     2                preferred sublink
``reg_sel``          in     1                register request, held until the ack
``reg_write``        in     1                write flag
``reg_addr``         in     6                word address (offset / 4)
``reg_wdata``        in     32               write data
``reg_ack``          out    1                one-cycle acknowledge
``reg_rdata``        out    32               read data, valid with ``reg_ack``
``scan_en``          in     1                scan shift enable
``scan_in``          in     4                chain inputs
``scan_out``         out    4                chain outputs, tied to 0 in the RTL and
                                             stitched by the flow
===================  =====  ===============  =========================================

The streams into the engine use a valid and a one-bit credit return, so that
no ready crosses the boundary. The top holds 12 credits for each engine's
enqueue stream (``ENQ_CREDITS``) and 8 for its mark stream, all 0 after a
core reset. The engine returns all 20, one of each stream a cycle, when its
memory clear ends, and then one for each entry freed. An enqueue's credit
is returned when its bank accepts it, a cycle before its entry is freed. A
mark entry is freed when the mark merges or is taken by its lane, and the
credits owed are returned one a cycle.

The engine launches at most one offer a cycle. The outcome of the offer in
the engine's offer register at cycle t is in its ``nom_granted`` register at
cycle t + 4, whether or not offers were made in between. An engine must not
offer a sublink that is absent from the offer's mask.

``reg_sel`` rises with the address, write flag and write data stable, and the
engine acts on the rising edge of its registered copy. The engine answers
with one ``reg_ack`` pulse, with ``reg_rdata`` valid in that cycle. ``reg_sel``
falls in the cycle after the acknowledge and stays low for at least one cycle
before the next request.

The engine enters and leaves reset two cycles after the top's core logic,
because of the top's boundary register and its own. Its south pins take the
enqueue and mark streams and return their credits, and its north pins carry
the offers, outcomes, ``sublink_avail``, ``sublink_pref``, the register bus,
the scan ports and the clock.
