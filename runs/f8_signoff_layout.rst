..
   =============================================================================
   f8_signoff_layout.rst : partial sign-off run on run F8's routed GDS
   =============================================================================

###############################################
Run F8: partial sign-off run on the routed GDS
###############################################

Run F8 (commit 5f9cd1c, 36 um link channel, density 0.52) was routed with no
detailed-route marker. The sign-off command was then run on its
``6_final.odb`` and ``6_final.gds`` with the layout and timing checks only:

.. code-block:: text

   signoff run signoff/nsu.toml --only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical -j 13 --out build/signoff/f8-layout

This is not the complete run. The function checks on the final netlist,
equivalence, structure, crossings, power, IR, drc, lvs and record did not
run. The tool's own lines follow, as far as the run had got when the session's
records were written:

.. code-block:: text

   signoff 1.6d: nsu (block, asap7); logs in build/signoff/f8-layout
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  macros       19 of 19 items passed, 342 s
   PASS  parasitics   3 of 3 items passed, 498 s
   FAIL  electrical   13 of 25 items passed, 499 s
           fail slew/func/SS: 349 pins over; worst pos_wdata[31]$_SDFF_PP0_/CLK 0.4822 ns (at most 0.32), pos_wdata[51]$_SDFF_PP0_/CLK 0.4821 ns (at most 0.32)
           fail slew/func/TT: 137 pins over; worst pos_wdata[31]$_SDFF_PP0_/CLK 0.4735 ns (at most 0.32), pos_wdata[51]$_SDFF_PP0_/CLK 0.4733 ns (at most 0.32)
           fail slew/func/FF: 157 pins over; worst pos_wdata[31]$_SDFF_PP0_/CLK 0.471 ns (at most 0.32), pos_wdata[51]$_SDFF_PP0_/CLK 0.4708 ns (at most 0.32)
           fail slew/mbist/SS: 349 pins over; worst pos_wdata[31]$_SDFF_PP0_/CLK 0.4822 ns (at most 0.32), pos_wdata[51]$_SDFF_PP0_/CLK 0.4821 ns (at most 0.32)
           fail slew/mbist/TT: 137 pins over; worst pos_wdata[31]$_SDFF_PP0_/CLK 0.4735 ns (at most 0.32), pos_wdata[51]$_SDFF_PP0_/CLK 0.4733 ns (at most 0.32)
           fail slew/mbist/FF: 157 pins over; worst pos_wdata[31]$_SDFF_PP0_/CLK 0.471 ns (at most 0.32), pos_wdata[51]$_SDFF_PP0_/CLK 0.4708 ns (at most 0.32)
           fail slew/shift/SS: 349 pins over; worst pos_wdata[31]$_SDFF_PP0_/CLK 0.4822 ns (at most 0.32), pos_wdata[51]$_SDFF_PP0_/CLK 0.4821 ns (at most 0.32)
           fail slew/shift/TT: 137 pins over; worst pos_wdata[31]$_SDFF_PP0_/CLK 0.4735 ns (at most 0.32), pos_wdata[51]$_SDFF_PP0_/CLK 0.4733 ns (at most 0.32)
           fail slew/shift/FF: 157 pins over; worst pos_wdata[31]$_SDFF_PP0_/CLK 0.471 ns (at most 0.32), pos_wdata[51]$_SDFF_PP0_/CLK 0.4708 ns (at most 0.32)
           fail slew/capture/SS: 349 pins over; worst pos_wdata[31]$_SDFF_PP0_/CLK 0.4822 ns (at most 0.32), pos_wdata[51]$_SDFF_PP0_/CLK 0.4821 ns (at most 0.32)
           fail slew/capture/TT: 137 pins over; worst pos_wdata[31]$_SDFF_PP0_/CLK 0.4735 ns (at most 0.32), pos_wdata[51]$_SDFF_PP0_/CLK 0.4733 ns (at most 0.32)
           fail slew/capture/FF: 157 pins over; worst pos_wdata[31]$_SDFF_PP0_/CLK 0.471 ns (at most 0.32), pos_wdata[51]$_SDFF_PP0_/CLK 0.4708 ns (at most 0.32)
           note: neither Liberty nor the SDC limits fanout
   FAIL  slack        59 of 84 items passed, 502 s
           fail setup/func/SS: -0.22795 ns (at least 0), scan_in[0] to u_cdc_status.staging[147]$_SDFF_PP0_/SI; 117 of 30165 endpoints miss, by 2.307 ns in all
           fail hold/func/SS: -0.10073 ns (at least 0), u_core_link.u_link_arbiter.hold_word[120]$_SDFF_PP0_/QN to u_core_link.u_walk_control.store[111]$_SDFF_PP0_/SI; 298 of 30155 endpoints miss, by 7.885 ns in all
           fail hold/func/TT: -0.12558 ns (at least 0), u_core_link.u_link_arbiter.hold_word[120]$_SDFF_PP0_/QN to u_core_link.u_walk_control.store[111]$_SDFF_PP0_/SI; 584 of 30155 endpoints miss, by 13.36 ns in all
           fail hold/func/FF: -0.13683 ns (at least 0), u_core_link.u_link_arbiter.hold_word[120]$_SDFF_PP0_/QN to u_core_link.u_walk_control.store[111]$_SDFF_PP0_/SI; 1027 of 30155 endpoints miss, by 22.46 ns in all
           fail setup/mbist/SS: -0.044822 ns (at least 0), u_core_list.u_patcher.close_index[1]$_SDFFCE_PP0P_/QN to _152011_/ENA; 76 of 30162 endpoints miss, by 0.9022 ns in all
           fail hold/mbist/SS: -0.10073 ns (at least 0), u_core_link.u_link_arbiter.hold_word[120]$_SDFF_PP0_/QN to u_core_link.u_walk_control.store[111]$_SDFF_PP0_/SI; 296 of 30160 endpoints miss, by 7.878 ns in all
           fail hold/mbist/TT: -0.12558 ns (at least 0), u_core_link.u_link_arbiter.hold_word[120]$_SDFF_PP0_/QN to u_core_link.u_walk_control.store[111]$_SDFF_PP0_/SI; 555 of 30160 endpoints miss, by 12.73 ns in all
           fail hold/mbist/FF: -0.13683 ns (at least 0), u_core_link.u_link_arbiter.hold_word[120]$_SDFF_PP0_/QN to u_core_link.u_walk_control.store[111]$_SDFF_PP0_/SI; 948 of 30160 endpoints miss, by 20.09 ns in all
           fail output_setup/shift/SS: -0.5657 ns (at least 0), rst_n to arr_credit; 6 of 398 endpoints miss, by 2.991 ns in all
           fail setup/shift/SS: -0.54875 ns (at least 0), rst_n to u_core_list.u_list_port.u_response_out.skid_data[12]$_SDFF_PP0_/D; 12334 of 30169 endpoints miss, by 2555 ns in all
           fail hold/shift/SS: -0.10073 ns (at least 0), u_core_link.u_link_arbiter.hold_word[120]$_SDFF_PP0_/QN to u_core_link.u_walk_control.store[111]$_SDFF_PP0_/SI; 260 of 30167 endpoints miss, by 7.276 ns in all
           fail output_setup/shift/TT: -0.21301 ns (at least 0), rst_n to arr_credit; 6 of 398 endpoints miss, by 1.042 ns in all
           and 13 more in report.json
           note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram_256x128 and 1 more are estimates: the timing views are typical only
           note: the worst paths are in build/signoff/f8-layout/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      17 of 17 items passed, 502 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  routing      6 of 6 items passed, 953 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The clocks check was still running when this record was written, and its result is not known.
