Oarlock-MRE interface
=====================

This is what the engine shows at its ports and to software. Every rule that a testbench needs is stated here once. Times are in ``clk`` cycles unless a unit is given.

Top ports
---------

=====================  ===  =====  ============================================================
port                   dir  width  function
=====================  ===  =====  ============================================================
``clk``                in   1      main clock, 900 MHz
``rst_n``              in   1      main reset, active low, asynchronous to ``clk``
``scan_en``            in   1      scan shift enable
``scan_in``            in   9      scan chain inputs; chain 8 is the ``apb_clk`` chain
``scan_out``           out  9      scan chain outputs
``desc_valid``         in   1      descriptor valid
``desc_ready``         out  16     ready, one bit per class code
``desc_data``          in   64     descriptor
``enqK_valid``         out  1      enqueue word valid, port K = 0 to 3
``enqK_ready``         in   1      queue manager ready, port K
``enqK_data``          out  64     enqueue word, port K
``apb_pclk``           in   1      APB clock, 100 MHz, asynchronous to ``clk``
``apb_presetn``        in   1      APB reset, active low
``apb_psel``           in   1      APB select
``apb_penable``        in   1      APB enable
``apb_pwrite``         in   1      APB write
``apb_paddr``          in   16     APB byte address
``apb_pwdata``         in   32     APB write data
``apb_prdata``         out  32     APB read data
``apb_pready``         out  1      APB ready
``apb_pslverr``        out  1      APB error
=====================  ===  =====  ============================================================

``desc_ready``, every ``enqK_valid`` and ``enqK_data`` come straight from registers. ``desc_data[54:0]`` goes straight into a register. ``desc_valid`` and the class field pass through a 4-to-16 transfer decode into the queue and ready registers, because a ready bit follows the occupancy that includes the current cycle's transfer. ``enqK_ready`` selects the next word of the output register and is registered for the queue bookkeeping.

Descriptor
~~~~~~~~~~

=========  =======  ================================
bits       field    meaning
=========  =======  ================================
[63:59]    --       reserved, ignored
[58:55]    class    traffic class code, 0 to 15
[54:41]    length   packet length in bytes
[40:9]     pointer  packet pointer, passed through
[8:0]      group    session group
=========  =======  ================================

A descriptor transfers in a cycle in which ``desc_valid`` is high and ``desc_ready[class]`` is high. The parser may change ``desc_data`` in any cycle without a transfer. Bit c of ``desc_ready`` for c below ``NUM_CLASSES`` is high in a cycle when class c's queue holds fewer than two descriptors at the start of that cycle, so a full queue stays not ready in the cycle in which it is granted. Bits for codes of ``NUM_CLASSES`` and above are high whenever the engine is enabled and out of reset, and such descriptors are counted in ``DROP_CLASS`` and dropped. Every bit is low while the global enable is off, and from one cycle before the main domain enters reset until it leaves it, also after a reset that ``rst_n`` holds for a single edge of ``clk``. Clearing CTRL bit 0 lowers the ready bits only, and descriptors already accepted are still walked and sent.

Enqueue word
~~~~~~~~~~~~

=========  =======  ==================================
bits       field    meaning
=========  =======  ==================================
[63:61]    --       zero
[60:52]    flow     the copy's flow within slice K
[51:50]    color    0 green, 1 yellow
[49:46]    class    the descriptor's class
[45:32]    length   the descriptor's length
[31:0]     pointer  the descriptor's packet pointer
=========  =======  ==================================

Port K carries the copies of lane K, in walk order: descriptors in grant order, and within a descriptor in word order. Red copies are never sent. A word is held while ``enqK_ready`` is low, and moves on the cycle after ``enqK_valid`` and ``enqK_ready`` are both high.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With one-word four-lane groups, descriptors offered every cycle and every ``enqK_ready`` high, the engine accepts one descriptor and sends four copies per cycle.

Latency is counted in clock periods from the rising edge at which a descriptor transfers to the rising edge that raises its first ``enqK_valid``. At an idle engine it is 12: a descriptor that transfers at the edge ending cycle ``a`` has its first ``enqK_valid`` high in cycle ``a + 13``.

