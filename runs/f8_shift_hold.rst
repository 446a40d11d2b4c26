..
   =============================================================================
   f8_shift_hold.rst : hold in shift at FF on run F8's GDS
   =============================================================================

###################################
Hold in shift at FF on run F8's GDS
###################################

The requirements name the short scan hops, the hops near the staggered group
boundaries and the lockup latches as a known hold risk in shift. The path
records of the complete sign-off run nsu (shift mode, FF corner) were read for
every scan input, with each flop's group and clock domain taken from the scan
definition file that ``make views`` wrote from F8's final database.

===================================================  ===========================
Item                                                 Shift at FF, run nsu
===================================================  ===========================
Scan-input hold checks                               14,420
Negative                                             124, worst -136.8 ps
Negative, by group (0 / 1 / 2 / 3)                   21 / 64 / 16 / 23
Negative between core and fabric registers           0
Negative between groups                              0 (every chain stays in its group)
Median scan-input hold slack                         +18.8 ps
Under +10 ps                                         279
Lockup latch inputs (4)                              +13.0 to +20.8 ps
Lockup latch outputs to the next scan input          +553.6 ps and more
Outputs (``lst_rsp_data``)                           125 miss by up to 10.0 ps
===================================================  ===========================

The worst hop, ``hold_word[120]`` to the scan input of
``u_core_link.u_walk_control.store[111]``, joins two flops of one group whose
clock arrivals differ by the branch that F8's tree left across the notch. No
miss falls on a hop between groups or across a lockup latch, so the stagger
and the latches hold as designed, and the misses follow the tree. The 125
outputs read the core clock's mean arrival in shift, which lies later than the
early gated branch of the launching flops (``lst_rsp_data[111]`` is clocked
59 ps before the reference pin at FF).

Run F10 builds its tree in the L (``f10_tree.rst``); the same reading on its
sign-off run has not been made.
