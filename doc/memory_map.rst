Oarlock-MRE memory map
======================

The memory release withdrew the 256-word register file with one read and one write port, on which the flow state was drawn as two banks. The flow state now sits in four 128x64 register files with the same one-cycle read latency, selected by the top two bits of the flow index. Every other memory keeps its shape. This note gives, for every memory, which macro holds which word and where software finds it.

Macros
------

===========================  ==================  =====  ============================  ================
instance                     macro               words  contents                      selected by
===========================  ==================  =====  ============================  ================
``u_group_ram0``             fakeram7_256x32     256    group entries 0 to 255        group[8] = 0
``u_group_ram1``             fakeram7_256x32     256    group entries 256 to 511      group[8] = 1
``u_list_bankB``             fakeram_256x64      256    list words 256B to 256B+255   word[10:8] = B
``u_sliceK/u_flow_bankN``    fakeregfile_128x64  128    flows 128N to 128N+127        flow[8:7] = N
``u_sliceK/u_sub_bank``      fakeregfile_128x64  128    subscribers 0 to 127          --
``u_sliceK/u_profile``       fakeram7_128x64     128    rate profiles 0 to 127        --
===========================  ==================  =====  ============================  ================

B runs from 0 to 7, K (the slice) and N (the flow bank) from 0 to 3. The row inside a macro is the low bits of the index: group[7:0], word[7:0], flow[6:0], subscriber[6:0] and profile[6:0]. Flows and subscribers are numbered within their slice, so the engine's flow f of lane K is flow f of slice K.

No macro is the withdrawn shape. ``scripts/check_macros.tcl`` reads each netlist and fails on any macro that is not one of the four released shapes above.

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
subscriber      [19:0]     tokens              copies and software
subscriber      [27:20]    stamp               copies, and software's slot
subscriber      [43:28]    rate                software
subscriber      [54:44]    burst               software
subscriber      [59:55]    unit code           software
==============  =========  ==================  =============================

Each flow and subscriber also has a 5-bit age in flip-flops beside the macros, which software cannot read. It is cleared with every write of its entry.

Power-up and reset
------------------

Macro contents are random at power-up and survive both resets. Software writes every group entry, list word, state word and profile that traffic can reach before it sets CTRL bit 0. After a main reset every age is 31, so every bucket reads as full at its next copy, and the stored token counts and stamps are then replaced by that copy's write-back.
