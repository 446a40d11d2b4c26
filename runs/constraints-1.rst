=============================================
constraints-1: mode constraints made readable
=============================================

1. Run
======

The four mode constraints and the flow's own constraints were read on the
placed database of place-1 by ``make check`` (one OpenSTA session each, slow
corner), and the mode constraints by ``signoff run signoff/nsu.toml --early``.
Five faults were found. Each is listed with its cause and fix.

2. Faults
=========

2.1 Registers without a clock
-----------------------------

In the functional, MBIST and capture modes, case analysis holds the enables
of the four group clock gates at 1. OpenSTA then passes no rising edge
through ICGx1, and the group registers were not timed at all.

.. code-block:: text

   report_checks -to arr_q[3]$_DFF_P_/D
   No paths found.

The flow's own constraints (``nsu_flow.sdc``) leave ``test_mode``, ``scan_en``
and ``mbist_run`` free, so that the enables are logic and every mode's paths
are seen at once. The flow's timing report and checks read each mode's
constraints with those enables released to X (``set_logic_dc``), and leave
the released pins out of the endpoint check. Sign-off times such gates itself.

2.2 The core clock on the fabric registers
------------------------------------------

``check_setup`` counted the core clock on the 655 fabric registers in
functional mode, through the test leg of the fabric clock mux, although the
select holds that leg off and no path is timed through it.

.. code-block:: text

   Warning: There are 655 register/latch pins with multiple clocks.

``nsu_func.sdc`` now cuts the arc from A1 to Y of ``u_test_clocks.u_fab_mux.u_mux``,
with its reason above it.

2.3 Shift mode never finished
-----------------------------

With the shift clocks sourced at each gate's own clock pin, ``check_setup
-unconstrained_endpoints`` and ``-generated_clocks`` ran for two hours without
a result. Sourced at the ``clk`` port, the same check ends in seconds. The
gate has no arc from its enable to its output, so the source latency is still
taken through the clock pin.

2.4 Registers fed only by a reset
---------------------------------

In shift mode, ``u_cdc_cfg.dst_empty`` and ``u_cdc_status.dst_empty`` were
unconstrained endpoints: with the synchronizers bypassed, only the reset pin
reaches them, and that pin had a maximum delay but no clock. In shift and
capture the reset pins now have an input delay on ``clk`` as well, as the
pattern inputs that they are there, and keep the one-period bound and the
missing hold check.

2.5 Sign-off's port and exception checks
----------------------------------------

The first early run failed its ``sdc`` and ``exceptions`` checks.

.. code-block:: text

   fail output_delay/func | irq: no [[timing.port]] gives output_ns (the SDC has [0, 1] ns as written at SS)
   fail paths | 6 of 31 exceptions match no path in any mode: set_false_path at constraints/nsu_func.sdc:94, ...

The false paths on the unstitched scan pins matched no path. Outside shift,
the scan pins are now held to half the core period like the test status. The
ports that the specification budgets in no mode or not in a given mode (``irq``,
test status, scan outside shift, AHB-Lite in test modes, functional ports in
shift, and the drivers of clocks, resets and test pins) got entries of their
own in the sign-off configuration, none looser than the specification's.

3. Result
=========

The table below gives the checks before and after the fixes.

===========================  ==============================  ==================
Check                        before                          after
===========================  ==============================  ==================
``make check``, flow SDC     passed                          passed
``make check``, func         group registers untimed,        passed
                             655 pins with two clocks
``make check``, shift        did not finish                  passed
``signoff --early``          FAIL (sdc, exceptions)          PARTIAL, 5 passed
===========================  ==============================  ==================

Before the scan chains are stitched, the early run does not judge the scan
pins, and whether every exception matches a path is judged again then.
