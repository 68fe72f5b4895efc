Oarlock-MRE verification
========================

The engine is verified by two self-checking testbenches written from the plan and the interface document. Sign-off's function checks run them on the RTL and on the netlists, measure line and branch coverage, and judge them against drawn mutants. The top-level bench (``tb/mre_tb.sv``) drives the engine's ports and compares every enqueue word with its own model of the plan. The slice's bench (``tb/mre_slice_tb.sv``) drives one slice at its own ports for what the top's runs reach only after long idles or one copy at a time.

Benches
-------

=====================  ==========================================  ===================================================
bench                  runs                                        what they cover
=====================  ==========================================  ===================================================
``mre_tb`` (top)       ``workload``, ``apb_traffic``,              sustained one-word traffic and its figures,
                       ``police`` (traced), ``idle``,              APB accesses in traffic, policing against the
                       ``classes``, ``backpressure``,              model, idles past the stamps' wrap and age steps,
                       ``list_reuse``, ``reset_main``,             shares and credit limits, port back-pressure,
                       ``reset_apb``, ``errors``, two ``random``   list reuse after the status bit, each reset alone
                                                                   in traffic, error responses, random mixes
``mre_slice_tb``       one run, ``+seed=1``                        every counter written and read back, ages from
                                                                   reset at every ring place, a one-edge reset with
                                                                   copies in every stage, step events, refills of
                                                                   small rates, an idle past 2^17 cycles, and the
                                                                   age bounds after a unit change
=====================  ==========================================  ===================================================

The runs are listed in ``designs/mre_top.json`` and ``designs/mre_slice.json``. The traced ``police`` run is also predicted by the reference model (``model/crosscheck.py``).

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at each level, and requires 26 and 14 of them caught. A survivor gets a better test. Where a mutant cannot change any value that the ports show, the reason is given below, and the design is not changed to remove it.

Survivors at the top
~~~~~~~~~~~~~~~~~~~~

==========  ===============================================  ==================================================================
mutant      change                                           why no port shows it
==========  ===============================================  ==================================================================
5 (all)     read enable of ``u_slice1.u_flow_bank0``         Bank data reaches the flow word only through that bank's select,
            stuck at 1                                       which is the read enable registered at the read's edge. In every
                                                             cycle with the real enable high the mutant reads the same
                                                             unchanged word, and after a cycle with it low the select masks
                                                             the data. The write port is unchanged.
6 (all)     ``time_now[36]`` of slice 2 stuck at 1 in the    The result differs only at a step event with ``T[36:9]`` zero,
            step event's limit                               which is ``T`` a multiple of 2^37 cycles (about 153 s at
                                                             900 MHz). No bench run reaches it, and even then only ages
                                                             above 28 would stop, which matter for unit codes 27 to 29.
92          slice 2's flow collision taken for every slot    Read enables keep their own flow access term. Only slots without
(control)                                                    a flow access change, whose flow word then carries a profile
                                                             index that no copy, write-back or read data uses.
95          entry 0 of egress port 0 written whenever the    The extra write comes only when the write index is 0 and nothing
(control)   write index is 0                                 arrives. Entry 0 is then live only if the queue is full with
                                                             its head at 0, and the head already stands in the output
                                                             register. The next arrival at index 0 rewrites the entry before
                                                             it can be read.
100         slice 3's subscriber read also in a collision    The word read in a collision cycle is replaced by the rebuilt
(control)   cycle                                            word in the next cycle, and the held read data reaches only
                                                             slots without a subscriber access, whose subscriber fields no
                                                             copy, write or read uses.
==========  ===============================================  ==================================================================

Survivors at the slice
~~~~~~~~~~~~~~~~~~~~~~

==========  ===============================================  ==================================================================
mutant      change                                           why no port shows it
==========  ===============================================  ==================================================================
90          the age of the last write counts from 1 less     Both keep the recent-write window open for ever. Once the last
(control)   (``recent_age + 3'd1`` with bit 0 inverted)      software write of an entry reaches the memory, every later read
98          ``recent_age[2]`` stuck at 0                     of the entry returns that write's settings, because copies write
(control)                                                    back only tokens and stamps, so the open window supplies the
                                                             same settings that the memory does. The two differ only before
                                                             the first write after power-up, on unprogrammed memory, which
                                                             software must never let traffic read.
95          flow read enable for every slot but flow         The extra read serves a slot without a flow access, whose flow
(control)   writes                                           word feeds no write, forwarding, read data or profile address.
96          subscriber read also in a collision cycle        The colliding read is replaced by the rebuilt word. Its held
(control)                                                    data reaches only ``res_color`` while ``res_valid`` is low,
                                                             which the interface leaves undefined.
==========  ===============================================  ==================================================================

Mutants 90, 95, 96 and 98 were also run beside the real slice under random legal traffic with collisions and main resets (five seeds of 300,000 cycles each). No valid output differed, and ``res_color`` differed only while ``res_valid`` was low. That comparison is not part of the repository.

Known gaps
----------

- One-step faults in the subscriber age ring cannot show while a subscriber's unit is unchanged, because the stamps and an age one step off then both fill the bucket.
- The age sweep at every ring place covers slice 2's subscriber ring at the top and both rings in the slice's bench, but ring places 1 and 2, next to a step event, are not reached, since the bench allows the age two cycles of slack.
- The bench places the group-table write of mutant 104's test from a measured gap in the stream, since the interface bounds an access only by 12 APB cycles.
