Partition views against flat timing
===================================

``make handoff`` of commit 1a33b6b timed the top of the release layouts
(``make signoff`` of commit 04d7cc9) twice in functional mode, with
``scripts/boundary_timing.tcl``. The views run reads the top's netlist and
parasitics with each partition as its hand-off Liberty view of the same
corner, as the top's sign-off does. The flat run reads every level's netlist
and parasitics, with each copy of a partition annotated on its own. Both runs
take every file from ``build/handoff``. For each partition copy and
direction, the worst setup path at the slow corner and the worst hold path at
the fast corner through its pins were compared
(``build/handoff/reports/abstract_vs_flat.txt``, quoted below). Slacks are in
ps.

``make handoff`` of commit 5a90f66 on the layouts of release 1.1 (the
release build of edd1bf0, with the top from the ECO) wrote the same tables
of boundary timing, in 426 s with exit 0.

=========  =========  ==========  =====  =====  ============  =========  ==========================
Instance   Direction  Check       Views  Flat   Flat - views  Over 5 ps  Worst group (views / flat)
=========  =========  ==========  =====  =====  ============  =========  ==========================
u_bank0    input      setup slow  82.0   83.8   +1.8                     cmd / cmd
u_bank0    input      hold fast   47.4   47.5   +0.0                     cmd / cmd
u_bank0    output     setup slow  88.2   102.8  +14.5         over       scan / scan
u_bank0    output     hold fast   17.7   17.8   +0.1                     stat / stat
u_bank1    input      setup slow  100.7  101.3  +0.7                     cmd / cmd
u_bank1    input      hold fast   5.9    14.5   +8.7          over       scan / scan
u_bank1    output     setup slow  122.2  136.6  +14.4         over       scan / scan
u_bank1    output     hold fast   47.0   46.8   -0.1                     stat / stat
u_bank2    input      setup slow  137.6  127.5  -10.1         over       scan / scan
u_bank2    input      hold fast   6.7    16.6   +9.9          over       scan / scan
u_bank2    output     setup slow  57.7   71.8   +14.2         over       scan / scan
u_bank2    output     hold fast   27.8   27.6   -0.1                     dgram / dgram
u_bank3    input      setup slow  45.6   45.6   +0.0                     cmd / cmd
u_bank3    input      hold fast   93.0   102.5  +9.5          over       scan / scan
u_bank3    output     setup slow  88.6   102.7  +14.0         over       scan / scan
u_bank3    output     hold fast   17.0   16.9   -0.1                     dgram / dgram
u_context  input      setup slow  78.7   71.5   -7.2          over       scan / scan
u_context  input      hold fast   84.2   88.2   +4.1                     scan / event
u_context  output     setup slow  89.6   103.9  +14.3         over       scan / scan
u_context  output     hold fast   15.3   15.6   +0.3                     result / cfg
=========  =========  ==========  =====  =====  ============  =========  ==========================

Every row that differs by more than 5 ps has its worst path, in one run or
both, between a partition's scan pin and one of the top's scan ports. Where
both runs' worst paths lie in functional groups (``cmd``, ``dgram``,
``stat``, ``result``), they agree within 1.8 ps. The u_context input hold
row compares a scan path of the views run with an event path of the flat
run, and the u_context output hold row a result path with a configuration
path.

Scan paths to and from the top's ports
--------------------------------------

These paths run from ``scan_in`` into a partition, or from a partition to
``scan_out``, and their other end is held to the top's functional-mode port
budget of 341 ps, which counts from the register nearest the mean clock
arrival. On the views that register is chosen among the top's own flops;
flat, among every level's. On these layouts the flat reference comes
earlier than the views', so at the slow corner the scan outputs gain 14.0
to 14.5 ps flat and the scan inputs lose 7.2 to 11.0 ps; at the fast corner
the inputs gain 8.7 to 9.9 ps and the outputs lose 14.8 to 15.0 ps, but for
``u_bank2``'s (+9.7 ps). On the release layouts of d010e1b, before the
facing clock ECO, the signs at the slow corner were the other way round. The
difference lies in where the top's port budget counts from, not in the
partitions' views. The top's sign-off reads the partitions as views, so the
views' figures are the ones that sign-off holds to the budget; every one of
them is positive. The reason for the sign of ``u_bank2``'s output row at
the fast corner was not traced.

