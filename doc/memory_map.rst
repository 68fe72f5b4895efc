Oarlock-MRE memory map
======================

The memory release withdrew the 256-word register file with one read and one write port, on which the flow state was drawn as two banks. The flow state now sits in four 128x64 register files with the same one-cycle read latency, selected by the top two bits of the flow index. Every other memory keeps its shape. This note gives, for every memory, which macro holds which word and where software finds it.

Macros
------

Each memory is the instance ``u_macro`` inside its wrapper in ``rtl/mem``, and the netlists name it by the wrapper's path, as below. A slice's macros appear to the chip as ``u_sliceK/`` followed by the slice's own name (``u_slice2/u_flow_bank3/u_macro``).

==================================  ==================  =====  ============================  ================
macro instance                      macro               words  contents                      selected by
==================================  ==================  =====  ============================  ================
``u_group_ram0/u_macro``            fakeram7_256x32     256    group entries 0 to 255        group[8] = 0
``u_group_ram1/u_macro``            fakeram7_256x32     256    group entries 256 to 511      group[8] = 1
``u_list_bankB/u_macro``            fakeram_256x64      256    list words 256B to 256B+255   word[10:8] = B
``u_sliceK/u_flow_bankN/u_macro``   fakeregfile_128x64  128    flows 128N to 128N+127        flow[8:7] = N
``u_sliceK/u_sub_bank/u_macro``     fakeregfile_128x64  128    subscribers 0 to 127          --
``u_sliceK/u_profile/u_macro``      fakeram7_128x64     128    rate profiles 0 to 127        --
==================================  ==================  =====  ============================  ================

B runs from 0 to 7, K (the slice) and N (the flow bank) from 0 to 3. The row inside a macro is the low bits of the index: group[7:0], word[7:0], flow[6:0], subscriber[6:0] and profile[6:0]. Flows and subscribers are numbered within their slice, so the engine's flow f of lane K is flow f of slice K.

Software addresses
------------------

=================================  =======================  ========  ================================
APB address                        contents                 word      macro word
=================================  =======================  ========  ================================
0x0800 + 4g                        group entry g            32 bits   ``u_group_ram{g[8]}`` row g[7:0]
0x4000 + 8w                        list word w              64 bits   ``u_list_bank{w[10:8]}`` row w[7:0]
0x8000 + 0x2000K + 8f              flow f of slice K        64 bits   ``u_flow_bank{f[8:7]}`` row f[6:0]
0x8000 + 0x2000K + 0x1000 + 8s     subscriber s of slice K  64 bits   ``u_sub_bank`` row s
0x8000 + 0x2000K + 0x1400 + 8p     profile p of slice K     64 bits   ``u_profile`` row p
0x8000 + 0x2000K + 0x1800 + 8i     counter i of slice K     64 bits   flip-flops, not a macro
=================================  =======================  ========  ================================

The layout of each word is in the interface document. A 64-bit word is written as two 32-bit halves, low half first.

State word layouts
------------------

The 64-bit flow word holds two 20-bit token counts, two 8-bit stamps and a 7-bit profile index, which uses 63 bits. The subscriber word holds its own rate, burst and unit beside its 20-bit token count and stamp, which uses 60 bits. Copies write back only the token counts and stamps, under the register file's write mask, and software writes the whole word.

==============  =========  ==================  =============================
word            bits       field               written by
==============  =========  ==================  =============================
flow            [19:0]     committed tokens    copies and software
flow            [39:20]    peak tokens         copies and software
flow            [47:40]    committed stamp     copies, and software's slot
flow            [55:48]    peak stamp          copies, and software's slot
flow            [62:56]    profile index       software
flow            [63]       zero                written as 0
subscriber      [19:0]     tokens              copies and software
subscriber      [27:20]    stamp               copies, and software's slot
subscriber      [43:28]    rate                software
subscriber      [54:44]    burst               software
subscriber      [59:55]    unit code           software
subscriber      [63:60]    zero                written as 0
==============  =========  ==================  =============================

Each flow and subscriber also has a 5-bit age in flip-flops beside the macros, which software cannot read. It is cleared with every write of its entry.

Power-up and reset
------------------

Macro contents are random at power-up and survive both resets. Software writes every group entry, list word, state word and profile that traffic can reach before it sets CTRL bit 0. A main reset sets every age to 31, so a bucket reads as full at its next copy, and that copy's write-back replaces the stored token counts and stamps. A state write after the reset clears the age of its entry, so the copies after it start from the written tokens.

Checks
------

