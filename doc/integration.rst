Oarlock-MRE integration notes
=============================

These notes are for the chip team that places eight engines on the die. They list what the engine expects of its neighbours and of the chip's grid, and what chip integration must confirm.

Neighbours
----------

- The parser abuts the north edge. ``desc_valid`` and ``desc_data`` are budgeted to arrive 500 ps after the clock, and the 16 ``desc_ready`` bits leave a register with 500 ps left for the parser. The parser must look at the ready bit of its descriptor's class, and should offer only descriptors whose class is ready, so that one full class queue never blocks the others.
- The queue manager abuts the south edge. Enqueue ports 0 to 3 leave from west to east. Each ``enqK_valid`` and ``enqK_data`` leaves a register with 445 ps left for the queue manager, and each ``enqK_ready`` is budgeted to arrive 445 ps after the clock.
- APB enters at the west edge on its own 100 MHz clock, with 5 ns budgets each way.

Clocks and resets
-----------------

``clk`` enters at the north centre and ``apb_pclk`` at the west. The two are asynchronous and the engine synchronizes every signal that crosses. Both resets may be asserted and released at any time with respect to either clock. The engine's time counter restarts with ``rst_n``, so bucket state written before a main reset reads as full afterwards.

Scan
----

``scan_in[7:0]`` feed eight chains, each a top segment followed by one chain of each slice. ``scan_in[8]`` feeds the chain of ``apb_clk`` registers. Shift runs at 100 MHz on both clocks with ``scan_en`` high, and every clock gate is transparent then.

Power
-----

The engine takes its supplies from the chip grid on M8 and M9 and uses nothing above M7 for signals. Each rail has a 1.6 um strap every 6.25 um on both layers, M8 running east-west and M9 north-south. The sign-off of the top assumes a bump of each rail every 50 um in both directions, on a 16 um pad. The VDD array is centred on the die, and the VSS array sits 25 um off it in both directions, so that its pads alternate with VDD's. A pad counts when its centre lies on the die, which gives 35 VDD and 42 VSS pads on the 262.8 x 351.27 um die. The M9 straps of the pad's rail under its footprint are that rail's supply points. Chip integration must confirm this bump plan. The 3% static drop is shared as 0.5% inside a slice and 2.5% at the top. The macro powers used for the drop are estimates at full activity: 4 mW per 256x64, 3 mW per 128x64 of either kind and 2 mW per 256x32.
