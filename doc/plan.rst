Oarlock-MRE design plan
=======================

Oarlock-MRE is the downstream multicast replication and policing engine of the cable head-end ASIC. One engine serves one downstream port group: 512 session groups and 2,048 subscriber service flows. It accepts one packet descriptor per cycle from the parser, shapes the traffic classes against their guaranteed shares, looks up the packet's session group, walks the group's fan-out list one 64-bit word per cycle, polices every copy against its service flow and its subscriber, and hands the surviving copies to the queue manager on four enqueue ports.

The engine is built on ASAP7 for 900 MHz (1.111 ns) at the slow corner. It is two levels:

- ``mre_top`` holds ingress with the class shaper, the group and list memories, the replication walker, egress and the APB interface.
- ``mre_slice`` is the policing slice, hardened and placed four times (``u_slice0`` to ``u_slice3``). Slice k owns lane k of every list word, enqueue port k, and a quarter of the flows and subscribers.

Ports, registers and the APB map are specified in the interface document. The memory layout of the rebanked state is in the memory map.

Sizes
-----

=================  ==========================================  ===================
item               value                                       unit
=================  ==========================================  ===================
``NUM_CLASSES``    4 (range 4 to 16, set in ``mre_pkg``)        classes
session groups     512                                         per engine
list words         2,048 of 64 bits, four 16-bit entries each  per engine
flows              512 per slice, 2,048 in all                 service flows
subscribers        128 per slice, 512 in all                   aggregates
rate profiles      128 per slice                               two buckets each
copies per group   at most 31 in each slice, 124 in all        copies
packet length      0 to 16,383                                 bytes
bucket depth       20-bit token counts, at most 1,048,575      bytes
=================  ==========================================  ===================

Design size
~~~~~~~~~~~

The requirements estimate about 111,000 placed cells, 24,000 in each slice and 15,000 of the top's own, with 8 traffic classes and 4 to 16 accepted. The first synthesis at full size (runs/r01) gave 231,590 cells at 8 classes and 169,918 at 4, so ``NUM_CLASSES`` is 4, the lowest accepted value and the nearest to the estimate. Two units that the estimate did not hold make up most of the difference, and both carry function that the requirements need:

- the five-bit, profile-independent ages of every flow and subscriber entry, in flip-flops, without which an idle bucket cannot refill correctly (review finding S1): 16,917 cells in each slice;
- the 16-entry egress queue of each enqueue port, which the walker's credit loop needs: 16,032 cells at the top.

The planned size is therefore the measured one. Nothing was padded or cut to reach it.

=======================  ===========  ==================  ============================
level                    estimate     synthesized (r01)   placed (hand-offs, r22, r25)
=======================  ===========  ==================  ============================
``mre_slice``, each      24,000       34,827              37,366
``mre_top``, own         15,000       30,610              35,551
engine (4 slices)        111,000      169,918             185,015
=======================  ===========  ==================  ============================

Placement adds scan flip-flops' mux logic, the clock trees and the hold and slew buffers, about 9% over the synthesized count.

Memories
--------

Every memory is a released macro behind a wrapper in ``rtl/mem``. The flow's setup script refuses any other macro shape, and ``scripts/check_macros.tcl`` fails on any netlist that instantiates one.

===================  ==================  ====================  =====  =====
memory               wrapper             macro                 count  where
===================  ==================  ====================  =====  =====
group table          ``mre_ram_256x32``  fakeram7_256x32       2      top
fan-out list         ``mre_ram_256x64``  fakeram_256x64        8      top
flow state           ``mre_rf_128x64``   fakeregfile_128x64    4      slice
subscriber state     ``mre_rf_128x64``   fakeregfile_128x64    1      slice
rate profiles        ``mre_ram_128x64``  fakeram7_128x64       1      slice
===================  ==================  ====================  =====  =====

That is 10 macros at the top and 6 in each slice, 34 in all. Every memory has a read latency of one cycle: the address is captured at a clock edge and the data is valid during the following cycle only. A single-port memory either reads or writes in a cycle. A register file reads and writes in the same cycle, and the RTL never reads an address in the cycle in which it is written.

SRAM contents survive a reset and are random after power-up. Software must program every word that traffic reads before it sets the global enable.

Time base
---------