APB
---

The APB slave follows AMBA APB with wait states and error response. Every access ends with ``apb_pready``. Addresses are byte addresses of 32-bit words, and ``apb_paddr[1:0]`` is ignored. An access to an address that is not in the map below ends with ``apb_pslverr`` and has no effect.

Each access crosses to the ``clk`` domain and back, so it takes several APB cycles. A pending access to the group table, the list, a profile or a state entry pauses the walker for one cycle, so an access never waits behind traffic for more than a few cycles. A write of a SHAPER register also pauses the walker for one cycle, the cycle after the register changes, because the shaper registers its sum of shares a cycle ahead. While both domains run, an access completes within 12 APB cycles of its setup phase.

64-bit words
~~~~~~~~~~~~

The list, state, profile and counter windows hold 64-bit words at 8-byte steps. A write of the low half (offset 0) is held in a staging register and changes nothing. A write of the high half (offset 4) writes the whole word, with the staged low half. A read of the low half reads the whole word, returns its low half and holds its high half. A read of the high half returns the held half. A low-half read that completes with ``apb_pslverr`` leaves the held half unchanged. The staging and holding registers are shared by all windows and are not reset, so software must finish one word before it starts the next. A high-half write that does not follow the low-half write of the same word writes an undefined low half.

Register map
~~~~~~~~~~~~

=================  ==========  =====  ============================================================
address            name        reset  function
=================  ==========  =====  ============================================================
0x0000             CTRL        0      bit 0: global enable
0x0004             STATUS      0      bit 0: walk busy, set by a group-table write during a walk,
                                      clear once that walk has issued its last word (read only)
0x0008             DROP_CLASS  0      descriptors dropped for a class code of ``NUM_CLASSES`` or
                                      more, 32 bits, wraps; a write sets the count
0x000C             DROP_GROUP  0      descriptors dropped for a disabled group or one with no
                                      copies, 32 bits, wraps; a write sets the count
0x0010             PARAMS      --     bits 4:0 ``NUM_CLASSES`` (read only)
0x0040 + 4c        SHAPER[c]   0      class c, 0 to 15: bits 8:0 share ``S_c`` (0 to 256, in
                                      1/256 word a cycle, values above 256 reserved), bits 31:16
                                      credit limit ``M_c`` (in
                                      1/256 word); reads 0 and ignores writes for c of
                                      ``NUM_CLASSES`` or more
0x0800 + 4g        GROUP[g]    --     group table entry g, 0 to 511 (32 bits)
0x4000 + 8w        LIST[w]     --     list word w, 0 to 2,047 (64 bits)
S + 8f             FLOW[f]     --     flow state f, 0 to 511 (64 bits)
S + 0x1000 + 8s    SUB[s]      --     subscriber state s, 0 to 127 (64 bits)
S + 0x1400 + 8p    PROFILE[p]  --     rate profile p, 0 to 127 (64 bits)
S + 0x1800 + 8i    COUNTER[i]  0      counter i, 0 to 127 (64 bits), see below
=================  ==========  =====  ============================================================

S is the base of slice K: 0x8000 + 0x2000 * K. A write to STATUS or PARAMS completes with OKAY and has no effect.

Group table entry
~~~~~~~~~~~~~~~~~

========  ======  ======================================================
bits      field   meaning
========  ======  ======================================================
[31]      enable  group enabled
[30:26]   n3      copies in lane 3, 0 to 31
[25:21]   n2      copies in lane 2
[20:16]   n1      copies in lane 1
[15:11]   n0      copies in lane 0
[10:0]    base    first list word
========  ======  ======================================================

The walk reads words ``base`` to ``base + max(n) - 1``, modulo 2,048. Lane K of word ``base + i`` holds a copy when ``i < nK``.

List word
~~~~~~~~~

Lane K occupies bits ``[16K+15:16K]``: bits 8:0 of the lane are the flow and bits 15:9 the subscriber, both within slice K.

Flow state word
~~~~~~~~~~~~~~~