.. code-block:: text

   =========  ======  =========  ==========  =====  =====  ============  ======================================================  ======================================================
   Instance   Group   Direction  Check       Views  Flat   Flat - views  Flat startpoint                                         Flat endpoint
   =========  ======  =========  ==========  =====  =====  ============  ======================================================  ======================================================
   u_bank0    scan_*  input      setup slow  98.1   87.2   -10.9         scan_in[5]                                              u_bank0/u_pool.dgram_key[38]$_DFF_P_/SI
   u_bank0    scan_*  output     setup slow  88.2   102.8  +14.5         u_bank0/cmd_data_q[254]$_DFF_P_/QN                      scan_out[5]
   u_bank1    scan_*  input      setup slow  227.2  216.9  -10.3         scan_in[9]                                              u_bank1/u_pool.dgram_key[38]$_DFF_P_/SI
   u_bank1    scan_*  output     setup slow  122.2  136.6  +14.4         u_bank1/u_pool.dgram_data[71]$_DFF_P_/QN                scan_out[11]
   u_bank2    scan_*  input      setup slow  137.6  127.5  -10.1         scan_in[15]                                             u_bank2/cmd_data_q[466]$_DFF_P_/SI
   u_bank2    scan_*  output     setup slow  57.7   71.8   +14.2         u_bank2/cmd_data_q[254]$_DFF_P_/QN                      scan_out[13]
   u_bank3    scan_*  input      setup slow  71.5   60.5   -11.0         scan_in[16]                                             u_bank3/u_pool.dgram_key[68]$_DFF_P_/SI
   u_bank3    scan_*  output     setup slow  88.6   102.7  +14.0         u_bank3/cmd_data_q[254]$_DFF_P_/QN                      scan_out[17]
   u_context  scan_*  input      setup slow  78.7   71.5   -7.2          scan_in[0]                                              u_context/u_way_table.set_order[23][3]$_SDFFE_PP0P_/SI
   u_context  scan_*  output     setup slow  89.6   103.9  +14.3         u_context/u_way_table.way_state[58][1]$_SDFFE_PP0P_/QN  scan_out[3]
   u_bank0    scan_*  input      hold fast   60.0   68.9   +9.0          scan_in[7]                                              u_bank0/cmd_data_q[466]$_DFF_P_/SI
   u_bank0    scan_*  output     hold fast   102.8  87.8   -15.0         u_bank0/u_pool.dgram_key[66]$_DFF_P_/QN                 scan_out[4]
   u_bank1    scan_*  input      hold fast   5.9    14.5   +8.7          scan_in[11]                                             u_bank1/cmd_data_q[466]$_DFF_P_/SI
   u_bank1    scan_*  output     hold fast   90.8   76.0   -14.9         u_bank1/u_pool.dgram_data[138]$_DFF_P_/QN               scan_out[10]
   u_bank2    scan_*  input      hold fast   6.7    16.6   +9.9          scan_in[12]                                             u_bank2/u_pool.dgram_key[68]$_DFF_P_/SI
   u_bank2    scan_*  output     hold fast   112.5  122.2  +9.7          u_bank2/u_pool.dgram_data[138]$_DFF_P_/QN               scan_out[14]
   u_bank3    scan_*  input      hold fast   93.0   102.5  +9.5          scan_in[18]                                             u_bank3/cmd_data_q[164]$_DFF_P_/SI
   u_bank3    scan_*  output     hold fast   124.6  109.8  -14.8         u_bank3/u_pool.dgram_data[71]$_DFF_P_/QN                scan_out[19]
   u_context  scan_*  input      hold fast   84.2   93.9   +9.8          scan_in[1]                                              u_context/lookup_key_q[70]$_DFF_P_/SI
   u_context  scan_*  output     hold fast   113.7  98.8   -14.9         u_context/u_decide.result_alert[3]$_DFF_P_/QN           scan_out[0]
   =========  ======  =========  ==========  =====  =====  ============  ======================================================  ======================================================