Each slice counts clock cycles in a 41-bit time counter ``T``. The top has no counter of its own and releases the slices from reset so that their counters follow ``T`` as defined here. ``T`` is 0 in the cycle that begins at the second rising edge of ``clk`` at which ``rst_n`` is sampled high, which is the first cycle after the synchronized main reset is released. It wraps after 2^41 cycles (about 41 minutes). The time of a copy, ``t``, is the value of ``T`` in the cycle in which the walker presents the copy's list word address to the list memory. A word held back by egress takes the cycle in which it finally issues. Each slice leaves reset two cycles after ``T`` restarts and starts its counter at 2, so its counter equals ``T``. It derives the time of the copy in each stage from it.

Policing
--------

Every copy carries its flow, its subscriber, the packet length ``L`` and the class. The flow has a committed and a peak bucket (two-rate three-color marking, color blind). The subscriber has one aggregate bucket. Each bucket is refilled from the time since its entry was last written, saturates at its burst, and is then tested against ``L``:

- The copy is red if the peak bucket or the subscriber bucket holds less than ``L``.
- Otherwise it is yellow if the committed bucket holds less than ``L``.
- Otherwise it is green.

A green copy takes ``L`` from all three buckets. A yellow copy takes ``L`` from the peak and subscriber buckets. A red copy takes nothing, is counted and is dropped at egress. Every copy writes its entries back, with refilled tokens and new time stamps, whatever its color.

Bucket parameters
~~~~~~~~~~~~~~~~~

A bucket is described by a rate, a burst and a time unit:

- The unit is ``U = 2^u`` cycles with ``u = code + 4``. The 5-bit code runs from 0 to 29 (``u`` from 4 to 33, ``U`` from 17.8 ns to 9.5 s). Codes 30 and 31 are reserved and must not be used.
- The rate ``R`` is a whole number of bytes per unit, 16 bits.
- The burst ``B`` is a 7-bit mantissa and a 4-bit exponent, ``B = m * 2^e``, capped at 1,048,575 bytes. Its step is 1/64 to 1/128 of its value.

Software chooses the largest unit for which ``R`` stays at or below both 65,535 and ``B/2``. The bucket is valid only if ``B <= 31 * R``, because a bucket whose entry has been idle for 32 units is taken as full (see below). The rate is then represented with a relative error of at most ``0.5 / R``:

==========================  ====  =======  =========  ==========
case                        u     U        R (bytes)  rate error
==========================  ====  =======  =========  ==========
10 Gb/s, burst 1,520 bytes  9     569 ns   711        0.07%
10 Gb/s, burst 1 MB         15    36.4 us  45,511     0.001%
64 kb/s, burst 1,520 bytes  26    74.6 ms  597        0.08%
64 kb/s, burst 1 MB         32    4.77 s   38,177     0.0013%
==========================  ====  =======  =========  ==========

Tokens are never lost to rounding, because the elapsed time is counted in whole units and the rate is a whole number of bytes per unit. The only refill error is the rate's representation.

Time stamps and age
~~~~~~~~~~~~~~~~~~~

Each bucket keeps an 8-bit stamp, ``stamp = T[u+7:u]`` at its last write. The elapsed time of a copy at time ``t`` is ``e = (t[u+7:u] - stamp) mod 256`` units, and the refill is ``e * R``.

The stamp alone wraps after 256 units, so each state entry also has a 5-bit age in flip-flops (512 for flows and 128 for subscribers in each slice). The age does not depend on any profile:

- It is cleared when the entry is written, by a copy or by software.
- In every cycle in which ``T[a+8:0]`` is zero, an age of ``a`` (below 31) steps to ``a + 1``.
- It is set to 31 by the main reset, so every bucket is full after a reset.

With ``t_a`` the cycle in which the age reaches ``a``, each step waits for the next multiple of ``2^(a+9)``. The idle time of an entry of age ``a`` is therefore at least ``2^(a+8) - 2^9 + 1`` and less than ``2^(a+10) - 2^9`` cycles.

A bucket whose entry has age ``a >= code + 2`` (that is ``a >= u - 2``) is taken as full: its tokens become ``B`` before the test. Otherwise the elapsed time from the stamps is used. The two bounds give:

- Full means an idle time of at least ``2^(u+6) - 2^9 >= 32 U`` cycles, because ``u >= 4``. Since ``B <= 31 R``, the bucket has earned its burst.
- Not full means an idle time below ``2^(u+7) = 128 U`` cycles, so ``e`` is exact.

A copy uses the age as it stands in cycle ``t + 3``, and a write clears the age at the end of cycle ``t + 9``. The age is therefore read a few cycles before the copy's time is compared with the stamps. That shifts the idle time by at most eight cycles, far below the ``2^9`` cycles of margin in both bounds, so for every valid bucket the result does not depend on the exact cycle in which the age is read or cleared.

