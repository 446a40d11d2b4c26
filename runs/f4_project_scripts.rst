..
   =============================================================================
   f4_project_scripts.rst : project scripts on the run F4 netlist
   =============================================================================

##############################################
Project scripts on the global-route netlist
##############################################

1. Setting
==========

Detailed routing of run F4 did not finish, so the project's scripts ran on
the netlist written from F4's global-route database (``5_1_grt.odb``) with
the chain file of its clock tree stage (``nsu_scan_cts.json``). That netlist
has the clock tree, the 6,378 hold buffers and the chain order of the final
one. The detailed router only adds antenna diodes and the finishing stage
fill, so the final netlist is expected to give the same results, but that was
not run. Each script was run through ``make`` with ``NETLIST`` and ``CHAINS``
pointing at those files.

2. Results
==========

Every script passed on the F4 netlist. The lines below are the scripts' own.

.. code-block:: text

   SCAN chain  0 group 0:  862 flops,  983 bits compared, 0 mismatches, 855 unknown while flushing
   SCAN chain  4 group 1:  919 flops,  926 bits compared, 0 mismatches, 919 unknown while flushing
   SCAN PASS
   STAGGER figure peak: 3677 of 14420 scan flops on one shift edge (25.50%, limit 27%)
   STAGGER PASS
   MBIST STATUS 0x00000008 MBIST_FAIL 0x00000000
   stuck-at injected: mbist_tb.dut.u_link1.u_macro address 200 bit 33 value 0
   MBIST STATUS 0x00000018 MBIST_FAIL 0x00000020
   RESET figure both: upd_ready and lst_req_ready high 257 core edges after the release
   RESET PASS
   SLVT PASS: SLVT share 4.88% of 90274 standard cells, limit 32%
   ok    placed utilization 56.6% (cells 13082 um2, macros 8818 um2)
   ok    16 chains hold all 14420 scan flops, each within its group, with 4 lockup latches

The floorplan and scan target check (the last two lines) ran on
``5_1_grt.odb`` in the placed-stage form of ``make check-final``.

3. Bad inputs
=============

Each script was run once more on a bad input, and each failed, as listed
below.

===============  ===============================================  ==========================================================
Script           Bad input                                        Result
===============  ===============================================  ==========================================================
scan-sim         flops 100 and 101 of chain 5 swapped in the      first form passed (the two flops held equal bits in the
                 chain file                                       one checked frame); with eight frames checked, ``SCAN FAIL (10 errors)``, while the good chain file passed
stagger-sim      chain 4 assigned to group 0 in the chain file    failed in the chain reader: ``chain 4: group 0 on
                                                                  scan_in[4], which is group 1``
mbist-sim        stuck-at cell in ``u_link1``, first run          ``MBIST_FAIL is 0x00000020, expected 0x00000000``,
                 expecting no fault                               ``MBIST FAIL (4 errors)``
reset-sim        ``+reset_cycles=0``                              ``upd_ready is x (core edge 2)`` and three more outputs
slvt-share       limit of 4%                                      ``SLVT FAIL: SLVT share 4.88% ... limit 4%``
===============  ===============================================  ==========================================================

The stagger simulation's own comparison was not reached by its bad input,
because the chain reader stopped it first.

4. Not run
==========

The scripts have not run on ``6_final.v``, and the stagger simulation has not
been shown failing in its simulation step.