========  ================  ============================================
bits      field             meaning
========  ================  ============================================
[63]      --                zero
[62:56]   profile           rate profile index
[55:48]   peak stamp        ``T[u+7:u]`` of the peak unit at last write
[47:40]   committed stamp   ``T[u+7:u]`` of the committed unit
[39:20]   peak tokens       bytes
[19:0]    committed tokens  bytes
========  ================  ============================================

Subscriber state word
~~~~~~~~~~~~~~~~~~~~~

========  ===========  ============================================
bits      field        meaning
========  ===========  ============================================
[63:60]   --           zero
[59:55]   unit code    ``U = 2^(code+4)`` cycles, code 0 to 29
[54:44]   burst        ``[54:51]`` exponent e, ``[50:44]`` mantissa m
[43:28]   rate         bytes per unit
[27:20]   stamp        ``T[u+7:u]`` at last write
[19:0]    tokens       bytes
========  ===========  ============================================

Rate profile word
~~~~~~~~~~~~~~~~~

========  ====================  ============================================
bits      field                 meaning
========  ====================  ============================================
[63:59]   peak unit code        as for the subscriber
[58:48]   peak burst            exponent ``[58:55]``, mantissa ``[54:48]``
[47:32]   peak rate             bytes per peak unit
[31:27]   committed unit code
[26:16]   committed burst       exponent ``[26:23]``, mantissa ``[22:16]``
[15:0]    committed rate        bytes per committed unit
========  ====================  ============================================

The burst is ``m * 2^e`` bytes, capped at 1,048,575. A bucket must satisfy ``B <= 31 * R``. The rules for choosing the unit are in the design plan.

A software write of a state word sets the tokens and the configured fields (profile index, or unit, burst and rate) from the write data. The stamps are set from the time of the write's slot, in the units of the written profile index or unit code, and the written stamp bits are ignored. A read returns every field. Bits marked zero are written as zero whatever the write data holds.

Counters
~~~~~~~~

Counter index ``i`` is ``{class[3:0], color[1:0], kind}``. ``kind`` 0 is the packet count (32 bits) and 1 the byte count (48 bits), returned with zeros above. Colors are 0 green, 1 yellow, 2 red. Color 3 and classes of ``NUM_CLASSES`` or more read 0 and ignore writes. A write sets the counter. Counters wrap.

Where requests meet
-------------------