We checked every row of this note against the RTL and memory wrappers as they stand at commit 962d265. We read ``rtl/mre_pkg.sv``, the four wrappers in ``rtl/mem``, ``mre_slice.sv``, ``mre_slice_age_ring.sv``, ``mre_slice_time.sv``, ``mre_slice_stamp.sv``, ``mre_slice_refill.sv``, ``mre_slice_forward.sv``, ``mre_slice_update.sv``, ``mre_slice_bucket.sv`` and ``mre_slice_counters.sv`` in ``rtl/slice``, and ``mre_top.sv``, ``mre_walker.sv``, ``mre_list_select.sv``, ``mre_lane_register.sv``, ``mre_config_bus.sv``, ``mre_registers.sv``, ``mre_reset_sync.sv`` and ``mre_ingress.sv`` in ``rtl/top``. Each fact was traced by reading to the lines that set it, as listed below. The macro instance names of the table above were compared with the final netlists of both levels in runs/r34, release 1.0.1's run: the slice's holds ``u_flow_bank0/u_macro`` to ``u_flow_bank3/u_macro``, ``u_sub_bank/u_macro`` and ``u_profile/u_macro``, and the top's ``u_group_ram0/u_macro``, ``u_group_ram1/u_macro``, ``u_list_bank0/u_macro`` to ``u_list_bank7/u_macro`` and ``u_slice0`` to ``u_slice3``.

============================================  ========================================================================
fact                                          lines at 962d265
============================================  ========================================================================
macro cell and word count of each wrapper     ``mre_ram_256x32.sv`` 6, 11, ``mre_ram_256x64.sv`` 6, 11,
                                              ``mre_rf_128x64.sv`` 5, 8, 13, ``mre_ram_128x64.sv`` 6, 11
instance names                                ``mre_top.sv`` 200-289, 493-579, ``mre_slice.sv`` 276-329, 397
group and list bank select and row            ``mre_walker.sv`` 80, 152, 191-193, 198-201, 205-209, 221-224,
                                              ``mre_list_select.sv`` 9-14, ``mre_config_bus.sv`` 239
flow bank select, state and profile rows      ``mre_slice.sv`` 211-212, 251, 265-267, 279-326, 386-391, 401, 611
lane K to slice K                             ``mre_top.sv`` 306-364, 493-579, ``mre_lane_register.sv`` 29-30
APB regions, slice stride and entry index     ``mre_config_bus.sv`` 84-93, 101-108, 145, 173, 196, 199, 214
64-bit write, low half first                  ``mre_config_bus.sv`` 94, 96, 98, 200-203, 216
flow and subscriber word layout               ``mre_slice.sv`` 388, 415, 440-443, 544-545, 616, 619
copy write masks, stamps of a software write  ``mre_slice.sv`` 386, 395, 413-415, 556-563, 581-590, 617, 620
age width, clear and no read path             ``mre_slice.sv`` 334-364, 683-702,
                                              ``mre_slice_age_ring.sv`` 33, 107, 118-120
age 31 at reset and the full test             ``mre_slice_age_ring.sv`` 107, 114-116, ``mre_slice.sv`` 484-487,
                                              ``mre_slice_refill.sv`` 60, 87, ``mre_slice_bucket.sv`` 61-64
contents kept through both resets             the wrappers, which have no reset, ``mre_slice.sv`` 218-221, 610-620,
                                              ``mre_walker.sv`` 194, 202, ``mre_config_bus.sv`` 121-126,
                                              ``mre_top.sv`` 414
CTRL bit 0                                    ``mre_registers.sv`` 19, 46-47, 52-53, ``mre_ingress.sv`` 124, 134
counters in flip-flops                        ``mre_slice_counters.sv`` 23-24, 74-75, 96-102
one-cycle read latency                        ``mre_slice.sv`` 278-279, 367-368, 376-381, 406-407
============================================  ========================================================================

The two age rows rest on line 107 of ``mre_slice_age_ring.sv``, which drops a clear taken at a reset edge, so that after a reset of a single edge every age reads 31 and no age is cleared without a write of its entry. No row depends on the other changes after freeze, which guard assertions, hold ``desc_ready`` low through the core reset in ``mre_ingress.sv`` and drop a counter increment decoded in a reset cycle in ``mre_slice_counters.sv``.

No netlist instantiates the withdrawn 256-word 1R1W shape. ``scripts/check_macros.tcl`` fails on any memory cell of a netlist that is not one of the four released shapes above, and runs/checks.rst shows it failing on a copy of the slice netlist whose register files were renamed to the withdrawn ``fakeregfile_256x64``. ``make check-macros`` runs it on each level's synthesized netlist and the routed netlist of the flow's base variant, and the ``macros`` step of ``make signoff`` on the final netlists of both hand-offs (the flow variants that ``SLICE_HANDOFF`` and ``TOP_HANDOFF`` name, ``eco_route`` and ``final3`` at release 1.0.1). That step passed in runs/r25, in runs/r27, the first layout of the RTL at 4575ff6, in runs/r28 at 5735cf8, in runs/r29 at 8849d41, release 1.0, in runs/r33 at e5b380a, the first complete layout of the RTL of 962d265, and in runs/r34 at 70afc02, release 1.0.1 (``PASS macros``). Its log lists 5 fakeregfile_128x64 and 1 fakeram7_128x64 in the slice's netlist and 2 fakeram7_256x32 and 8 fakeram_256x64 in the top's, which holds the four slices as blocks, so all 34 macros of the engine are released shapes. The flow's setup script also stops on any other shape (FLW-801).
