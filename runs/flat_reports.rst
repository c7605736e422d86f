Hand-off reports
================

``make handoff`` of commit 1a33b6b ran from an empty ``build/handoff`` on the
layouts of the release build (``make signoff`` of commit 04d7cc9) in 465 s
at 4 threads, beside the partitions' release runs. It wrote every view and
report, and ended with exit 0.

``make handoff`` of commit 5a90f66 on the layouts of release 1.1 (the
release build of edd1bf0, with the top from the ECO) wrote the same tables
of boundary timing, in 426 s with exit 0.

Flat timing
-----------

The flat timing check reads every level's final netlist and parasitics, each
partition copy annotated on its own, at both corners. It takes the
parasitics that the checks extract into ``build/LEVEL/6_final.spef``, not the
hand-off's SPEF files. Every run passes, with every endpoint timed and every
driven net annotated.

=======  ======  ==========  ==============================================  =========  ===========================================================
Mode     Corner  Setup (ps)  Worst setup endpoint                            Hold (ps)  Worst hold endpoint
=======  ======  ==========  ==============================================  =========  ===========================================================
func     slow    +13.1       ``u_bank2/u_coverage_ram.u_sram/wd_in[114]``    +20.9      ``u_bank2/u_pool.u_write_buffer.stage_low_data[41]$_DFFE_PP_/SI``
func     fast    +189.1      ``alert_data[55]``                              +3.3       ``out_data[453]``
shift    slow    +5,503.6    ``u_ring_node.frame_match$_DFFE_PP_/D``         +20.9      ``u_bank2/u_pool.u_write_buffer.stage_low_data[41]$_DFFE_PP_/SI``
shift    fast    +5,722.2    ``u_ingress.u_skid_gate.u_icg/ENA``             +3.3       ``out_data[453]``
tester   slow    +5,166.6    ``out_key[61]``                                 +20.9      ``u_bank2/u_pool.u_write_buffer.stage_low_data[41]$_DFFE_PP_/SI``
tester   fast    +5,501.4    ``scan_out[3]``                                 +7.0       ``u_context/u_lookup_queue.g_entry[4].stored[17]$_DFF_P_/SI``
=======  ======  ==========  ==============================================  =========  ===========================================================

From ``build/handoff/checks/hvar_fru/timing_func_slow.out``::

  ok    setup: worst slack 13.1 ps at u_bank2/u_coverage_ram.u_sram/wd_in[114]
  ok    hold: worst slack 20.9 ps at u_bank2/u_pool.u_write_buffer.stage_low_data[41]$_DFFE_PP_/SI
  ok    every endpoint is timed
  ok    every driven net has parasitics
  TIMING PASS: hvar_fru (build, stage 6_final), func mode, slow corner

Clock reports
-------------

The clock report of the top reads every level flat, with the late derate
on every sink, and judges at the slow corner; the fast corner is reported
and judged for the partitions' means and the facing pairs.

============================================  ===================  ===================
Figure                                        Slow corner          Fast corner
============================================  ===================  ===================
Latest ``clk`` sink (at most 600 ps)          468.0 ps             291.6 ps
Core skew over all levels (at most 100 ps)    45.1 ps              41.1 ps
28 SRAM clock pins: least, mean, greatest     368.7, 405.7, 444.0  227.8, 249.7, 271.8
Mean mid arrival of the top's flops           414.8 ps             246.2 ps
u_context mean against the top's (15 ps)      -2.9 ps              +5.5 ps
u_bank0                                       -4.5 ps              +5.2 ps
u_bank1                                       +2.4 ps              +5.4 ps
u_bank2                                       -4.1 ps              +5.9 ps
u_bank3                                       -4.1 ps              +8.7 ps
Port registers from the mean (42.65 ps)       -16.0 to +14.5 ps    -8.8 to +10.6 ps
============================================  ===================  ===================

The SRAM figures are early, mid and late arrivals; the per-macro table is
``build/handoff/checks/hvar_fru/srams_CORNER.txt``. From
``build/handoff/checks/hvar_fru/clocks_slow.out`` and ``clocks_fast.out``::

  ok    u_context  0 of 437 facing pairs over 20 ps, the worst -15.1 ps
  ok    u_bank0    0 of 1423 facing pairs over 20 ps, the worst +13.7 ps
  ok    u_bank1    0 of 1423 facing pairs over 20 ps, the worst +15.5 ps
  ok    u_bank2    0 of 1423 facing pairs over 20 ps, the worst +14.9 ps
  ok    u_bank3    0 of 1423 facing pairs over 20 ps, the worst +15.4 ps
  CLOCKS PASS: hvar_fru (build, stage 6_final), slow corner
  ok    u_context  0 of 437 facing pairs over 20 ps, the worst -18.4 ps
  ok    u_bank0    0 of 1423 facing pairs over 20 ps, the worst +16.7 ps
  ok    u_bank1    0 of 1423 facing pairs over 20 ps, the worst +17.1 ps
  ok    u_bank2    0 of 1423 facing pairs over 20 ps, the worst +15.9 ps
  ok    u_bank3    0 of 1423 facing pairs over 20 ps, the worst +18.5 ps
  CLOCKS PASS: hvar_fru (build, stage 6_final), fast corner

The partitions' own clock reports pass at both corners: the context's latest
sink is at 315.4 ps and the bank's at 305.9 ps from their clock pins at the
slow corner, with 29.8 and 37.0 ps of skew.

Resolved constraints
--------------------

Each hand-off SDC was timed again alone, and every port's slack compared
with the one under sign-off's constraints (``build/handoff/sdc/*.check``).
Every file passes. The largest loss of an output, which gives up the credit
for the clock path that its register shares with the reference register:

==============  ===========  ===========
Level           Slow corner  Fast corner
==============  ===========  ===========
fru_bank        18.44 ps     10.30 ps
fru_context     39.54 ps     12.26 ps
hvar_fru        29.12 ps     16.38 ps
==============  ===========  ===========

The shift files lose what the functional files lose. The top's tester
files count from the clock pin, as the tester does, and lose nothing.