Forwarding
~~~~~~~~~~

Copies of one flow or one subscriber can arrive on consecutive cycles. A state entry is read five cycles after the copy enters the slice and written six cycles after its read, so the next six copies read it before the write lands. The update stage therefore takes the tokens and stamps of the nearest earlier copy or write of the same entry at distance 1 to 6, and the memory word otherwise. A forwarded entry is never taken as full. Its elapsed time is computed from the forwarded stamps as for a memory word, which gives 0 or 1 unit, because ``U >= 16`` cycles is longer than the forwarding distance, unless the unit changed in between.

A copy takes its profile index (flows) or its rate, burst and unit (subscribers) from the memory word that it reads. A software write that reaches the slice within six cycles ahead of a copy therefore gives that copy its tokens and stamps but not its new profile. Copies write back only tokens and stamps (through the register file's write mask), so the new profile index and subscriber parameters are never overwritten.

Update stage
~~~~~~~~~~~~

The bucket loop is the critical path. For each of the three buckets the update stage forms, as parallel carry-save sums of the forwarded tokens ``X`` and the prepared refill ``F``:

- ``S = X + F``
- ``S - B``, which tells whether the bucket saturates
- ``S - L``, which gives the conform test of an unsaturated bucket

``B - L`` and ``B >= L`` are prepared a cycle earlier. One carry chain per sum and a few selects then remain: the saturated bucket ``min(S, B)``, the conform bit, the color from the three conform bits, and the new tokens ``min(S, B) - L`` or ``min(S, B)``.

Configuration slots
~~~~~~~~~~~~~~~~~~~

Software accesses to flow state, subscriber state and profiles enter the slice pipeline in a slot that the walker leaves empty. The top pauses the walker for one cycle to make the slot. A state write sets the tokens and the configured fields from the write data, takes its stamps from the slot's time and clears the age. A state read returns the entry as it stands after every earlier copy and write, without refill since its last update. Profile accesses use the slot to reach the single-port profile memory. Counter accesses need no slot.

Counters
~~~~~~~~

Each slice counts packets (32 bits) and bytes (48 bits) for every class and color, 3 x ``NUM_CLASSES`` pairs in flip-flops. Each counter has its own clock gate, enabled by an increment or a write of that counter. A copy is counted at the end of cycle ``t + 10``, and a counter access presented to the slice in cycle ``c`` acts at the end of cycle ``c + 1``. A read takes the whole 64-bit value in one cycle, so a carry cannot tear it.

Top
---

Ingress and class queues
~~~~~~~~~~~~~~~~~~~~~~~~

Each class has a two-entry queue. ``desc_ready`` carries one registered ready bit per class code, and a descriptor transfers in a cycle in which ``desc_valid`` and the ready bit of its class are both high. The parser offers only descriptors whose class is ready. A ready bit is high when the class queue will have room after the current cycle, so a class that is not served never holds back the others. A descriptor whose class is ``NUM_CLASSES`` or more is accepted whenever the engine is enabled, counted and dropped.

Class shaper
~~~~~~~~~~~~

The shaper follows the guaranteed-share credit scheme of "SOPC for Real Time Multi-Video Treatments with QoS Requirements", section 4.2, with one list word a cycle as the shared resource. Credits are kept in units of 1/256 word. Each class c has a share ``S_c`` (0 to 256, that is 0 to 1 word a cycle) and a limit ``M_c``, and its credit ``C_c`` stays within ``-M_c`` and ``+M_c``.

A class is active in a cycle if its queue holds a descriptor at the start of the cycle, including one granted in that cycle, or if the walker issues one of its words in that cycle. In every cycle in which the walker issues a word:

- each active class gains ``S_c``;
- the residual ``max(0, 256 - sum of active shares)`` goes to the lowest-numbered (highest-priority) active class;
- the class being walked pays 256.

In every cycle that issues a word, the credit of every class, active or not, is clamped to ``-M_c`` and ``+M_c`` once, after the share, residual and charge are added, so a lowered limit takes effect at the next issuing cycle. Every credit is 0 after the main reset. Credit changes only in cycles that issue a word, so the credit gained equals the credit charged, whatever the back-pressure.

A cycle is a descriptor boundary when the walker holds no descriptor, when it issues the last word of its walk, or when the descriptor it holds is dropped for its group. A walk stalled on its last word therefore delays the next grant. At a boundary in cycle x the walker takes, among the classes whose queue held a descriptor during cycle x-1, the one with the largest credit as it stood during x-1, before that cycle's update, with ties to the lowest-numbered class. If that class's queue has since emptied, it takes the lowest-numbered non-empty class. That one-cycle lag keeps the compare tree out of the credit loop. There is no threshold, so the walker never idles while a class waits, and a class with a zero share is served whenever it is alone.

Group lookup and walk
~~~~~~~~~~~~~~~~~~~~~

The group entry gives the list base and a copy count ``n_k`` for each lane. The walk reads ``max(n_k)`` words from the base, one a cycle, and lane k of word i is valid when ``i < n_k``. A descriptor whose group is disabled or has no copies takes the cycle after its grant without issuing a word, and is counted and dropped. The next descriptor can be granted in that cycle.

The walker issues a word in cycle x only if, for every lane it uses, fewer than 16 copies of that port are issued and not yet sent or dropped at the start of cycle x. The 16 include the output register. A copy sent, or dropped as red, in cycle x frees its place from cycle x + 1. A red copy is dropped when it reaches egress, in cycle t + 10.

A pending software write or read of the group table, the list, a profile or a state entry pauses the walker for one cycle. Changing a group entry never changes a walk that has already started. The walk status bit is set by a group-table write if a walk is in progress, and clears when that walk has issued its last word. Software waits for it before it reuses list words.

Delay line and egress
~~~~~~~~~~~~~~~~~~~~~

Only the copy's flow, subscriber, length and class cross into a slice, and only valid and color return. The packet pointer, length, class and each lane's flow travel at the top in a delay line matched to the slice latency and rejoin the slice's result at egress. Each enqueue port has a 16-entry in-order queue, which covers the credit loop from issue to egress (about 12 cycles) and absorbs the queue manager's back-pressure. Red copies release their entry at egress without being sent.

Pipeline and latency
--------------------

The edges below count from the accept edge of a descriptor at an idle engine.

====  ==============================================================
edge  stage
====  ==============================================================
0     descriptor registered in its class queue
1     shaper grants the class, group SRAM captures the group address
2     list SRAM captures the first word address (the copy's time)
3     list word (8:1 bank select) registered in the lane registers
4     slice input register
5     flow and subscriber state SRAMs capture their addresses, ages read
6     state word (4:1 bank select) registered, profile SRAM captures its index
7     profile registered, elapsed time computed
8     refill products registered in carry-save form
9     refills resolved, aligned and clamped, ``B - L`` prepared, forwarding select
10    bucket update and color registered, write-back issued
11    slice output register
12    egress output register, first ``enqk_valid``
====  ==============================================================

That is 12 cycles from the accept edge to the edge that raises the first enqueue valid, against 13 allowed. A one-word group takes a descriptor every cycle, since the shaper grants the next descriptor while the walker issues the current group's last word. The slice holds 8 cycles from its input pins to its output pins.

Budgets
-------

Slice ports
~~~~~~~~~~~

Every slice input is launched by a register at the top (the lane registers, the configuration bus and the reset register) and every slice output is captured by one (egress and the configuration bus). Each path crosses the top's centre column and a channel of at most 10 um, about 100 um of M6 and M7 with one or two buffers. We give the top 40% of the period on each side of the boundary:

- inputs arrive 444 ps after the mean clock arrival (``input_ns`` 0.444 in ``signoff/mre_slice.toml``), which leaves the slice 634 ps after 33 ps of uncertainty for its pin-to-register path, which holds only buffers;
- outputs are required 444 ps before the next edge, which leaves the slice the same for its register-to-pin path;
- scan ports take 25% of the period, as at the top.

Slice outline
~~~~~~~~~~~~~

``scripts/slice_outline.tcl`` sizes the slice from its synthesized netlist at 4 classes: 4,680 um2 of cells, 530 um2 more for the 7,268 scan flip-flops, 148 um2 of hold buffers and 1,766 um2 of macros, grown by 1.15 to routing, give a core of 14,156 um2 at 56%. At 2:1 that is a core of 84.24 x 168.48 um and a die of 86.4 x 170.64 um. The top's die follows as two slice columns, a 70 um centre column and two 10 um channels across (262.8 um), and two slice rows and a 10 um channel up (351.27 um).

The routed slice of the first full pass holds 5,703 um2 of cells and 1,766 um2 of memories. At 56% of that, and 2:1, the outline becomes a core of 81.648 x 164.16 um and a die of 83.808 x 166.32 um, and the top's die 257.616 x 342.64 um by the same rule. A slice on that outline reached global route with no overflow and met setup there. The full pass itself stands on the 86.4 x 170.64 um outline.

RTL freeze
----------

We froze the RTL at commit 8ed4a5a. A change after freeze needs a reason from a report, a review or a failing test, named in its commit. The changes since then touch assertions and what a main reset leaves behind, and none changes a port, a memory, the pipeline or the floorplan:

=====================================================  ======================  ======================================================
change                                                 unit                    failing case
=====================================================  ======================  ======================================================
assertions wait until the domain's reset pin is        top units, and          gate simulation with registers starting at random
released, and in the slice for four reset cycles in    ``mre_slice``           judged state before reset had acted
a row (a flag that synthesis removes)
ready bits held low through the core reset as well     ``mre_ingress``         after a one-edge reset the ready bits rose for a cycle
as the synchronizer's reset                                                    with the global enable off
a counter increment decoded in a reset cycle is        ``mre_slice_counters``  after a one-edge reset a copy was counted after the
dropped                                                                        counters had cleared
a write-back clear taken at a reset edge is dropped    ``mre_slice_age_ring``  after a one-edge reset the clear zeroed the age of an
                                                                               unrelated flow or subscriber
=====================================================  ======================  ======================================================

Clocks and resets
-----------------

===========  ============  ========  ====================================
clock        port          period    domain
===========  ============  ========  ====================================
``clk``      ``clk``       1.111 ns  everything but the APB slave
``apb_clk``  ``apb_pclk``  10 ns     APB slave half of the crossing
===========  ============  ========  ====================================

The two clocks are asynchronous. An APB access crosses to ``clk`` by a toggle handshake through two-flop synchronizers. Address, write data and read data are held stable while the toggle crosses and are never reset. Every synchronizer is an ``mre_sync`` and every clock gate an ``mre_clock_gate``.

Each reset acts on its own domain, and is asserted and released through a synchronizer. All other flip-flops have a synchronous reset or none, so that every flip-flop but the synchronizers' has a scan twin. "In reset" is defined from the synchronized reset, and ``desc_ready`` falls one edge before ingress resets, so no descriptor is accepted and lost.

Both halves of the handshake return to idle on either reset. A reset request is held until the other domain acknowledges that its half is blocked, the toggles are cleared only then, and both halves are released after both are clear. The APB half takes OKAY or PSLVERR from one synchronized status that carries both the acknowledge and the main domain's reset state. The interface document gives the outcome of each case.

Floorplan
---------

The die is a 2x2 of slices around a centre column that holds the top's memories and logic. Slices are upright, about 68 um wide and 140 um tall, at 56% utilization. Slices 0 (north) and 1 (south) stand on the west, slices 2 (south) and 3 (north) on the east, mirrored so that every slice's pin edge faces the centre. Channels are plain and at most 10 um wide. Enqueue ports 0 to 3 leave the south edge in order from west to east, descriptors enter at the north centre and APB at the west.

==============================  ==========================================================
region                          content
==============================  ==========================================================
centre column, north            ingress, group table (2 macros), APB and configuration
centre column, middle           list banks as two columns of four, pins facing the spine
centre column, sides            lane registers and delay line beside each slice's pins
centre column, south            egress queues, shaper and enqueue output registers
slice, outer half               flow banks and subscriber bank as two facing columns
                                around the update loop, profile memory at its end
slice, inner half               input and output registers, counters, configuration
==============================  ==========================================================

The slice's east column, between the spine and the inner half, leaves two passages 6.48 um tall, above the profile memory and between its two banks, so that the loop's wires to the inner half need not go round the whole column. The slice's M5 straps stand every 5.4 um a rail, shifted so that rows beginning or ending at a memory lie near a strap, with a single pair of straps where a row end would still be over 1 um from one.

Slice signals route on M1 to M5, with supply pins on M5. Top signals route up to M7. M8 and M9 carry only the chip grid, with a bump of each rail every 50 um on a 16 um pad. The 3% static drop is shared as 0.5% inside a slice and 2.5% at the top.

M8 and M9 are as resistive as M7 (0.4 ohm a square), so the chip grid is dense: each rail has a 1.6 um strap every 6.25 um on M8 and on M9, which puts two or three straps of the pad's rail under every pad, and the pad array is centred on the die. With one strap every 25 um and the array off centre, the top's own cells saw 3.3% on VDD and 7.7% on VSS (runs/r08), and with both changes 0.85% and 1.13% (runs/r12).

Scan
----

Each slice has eight scan chains, which the top joins behind its own eight segments on ``scan_in[7:0]``. Chain 8 holds the ``apb_clk`` registers. Clock gates are transparent while ``scan_en`` is high.
