Top final stage and hand-off views by make
==========================================

top-f01 runs the top's final stage and views on top-r02's detailed-routed database with
``make top-views`` (flow 05a9504, eight threads), after the stage-margin check moved out of the
final stage into ``make stage-margin-top``. Every stage up to detailed routing was up to date
by its stamp, so the routed database is top-r02's. The final stage took 10 minutes and the three
views 6 minutes; both stamps were written.

The flow's reports on the extracted parasitics::

    6_final_func_slow    setup_wns_ps -102.2  setup_tns_ps -247.5  hold_wns_ps 20.8   hold_tns_ps 0.0
    6_final_func_fast    setup_wns_ps 69.7    setup_tns_ps 0.0     hold_wns_ps -13.4  hold_tns_ps -123.9
    6_final_shift_slow   setup_wns_ps 786.7   setup_tns_ps 0.0     hold_wns_ps 40.2   hold_tns_ps 0.0
    6_final_shift_fast   setup_wns_ps 894.5   setup_tns_ps 0.0     hold_wns_ps 13.1   hold_tns_ps 0.0

Functional mode is unchanged from top-r02. Shift mode now passes in the flow's reports, since
the shift constraints take the reset ports as asynchronous inputs (top-r02 had -1913.4 ps setup
and -341.5 ps hold there). ``build/top/views`` holds the GDS's companions: ``sce_top.lef``,
``sce_top.v``, Liberty and SPEF for slow, typical and fast, and both SDC files.

``make stage-margin-top`` then failed as it should, with top-r02's figures::

    stage_margin: 45844 endpoints met 30 ps at global route, 8 of them fail after extraction, 0 not found after extraction
    stage_margin: FAIL slow u_tile3/scan_in[0] 42.2 ps at global route, -102.2 ps extracted

``make flat-timing`` on the same final gave the figures of the hand run on top-r02: setup
-317.4 ps at SS, hold -13.4 ps at FF, skew 109.2 ps at SS (fail) and 96.0 ps at FF.

``make scan-shift-top`` on the final netlist passed all 11 chains, and its self-test failed the
two chains it breaks (an open scan input in chain 8, a tied tile scan input in chain 2)::

    SCAN SHIFT SELF-TEST PASS: chains [2, 8] failed as expected, the others passed

``make rc-top`` was not run on it; the RC figures of the top are those of top-r02.
