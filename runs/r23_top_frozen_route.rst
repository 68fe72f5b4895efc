r23: the top on the frozen outline, routed, grid ECO, whole sign-off
=====================================================================

The top was built in the same build folder as r22, against the routed slice's views (``make SLICE_STAGE=6_final top-gds``, then ``top-eco-grid``), on the 257.616 x 342.63 um die, with the tree builder clustering the slices' clock pins only within 20 um (``-macro_clustering_max_diameter 20`` in ``CTS_ARGS``). Each slice's clock pin now has a net of its own, where on the earlier outline one leaf drove slices 2 and 3::

    u_slice0/clk net delaynet_15_clk driver delaybuf_15_clk BUFx12_ASAP7_75t_L sinks 2
    u_slice1/clk net net5979 driver wire5991 BUFx16f_ASAP7_75t_SL sinks 2
    u_slice2/clk net clknet_1_0_0_clk driver clkbuf_1_0_0_clk BUFx8_ASAP7_75t_L sinks 3
    u_slice3/clk net net5978 driver load_slew5990 BUFx16f_ASAP7_75t_SL sinks 2

Global route had no overflow (M3 at 35.3%, M2 at 22.6%), and its repair added 255 hold buffers. The detailed route on ten threads ended with no violations (10,832, 1,347, 874, 8, 1, 1, 0 by pass, 37 minutes). The bump plan was drawn again on this die (``make bump-sources``: 35 VDD pads with 630 points, 36 VSS pads with 864).

The whole ``signoff run --record`` on the grid ECO (``-D top_variant=eco_grid -D slice_lef_stage=6_final -D slice_stage=6_final -D slice_variant=base``) says::

    SIGNOFF FAIL mre_top (not signed off): 23 passed; failed: slack, clocks, electrical; open: equiv, rtl, levels

    fail hold/func/FF: -0.009277 ns (at least 0), u_config_bus/staging[0]$_DFFE_PP_/QN to u_list_bank6/u_macro/wd_in[0]; 26 of 14170 endpoints miss
    fail slew/func/TT: 151.85 ps (at most 60), u_lane2/req_valid$_SDFF_PP0_/CLK; 24 of 6607 pins over
    fail port_skew/func/SS/clk: 0.095585 ns (at most 0.05555), u_ingress/g_class[2].g_entry[0].stored[26]$_DFF_P_/CLK at 0.4182, mean 0.5137; 17 of 332 port registers over
    fail slew/func/FF: 21 pins over; worst u_egress3/_4070_/A 0.3334 ns (at most 0.32)
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed

=====================  ============================  ============================
figure                 r12, earlier outline,         r23, frozen outline,
                       grid ECO                      grid ECO
=====================  ============================  ============================
setup at SS            +22.4 ps                      +38.3 ps
hold at FF             -15.2 ps                      -9.3 ps, 26 endpoints
static drop            3.50% VDD, 3.38% VSS          1.57%
top cells placed       41,418                        35,064
=====================  ============================  ============================

The misses are those that the top's routing ECO rounds mended on the earlier outline (r15, r17): hold, the clock slew of the gated lane clocks and the port skew. Those rounds, and the merge of the slice's hand-off (r22), were not run here, so levels stays open (the slice's GDS in this top is the routed slice before its ECOs). The drop now passes at the top's 2.5% share, so the pending row for it was stale and is removed. equiv and rtl read as before (the slices' rewired scan_in pins, tool rows).

The scan shift simulation through every chain passed on the slice's hand-off and on this top with it (``SCAN SHIFT PASS`` at both levels), and the four-state reset simulation passed (``RESET SIM PASS``). Flat timing was not run, since it reads the top's hand-off variant.

The layout picture is ``runs/top_frozen_route.png``.
