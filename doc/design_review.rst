Oarlock-MRE design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding is a case that fails, worked step by step. The table keeps the finding, its severity, the fix that the plan now carries, and the testbench run or flow run that covers it. A second reading of the plan against the requirements found cases S1 to S5, which were folded into the specification before the RTL was written.

Runs named ``test=...`` are runs of the top-level testbench, listed in ``designs/mre_top.json``. Sign-off's function checks ran every one of them on the RTL and on the netlists of both levels in ``make signoff`` from an empty build folder at commit 70afc02 (``runs/r34``), and again when that run's sign-off was repeated at 78ba917, release 1.0.1, and they all passed there. Flow runs are recorded in ``runs/``, and the last column gives that run's figure beside the runs that decided the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A shaper that gates in-order port queues at egress lets a class waiting for credit block the class-0 copies behind it (1 copy a cycle instead of 4), and a zero-share class at a port's head hangs the port.
     - serious
     - Shape at the walker from per-class queues, grant the active class with the largest credit at each descriptor boundary with no threshold, and let egress queues only absorb back-pressure.
     - ``test=classes`` (measured shares, zero share), ``test=backpressure`` (one port held not-ready, no hang)
   * - R2
     - The 17 bits of time left in a state word wrap every 146 us, so a flow idle for 200 ms refills 53 bytes and its next copy is red.
     - serious
     - Per-bucket time units and a profile-independent 5-bit age per entry (see S1 and S2). A bucket whose entry has been idle for 32 units refills to its burst.
     - ``test=idle``, checked against the model
   * - R3
     - The delay line carried only the packet pointer, so the enqueue word's flow, class and length had no source.
     - moderate
     - The delay line carries pointer, length, class and each lane's flow.
     - every run: the scoreboard checks every field of every enqueue word
   * - R4
     - State writes waited for an empty walker slot, which the sustained one-word workload never leaves, so an APB write waited without limit.
     - moderate
     - A pending access pauses the walker for one cycle.
     - ``test=apb_traffic``: an APB write and a counter read during sustained traffic complete within a stated bound
   * - R5
     - With the handshake toggles reset by each domain's own reset, a main reset during a write could complete it OKAY without making it, or with PSLVERR and make it, and an APB reset alone could invent an access.
     - serious
     - Either reset returns both halves to idle through a held request and acknowledge; OKAY or PSLVERR come from one synchronized status (see S5).
     - ``test=reset_main``, ``test=reset_apb``
   * - R6
     - A walk stalled behind back-pressure resumes after software has moved its group and reused its list words, and sends the old packet to the new group's flows.
     - serious
     - STATUS bit 0 stays set until every walk that started before the last group-table write has ended; software waits for it before reusing list words.
     - ``test=list_reuse``
   * - R7
     - A synchronous-reset ready that is still high in the cycle that ``rst_n`` falls lets the parser retire a descriptor that ingress then drops uncounted.
     - moderate
     - Both resets are asserted and released through synchronizers, and ``desc_ready`` falls one edge before ingress resets.
     - ``test=reset_main`` (several phases)
   * - R8
     - An egress credit loop needed about 1.51 ns against 1.03 ns.
     - serious
     - Shaping moved to the walker; the grant uses the previous cycle's credits and active bits, so the compare tree is outside the credit loop.
     - top placement at SS (``runs/r03``) and global route after the clock tree (``runs/r05``); in ``runs/r34``, sign-off's setup check of the routed top passes at every corner, +32.7 ps at SS
   * - R9
     - Three carry chains in series in the update stage needed about 1.40 ns.
     - serious
     - Parallel carry-save forms of X+F, X+F-B and X+F-L with B-L prepared a stage earlier, so one carry chain remains.
     - the slice's sign-off runs: the loop missed setup by 7.1 ps with routed wires and met it after the threshold-swap ECO (``runs/r06``); in ``runs/r34`` the update loop (``u_update/last_q`` to ``u_update/tokens``) is the slice's worst setup path and meets it by 150.8 ps at SS
   * - R10
     - About 135 mW on the die gave about 4% static drop at the top with one source point a bump.
     - serious
     - 0.5% of the drop in the slice and 2.5% at the top; a bump every 50 um on a 16 um pad, fed at the M9 points under each pad. The top's M8 and M9 carry a strap of each rail every 6.25 um.
     - sign-off's drop check in ``runs/r34``: the slice reads 0.36% and passes, on the grid with passages through the east memory column (``runs/r21``, ``runs/r22``); the top reads 3.65% VDD and 3.50% VSS at the node where the command draws each slice's power, a fault of the command that stays a ``tool:`` row, and ``make ir-cells`` reads 0.96% VDD and 1.58% VSS on the top's own cells and memories against the 2.5% share
   * - R11
     - A wide rate times a 16-bit elapsed time in one stage needed about 1.33 ns.
     - moderate
     - Carry-save products at edge 8, resolved at edge 9, update at edge 10; 12 cycles of latency against 13. The products are now 8 x 16 bits.
     - slice placement (``runs/r02``); ``test=workload`` latency figure, 12 cycles in ``runs/r34``
   * - R12
     - A 64 x 129 um slice leaves too little room once scan flops, hold buffers and growth to routing are counted.
     - moderate
     - Size the outline from the scan netlist plus hold buffers, times about 1.15, and fix it at RTL freeze.
     - the outline derived from the 4-class scan netlist and the utilization check at placement (``runs/r02``), then fixed at 56% of the routed cell area (``runs/r07``); the slice's hand-off reads 55.4% in ``runs/r34``
   * - S1
     - The plan's age advanced every quarter of the profile's wrap, but the profile is known only after the state and profile reads, so 512 flip-flop ages cannot follow it. With a common tick, a 64 kb/s flow gets a free 1 MB after 1.2 ms; with a slow tick a 10 Gb/s flow's stamp wraps and its packets are dropped.
     - serious
     - A 5-bit age counts idle time in powers of two from common ticks of the time counter and is compared with the bucket's unit after the profile read.
     - ``test=idle`` (fast and slow units, idles past the wrap), model tests of the age bounds
   * - S2
     - One time unit for both buckets of a flow: a 1 Mb/s committed bucket with a 1 MB burst forces a unit of 122 us, in which a 1 Gb/s peak bucket with a 3,000-byte burst saturates, so the flow passes about 197 Mb/s.
     - serious
     - Each bucket has its own unit and 8-bit stamp in the profile and state word.
     - ``test=idle`` (peak and committed units far apart)
   * - S3
     - One ``desc_ready`` for all class queues goes low whenever the class held back by the shaper fills its queue, so each class gets half the words instead of 75% and 25%.
     - serious
     - ``desc_ready`` has one registered ready bit per class code, and the parser offers only descriptors whose class is ready.
     - ``test=classes``
   * - S4
     - Credit added in every cycle saturates during back-pressure, so a guaranteed class reaches the same limit as class 0 and can be starved.
     - serious
     - Shares and the residual are added only in cycles in which the walker issues a word.
     - ``test=classes`` (queue manager ready every other cycle)
   * - S5
     - After an odd number of accesses an APB reset clears the request toggle, and if it reaches the main domain before the reset does, the last write is made again. A short ``rst_n`` pulse between ``apb_pclk`` edges leaves a stale toggle.
     - serious
     - A reset request is held until the other domain acknowledges that its half is blocked; only then are the toggles cleared, and both halves are released after both are clear.
     - ``test=reset_apb``, ``test=reset_main``