====================================================  ==========================================================
case                                                  outcome
====================================================  ==========================================================
copies of one flow or subscriber on consecutive       each copy sees every earlier copy's debit and stamp, as if
cycles                                                processed one at a time in walk order
state write and copies of the same entry              the write is ordered with the copies at its slot: earlier
                                                      copies are overwritten, later copies start from the
                                                      written tokens. Copies within six cycles after the slot
                                                      still use the old profile index or subscriber parameters.
                                                      If the write changes a unit code (the subscriber's, or a
                                                      flow's through its profile index), those copies and the
                                                      next copy after them may refill the bucket by any amount
                                                      up to its burst
state read and copies of the same entry               returns the entry after every copy ahead of the slot and
                                                      none behind it; where the slot falls among copies is free
profile write and copies using the profile            copies whose profile read is after the slot use the new
                                                      profile, earlier ones the old; the slot's place is free.
                                                      If the write changes a unit code, the first copy of each
                                                      flow of the profile after the slot may refill that bucket
                                                      by any amount up to its burst, unless software writes the
                                                      flow's state first
list word reuse                                       safe once STATUS bit 0 reads 0 after the group-table write
                                                      that retired the old group. A word rewritten earlier may
                                                      be read by a walk still in progress
group-table write during a walk                       the walk in progress uses the entry as it was when the walk
                                                      started; descriptors granted after the write use the new
                                                      entry
counter read during increments                        returns the whole counter before or after an increment,
                                                      never a mix; which of the two is free
counter write and increment in one cycle              the write wins and that increment is lost
drop-counter write and a drop in one cycle            the drop may be lost, because drop increments are
                                                      registered and land a cycle late
class code of ``NUM_CLASSES`` or more                 accepted, counted in DROP_CLASS, no copy
disabled group, or a group with every count 0         accepted, counted in DROP_GROUP, no copy, one cycle used
two slots of software accesses                        never closer than seven cycles, because every access
                                                      crosses the clock domains
====================================================  ==========================================================

Resets
------

Each reset acts on its own domain. A reset of either domain returns the APB crossing to idle in both domains.

====================================================  ==========================================================
case                                                  outcome
====================================================  ==========================================================
``rst_n`` asserted in mid-traffic                     ``desc_ready`` goes low one cycle before ingress resets.
                                                      Counting the first rising edge of ``clk`` that samples
                                                      ``rst_n`` low as edge 1, ``desc_ready`` is low from edge
                                                      3 and every ``enqK_valid`` from edge 4, for a reset of
                                                      any length.
                                                      Every descriptor accepted before then may be lost with its
                                                      copies, and none after. Enqueue outputs go invalid. Memory
                                                      contents stay, the time counter restarts, every age goes
                                                      to 31 so every bucket is full at its next copy unless
                                                      software writes the entry first, registers take their
                                                      reset values, and the global enable is off
APB access while the main domain is in reset          completes with ``apb_pslverr`` and has no effect. An
                                                      access set up while ``rst_n`` is low may instead wait for
                                                      the reset to end and then complete with OKAY, made after
                                                      the reset
APB access in progress when ``rst_n`` is asserted     completes with OKAY if it was made, before the reset or
                                                      after it, or with ``apb_pslverr``; a write answered with
                                                      ``apb_pslverr`` may or may not have reached a memory. It
                                                      is never made after its response and never made twice
``apb_presetn`` asserted in mid-traffic               traffic goes on. An access in progress is dropped and is
                                                      never made afterwards. No access is made that the master
                                                      did not issue
first access after ``rst_n`` is released              completes normally; if it starts while the crossing is
                                                      held, it waits until the crossing is released.
                                                      ``desc_ready`` rises no earlier than the cycle after
                                                      software sets CTRL bit 0
first access after ``apb_presetn`` is released        waits until the crossing is released, then completes
                                                      normally
====================================================  ==========================================================

An access that meets a main reset, or is set up after a reset of either domain ends, completes within 20 APB cycles of its setup phase or of the release of ``rst_n``, whichever is later.

Policing slice ports
--------------------

The slice is an internal block, but its ports are fixed for hardening. Every input goes straight into a register and every output comes straight from one.

==================  ===  =====  ==========================================================
port                dir  width  function
==================  ===  =====  ==========================================================
``clk``             in   1      main clock
``rst_n``           in   1      synchronous reset from the top's synchronizer, active low
``scan_en``         in   1      scan shift enable
``scan_in``         in   8      scan chain inputs
``scan_out``        out  8      scan chain outputs
``req_valid``       in   1      a copy enters
``req_flow``        in   9      flow
``req_sub``         in   7      subscriber
``req_length``      in   14     packet length
``req_class``       in   4      class
``res_valid``       out  1      the copy that entered 8 cycles before leaves
``res_color``       out  2      its color: 0 green, 1 yellow, 2 red
``cfg_valid``       in   1      a software access
``cfg_write``       in   1      write
``cfg_space``       in   2      0 flow state, 1 subscriber state, 2 profile, 3 counter
``cfg_addr``        in   9      entry or counter index
``cfg_wdata``       in   64     write data
``cfg_rvalid``      out  1      access done, read data valid
``cfg_rdata``       out  64     read data
==================  ===  =====  ==========================================================

An access to spaces 0 to 2 must arrive in a cycle in which ``req_valid`` is low, and takes that slot down the pipeline. ``cfg_rvalid`` is high for one cycle when the access is done, for writes too: 8 cycles after ``cfg_valid`` for spaces 0 to 2 and 2 cycles after it for counters. ``cfg_rdata`` is valid only in that cycle, and ``res_color`` only in a cycle in which ``res_valid`` is high. The slice outputs go low two cycles after its ``rst_n`` falls, and a copy at write-back in that cycle may still write its entry.
